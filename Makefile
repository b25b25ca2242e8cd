BUILD := build
STAMPS := $(BUILD)/stamps
FLOW_HOME ?= /opt/orfs/flow

# RTL
RTL_LIST := rtl/files.f
RTL_FILES := $(shell cat $(RTL_LIST) 2>/dev/null)
RTL_MODELS := $(wildcard rtl/models/*.sv)
ENTRIES ?= 96

# CONSTRAINTS
# PERIOD is the core clock in ps that synthesis and layout aim at. The base revision signs off
# at 1149 and the ECO revision at 1111. Aiming at 1111 from the start leaves the 900 MHz ECO
# with few cells to change.
PERIOD ?= 1111
export PERIOD
SDC_FUNC := constraints/wcb_func.sdc
SDC_SHIFT := constraints/wcb_shift.sdc
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) constraints/wcb_common.sdc

# KIT
# The slow corner in RVT. The macro comes last, because the first library sets the units.
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
             $(ASAP7_LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
             $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
             $(ASAP7_LIB)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
             $(ASAP7_LIB)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
MACRO_LIBS := $(ASAP7_LIB)/fakeregfile_64x64.lib

# The layout's repair also takes LVT and SLVT cells.
LAYOUT_LIBS := $(SLOW_LIBS) $(foreach vt,LVT SLVT,$(subst RVT,$(vt),$(SLOW_LIBS)))

# SYNTHESIS
# DFFHQx4 has no scan twin, so flops map to DFFHQN for the later swap to SDFH. The small
# *xp* and *x1p* cells stay out for routability, as in the kit's own flow.
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/wcb.v
SYNTH_DONT_USE := DFFHQx4* DFFLQ* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*

# CONTENT STAMPS
# $(eval $(call content_stamp,NAME,FILES,WORDS)) keeps $(STAMPS)/NAME.sha256, the sha256 of the FILES' content and the WORDS,
# and rewrites it only when that sum changes, so a target that depends on it is redone after an edit but not after a touch.
define content_stamp
$(STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); printf '%s\n' '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

.PHONY: all synth equivalence lint clean FORCE
.DELETE_ON_ERROR:

all: synth

-include eco/sources.mk
-include tools/tools.mk
-include flow/flow.mk
-include tb/tb.mk
-include tb/faults.mk
-include model/model.mk
-include model/pacing.mk
-include checks/checks.mk
-include eco/eco.mk
-include eco/eco2.mk
-include eco/spare.mk
-include eco/metal.mk
-include flow/fast.mk
-include flow/fix.mk
-include flow/handoff.mk

synth: $(SYNTH_NETLIST)

# LINT
# The cell models are waived, since only the RTL is judged.
CELL_MODELS := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/AO22x1_ASAP7_75t_R.sv

lint: $(RTL_LIST) $(RTL_FILES) $(SYNTH_DIR)/lint/waivers.vlt
	verilator --lint-only -Wall --top-module wcb -GENTRIES=$(ENTRIES) $(SYNTH_DIR)/lint/waivers.vlt \
	    $(CELL_MODELS) $(RTL_MODELS) -f $(RTL_LIST)

# Inputs that the block ignores, as the sign-off configuration lists them with their reasons: the byte
# offsets of line addresses, the APB bits above the register fields, and scan_in, which scan stitching
# connects. The error record keeps the low 16 bits of a line address.
LINT_UNUSED := rtl/wcb.sv:scan_in rtl/wcb.sv:mesh_wr_addr rtl/wcb.sv:bisnp_addr rtl/wcb.sv:apb_prot \
    rtl/wcb_regs.sv:apb_addr rtl/wcb_regs.sv:apb_wdata rtl/wcb_regs.sv:apb_strb \
    rtl/wcb_regs.sv:par_err_line rtl/wcb_regs.sv:opc_err_line

$(SYNTH_DIR)/lint/waivers.vlt: Makefile
	mkdir -p $(@D)
	printf '%s\n' '`verilator_config' $(foreach model,$(CELL_MODELS) $(RTL_MODELS),'lint_off -file "*$(model)"' 'lint_off -rule COMBDLY -file "*$(model)"') \
	    $(foreach item,$(LINT_UNUSED),'lint_off -rule UNUSEDSIGNAL -file "*$(word 1,$(subst :, ,$(item)))" -match "*'"'"'$(word 2,$(subst :, ,$(item)))'"'"'*"') > $@

clean::
	rm -rf $(SYNTH_DIR) $(STAMPS)

# CONTINUOUS INTEGRATION
# The bench with its mutants, the flow through detailed placement with its floorplan check,
# equivalence of the placed netlist with the RTL, and the early sign-off of every level. The
# synthesized netlists of every release are compared with the released ones, and the 1.2 RTL's
# parameter checks are run on legal and illegal settings. The fault bench shows each known fault on the
# releases that have it and passes on release 2.1.
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
CI_CORES := 4
PLACED_NETLIST = $(FLOW_OUT)/6_detail_place.v
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-bench ci-early equivalence-placed

ci: ci-bench check-xprop floorplan-check equivalence-placed ci-early check-netlists check-eco-parameters sim-faults

ci-bench:
	$(SIGNOFF) run signoff/wcb.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/ci-bench -j $(CI_CORES)

$(FLOW_OUT)/equivalence/passed: $(FLOW_OUT)/6_detail_place.odb $(SYNTH_DIR)/equivalence/passed $(EQUIVALENCE_FILES)
	$(call prove_paired,$(SYNTH_NETLIST),$(PLACED_NETLIST),$(FLOW_OUT)/equivalence)
	touch $@

# The placed netlist is proved equal to the synthesized one, which is proved equal to the RTL.
equivalence-placed: $(FLOW_OUT)/equivalence/passed

# EARLY SIGN-OFF
# The base is judged on the DEF that CI places and every other level on the synthesized netlist that its
# configuration names, which make builds first. Three runs of four threads go side by side, and each must
# end in SIGNOFF PARTIAL, because signoff exits 0 on OPEN as well.
CI_EARLY_LEVELS := wcb wcb_eco wcb_eco2 wcb_spare wcb_metal wcb_fast wcb_fix wcb_fix_fast
CI_EARLY_JOBS := 3
CI_EARLY_OUT := $(BUILD)/signoff/ci-early
CI_EARLY_RUNS := $(addprefix ci-early-,$(CI_EARLY_LEVELS))
config_synth = $(shell sed -n 's/^synth *= *"\(.*\)"$$/\1/p' signoff/$(1).toml)

CI_EARLY_INPUT_wcb := $(FLOW_OUT)/6_detail_place.def
ci-early-wcb: $(FLOW_OUT)/6_detail_place.odb
$(foreach level,$(filter-out wcb,$(CI_EARLY_LEVELS)),$(eval CI_EARLY_INPUT_$(level) := $(call config_synth,$(level))))
$(foreach level,$(filter-out wcb,$(CI_EARLY_LEVELS)),$(eval ci-early-$(level): $(CI_EARLY_INPUT_$(level))))

# The placed DEF is brought up to date here and taken as it is by the sub-make, which would otherwise check
# each stage of the flow again one job slot at a time and start the base's run, the longest, last.
.PHONY: $(CI_EARLY_RUNS)
ci-early: $(FLOW_OUT)/6_detail_place.odb
	$(MAKE) --jobs=$(CI_EARLY_JOBS) --keep-going --output-sync=target --assume-old=$< $(CI_EARLY_RUNS)

$(CI_EARLY_RUNS): ci-early-%:
	@mkdir -p $(CI_EARLY_OUT)
	@start=$$(date +%s); \
	$(SIGNOFF) run signoff/$*.toml --early $(CI_EARLY_INPUT_$*) --out $(CI_EARLY_OUT)/$* -j $(CI_CORES) \
	    > $(CI_EARLY_OUT)/$*.log 2>&1; status=$$?; \
	cat $(CI_EARLY_OUT)/$*.log; \
	verdict=$$(sed -n '$$s/^\(SIGNOFF [A-Z]*\).*/\1/p' $(CI_EARLY_OUT)/$*.log); \
	echo "ci-early $*: $${verdict:-no verdict} (exit $$status) on $(or $(CI_EARLY_INPUT_$*),no input) in $$(($$(date +%s) - start)) s"; \
	[ $$status -eq 0 ] && [ "$$verdict" = "SIGNOFF PARTIAL" ]

# SIGN-OFF
# The whole flow to GDS, the 900 MHz ECO round on the routed base, one sign-off run for each
# revision, and the project's own checks of the routed block. A release runs the same steps
# under the release bars, at which nothing may be open.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-checks release check-netlists check-defs
SIGNOFF_LEVELS := wcb wcb_eco wcb_eco2 wcb_spare wcb_metal wcb_fast wcb_fix wcb_fix_fast

# The project's checks need the layouts only, so they run in one make of their own beside the sign-off runs, which go
# one at a time: a sign-off's longest items run on one core each, and the checks take the cores that it leaves. Their
# log is printed when the last sign-off ends, and a failure of either fails the target.
SIGNOFF_BESIDE ?= signoff-checks signoff-checks-eco2 signoff-checks-spare signoff-checks-metal signoff-checks-fast \
    $(FIX_CHECK_LEVELS)
BESIDE_LOG = $(CHECKS_OUT)/beside.log

signoff: check-netlists route eco equivalence-eco eco2 equivalence-eco2 spare equivalence-spare metal equivalence-metal sources \
        check-defs fast equivalence-fast $(foreach level,$(FIX_LEVELS),$(level) equivalence-$(level))
	@mkdir -p $(CHECKS_OUT); rm -f $(BESIDE_LOG) $(BESIDE_LOG).rc
	@echo "$(MAKE) $(SIGNOFF_BESIDE) > $(BESIDE_LOG), beside the sign-off runs"
	@( $(MAKE) $(SIGNOFF_BESIDE) > $(BESIDE_LOG) 2>&1; echo $$? > $(BESIDE_LOG).rc ) & beside=$$!; \
	failed=""; for level in $(SIGNOFF_LEVELS); do \
	    echo "$(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)"; \
	    $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || failed="$$failed $$level"; \
	done; \
	wait $$beside; rc=$$(cat $(BESIDE_LOG).rc 2>/dev/null || echo none); \
	cat $(BESIDE_LOG); \
	if [ "$$rc" != 0 ]; then echo "project checks beside the sign-off runs: exit $$rc, see $(BESIDE_LOG): FAIL"; \
	    failed="$$failed checks"; fi; \
	if [ -n "$$failed" ]; then echo "sign-off failed for:$$failed"; exit 1; fi

# A release also builds and reads back the hand-off views of every revision, after the checks and beside the sign-offs.
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release SIGNOFF_BESIDE="$(SIGNOFF_BESIDE) handoff"

# RELEASED NETLISTS
# Each revision's synthesized netlist must equal, byte for byte, the one that its release signed off.
NETLIST_HASHES := eco/released_netlists.sha256

check-netlists: $(SYNTH_NETLIST) $(SYNTH_ECO2_NETLIST) $(SYNTH_METAL_NETLIST) $(SYNTH_FAST_NETLIST) $(fix_NETLIST)
	@sha256sum --strict -c $(NETLIST_HASHES) || { echo "check-netlists: a synthesized netlist differs from its release: FAIL"; exit 1; }
	@echo "check-netlists: $$(wc -l < $(NETLIST_HASHES)) netlists equal to their releases: PASS"

# RELEASED LAYOUTS
# Each released level's routed DEF must equal, byte for byte, the one that its release signed off, so that a setting
# changed for a later level cannot rebuild a released layout unseen. The hashes come from a clean build.
DEF_HASHES := eco/released_defs.sha256
RELEASED_DEFS = $(FINAL_DIR)/final.def $(ECO_OUT)/final.def $(ECO2_OUT)/final.def $(SPARE_OUT)/final.def $(METAL_OUT)/final.def \
    $(FAST_OUT)/final.def $(fix_OUT)/final.def

check-defs: $(RELEASED_DEFS)
	@sha256sum --strict -c $(DEF_HASHES) || { echo "check-defs: a routed DEF differs from its release: FAIL"; exit 1; }
	@echo "check-defs: $$(wc -l < $(DEF_HASHES)) routed DEFs equal to their releases: PASS"

# A copy of the metal revision's DEF with the snoop port's ready register moved by one site
check-case-released-def: CASE_LINE = released_def.def: FAILED$$
check-case-released-def: CASE_FAILING = FAILED
check-case-released-def: tests/cases/released_def_moved_cell.sed
	@mkdir -p $(CASES_OUT)
	@$(call case_copy,$<,$(METAL_OUT)/final.def,$(CASES_OUT)/released_def.def)
	@grep ' $(METAL_OUT)/final.def$$' $(DEF_HASHES) | sed 's| $(METAL_OUT)/final.def$$| $(CASES_OUT)/released_def.def|' \
	    | sha256sum --strict -c > $(CASES_OUT)/released-def.log 2>&1; status=$$?; $(call case_verdict,released-def)

signoff-checks: route
	$(MAKE) check-xprop check-vt check-scan check-layers clock-report check-cases check-eco-parameters
	$(PYTHON) checks/floorplan_check.py $(FINAL_DIR)/final.def --settings flow/flow.mk --platform $(PLATFORM_DIR)

# The same checks on the layouts of releases 1.1 and 1.2, each with its own RTL, and their changes against the base.
# $(call level_checks,OUT,RELEASE,DEFINES,CHAINS) runs them on the layout in OUT.
level_checks = $(MAKE) check-xprop XPROP_OUT=$(CHECKS_OUT)/xprop_$(notdir $(1)) XPROP_RTL="$(call src_files,$(2))" \
	    XPROP_DEFINES="$(3)" && \
	$(MAKE) check-vt check-scan check-layers CHECK_DEF=$(1)/final.def CHECK_NETLIST=$(1)/final.v $(if $(4),CHECK_CHAINS=$(4)) && \
	$(MAKE) clock-report CLOCK_REPORT_DB=$(1)/final.odb CLOCK_REPORT_SPEF=$(1)/final.spef && \
	$(PYTHON) checks/floorplan_check.py $(1)/final.def --settings flow/flow.mk --platform $(PLATFORM_DIR)

.PHONY: signoff-checks-eco2 signoff-checks-spare signoff-checks-metal
signoff-checks-eco2: eco2
	$(call level_checks,$(ECO2_OUT),1.1,$(TB_DEFINES_1.1))
	$(MAKE) check-eco2-changes check-bench-slot7

signoff-checks-spare: spare
	$(call level_checks,$(SPARE_OUT),1.1,$(TB_DEFINES_1.1))
	$(MAKE) check-spare-changes check-case-scan-spare

signoff-checks-metal: metal
	$(call level_checks,$(METAL_OUT),1.2,$(TB_DEFINES_1.2),$(METAL_CHAINS))
	$(MAKE) check-metal-changes check-metal-map-case
