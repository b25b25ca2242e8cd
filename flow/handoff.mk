# HAND-OFF VIEWS
# Every signed-off revision goes to chip integration under $(HANDOFF_OUT)/LEVEL, each view named after the design
# and, where it has them, the mode and corner.
HANDOFF_OUT := $(BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast
STA ?= sta

# REVISIONS
# Each revision gives its folder, its routed netlist, its scan chain list and its synthesis. The folder holds
# final.odb, final.def and final.gds, and the views are timed at the period of the revision's sign-off configuration.
HANDOFF_LEVELS := base eco eco2 spare metal fast $(FIX_REVISIONS)
HANDOFF_base := $(FINAL_DIR) $(FINAL_DIR)/final.v $(FLOW_OUT)/5_scan_chains.txt $(SYNTH_NETLIST)
HANDOFF_eco := $(ECO_OUT) $(ECO_OUT)/final.v $(FLOW_OUT)/5_scan_chains.txt $(SYNTH_NETLIST)
HANDOFF_eco2 := $(ECO2_OUT) $(ECO2_OUT)/final.v $(FLOW_OUT)/5_scan_chains.txt $(SYNTH_ECO2_NETLIST)
HANDOFF_spare := $(BUILD)/spare $(BUILD)/spare/final.v $(FLOW_OUT)/5_scan_chains.txt $(SYNTH_ECO2_NETLIST)
HANDOFF_metal := $(BUILD)/metal $(BUILD)/metal/final.v $(BUILD)/metal/scan_chains.txt $(SYNTH_METAL_NETLIST)
HANDOFF_fast := $(FAST_OUT) $(FAST_OUT)/final.v $(FAST_OUT)/flow/5_scan_chains.txt $(SYNTH_FAST_NETLIST)
$(foreach level,$(FIX_REVISIONS),$(eval HANDOFF_$(level) := $(fix_OUT) $(fix_OUT)/final.v $(fix_OUT)/flow/5_scan_chains.txt $(fix_NETLIST)))

# The base database stays with the router's stages.
HANDOFF_DB_base := $(FLOW_OUT)/9_drt.odb

# The correlation times each database with the revision's own extraction where the layout kept one, and otherwise
# with the slow view's.
HANDOFF_SPEF_base := $(FLOW_OUT)/9_drt.spef
HANDOFF_SPEF_eco := $(ECO_OUT)/final.spef
HANDOFF_SPEF_eco2 := $(ECO2_OUT)/final.spef

# The released revisions' views carry the router's extraction, which reads about 8% more net capacitance than
# sign-off's. The fast revision's layout keeps sign-off's extraction of its final DEF, and its views take that, with
# the date line emptied so that the view is the same from run to run. Its correlation then times the slow view.
HANDOFF_EXTRACTED_fast := $(FAST_OUT)/final.spef
$(foreach level,$(FIX_REVISIONS),$(eval HANDOFF_EXTRACTED_$(level) := $(fix_OUT)/final.spef))

# Revisions with spare cells hand off the list that the layout wrote, spare_list.csv in the folder unless
# HANDOFF_SPARE_LIST_<revision> names another. The metal revision's list is written from its own database, so it
# shows the spares that its patch uses. The fast revision's spares are placed by its scan stage, and the list of that
# stage is read back against the final DEF, which shows whether a later stage moved or used a spare.
HANDOFF_SPARE_LEVELS := spare metal fast $(FIX_REVISIONS)
HANDOFF_SPARE_LIST_fast := $(FAST_OUT)/flow/spare_list.csv
$(foreach level,$(FIX_REVISIONS),$(eval HANDOFF_SPARE_LIST_$(level) := $(fix_OUT)/flow/spare_list.csv))

# DROP-IN
# A revision that the top level takes in place of another must have the other's abstract. Its LEF is compared with
# the other revision's, and only antenna figures may differ.
HANDOFF_DROP_IN_fast := metal
$(foreach level,$(FIX_REVISIONS),$(eval HANDOFF_DROP_IN_$(level) := metal))
HANDOFF_DROP_IN_LEVELS := $(foreach level,$(HANDOFF_LEVELS),$(if $(HANDOFF_DROP_IN_$(level)),$(level)))

define handoff_revision
ifneq ($$(words $$(HANDOFF_$(1))),4)
$$(error HANDOFF_$(1) names $$(words $$(HANDOFF_$(1))) of the folder, netlist, chain list and synthesis)
endif
HANDOFF_DIR_$(1) := $$(word 1,$$(HANDOFF_$(1)))
HANDOFF_NETLIST_$(1) := $$(word 2,$$(HANDOFF_$(1)))
HANDOFF_CHAINS_$(1) := $$(word 3,$$(HANDOFF_$(1)))
HANDOFF_SYNTH_$(1) := $$(word 4,$$(HANDOFF_$(1)))
HANDOFF_DB_$(1) ?= $$(HANDOFF_DIR_$(1))/final.odb
HANDOFF_DEF_$(1) := $$(HANDOFF_DIR_$(1))/final.def
HANDOFF_GDS_$(1) := $$(HANDOFF_DIR_$(1))/final.gds
HANDOFF_SPEF_$(1) ?= $(HANDOFF_OUT)/$(1)/$$(DESIGN)_slow.spef
HANDOFF_CONFIG_$(1) := signoff/$$(DESIGN)$(if $(filter base,$(1)),,_$(1)).toml
HANDOFF_PERIOD_$(1) := $$(shell sed -n 's/^vars = { PERIOD = "\([0-9]*\)" }$$$$/\1/p' $$(HANDOFF_CONFIG_$(1)) 2>/dev/null)
HANDOFF_SPARES_$(1) := $(if $(filter $(1),$(HANDOFF_SPARE_LEVELS)),$$(DESIGN)_spare_list.csv)
HANDOFF_SPARE_LIST_$(1) ?= $$(HANDOFF_DIR_$(1))/spare_list.csv
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_revision,$(level))))

# CORNERS
HANDOFF_CORNER_slow := SS
HANDOFF_CORNER_fast := FF
HANDOFF_LIBS_slow = $(LAYOUT_LIBS) $(MACRO_LIBS)
HANDOFF_LIBS_fast = $(subst _SS_,_FF_,$(LAYOUT_LIBS)) $(MACRO_LIBS)

HANDOFF_MODELS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(mode)_$(corner).lib))
HANDOFF_VIEWS = $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN)_lvs.v $(HANDOFF_MODELS) \
    $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),$(DESIGN)_$(mode).sdc) \
    $(DESIGN)_scan_chains.txt
HANDOFF_PARASITICS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CORNER_$(corner)) $(@D)/$(DESIGN)_$(corner).spef)
HANDOFF_SETTINGS = $(DESIGN) $(THREADS) $(PLATFORM_DIR) $(MACRO_MASTER) $(HANDOFF_CORNER_slow) $(HANDOFF_CORNER_fast)

# $(call handoff_env,LEVEL) is the environment of a session on the level's database.
handoff_env = $(if $(PNR),,$(error PNR names no place-and-route command))$(if $(HANDOFF_PERIOD_$(1)),,$(error \
    no sign-off period for the $(1) revision)) $(FLOW_ENV) DESIGN='$(DESIGN)' PERIOD='$(HANDOFF_PERIOD_$(1))' \
    HANDOFF_DB='$(HANDOFF_DB_$(1))' HANDOFF_DIR='$(HANDOFF_OUT)/$(1)'

# $(call handoff_run,SCRIPT,LOG,ENVIRONMENT,LEVEL,TAG) runs one session and shows the lines of its log that begin with TAG.
handoff_run = mkdir -p $(dir $(2)); echo "$(PNR) $(1) > $(2)"; \
    $(call handoff_env,$(4)) $(3) $(PNR) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }; grep -h "^$(5) " $(2)

# TIMING MODELS
# One session for each mode and corner. With both corners loaded, the fast model would take the slow clock-to-output.
define handoff_model
$(HANDOFF_OUT)/$(1)/$(DESIGN)_$(2)_$(3).lib: $(HANDOFF_OUT)/stamps/handoff_$(1)_model.sha256 \
        $(HANDOFF_OUT)/$(1)/$(DESIGN)_$(3).spef
	@$$(call handoff_run,flow/handoff_model.tcl,$$(@D)/work/model_$(2)_$(3).log,CORNERS='$(HANDOFF_CORNER_$(3))' \
	    HANDOFF_MODE='$(2)' HANDOFF_VIEW='$(3)' SDC_FILE='constraints/$(DESIGN)_$(2).sdc',$(1),model)
endef

# CORRELATION
# Flat timing of the revision's database with its own SPEF and the constraints that the model was written from.
define handoff_flat
$(HANDOFF_OUT)/$(1)/correlation/flat_$(2)_$(3).txt: checks/handoff_flat.tcl $(FLOW_SCRIPTS) \
        $(HANDOFF_OUT)/$(1)/$(DESIGN)_$(2)_$(3).lib $(HANDOFF_SPEF_$(1))
	@$$(call handoff_run,checks/handoff_flat.tcl,$$(@D)/flat_$(2)_$(3).log,CORNERS='$(HANDOFF_CORNER_$(3))' \
	    HANDOFF_SPEF='$(HANDOFF_SPEF_$(1))' SDC_FILE='$(HANDOFF_OUT)/$(1)/work/$(2)_$(3)/$(DESIGN)_$(2).sdc' \
	    HANDOFF_FLAT='$$@.new',$(1),flat)
	@mv $$@.new $$@
endef

# LEVEL
# The hand-off keeps its content stamps in its own folder.
define handoff_level
HANDOFF_SAVED_STAMPS := $$(STAMPS)
STAMPS := $(HANDOFF_OUT)/stamps
$$(eval $$(call content_stamp,handoff_$(1)_views,flow/handoff_views.tcl $$(HANDOFF_DB_$(1)),\
    $$(HANDOFF_SETTINGS) $$(TAP_CELL) $$(FILL_CELLS) $$(M7_RESERVED_PERIOD) $$(M7_RESERVED_FIRST) $$(M7_RESERVED_TRACKS)))
$$(eval $$(call content_stamp,handoff_$(1)_spef,flow/handoff_spef.tcl $$(FLOW_SCRIPTS) $$(HANDOFF_DB_$(1)),\
    $$(HANDOFF_SETTINGS)))
$$(if $$(HANDOFF_EXTRACTED_$(1)),$$(eval $$(call content_stamp,handoff_$(1)_extracted,$$(HANDOFF_EXTRACTED_$(1)),\
    $$(DESIGN))))
$$(eval $$(call content_stamp,handoff_$(1)_model,flow/handoff_model.tcl $$(FLOW_SCRIPTS) $$(SDC_FILES) $$(HANDOFF_DB_$(1)),\
    $$(HANDOFF_SETTINGS) $$(HANDOFF_PERIOD_$(1))))
$$(eval $$(call content_stamp,handoff_$(1)_sdc,flow/handoff_sdc.tcl $$(FLOW_SCRIPTS) $$(SDC_FILES) $$(HANDOFF_DB_$(1)),\
    $$(HANDOFF_SETTINGS) $$(HANDOFF_PERIOD_$(1))))
$$(eval $$(call content_stamp,handoff_$(1)_scan,flow/handoff_scan.tcl $$(FLOW_SCRIPTS) $$(SDC_FILES) $$(HANDOFF_DB_$(1)),\
    $$(HANDOFF_SETTINGS) $$(SCAN_CHAINS) $$(SCAN_CLOCK) $$(SCAN_APB_CLOCK)))
STAMPS := $$(HANDOFF_SAVED_STAMPS)

$(HANDOFF_OUT)/$(1)/$$(DESIGN).gds: $$(HANDOFF_GDS_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

# The database comes second, so that a list which its flow rewrites is copied after it.
$(HANDOFF_OUT)/$(1)/$$(DESIGN)_spare_list.csv: $$(HANDOFF_SPARE_LIST_$(1)) $$(HANDOFF_DB_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_OUT)/$(1)/$$(DESIGN).lef $(HANDOFF_OUT)/$(1)/$$(DESIGN).v $(HANDOFF_OUT)/$(1)/$$(DESIGN)_lvs.v &: \
        $(HANDOFF_OUT)/stamps/handoff_$(1)_views.sha256
	@$$(call handoff_run,flow/handoff_views.tcl,$$(@D)/work/views.log,,$(1),abstract)

ifeq ($$(HANDOFF_EXTRACTED_$(1)),)
$(HANDOFF_OUT)/$(1)/$$(DESIGN)_%.spef: $(HANDOFF_OUT)/stamps/handoff_$(1)_spef.sha256
	@$$(call handoff_run,flow/handoff_spef.tcl,$$(@D)/work/spef_$$*.log,CORNERS='$$(HANDOFF_CORNER_$$*)' \
	    HANDOFF_VIEW='$$*',$(1),spef)
else
$(HANDOFF_OUT)/$(1)/$$(DESIGN)_%.spef: $(HANDOFF_OUT)/stamps/handoff_$(1)_extracted.sha256 $$(HANDOFF_EXTRACTED_$(1))
	@mkdir -p $$(@D)
	@grep -q '^\*DESIGN "$$(DESIGN)"$$$$' $$(HANDOFF_EXTRACTED_$(1)) || \
	    { echo "$$(HANDOFF_EXTRACTED_$(1)) is no SPEF of $$(DESIGN)"; exit 1; }
	@sed '/^\*DATE /s/".*"/""/' $$(HANDOFF_EXTRACTED_$(1)) > $$@
	@echo "spef $$(@F): the layout's own extraction, $$(HANDOFF_EXTRACTED_$(1))"
endif

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$$(eval $$(call handoff_model,$(1),$(mode),$(corner)))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$$(eval $$(call handoff_flat,$(1),$(mode),$(corner)))))

# The constraints are written with both corners loaded, each on its own extraction.
$(HANDOFF_OUT)/$(1)/$$(DESIGN)_%.sdc: $(HANDOFF_OUT)/stamps/handoff_$(1)_sdc.sha256 \
        $(HANDOFF_OUT)/$(1)/$$(DESIGN)_slow.spef $(HANDOFF_OUT)/$(1)/$$(DESIGN)_fast.spef
	@$$(call handoff_run,flow/handoff_sdc.tcl,$$(@D)/work/sdc_$$*.log,CORNERS='$$(HANDOFF_CORNER_slow) \
	    $$(HANDOFF_CORNER_fast)' HANDOFF_MODE='$$*' SDC_FILE='constraints/$$(DESIGN)_$$*.sdc' \
	    HANDOFF_PARASITICS='$$(HANDOFF_PARASITICS)',$(1),sdc)

$(HANDOFF_OUT)/$(1)/$$(DESIGN)_scan_chains.txt: $(HANDOFF_OUT)/stamps/handoff_$(1)_scan.sha256
	@$$(call handoff_run,flow/handoff_scan.tcl,$$(@D)/work/scan.log,,$(1),scan)

$(HANDOFF_OUT)/$(1)/MANIFEST: $$(addprefix $(HANDOFF_OUT)/$(1)/,$$(HANDOFF_VIEWS) $$(HANDOFF_SPARES_$(1)))
	@cd $$(@D) && for view in $$(HANDOFF_VIEWS) $$(HANDOFF_SPARES_$(1)); do \
	    printf '%s %s %s\n' $$$$view $$$$(stat -c %s $$$$view) $$$$(sha256sum $$$$view | cut -d' ' -f1); \
	done > MANIFEST.new && mv MANIFEST.new MANIFEST
	@echo "$$@:" && column -t $$@

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF_OUT)/$(1)/MANIFEST
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# PICTURES
# The routed block of each revision for the documents, with the macros and their pin edges, the standard cells, the
# spare cells, the reserved M7 stripes and the routing in colours of their own.
PICTURE_OUT := $(BUILD)/pictures

define handoff_picture
$(PICTURE_OUT)/$$(DESIGN)_$(1)_routed.png: flow/layout_picture.py $$(HANDOFF_DEF_$(1))
	@mkdir -p $$(@D)
	@echo "$$(PYTHON) flow/layout_picture.py --def $$(HANDOFF_DEF_$(1)) --out $$@"
	@$$(PYTHON) flow/layout_picture.py --def $$(HANDOFF_DEF_$(1)) --lefs $$(FINAL_LEFS) --macros $$(MACRO_MASTER) \
	    --hidden $$(TAP_CELL) $$(FILL_CELLS) --out $$@ > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	@grep -h "^picture " $$@.log

.PHONY: picture-$(1)
picture-$(1): $(PICTURE_OUT)/$$(DESIGN)_$(1)_routed.png
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_picture,$(level))))

.PHONY: pictures
pictures: $(foreach level,$(HANDOFF_LEVELS),picture-$(level))

# READ-BACK CHECK
HANDOFF_CHECK_ARGS = --design $(DESIGN) --settings flow/flow.mk --tech-lef $(CHECK_TECH_LEF) \
    --cell-lefs $(filter-out $(CHECK_TECH_LEF),$(FINAL_LEFS)) --slow-libs $(HANDOFF_LIBS_slow) \
    --fast-libs $(HANDOFF_LIBS_fast) --pnr "$(PNR)" --sta "$(STA) -no_splash -exit" \
    --constraints constraints/$(DESIGN)_common.sdc --reset-sync '$(RESET_SYNC_REGEXP)'
# $(call handoff_check_level,LEVEL) gives the level's own files to the read-back check.
handoff_check_level = --def $(HANDOFF_DEF_$(1)) --netlist $(HANDOFF_NETLIST_$(1)) --chains $(HANDOFF_CHAINS_$(1)) \
    --synthesis $(HANDOFF_SYNTH_$(1)) $(if $(HANDOFF_SPARES_$(1)),--spare-list) \
    --flat $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)=$(HANDOFF_OUT)/$(1)/correlation/flat_$(mode)_$(corner).txt))
handoff_check_inputs = $(HANDOFF_OUT)/$(1)/MANIFEST $(HANDOFF_DEF_$(1)) $(HANDOFF_NETLIST_$(1)) $(HANDOFF_CHAINS_$(1)) \
    $(HANDOFF_SYNTH_$(1)) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(1)/correlation/flat_$(mode)_$(corner).txt))

.PHONY: handoff check-handoff check-handoff-cases
handoff: check-handoff check-handoff-cases

# $(call handoff_drop_in,LEVEL) compares the level's LEF with that of the revision it replaces.
handoff_drop_in = $(PYTHON) checks/lef_compare.py $(HANDOFF_OUT)/$(1)/$(DESIGN).lef \
    $(HANDOFF_OUT)/$(HANDOFF_DROP_IN_$(1))/$(DESIGN).lef --design $(DESIGN)

check-handoff: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_check_inputs,$(level)))
	@failed=0; $(foreach level,$(HANDOFF_LEVELS),$(PYTHON) checks/handoff_check.py $(HANDOFF_OUT)/$(level) \
	    $(HANDOFF_CHECK_ARGS) $(call handoff_check_level,$(level)) || failed=$$((failed + 1));) \
	$(foreach level,$(HANDOFF_DROP_IN_LEVELS),echo "$(call handoff_drop_in,$(level))"; \
	    $(call handoff_drop_in,$(level)) || failed=$$((failed + 1));) test $$failed -eq 0

# BAD INPUTS
# Each bad input in tests/cases/ stands in for a view or an input of the base level, or for the spare list or
# netlist of the spare level, and the check must fail on it with the line that the case expects. A sed script
# edits a copy of the file that ends its name, and its "# expect" line gives the failing line. A script ending in
# drop_in_lef edits the metal revision's LEF, and the copy is compared with that LEF as the fast revision's would be.
HANDOFF_CASES := $(wildcard tests/cases/handoff_*)
HANDOFF_CASE_OUT := $(HANDOFF_OUT)/cases

check-handoff-cases: $(call handoff_check_inputs,base) $(call handoff_check_inputs,spare) \
        $(HANDOFF_OUT)/$(HANDOFF_DROP_IN_fast)/$(DESIGN).lef
	@missed=0; for case in $(HANDOFF_CASES); do \
	    work=$(HANDOFF_CASE_OUT)/$$(basename $$case); mkdir -p $$work; level=base; option=--view; check=read-back; \
	    case $$case in \
	        *.lef) view=$(DESIGN).lef; parts=lef; expect='^handoff lef: [1-9][0-9]* M7 obstructions or pins over .*: FAIL$$'; input=$$case ;; \
	        *.sdc) view=$(DESIGN)_func.sdc; parts=sdc,timing; expect='^handoff timing: .* [1-9][0-9]* warnings or errors'; input=$$case ;; \
	        *_func_slow_lib.sed) view=$(DESIGN)_func_slow.lib; parts=correlation ;; \
	        *_func_fast_lib.sed) view=$(DESIGN)_func_fast.lib; parts=bypass,correlation ;; \
	        *_scan_chains.sed) view=$(DESIGN)_scan_chains.txt; parts=scan ;; \
	        *_spare_list.sed) view=$(DESIGN)_spare_list.csv; parts=spares; level=spare ;; \
	        *_chain_list.sed) view=$(HANDOFF_CHAINS_base); parts=scan; option=--chains ;; \
	        *_synthesis.sed) view=$(HANDOFF_SYNTH_base); parts=ports; option=--synthesis ;; \
	        *_spare_netlist.sed) view=$(HANDOFF_NETLIST_spare); parts=scan; option=--netlist; level=spare ;; \
	        *_drop_in_lef.sed) view=$(DESIGN).lef; level=$(HANDOFF_DROP_IN_fast); check=drop-in ;; \
	        *) echo "$$case is no kind of bad input that the read-back check knows"; missed=$$((missed + 1)); continue ;; \
	    esac; \
	    if [ $$option = --view ]; then source=$(HANDOFF_OUT)/$$level/$$view; else source=$$view; fi; \
	    case $$case in *.sed) \
	        expect=$$(sed -n 's/^# expect //p' $$case); input=$$work/$$(basename $$view); \
	        if [ -z "$$expect" ]; then echo "$$case has no expect line"; missed=$$((missed + 1)); continue; fi; \
	        sed -f $$case $$source > $$input; \
	        if cmp -s $$input $$source; then \
	            echo "$$case changes nothing in $$source"; missed=$$((missed + 1)); continue; \
	        fi ;; \
	    esac; \
	    if [ $$check = drop-in ]; then \
	        $(PYTHON) checks/lef_compare.py $$input $$source --design $(DESIGN) > $$work/check.log 2>&1; \
	    else \
	        if [ $$level = spare ]; then arguments="$(call handoff_check_level,spare)"; else arguments="$(call handoff_check_level,base)"; fi; \
	        if [ $$option = --view ]; then replaced="--view $$view=$$input"; else replaced="$$option $$input"; fi; \
	        $(PYTHON) checks/handoff_check.py $(HANDOFF_OUT)/$$level $(HANDOFF_CHECK_ARGS) $$arguments \
	            $$replaced --only $$parts --work $$work > $$work/check.log 2>&1; \
	    fi; status=$$?; \
	    if [ $$status -eq 0 ]; then \
	        echo "$$case passed the read-back check"; missed=$$((missed + 1)); \
	    elif line=$$(grep -E -m 1 "$$expect" $$work/check.log); then \
	        echo "$$case caught: $$line"; \
	    else \
	        echo "$$case failed without the line it expects, see $$work/check.log"; missed=$$((missed + 1)); \
	    fi; \
	done; \
	echo "handoff cases: $$(($(words $(HANDOFF_CASES)) - missed)) of $(words $(HANDOFF_CASES)) failed the read-back check"; \
	test -n "$(HANDOFF_CASES)" && test $$missed -eq 0

clean::
	rm -rf $(HANDOFF_OUT)
