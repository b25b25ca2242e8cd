# RELEASE 2.0 SPEED GRADE
# The 1.2 function at 1 GHz, as a new all-layer layout that the top level can drop in for the 900 MHz block. The
# level runs the flow's stages in a make of its own, with its own stamps and folders, so that the settings below
# change no released layout.
FAST_OUT := $(BUILD)/fast
FAST_PERIOD := 1000
FAST_RELEASE := 1.2
SYNTH_FAST_DIR := $(BUILD)/synth_fast
SYNTH_FAST_NETLIST := $(SYNTH_FAST_DIR)/wcb.v
$(eval $(call synth_release,fast,$(FAST_RELEASE),$(METAL_PARAMETERS),$(FAST_PERIOD)))

# DROP-IN
# Outline, rows, tracks, pins, macro places and the reserved M7 stripes come from the metal revision's layout. The
# stages' own make reads a copy, because its settings would give the released levels' rules other inputs.
FAST_REFERENCE := $(FAST_OUT)/reference.def

# FLOW SETTINGS
FAST_SETUP_MARGIN := 10
FAST_HOLD_MARGIN := 10
FAST_ROUTE_SETUP_MARGIN := 5

# SPARE CELLS
# The 1.2 cluster recipe of eco/spare.mk, designed in at the scan stage as fixed cells. The cluster count is 1.2's,
# and no change budget applies, since the layout is new.
SPARE_CLUSTERS := 28
SPARE_FAST_WORDS = $(SPARE_CLUSTERS) $(SPARE_GATES) $(SPARE_VT) $(SPARE_TIE_CELLS) $(SPARE_CONTROL_REGEXP) \
    $(SPARE_DATA_REGEXP) $(SPARE_TILE) $(SPARE_PITCH_RATIO) $(MACRO_HALO)
SPARE_FAST_ENV = SPARE_CLUSTERS='$(SPARE_CLUSTERS)' SPARE_GATES='$(SPARE_GATES)' SPARE_VT='$(SPARE_VT)' \
    SPARE_TIE_CELLS='$(SPARE_TIE_CELLS)' SPARE_CONTROL_REGEXP='$(SPARE_CONTROL_REGEXP)' \
    SPARE_DATA_REGEXP='$(SPARE_DATA_REGEXP)' SPARE_TILE='$(SPARE_TILE)' SPARE_PITCH_RATIO='$(SPARE_PITCH_RATIO)'

# CLOCK TREE
# The tree takes no BUFx4. With it, a BUFx4 on the second level drove the macro buffers' taps (25.8 fF, 77 ps at SS),
# so the drain's gated branch behind it came 53 ps after the register mean and the macro pins behind the mean at FF.
# The port registers' mean arrival of the metal revision at SS and FF, from its clock report on the router's
# extraction, is the aim of the tree's root. The clock report holds the result within FAST_CLOCK_PORT_LIMIT of the
# metal revision, both on sign-off's extraction.
FAST_CTS_BUFFERS := BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
FAST_CLOCK_PORT_MEANS := SS 375.3 FF 197.4
FAST_CLOCK_PORT_TOLERANCE := 6
FAST_CLOCK_PORT_LIMIT := 10
FAST_CLOCK_ROOT_BUFFERS := $(foreach size,2 3 4 6f 8 12,BUFx$(size)_ASAP7_75t_R)
FAST_CTS_WORDS = $(FAST_CLOCK_PORT_MEANS) $(FAST_CLOCK_PORT_TOLERANCE) $(FAST_CLOCK_ROOT_BUFFERS) $(SCAN_ENABLE) test_mode
FAST_CTS_ENV = CLOCK_PORT_MEANS='$(FAST_CLOCK_PORT_MEANS)' CLOCK_PORT_TOLERANCE='$(FAST_CLOCK_PORT_TOLERANCE)' \
    CLOCK_ROOT_BUFFERS='$(FAST_CLOCK_ROOT_BUFFERS)' CLOCK_PORT_HELD='$(SCAN_ENABLE) test_mode'

FAST_FLOW = FAST_STAGES=1 FLOW_STAMP=fast FLOW_OUT='$(FAST_OUT)/flow' FINAL_DIR='$(FAST_OUT)/route' \
    FLOW_NETLIST='$(SYNTH_FAST_NETLIST)' PERIOD='$(FAST_PERIOD)' \
    FLOORPLAN_SCRIPT='flow/drop_in.tcl' FLOORPLAN_FILES='flow/drop_in.tcl $(FAST_REFERENCE)' \
    FLOORPLAN_ENV="FLOORPLAN_DEF='$(FAST_REFERENCE)'" \
    STITCH_SCRIPT='flow/spare_cells.tcl' STITCH_FILES='flow/spare_cells.tcl' STITCH_WORDS='$(SPARE_FAST_WORDS)' \
    STITCH_ENV="$(SPARE_FAST_ENV)" \
    CTS_BUFFERS='$(FAST_CTS_BUFFERS)' \
    CTS_SCRIPT='flow/clock_insertion.tcl' CTS_FILES='flow/clock_insertion.tcl' CTS_WORDS='$(FAST_CTS_WORDS)' \
    CTS_ENV="$(FAST_CTS_ENV)" \
    SETUP_MARGIN='$(FAST_SETUP_MARGIN)' HOLD_MARGIN='$(FAST_HOLD_MARGIN)' ROUTE_SETUP_MARGIN='$(FAST_ROUTE_SETUP_MARGIN)'

# The stages' own make knows the stamps of this level alone.
ifndef FAST_STAGES
$(FAST_REFERENCE): $(BUILD)/metal/final.def
	@mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

.PHONY: fast-place fast-route
fast-place: $(SYNTH_FAST_NETLIST) $(FAST_REFERENCE)
	$(MAKE) $(FAST_FLOW) detail_place

fast-route: $(SYNTH_FAST_NETLIST) $(FAST_REFERENCE)
	$(MAKE) $(FAST_FLOW) detail_route
endif

clean::
	rm -rf $(FAST_OUT) $(SYNTH_FAST_DIR)

# TIMING ECO
# The last misses are mended on the routed database by the 900 MHz round's script, at this level's period. The
# round keeps 8 ps of hold at FF for the top, above the 4 to 6 ps that flat timing at a top was seen to lose. At
# 10 ps it added 1,127 hold buffers for 1.9 ps, which took the cells past the floorplan check's 52% of the core.
# The round times the layout on sign-off's extraction, read ahead of the constraints, which brought the flow's timer
# within 1.4 ps of sign-off's on register and input paths (runs/20_timer_correlation.rst). Its setup margin covers
# that gap.
FAST_ECO_SETUP_MARGIN := 2
FAST_ECO_HOLD_MARGIN := 8
FAST_ECO_TIMING := flow/extracted_timing.tcl
FAST_EXTRACT_FILES := $(FAST_ECO_TIMING) flow/extract.tcl
FAST_ROUTED := $(FAST_OUT)/flow/9_drt.odb
FAST_ECO_ENV = $(foreach name,$(filter-out FLOW_OUT PERIOD,$(FLOW_VARIABLES)),$(name)='$($(name))') $(LATE_ENV) \
    FLOW_OUT='$(FAST_OUT)' PERIOD='$(FAST_PERIOD)' ECO_BASE='$(FAST_ROUTED)' ROUTE_THREADS='$(ROUTE_THREADS)' \
    ECO_SETUP_MARGIN='$(FAST_ECO_SETUP_MARGIN)' ECO_HOLD_MARGIN='$(FAST_ECO_HOLD_MARGIN)' \
    ECO_CHANGE_LIMIT_PCT='$(ECO_CHANGE_LIMIT_PCT)' SLVT_LIMIT_PCT='$(SLVT_LIMIT_PCT)' \
    ECO_TIMING='$(FAST_ECO_TIMING)' EXTRACT_COMMAND='$(OPENROAD) -threads $(THREADS)'

$(eval $(call content_stamp,fast_eco,$(ECO_SCRIPT) $(FLOW_SCRIPTS) $(SDC_FILES) $(FAST_ROUTED) $(FAST_EXTRACT_FILES),\
    $(FAST_PERIOD) $(THREADS) $(ROUTE_THREADS) $(PLATFORM_DIR) $(DONT_USE_CELLS) $(MACRO_MASTER) $(LATE_CORNERS) \
    $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_ROUTING_LAYERS) $(ROUTE_ITERATIONS) $(FILL_CELLS) \
    $(FAST_ECO_SETUP_MARGIN) $(FAST_ECO_HOLD_MARGIN) $(ECO_CHANGE_LIMIT_PCT) $(SLVT_LIMIT_PCT)))

ifndef FAST_STAGES
$(FAST_ROUTED) $(FAST_OUT)/flow/5_scan_chains.txt $(FAST_OUT)/flow/spare_list.csv: fast-route ;

$(FAST_OUT)/final.odb: $(STAMPS)/fast_eco.sha256
	$(if $(PNR),,$(error PNR names no place-and-route command))
	@mkdir -p $(FAST_OUT)
	@echo "$(PNR) $(ECO_SCRIPT) > $(FAST_OUT)/eco.log"
	@$(FAST_ECO_ENV) $(PNR) $(ECO_SCRIPT) > $(FAST_OUT)/eco.log 2>&1 || { tail -20 $(FAST_OUT)/eco.log; exit 1; }
	@grep -h "^before \|^after \|^eco \|^stage " $(FAST_OUT)/eco.log

$(FAST_OUT)/final.def $(FAST_OUT)/final.v $(FAST_OUT)/final.spef: $(FAST_OUT)/final.odb ;

# LAYOUT
$(FAST_OUT)/final.gds: flow/gds_merge.py $(FAST_OUT)/final.def
	$(KLAYOUT) -zz -r flow/gds_merge.py -rd def_file=$(FAST_OUT)/final.def -rd lyt_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lef_files="$(FINAL_LEFS)" -rd gds_files="$(FINAL_CELL_GDS)" -rd abstracts="$(MACRO_MASTER)" -rd out_file=$@ \
	    > $(FAST_OUT)/gds_merge.log 2>&1 || { tail -20 $(FAST_OUT)/gds_merge.log; rm -f $@; exit 1; }
	tail -2 $(FAST_OUT)/gds_merge.log

$(FAST_OUT)/final.png: flow/route_picture.tcl $(FAST_OUT)/final.def
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_MASTER=$(MACRO_MASTER) PICTURE_DEF=$(FAST_OUT)/final.def PICTURE_FILE=$@ \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/route_picture.tcl > $(FAST_OUT)/picture.log 2>&1 \
	    || { tail -20 $(FAST_OUT)/picture.log; exit 1; }

# EQUIVALENCE
# The routed netlist is proved equal to the level's synthesis, which is proved equal to its RTL.
$(FAST_OUT)/equivalence/passed: $(FAST_OUT)/final.odb $(SYNTH_FAST_DIR)/equivalence/passed $(EQUIVALENCE_FILES)
	$(call prove_paired,$(SYNTH_FAST_NETLIST),$(FAST_OUT)/final.v,$(FAST_OUT)/equivalence)
	touch $@

.PHONY: fast equivalence-fast
fast: $(FAST_OUT)/final.gds $(FAST_OUT)/final.png
equivalence-fast: $(FAST_OUT)/equivalence/passed

# CLOCK REPORT
# The metal revision's report comes first, and its port registers' means at SS and FF bound this level's. Both
# layouts are extracted as sign-off extracts them, since the router's extractor reads the tree's wires heavier.
FAST_CLOCK_PORT_CASE ?=
FAST_METAL_SPEF := $(FAST_OUT)/metal_extracted.spef
FAST_CLOCK_ENV = $(FLOW_ENV) $(LATE_ENV) CLOCK_REPORT_LEAD_RANGE='$(CLOCK_REPORT_LEAD_RANGE)'

$(FAST_METAL_SPEF): flow/extract.tcl $(METAL_OUT)/final.def
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_MASTER=$(MACRO_MASTER) EXTRACT_DEF=$(METAL_OUT)/final.def EXTRACT_SPEF=$@.new \
	    $(OPENROAD) -threads $(THREADS) flow/extract.tcl > $(FAST_OUT)/metal_extract.log 2>&1 \
	    || { tail -20 $(FAST_OUT)/metal_extract.log; exit 1; }
	mv $@.new $@

fast-clock-report: $(FAST_OUT)/final.odb $(METAL_OUT)/final.odb $(FAST_METAL_SPEF)
	@$(FAST_CLOCK_ENV) CLOCK_REPORT_DB=$(METAL_OUT)/final.odb CLOCK_REPORT_PARASITICS=$(FAST_METAL_SPEF) \
	    $(PNR) checks/clock_report.tcl > $(FAST_OUT)/metal_clock_report.log 2>&1 \
	    || { grep -v "^read " $(FAST_OUT)/metal_clock_report.log | tail -25; exit 1; }
	@sed -n '/^clock /,$$p' $(FAST_OUT)/metal_clock_report.log
	@means=$$(awk '$$1 == "clk" && ($$2 == "SS" || $$2 == "FF") { printf "%s %s ", $$2, $$9 }' $(FAST_OUT)/metal_clock_report.log); \
	if [ $$(echo $$means | wc -w) -ne 4 ]; then echo "the metal clock report gives no port means at SS and FF: FAIL"; exit 1; fi; \
	if [ -n "$(FAST_CLOCK_PORT_CASE)" ]; then means=$$(cat $(FAST_CLOCK_PORT_CASE)); fi; \
	echo "port registers' mean of the metal revision: $$means"; \
	$(FAST_CLOCK_ENV) PERIOD='$(FAST_PERIOD)' CLOCK_REPORT_DB=$(FAST_OUT)/final.odb \
	    CLOCK_REPORT_PARASITICS=$(FAST_OUT)/final.spef \
	    CLOCK_REPORT_PORT_MEANS="$$means" CLOCK_REPORT_PORT_MEAN_LIMIT='$(FAST_CLOCK_PORT_LIMIT)' \
	    $(PNR) checks/clock_report.tcl > $(FAST_OUT)/clock_report$(if $(FAST_CLOCK_PORT_CASE),_case).log 2>&1 \
	    || { grep -v "^read " $(FAST_OUT)/clock_report$(if $(FAST_CLOCK_PORT_CASE),_case).log | tail -25; exit 1; }
	@sed -n '/^clock /,$$p' $(FAST_OUT)/clock_report.log

# A reference 25 ps later than the metal revision's port registers at both corners. The report indents its findings
# by two spaces; the make that runs it may echo a recipe's continued lines, indented further, into the same log.
check-case-clock-drop-in: CASE_LINE = ^  port registers. mean of clk at (SS|FF) is .* over 10 ps$$
check-case-clock-drop-in: CASE_FAILING = ^  [^ ]
check-case-clock-drop-in: tests/cases/clock_port_means_late.txt $(FAST_OUT)/final.odb
	@mkdir -p $(CASES_OUT)
	@$(MAKE) --no-print-directory fast-clock-report FAST_CLOCK_PORT_CASE=$< > $(CASES_OUT)/clock-drop-in.log 2>&1; status=$$?; \
	cat $(FAST_OUT)/clock_report_case.log >> $(CASES_OUT)/clock-drop-in.log; $(call case_verdict,clock-drop-in)

# PROJECT CHECKS
# The checks of every level, on this level's layout, its own chain list and its release's RTL.
signoff-checks-fast: fast
	$(MAKE) check-xprop XPROP_OUT=$(CHECKS_OUT)/xprop_fast XPROP_RTL="$(call src_files,$(FAST_RELEASE))" \
	    XPROP_DEFINES="$(TB_DEFINES_1.2)"
	$(MAKE) check-vt check-scan check-layers CHECK_DEF=$(FAST_OUT)/final.def CHECK_NETLIST=$(FAST_OUT)/final.v \
	    CHECK_CHAINS=$(FAST_OUT)/flow/5_scan_chains.txt
	$(MAKE) fast-clock-report check-rtl-2-0
	$(PYTHON) checks/floorplan_check.py $(FAST_OUT)/final.def --settings flow/flow.mk --platform $(PLATFORM_DIR)

.PHONY: fast-clock-report check-case-clock-drop-in signoff-checks-fast
endif
