# PROJECT CHECKS
# The layout checks read the final layout. The placed one is checked with
# CHECK_DEF=build/flow/6_detail_place.def CHECK_NETLIST=build/flow/6_detail_place.v.
CHECKS_OUT := $(BUILD)/checks
CHECK_DEF ?= $(BUILD)/wcb/final.def
CHECK_NETLIST ?= $(BUILD)/wcb/final.v
CHECK_CHAINS ?= $(FLOW_OUT)/5_scan_chains.txt
CHECK_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CHECK_CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
SLVT_LIMIT_PCT := 25

.PHONY: check-xprop check-vt check-scan check-layers

# X PROPAGATION
XPROP_OUT ?= $(CHECKS_OUT)/xprop
XPROP_DEFINES ?=
XPROP_RTL ?= $(RTL_FILES)
XPROP_FILES = tb/models/ICGx1_ASAP7_75t_R.sv tb/models/AO22x1_ASAP7_75t_R.sv $(RTL_MODELS) $(XPROP_RTL) checks/xprop_tb.sv

check-xprop: $(XPROP_RTL)
	$(if $(simulate),,$(error no four-state simulator command is defined))
	@mkdir -p $(XPROP_OUT)
	@printf '%s\n' $(addprefix +define+,$(XPROP_DEFINES)) $(XPROP_FILES) > $(XPROP_OUT)/files.f
	@$(call simulate,$(XPROP_OUT)/files.f,xprop_tb) > $(XPROP_OUT)/sim.log 2>&1; status=$$?; \
	grep -h '^unknown \|^xprop ' $(XPROP_OUT)/sim.log; \
	if ! grep -q '^xprop ' $(XPROP_OUT)/sim.log; then \
	    echo "xprop no verdict from the simulator (exit $$status), see $(XPROP_OUT)/sim.log: FAIL"; exit 1; \
	fi; \
	test $$status -eq 0 && grep -q '^xprop .*: PASS$$' $(XPROP_OUT)/sim.log

# THRESHOLD VOLTAGE MIX
check-vt:
	@$(PYTHON) checks/vt_check.py $(CHECK_DEF) --limit $(SLVT_LIMIT_PCT)

# SCAN SHIFT
check-scan:
	@$(PYTHON) checks/scan_check.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	    --cells $(CHECK_CELL_MODELS) --macro rtl/models/fakeregfile_64x64.sv --work $(CHECKS_OUT)/scan

# RESERVED M7 STRIPES
check-layers:
	@$(PYTHON) checks/layers_check.py $(CHECK_DEF) --settings flow/flow.mk --tech-lef $(CHECK_TECH_LEF)

# TIMER CORRELATION
# The flow's timer against sign-off's on one routed layout. For sign-off's worst setup endpoints at the slow corner
# and hold endpoints at the fast one, it lists the flow's slack with its own parasitics, with sign-off's parasitics
# in their place, and sign-off's own, followed by sign-off's worst output ports. The flow loads LATE_CORNERS, which
# must hold both corners. TIMER_SIGNOFF is the output folder of a sign-off run of the same layout with
# at least the slack check, and TIMER_PERIOD the period of its functional mode. TIMER_SPEF_FIRST = 1 also reads the
# parasitics ahead of the constraints. TIMER_LIMIT, in ps, fails the check when a path differs from sign-off by more.
TIMER_DB ?= $(METAL_OUT)/final.odb
TIMER_SPEF ?= $(METAL_OUT)/final.spef
TIMER_SIGNOFF ?= $(BUILD)/signoff/wcb_metal
TIMER_PERIOD ?= $(ECO_PERIOD)
TIMER_MODES ?= func shift
TIMER_SETUP_CORNER ?= SS
TIMER_HOLD_CORNER ?= FF
TIMER_SETUP_PATHS ?= 10
TIMER_HOLD_PATHS ?= 5
TIMER_PORT_PATHS ?= 2
TIMER_SPEF_FIRST ?=
TIMER_LIMIT ?=
TIMER_OUT ?= $(CHECKS_OUT)/timer_correlation
TIMER_ENV = $(FLOW_ENV) $(LATE_ENV) PERIOD='$(TIMER_PERIOD)' TIMER_DB='$(TIMER_DB)' TIMER_SPEF='$(TIMER_SPEF)' \
    TIMER_SIGNOFF='$(TIMER_SIGNOFF)' TIMER_SETUP_CORNER=$(TIMER_SETUP_CORNER) TIMER_HOLD_CORNER=$(TIMER_HOLD_CORNER) \
    TIMER_SETUP_PATHS=$(TIMER_SETUP_PATHS) TIMER_HOLD_PATHS=$(TIMER_HOLD_PATHS) TIMER_PORT_PATHS=$(TIMER_PORT_PATHS) \
    TIMER_SPEF_FIRST='$(TIMER_SPEF_FIRST)' TIMER_LIMIT='$(TIMER_LIMIT)'

.PHONY: timer-correlation
timer-correlation:
	@mkdir -p $(TIMER_OUT)
	@for mode in $(TIMER_MODES); do \
	    $(TIMER_ENV) SDC_FILE=constraints/wcb_$$mode.sdc TIMER_MODE=$$mode TIMER_REPORT=$(TIMER_OUT)/$$mode.txt \
	        $(PNR) checks/timer_correlation.tcl > $(TIMER_OUT)/$$mode.log 2>&1 \
	        || { grep -v "^read \|^\[INFO" $(TIMER_OUT)/$$mode.log | tail -20; exit 1; }; \
	    cat $(TIMER_OUT)/$$mode.txt; sed -n '/^timer /p' $(TIMER_OUT)/$$mode.log; \
	done

# CHECK CASES
# Every project check runs once on an input that it must fail, kept in tests/cases/. The floorplan,
# scan and clock cases edit or read a copy of the placed or routed block, so they need make route first.
CASES_OUT := $(CHECKS_OUT)/cases
CHECK_CASES := floorplan floorplan-spare floorplan-settings floorplan-aspect floorplan-utilization floorplan-macro floorplan-channel floorplan-halo floorplan-pin-layer floorplan-m7 layers layers-special scan scan-spare vt xprop clock clock-port eco-changes equivalence-spare released-def rtl-2-0-drain-order clock-drop-in

.PHONY: check-cases $(addprefix check-case-,$(CHECK_CASES))

check-cases:
	@missed=0; for name in $(CHECK_CASES); do \
	    $(MAKE) --no-print-directory check-case-$$name || missed=$$((missed + 1)); \
	done; \
	if [ $$missed -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "check cases: $$(($(words $(CHECK_CASES)) - missed)) of $(words $(CHECK_CASES)) checks failed on their bad inputs: $$verdict"; \
	test $$missed -eq 0

# $(call case_inputs,FILES) stops a case whose built inputs are missing.
case_inputs = for file in $(1); do \
	    test -f $$file || { echo "$$file is missing, so this case needs the layout of the block: FAIL"; exit 1; }; \
	done

# $(call case_copy,SCRIPT,INPUT,COPY) applies a sed script to a copy of a built input.
# A script that no longer matches would hand the check a good input, so an unchanged copy stops the case.
case_copy = $(call case_inputs,$(2)); \
	sed -f $(1) $(2) > $(3); \
	if cmp -s $(2) $(3); then echo "$(1) changes nothing in $(2): FAIL"; exit 1; fi

# $(call case_verdict,NAME) judges $(CASES_OUT)/NAME.log after a check exited with $$status. The check must
# exit non-zero and print a line matching CASE_LINE, and no other line matching CASE_FAILING, so that a
# check which stops on its input is not taken for one that found the fault.
case_verdict = line=$$(grep -E -m 1 '$(CASE_LINE)' $(CASES_OUT)/$(1).log); \
	other=$$(grep -E '$(CASE_FAILING)' $(CASES_OUT)/$(1).log | grep -E -v '$(CASE_LINE)' | head -1); \
	if [ $$status -ne 0 ] && [ -n "$$line" ] && [ -z "$$other" ]; then \
	    echo "case $(1) caught: $$line"; \
	else \
	    echo "case $(1) missed (exit $$status): $${other:-no expected failing line}, see $(CASES_OUT)/$(1).log: FAIL"; \
	    exit 1; \
	fi

# FLOORPLAN
# An east port moved to the west edge of the placed DEF
check-case-floorplan: CASE_LINE = ^FAIL pins: port rwd_valid is at .*, not on the east edge$$
check-case-floorplan: CASE_FAILING = ^FAIL
check-case-floorplan: tests/cases/floorplan_pin_edge.sed
	@mkdir -p $(CASES_OUT)
	@$(call case_copy,$<,$(FLOW_OUT)/6_detail_place.def,$(CASES_OUT)/floorplan.def)
	@$(PYTHON) checks/floorplan_check.py $(CASES_OUT)/floorplan.def --settings flow/flow.mk --platform $(PLATFORM_DIR) \
	    > $(CASES_OUT)/floorplan.log 2>&1; status=$$?; $(call case_verdict,floorplan)

# A spare flop of the spare layout clocked from the clock port, which puts it back among the flops that need a chain
check-case-floorplan-spare: CASE_LINE = ^FAIL scan (chains|enable): 
check-case-floorplan-spare: CASE_FAILING = ^FAIL
check-case-floorplan-spare: tests/cases/floorplan_spare_clock.sed $(BUILD)/spare/final.def
	@mkdir -p $(CASES_OUT)
	@$(call case_copy,$<,$(BUILD)/spare/final.def,$(CASES_OUT)/floorplan_spare.def)
	@$(PYTHON) checks/floorplan_check.py $(CASES_OUT)/floorplan_spare.def --settings flow/flow.mk \
	    --platform $(PLATFORM_DIR) > $(CASES_OUT)/floorplan-spare.log 2>&1; status=$$?; $(call case_verdict,floorplan-spare)

# A core aspect ratio in the layout settings other than the specification's
check-case-floorplan-settings: CASE_LINE = ^FAIL settings: CORE_ASPECT is .1\.7., the target is 1\.6$$
check-case-floorplan-settings: CASE_FAILING = ^FAIL
check-case-floorplan-settings: tests/cases/floorplan_settings_aspect.sed
	@mkdir -p $(CASES_OUT)
	@$(call case_copy,$<,flow/flow.mk,$(CASES_OUT)/floorplan_settings.mk)
	@$(call case_inputs,$(FLOW_OUT)/6_detail_place.def)
	@$(PYTHON) checks/floorplan_check.py $(FLOW_OUT)/6_detail_place.def --settings $(CASES_OUT)/floorplan_settings.mk \
	    --platform $(PLATFORM_DIR) > $(CASES_OUT)/floorplan-settings.log 2>&1; status=$$?; $(call case_verdict,floorplan-settings)

# The 33 bottom rows of the placed DEF removed, so that the core is 8.6 um shorter. The same cell area in a shorter
# core also breaks the utilization rule, and the southern macro bank no longer sits on the core's edge, so those two
# rules are left out of the other failures.
check-case-floorplan-aspect: CASE_LINE = ^FAIL aspect: core is .*, aspect 1\.709, target 1\.6 within 5%$$
check-case-floorplan-aspect: CASE_FAILING = ^FAIL (aspect|settings|cells|macros:|slice order|orientation|grid|channel|halo|pins|layers|M7 stripes|scan)
check-case-floorplan-aspect: tests/cases/floorplan_rows_removed.sed
	@mkdir -p $(CASES_OUT)
	@$(call case_copy,$<,$(FLOW_OUT)/6_detail_place.def,$(CASES_OUT)/floorplan_aspect.def)
	@$(PYTHON) checks/floorplan_check.py $(CASES_OUT)/floorplan_aspect.def --settings flow/flow.mk --platform $(PLATFORM_DIR) \
	    > $(CASES_OUT)/floorplan-aspect.log 2>&1; status=$$?; $(call case_verdict,floorplan-aspect)

# Every RVT scan flop of the placed DEF upsized from SDFHx1 to SDFHx4, as an unchecked repair could, which adds
# 3.8 points of cell area. The wider flops beside the macros also reach into their halos (the halo case covers
# that rule), so the halo rule is left out of the other failures.
check-case-floorplan-utilization: CASE_LINE = ^FAIL utilization: cells, taps and macros fill 52\.9% of the core
check-case-floorplan-utilization: CASE_FAILING = ^FAIL (aspect|utilization|settings|cells|macros|macro rows|slice order|orientation|grid|channel|pins|layers|M7 stripes|scan)
check-case-floorplan-utilization: tests/cases/floorplan_flops_upsized.sed
	@mkdir -p $(CASES_OUT)
	@$(call case_copy,$<,$(FLOW_OUT)/6_detail_place.def,$(CASES_OUT)/floorplan_utilization.def)
	@$(PYTHON) checks/floorplan_check.py $(CASES_OUT)/floorplan_utilization.def --settings flow/flow.mk \
	    --platform $(PLATFORM_DIR) > $(CASES_OUT)/floorplan-utilization.log 2>&1; status=$$?; \
	    $(call case_verdict,floorplan-utilization)

# The second macro of the northern bank turned to the first one's orientation, so that the pair no longer mirrors
check-case-floorplan-macro: CASE_LINE = ^FAIL orientation: .*g_data.*1.*u_macro is FN, expected N
check-case-floorplan-macro: CASE_FAILING = ^FAIL
check-case-floorplan-macro: tests/cases/floorplan_macro_orientation.sed
	@mkdir -p $(CASES_OUT)
	@$(call case_copy,$<,$(FLOW_OUT)/6_detail_place.def,$(CASES_OUT)/floorplan_macro.def)
	@$(PYTHON) checks/floorplan_check.py $(CASES_OUT)/floorplan_macro.def --settings flow/flow.mk --platform $(PLATFORM_DIR) \
	    > $(CASES_OUT)/floorplan-macro.log 2>&1; status=$$?; $(call case_verdict,floorplan-macro)

# The second macro of the northern bank moved 3.5 um west, so that its pair's channel narrows to 7.3 um. The
# moved macro also covers placed cells, so the halo rule fails too and is left out of the other failures.
check-case-floorplan-channel: CASE_LINE = ^FAIL channel: channel left of .*g_data.*1.*u_macro is 7\.32 um
check-case-floorplan-channel: CASE_FAILING = ^FAIL (aspect|utilization|settings|cells|macros|macro rows|slice order|orientation|grid|channel|pins|layers|M7 stripes|scan)
check-case-floorplan-channel: tests/cases/floorplan_macro_channel.sed
	@mkdir -p $(CASES_OUT)
	@$(call case_copy,$<,$(FLOW_OUT)/6_detail_place.def,$(CASES_OUT)/floorplan_channel.def)
	@$(PYTHON) checks/floorplan_check.py $(CASES_OUT)/floorplan_channel.def --settings flow/flow.mk --platform $(PLATFORM_DIR) \
	    > $(CASES_OUT)/floorplan-channel.log 2>&1; status=$$?; $(call case_verdict,floorplan-channel)

# A register placed inside the first macro's halo
check-case-floorplan-halo: CASE_LINE = ^FAIL halo: 1 cells inside the macro halos, such as .*rdata_q
check-case-floorplan-halo: CASE_FAILING = ^FAIL
check-case-floorplan-halo: tests/cases/floorplan_cell_in_halo.sed
	@mkdir -p $(CASES_OUT)
	@$(call case_copy,$<,$(FLOW_OUT)/6_detail_place.def,$(CASES_OUT)/floorplan_halo.def)
	@$(PYTHON) checks/floorplan_check.py $(CASES_OUT)/floorplan_halo.def --settings flow/flow.mk --platform $(PLATFORM_DIR) \
	    > $(CASES_OUT)/floorplan-halo.log 2>&1; status=$$?; $(call case_verdict,floorplan-halo)

# An east port's pin moved from M4 to M8, above the routing layers
check-case-floorplan-pin-layer: CASE_LINE = ^FAIL layers: port rwd_valid is on M8, outside M2 to M7$$
check-case-floorplan-pin-layer: CASE_FAILING = ^FAIL
check-case-floorplan-pin-layer: tests/cases/floorplan_pin_layer.sed
	@mkdir -p $(CASES_OUT)
	@$(call case_copy,$<,$(FLOW_OUT)/6_detail_place.def,$(CASES_OUT)/floorplan_pin_layer.def)
	@$(PYTHON) checks/floorplan_check.py $(CASES_OUT)/floorplan_pin_layer.def --settings flow/flow.mk \
	    --platform $(PLATFORM_DIR) > $(CASES_OUT)/floorplan-pin-layer.log 2>&1; status=$$?; $(call case_verdict,floorplan-pin-layer)

# One reserved M7 stripe left out of the routing blockages, which breaks their period
check-case-floorplan-m7: CASE_LINE = ^FAIL M7 stripes: reserved M7 stripes do not repeat every 120 tracks
check-case-floorplan-m7: CASE_FAILING = ^FAIL
check-case-floorplan-m7: tests/cases/floorplan_m7_stripe_gap.sed
	@mkdir -p $(CASES_OUT)
	@$(call case_copy,$<,$(FLOW_OUT)/6_detail_place.def,$(CASES_OUT)/floorplan_m7.def)
	@$(PYTHON) checks/floorplan_check.py $(CASES_OUT)/floorplan_m7.def --settings flow/flow.mk --platform $(PLATFORM_DIR) \
	    > $(CASES_OUT)/floorplan-m7.log 2>&1; status=$$?; $(call case_verdict,floorplan-m7)

# RESERVED M7 STRIPES
# A signal net with M7 wiring in the first reserved stripe, beside one in a free column
check-case-layers: CASE_LINE = ^m7_stripes [1-9][0-9]* signal shapes in .*: FAIL$$
check-case-layers: CASE_FAILING = ^m7_stripes
check-case-layers: tests/cases/layers_m7_stripe.def
	@mkdir -p $(CASES_OUT)
	@$(PYTHON) checks/layers_check.py $< --settings flow/flow.mk --tech-lef $(CHECK_TECH_LEF) \
	    > $(CASES_OUT)/layers.log 2>&1; status=$$?; $(call case_verdict,layers)

# A clock net written as a special net, with M7 wiring in the first reserved stripe
check-case-layers-special: CASE_LINE = ^m7_stripes [1-9][0-9]* signal shapes in .*: FAIL$$
check-case-layers-special: CASE_FAILING = ^m7_stripes
check-case-layers-special: tests/cases/layers_m7_special.def
	@mkdir -p $(CASES_OUT)
	@$(PYTHON) checks/layers_check.py $< --settings flow/flow.mk --tech-lef $(CHECK_TECH_LEF) \
	    > $(CASES_OUT)/layers-special.log 2>&1; status=$$?; $(call case_verdict,layers-special)

# SCAN SHIFT
# One flop of the routed netlist has its scan input tied low, which cuts its chain
check-case-scan: CASE_LINE = ^scan_chains 15 of 16 shift through at their lengths .*: FAIL$$
check-case-scan: CASE_FAILING = ^scan_chains
check-case-scan: tests/cases/scan_broken_link.sed
	@mkdir -p $(CASES_OUT)
	@$(call case_inputs,$(CHECK_CHAINS)); $(call case_copy,$<,$(CHECK_NETLIST),$(CASES_OUT)/scan.v)
	@$(PYTHON) checks/scan_check.py --netlist $(CASES_OUT)/scan.v --chains $(CHECK_CHAINS) \
	    --cells $(CHECK_CELL_MODELS) --macro rtl/models/fakeregfile_64x64.sv --work $(CASES_OUT)/scan \
	    > $(CASES_OUT)/scan.log 2>&1; status=$$?; $(call case_verdict,scan)

# In the spare layout, one spare flop has its clock on the clock port and another drives a spare inverter. Both are
# out of the chains, so both must be reported.
check-case-scan-spare: CASE_LINE = ^scan_cover .*, 2 left out otherwise: FAIL$$
check-case-scan-spare: CASE_FAILING = : FAIL$$
check-case-scan-spare: tests/cases/scan_spare_flop.sed $(BUILD)/spare/final.v
	@mkdir -p $(CASES_OUT)
	@$(call case_inputs,$(CHECK_CHAINS)); $(call case_copy,$<,$(BUILD)/spare/final.v,$(CASES_OUT)/scan_spare.v)
	@$(PYTHON) checks/scan_check.py --netlist $(CASES_OUT)/scan_spare.v --chains $(CHECK_CHAINS) \
	    --cells $(CHECK_CELL_MODELS) --macro rtl/models/fakeregfile_64x64.sv --work $(CASES_OUT)/scan_spare \
	    > $(CASES_OUT)/scan-spare.log 2>&1; status=$$?; $(call case_verdict,scan-spare)

# THRESHOLD VOLTAGE MIX
# Two SLVT cells among six, with SLVT fill and a tap that are not counted
check-case-vt: CASE_LINE = ^slvt_share [0-9.]+% of [0-9]+ cells .*: FAIL$$
check-case-vt: CASE_FAILING = ^slvt_share
check-case-vt: tests/cases/vt_slvt_share.def
	@mkdir -p $(CASES_OUT)
	@$(PYTHON) checks/vt_check.py $< --limit $(SLVT_LIMIT_PCT) > $(CASES_OUT)/vt.log 2>&1; \
	status=$$?; $(call case_verdict,vt)

# X PROPAGATION
# The mesh skid buffer's slot valids lose their reset in a copy of the RTL
check-case-xprop: CASE_LINE = ^xprop [1-9][0-9]* unknown of [0-9]+ output checks over [0-9]+ cycles: FAIL$$
check-case-xprop: CASE_FAILING = ^xprop
check-case-xprop: tests/cases/xprop_slot_valid_reset.patch $(XPROP_FILES)
	$(if $(simulate),,$(error no four-state simulator command is defined))
	@rm -rf $(CASES_OUT)/xprop
	@mkdir -p $(CASES_OUT)/xprop
	@cp -r rtl $(CASES_OUT)/xprop/rtl
	@patch -s -p1 -d $(CASES_OUT)/xprop < $< || { echo "$< does not apply to rtl/: FAIL"; exit 1; }
	@printf '%s\n' $(patsubst rtl/%,$(CASES_OUT)/xprop/rtl/%,$(XPROP_FILES)) > $(CASES_OUT)/xprop/files.f
	@$(call simulate,$(CASES_OUT)/xprop/files.f,xprop_tb) > $(CASES_OUT)/xprop.log 2>&1; \
	status=$$?; $(call case_verdict,xprop)

# CLOCK REPORT
# A window for the macros' clock lead that the tree cannot meet, on the routed database
check-case-clock: CASE_LINE = ^  macro clock pin .* leads the register mean by .* ps at .*, outside .* ps$$
check-case-clock: CASE_FAILING = ^  |^\[ERROR
check-case-clock: tests/cases/clock_lead_range.txt
	@mkdir -p $(CASES_OUT)
	@$(call case_inputs,$(FLOW_OUT)/9_drt.odb $(FLOW_OUT)/9_drt.spef)
	@$(FLOW_ENV) $(LATE_ENV) CLOCK_REPORT_DB=$(FLOW_OUT)/9_drt.odb CLOCK_REPORT_PARASITICS=$(FLOW_OUT)/9_drt.spef \
	    CLOCK_REPORT_LEAD_RANGE="$$(cat $<)" $(PNR) checks/clock_report.tcl > $(CASES_OUT)/clock.log 2>&1; \
	status=$$?; $(call case_verdict,clock)

# The clock reaching one port register of pclk 100 ps late on the routed database, against the limit of 5% of the period
check-case-clock-port: CASE_LINE = ^  port register u_regs\.rdata_q.*30.* is [0-9.]+ ps from the mean of pclk at .*, over [0-9.]+ ps$$
check-case-clock-port: CASE_FAILING = ^  |^\[ERROR
check-case-clock-port: tests/cases/clock_port_register_late.tcl
	@mkdir -p $(CASES_OUT)
	@$(call case_inputs,$(FLOW_OUT)/9_drt.odb $(FLOW_OUT)/9_drt.spef)
	@$(FLOW_ENV) $(LATE_ENV) CLOCK_REPORT_DB=$(FLOW_OUT)/9_drt.odb CLOCK_REPORT_PARASITICS=$(FLOW_OUT)/9_drt.spef \
	    CLOCK_REPORT_LEAD_RANGE='$(CLOCK_REPORT_LEAD_RANGE)' CLOCK_REPORT_CASE=$< $(PNR) checks/clock_report.tcl \
	    > $(CASES_OUT)/clock-port.log 2>&1; status=$$?; $(call case_verdict,clock-port)

# TIMER CORRELATION
# Sign-off's worst functional setup endpoint renamed to a pin that the layout lacks, in a copy of its facts
TIMER_CASE_SIGNOFF = $(CASES_OUT)/timer_signoff
check-case-timer-correlation: CASE_LINE = sign-off endpoint u_order\.gone_q/D is not in the layout
check-case-timer-correlation: CASE_FAILING = ^Error|not in the layout|FAIL$$
check-case-timer-correlation: tests/cases/timer_correlation_endpoint.sed
	@$(call case_inputs,$(TIMER_DB) $(TIMER_SPEF) $(addprefix $(TIMER_SIGNOFF)/timing/func/,SS/sta.tcl FF/sta.tcl FF/sta.tsv))
	@rm -rf $(TIMER_CASE_SIGNOFF)
	@mkdir -p $(TIMER_CASE_SIGNOFF)/timing/func/SS $(TIMER_CASE_SIGNOFF)/timing/func/FF
	@ln -s $(abspath $(TIMER_SIGNOFF))/parasitics $(TIMER_CASE_SIGNOFF)/parasitics
	@cp $(TIMER_SIGNOFF)/timing/func/SS/sta.tcl $(TIMER_CASE_SIGNOFF)/timing/func/SS/
	@cp $(TIMER_SIGNOFF)/timing/func/FF/sta.tcl $(TIMER_SIGNOFF)/timing/func/FF/sta.tsv $(TIMER_CASE_SIGNOFF)/timing/func/FF/
	@$(call case_copy,$<,$(TIMER_SIGNOFF)/timing/func/SS/sta.tsv,$(TIMER_CASE_SIGNOFF)/timing/func/SS/sta.tsv)
	@$(TIMER_ENV) TIMER_SIGNOFF=$(TIMER_CASE_SIGNOFF) SDC_FILE=constraints/wcb_func.sdc TIMER_MODE=func \
	    TIMER_REPORT=$(CASES_OUT)/timer-correlation.txt $(PNR) checks/timer_correlation.tcl \
	    > $(CASES_OUT)/timer-correlation.log 2>&1; status=$$?; $(call case_verdict,timer-correlation)

# ECO CHANGES
# Every INVx1 of the 1.1 layout resized, against the base
check-case-eco-changes: CASE_LINE = ^FAIL changes: [0-9]+ of [0-9]+ cells \([0-9.]+%\), limit under 3%$$
check-case-eco-changes: CASE_FAILING = ^FAIL|^eco_changes.py
check-case-eco-changes: tests/cases/eco_changes_resized.sed
	@mkdir -p $(CASES_OUT)
	@$(call case_copy,$<,$(ECO2_OUT)/final.def,$(CASES_OUT)/eco_changes.def)
	@$(PYTHON) checks/eco_changes.py --start $(FINAL_DIR)/final.def --final $(CASES_OUT)/eco_changes.def \
	    --limit-pct $(ECO_CHANGE_LIMIT_PCT) > $(CASES_OUT)/eco-changes.log 2>&1; status=$$?; $(call case_verdict,eco-changes)

# RELEASE 2.0 RTL
# A timing patch for 2.0 may restructure logic between registers, but the function must stay that of 1.2. The
# specification leaves the drain order among closed lines free, so the bench would pass an arbiter that drains
# another closed line first, although RwD order then differs from 1.2. Each patched copy is therefore proved equal
# to the 1.2 RTL register by register, in three proofs:
#   1. the copy is synthesized at the 1.2 parameters, and that netlist is proved to act as the copy's RTL
#   2. the 1.2 synthesis is proved to act as the 1.2 RTL
#   3. the two netlists are proved equal with their registers paired by name
# Synthesis keeps every RTL register under its own name and polarity. Proof 3 thus gives each register of the 2.0
# RTL the same next state as its 1.2 namesake, as a function of the same registers and inputs, and each output the
# same value, while proofs 1 and 2 tie each netlist to its RTL. The chain is needed because the proof of a netlist
# against its RTL leaves registers free, so only the paired proof holds each register to its 1.2 namesake.
#
# A patch that leaves a register unread, such as a fixed-priority closed search that no longer reads its pointer,
# loses that register in synthesis. Proof 3 then ends with no answer, which fails the check as well.
.PHONY: check-rtl-2-0 check-rtl-2-0-control

# $(call rtl_2_0_proof,NAME,RELEASE) adds the synthesis of the copy RELEASE in build/synth_NAME with its proof
# against that RTL, and build/synth_NAME/paired/passed, its paired proof against the 1.2 synthesis.
define rtl_2_0_proof
$$(eval $$(call synth_release,$(1),$(2),$$(METAL_PARAMETERS)))

$$(BUILD)/synth_$(1)/paired/passed: $$(BUILD)/synth_$(1)/equivalence/passed $$(SYNTH_METAL_DIR)/equivalence/passed \
        $$(EQUIVALENCE_FILES)
	$$(call prove_paired,$$(SYNTH_METAL_NETLIST),$$(BUILD)/synth_$(1)/wcb.v,$$(@D))
	touch $$@

clean::
	rm -rf $$(BUILD)/synth_$(1)
endef

ifneq ($(filter 2.0,$(SRC_RELEASES)),)
$(eval $(call rtl_2_0_proof,rtl_2_0,2.0))

check-rtl-2-0: $(BUILD)/synth_rtl_2_0/paired/passed
	@echo "check-rtl-2-0: the 2.0 RTL equals the 1.2 RTL register by register: PASS"
else
check-rtl-2-0:
	@echo "check-rtl-2-0: $(RELEASE_2_0_PATCH) does not exist, so the 2.0 RTL is the 1.2 RTL: PASS"
endif

# A pure restructuring must pass. The control patch takes sel_room in place of sel_fire for the starve event,
# since a hit request is always eligible.
SRC_PATCH_2.0-control := $(SRC_PATCH_1.2) tests/cases/rtl_2_0_restructure.patch
$(eval $(call src_copy,2.0-control))
$(eval $(call rtl_2_0_proof,rtl_2_0_control,2.0-control))

check-rtl-2-0-control: $(BUILD)/synth_rtl_2_0_control/paired/passed
	@echo "check-rtl-2-0-control: the restructured copy equals the 1.2 RTL register by register: PASS"

# The closed search starts at the entry it last selected instead of the one after it, so a line that closed again
# in that entry drains ahead of the others. The 1.2 bench passes this copy. It must still be proved equal to its own
# RTL, and the paired step must then find a difference. No answer is a miss.
SRC_PATCH_2.0-drain-order := $(SRC_PATCH_1.2) tests/cases/rtl_2_0_closed_search_start.patch
$(eval $(call src_copy,2.0-drain-order))
$(eval $(call synth_release,rtl_2_0_drain_order,2.0-drain-order,$(METAL_PARAMETERS)))

check-case-rtl-2-0-drain-order: CASE_LINE = ^equivalence: different$$
check-case-rtl-2-0-drain-order: CASE_FAILING = ^equivalence: 
check-case-rtl-2-0-drain-order: $(BUILD)/synth_rtl_2_0_drain_order/equivalence/passed \
        $(SYNTH_METAL_DIR)/equivalence/passed $(EQUIVALENCE_FILES)
	@mkdir -p $(CASES_OUT)
	@$(call prove_paired,$(SYNTH_METAL_NETLIST),$(BUILD)/synth_rtl_2_0_drain_order/wcb.v,$(CASES_OUT)/rtl_2_0_drain_order) \
	    > $(CASES_OUT)/rtl-2-0-drain-order.log 2>&1; status=$$?; $(call case_verdict,rtl-2-0-drain-order)

clean::
	rm -rf $(BUILD)/synth_rtl_2_0_drain_order
