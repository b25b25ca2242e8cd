# HAND-OFF VIEWS
# Both signed-off revisions go to chip integration under $(HANDOFF_OUT)/LEVEL, each view named after the design
# and, where it has one, the corner or mode.
HANDOFF_OUT := $(BUILD)/handoff
HANDOFF_LEVELS := base eco
HANDOFF_MODES := func shift
STA ?= sta

HANDOFF_DB_base = $(FLOW_OUT)/9_drt.odb
HANDOFF_DEF_base = $(FINAL_DIR)/final.def
HANDOFF_GDS_base = $(FINAL_DIR)/final.gds
# The base revision is timed at the period of its own sign-off, not at the layout's aim.
HANDOFF_PERIOD_base := $(shell sed -n 's/^vars = { PERIOD = "\([0-9]*\)" }$$/\1/p' signoff/wcb.toml)

HANDOFF_DB_eco = $(ECO_OUT)/final.odb
HANDOFF_DEF_eco = $(ECO_OUT)/final.def
HANDOFF_GDS_eco = $(ECO_OUT)/final.gds
HANDOFF_PERIOD_eco = $(ECO_PERIOD)

# CORNERS
HANDOFF_CORNER_slow := SS
HANDOFF_CORNER_fast := FF
HANDOFF_LIBS_slow = $(LAYOUT_LIBS) $(MACRO_LIBS)
HANDOFF_LIBS_fast = $(subst _SS_,_FF_,$(LAYOUT_LIBS)) $(MACRO_LIBS)

HANDOFF_VIEWS = $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN)_lvs.v $(DESIGN)_slow.lib $(DESIGN)_fast.lib \
    $(DESIGN)_slow.spef $(DESIGN)_fast.spef $(foreach mode,$(HANDOFF_MODES),$(DESIGN)_$(mode).sdc)
HANDOFF_PARASITICS = $(foreach corner,slow fast,$(HANDOFF_CORNER_$(corner)) $(@D)/$(DESIGN)_$(corner).spef)
HANDOFF_SETTINGS = $(DESIGN) $(THREADS) $(PLATFORM_DIR) $(MACRO_MASTER) $(HANDOFF_CORNER_slow) $(HANDOFF_CORNER_fast)

# $(call handoff_env,LEVEL) is the environment of a session on the level's database.
handoff_env = $(if $(PNR),,$(error PNR names no place-and-route command))$(if $(HANDOFF_PERIOD_$(1)),,$(error \
    no sign-off period for the $(1) revision)) $(FLOW_ENV) DESIGN='$(DESIGN)' PERIOD='$(HANDOFF_PERIOD_$(1))' \
    HANDOFF_DB='$(HANDOFF_DB_$(1))' HANDOFF_DIR='$(HANDOFF_OUT)/$(1)'

# LEVEL
# The hand-off keeps its content stamps in its own folder.
define handoff_level
HANDOFF_SAVED_STAMPS := $$(STAMPS)
STAMPS := $(HANDOFF_OUT)/stamps
$$(eval $$(call content_stamp,handoff_$(1)_views,flow/handoff_views.tcl $$(HANDOFF_DB_$(1)),\
    $$(HANDOFF_SETTINGS) $$(TAP_CELL) $$(FILL_CELLS) $$(M7_RESERVED_PERIOD) $$(M7_RESERVED_FIRST) $$(M7_RESERVED_TRACKS)))
$$(eval $$(call content_stamp,handoff_$(1)_model,flow/handoff_model.tcl $$(FLOW_SCRIPTS) $$(SDC_FILES) $$(HANDOFF_DB_$(1)),\
    $$(HANDOFF_SETTINGS) $$(HANDOFF_PERIOD_$(1))))
$$(eval $$(call content_stamp,handoff_$(1)_sdc,flow/handoff_sdc.tcl $$(FLOW_SCRIPTS) $$(SDC_FILES) $$(HANDOFF_DB_$(1)),\
    $$(HANDOFF_SETTINGS) $$(HANDOFF_PERIOD_$(1))))
STAMPS := $$(HANDOFF_SAVED_STAMPS)

$(HANDOFF_OUT)/$(1)/$$(DESIGN).gds: $$(HANDOFF_GDS_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_OUT)/$(1)/$$(DESIGN).lef $(HANDOFF_OUT)/$(1)/$$(DESIGN).v $(HANDOFF_OUT)/$(1)/$$(DESIGN)_lvs.v &: \
        $(HANDOFF_OUT)/stamps/handoff_$(1)_views.sha256
	@mkdir -p $$(@D)/work
	@echo "$$(PNR) flow/handoff_views.tcl > $$(@D)/work/views.log"
	@$$(call handoff_env,$(1)) $$(PNR) flow/handoff_views.tcl > $$(@D)/work/views.log 2>&1 \
	    || { tail -20 $$(@D)/work/views.log; exit 1; }
	@grep -h "^abstract " $$(@D)/work/views.log

# One session for each corner: with both loaded, the fast model would take the slow clock-to-output.
$(HANDOFF_OUT)/$(1)/$$(DESIGN)_%.lib $(HANDOFF_OUT)/$(1)/$$(DESIGN)_%.spef: $(HANDOFF_OUT)/stamps/handoff_$(1)_model.sha256
	@mkdir -p $$(@D)/work
	@echo "$$(PNR) flow/handoff_model.tcl > $$(@D)/work/model_$$*.log"
	@$$(call handoff_env,$(1)) CORNERS='$$(HANDOFF_CORNER_$$*)' HANDOFF_VIEW='$$*' $$(PNR) flow/handoff_model.tcl \
	    > $$(@D)/work/model_$$*.log 2>&1 || { tail -20 $$(@D)/work/model_$$*.log; exit 1; }
	@grep -h "^model " $$(@D)/work/model_$$*.log

# The constraints are written with both corners loaded, each on its own extraction.
$(HANDOFF_OUT)/$(1)/$$(DESIGN)_%.sdc: $(HANDOFF_OUT)/stamps/handoff_$(1)_sdc.sha256 \
        $(HANDOFF_OUT)/$(1)/$$(DESIGN)_slow.spef $(HANDOFF_OUT)/$(1)/$$(DESIGN)_fast.spef
	@mkdir -p $$(@D)/work
	@echo "$$(PNR) flow/handoff_sdc.tcl > $$(@D)/work/sdc_$$*.log"
	@$$(call handoff_env,$(1)) CORNERS='$$(HANDOFF_CORNER_slow) $$(HANDOFF_CORNER_fast)' HANDOFF_MODE='$$*' \
	    SDC_FILE='constraints/$$(DESIGN)_$$*.sdc' HANDOFF_PARASITICS='$$(HANDOFF_PARASITICS)' $$(PNR) flow/handoff_sdc.tcl \
	    > $$(@D)/work/sdc_$$*.log 2>&1 || { tail -20 $$(@D)/work/sdc_$$*.log; exit 1; }
	@grep -h "^sdc " $$(@D)/work/sdc_$$*.log

$(HANDOFF_OUT)/$(1)/MANIFEST: $$(addprefix $(HANDOFF_OUT)/$(1)/,$$(HANDOFF_VIEWS))
	@cd $$(@D) && for view in $$(HANDOFF_VIEWS); do \
	    printf '%s %s %s\n' $$$$view $$$$(stat -c %s $$$$view) $$$$(sha256sum $$$$view | cut -d' ' -f1); \
	done > MANIFEST.new && mv MANIFEST.new MANIFEST
	@echo "$$@:" && column -t $$@

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF_OUT)/$(1)/MANIFEST
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# READ-BACK CHECK
HANDOFF_CHECK_ARGS = --design $(DESIGN) --settings flow/flow.mk --tech-lef $(CHECK_TECH_LEF) \
    --cell-lefs $(filter-out $(CHECK_TECH_LEF),$(FINAL_LEFS)) --slow-libs $(HANDOFF_LIBS_slow) \
    --fast-libs $(HANDOFF_LIBS_fast) --pnr "$(PNR)" --sta "$(STA) -no_splash -exit"

.PHONY: handoff check-handoff check-handoff-cases
handoff: check-handoff check-handoff-cases

check-handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_OUT)/$(level)/MANIFEST $(HANDOFF_DEF_$(level)))
	@failed=0; $(foreach level,$(HANDOFF_LEVELS),$(PYTHON) checks/handoff_check.py $(HANDOFF_OUT)/$(level) \
	    $(HANDOFF_CHECK_ARGS) --def $(HANDOFF_DEF_$(level)) || failed=$$((failed + 1));) test $$failed -eq 0

# Each bad input in tests/cases/ stands in for the base level's view of its kind, and the check must fail on it.
HANDOFF_CASES := $(wildcard tests/cases/handoff_*)

check-handoff-cases: $(HANDOFF_OUT)/base/MANIFEST $(HANDOFF_DEF_base)
	@missed=0; for case in $(HANDOFF_CASES); do \
	    case $$case in \
	        *.lef) view=$(DESIGN).lef; parts=lef ;; \
	        *.sdc) view=$(DESIGN)_func.sdc; parts=sdc,timing ;; \
	        *) echo "$$case is neither a LEF nor an SDC"; missed=$$((missed + 1)); continue ;; \
	    esac; \
	    if $(PYTHON) checks/handoff_check.py $(HANDOFF_OUT)/base $(HANDOFF_CHECK_ARGS) --def $(HANDOFF_DEF_base) \
	        --view $$view=$$case --only $$parts --work $(HANDOFF_OUT)/cases/$$(basename $$case); then \
	        echo "$$case passed the read-back check"; missed=$$((missed + 1)); \
	    fi; \
	done; \
	echo "handoff cases: $$(($(words $(HANDOFF_CASES)) - missed)) of $(words $(HANDOFF_CASES)) failed the read-back check"; \
	test -n "$(HANDOFF_CASES)" && test $$missed -eq 0

clean::
	rm -rf $(HANDOFF_OUT)
