# RELEASE 2.1 LAYOUT
# The 2.1 RTL as one new all-layer layout at 1 GHz that drops in for the metal revision. It follows the 1 GHz speed
# grade's stages, settings and timing round with its own stamps and folder, so that no released level changes, and
# flow/fast.mk stays as released. Sign-off times the one layout at 900 MHz (wcb_fix) and at 1 GHz (wcb_fix_fast).
FIX_RELEASE := 2.1
FIX_LEVELS := fix
FIX_PERIOD_fix := $(FAST_PERIOD)

# HOLD MARGIN
# The stages and the timing round repair hold at FF to 8 ps, the speed grade's margin for its round. A layout of the
# 2.1 RTL at 900 MHz filled 52.3% of the core with cells, taps and macros at the 10 ps of the other 900 MHz
# revisions, and 52.1% at 8 ps, past the floorplan check's 52%, so the 900 MHz revision of 2.1 is the 1 GHz layout.
FIX_HOLD_MARGIN := $(FAST_ECO_HOLD_MARGIN)

# PLACEMENT SEED
# The tree builder's arrival at the port registers moves with the placement by up to 20 ps either way, while the
# root buffer of the clock insertion stage can only lengthen a tree. With seeds 1 and 2 the tree came out 10.5 and
# 18.0 ps later than the metal revision's at SS, and seed 3 gave -20.4 ps, which a root buffer brings to -1.6 ps.
FIX_PLACE_SEED := 3

# The hand-off has a revision for each sign-off level of the layout.
FIX_REVISIONS := fix fix_fast

FIX_CHECK_LEVELS := $(addprefix signoff-checks-,$(FIX_LEVELS))

# $(call fix_level,NAME) adds the synthesis, stages, timing round, layout, proofs and checks of one level.
define fix_level
$(1)_OUT := $$(BUILD)/$(1)
$(1)_NETLIST := $$(BUILD)/synth_$(1)/wcb.v
$(1)_REFERENCE := $$($(1)_OUT)/reference.def
$$(eval $$(call synth_release,$(1),$$(FIX_RELEASE),$$(METAL_PARAMETERS),$$(FIX_PERIOD_$(1))))

$(1)_FLOW = FAST_STAGES=1 FLOW_STAMP=$(1) FLOW_OUT='$$($(1)_OUT)/flow' FINAL_DIR='$$($(1)_OUT)/route' \
    FLOW_NETLIST='$$($(1)_NETLIST)' PERIOD='$$(FIX_PERIOD_$(1))' \
    FLOORPLAN_SCRIPT='flow/drop_in.tcl' FLOORPLAN_FILES='flow/drop_in.tcl $$($(1)_REFERENCE)' \
    FLOORPLAN_ENV="FLOORPLAN_DEF='$$($(1)_REFERENCE)'" \
    STITCH_SCRIPT='flow/spare_cells.tcl' STITCH_FILES='flow/spare_cells.tcl' STITCH_WORDS='$$(SPARE_FAST_WORDS)' \
    STITCH_ENV="$$(SPARE_FAST_ENV)" \
    CTS_BUFFERS='$$(FAST_CTS_BUFFERS)' PLACE_SEED='$$(FIX_PLACE_SEED)' \
    CTS_SCRIPT='flow/clock_insertion.tcl' CTS_FILES='flow/clock_insertion.tcl' CTS_WORDS='$$(FAST_CTS_WORDS)' \
    CTS_ENV="$$(FAST_CTS_ENV)" \
    SETUP_MARGIN='$$(FAST_SETUP_MARGIN)' HOLD_MARGIN='$$(FIX_HOLD_MARGIN)' ROUTE_SETUP_MARGIN='$$(FAST_ROUTE_SETUP_MARGIN)'

$(1)_ROUTED := $$($(1)_OUT)/flow/9_drt.odb
$(1)_ECO_ENV = $$(foreach name,$$(filter-out FLOW_OUT PERIOD,$$(FLOW_VARIABLES)),$$(name)='$$($$(name))') $$(LATE_ENV) \
    FLOW_OUT='$$($(1)_OUT)' PERIOD='$$(FIX_PERIOD_$(1))' ECO_BASE='$$($(1)_ROUTED)' ROUTE_THREADS='$$(ROUTE_THREADS)' \
    ECO_SETUP_MARGIN='$$(FAST_ECO_SETUP_MARGIN)' ECO_HOLD_MARGIN='$$(FIX_HOLD_MARGIN)' \
    ECO_CHANGE_LIMIT_PCT='$$(ECO_CHANGE_LIMIT_PCT)' SLVT_LIMIT_PCT='$$(SLVT_LIMIT_PCT)' \
    ECO_TIMING='$$(FAST_ECO_TIMING)' EXTRACT_COMMAND='$$(OPENROAD) -threads $$(THREADS)'

$$(eval $$(call content_stamp,$(1)_eco,$$(ECO_SCRIPT) $$(FLOW_SCRIPTS) $$(SDC_FILES) $$($(1)_ROUTED) $$(FAST_EXTRACT_FILES),\
    $$(FIX_PERIOD_$(1)) $$(THREADS) $$(ROUTE_THREADS) $$(PLATFORM_DIR) $$(DONT_USE_CELLS) $$(MACRO_MASTER) $$(LATE_CORNERS) \
    $$(MIN_ROUTING_LAYER) $$(MAX_ROUTING_LAYER) $$(CLOCK_ROUTING_LAYERS) $$(ROUTE_ITERATIONS) $$(FILL_CELLS) \
    $$(FAST_ECO_SETUP_MARGIN) $$(FIX_HOLD_MARGIN) $$(ECO_CHANGE_LIMIT_PCT) $$(SLVT_LIMIT_PCT)))

ifndef FAST_STAGES
$$($(1)_REFERENCE): $$(BUILD)/metal/final.def
	@mkdir -p $$(@D)
	cmp -s $$< $$@ || cp $$< $$@

.PHONY: $(1)-place $(1)-route $(1) equivalence-$(1) $(1)-clock-report signoff-checks-$(1)
$(1)-place: $$($(1)_NETLIST) $$($(1)_REFERENCE)
	$$(MAKE) $$($(1)_FLOW) detail_place

$(1)-route: $$($(1)_NETLIST) $$($(1)_REFERENCE)
	$$(MAKE) $$($(1)_FLOW) detail_route

$$($(1)_ROUTED) $$($(1)_OUT)/flow/5_scan_chains.txt $$($(1)_OUT)/flow/spare_list.csv: $(1)-route ;

$$($(1)_OUT)/final.odb: $$(STAMPS)/$(1)_eco.sha256
	$$(if $$(PNR),,$$(error PNR names no place-and-route command))
	@mkdir -p $$($(1)_OUT)
	@echo "$$(PNR) $$(ECO_SCRIPT) > $$($(1)_OUT)/eco.log"
	@$$($(1)_ECO_ENV) $$(PNR) $$(ECO_SCRIPT) > $$($(1)_OUT)/eco.log 2>&1 || { tail -20 $$($(1)_OUT)/eco.log; exit 1; }
	@grep -h "^before \|^after \|^eco \|^stage " $$($(1)_OUT)/eco.log

$$($(1)_OUT)/final.def $$($(1)_OUT)/final.v $$($(1)_OUT)/final.spef: $$($(1)_OUT)/final.odb ;

$$($(1)_OUT)/final.gds: flow/gds_merge.py $$($(1)_OUT)/final.def
	$$(KLAYOUT) -zz -r flow/gds_merge.py -rd def_file=$$($(1)_OUT)/final.def -rd lyt_file=$$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lef_files="$$(FINAL_LEFS)" -rd gds_files="$$(FINAL_CELL_GDS)" -rd abstracts="$$(MACRO_MASTER)" -rd out_file=$$@ \
	    > $$($(1)_OUT)/gds_merge.log 2>&1 || { tail -20 $$($(1)_OUT)/gds_merge.log; rm -f $$@; exit 1; }
	tail -2 $$($(1)_OUT)/gds_merge.log

$$($(1)_OUT)/final.png: flow/route_picture.tcl $$($(1)_OUT)/final.def
	PLATFORM_DIR=$$(PLATFORM_DIR) MACRO_MASTER=$$(MACRO_MASTER) PICTURE_DEF=$$($(1)_OUT)/final.def PICTURE_FILE=$$@ \
	    QT_QPA_PLATFORM=offscreen $$(OPENROAD) flow/route_picture.tcl > $$($(1)_OUT)/picture.log 2>&1 \
	    || { tail -20 $$($(1)_OUT)/picture.log; exit 1; }

$$($(1)_OUT)/equivalence/passed: $$($(1)_OUT)/final.odb $$(BUILD)/synth_$(1)/equivalence/passed $$(EQUIVALENCE_FILES)
	$$(call prove_paired,$$($(1)_NETLIST),$$($(1)_OUT)/final.v,$$($(1)_OUT)/equivalence)
	touch $$@

$(1): $$($(1)_OUT)/final.gds $$($(1)_OUT)/final.png
equivalence-$(1): $$($(1)_OUT)/equivalence/passed

# The port registers' means stay within FAST_CLOCK_PORT_LIMIT of the metal revision's, both on sign-off's extraction.
$(1)-clock-report: $$($(1)_OUT)/final.odb $$(METAL_OUT)/final.odb $$(FAST_METAL_SPEF)
	@$$(FAST_CLOCK_ENV) CLOCK_REPORT_DB=$$(METAL_OUT)/final.odb CLOCK_REPORT_PARASITICS=$$(FAST_METAL_SPEF) \
	    $$(PNR) checks/clock_report.tcl > $$($(1)_OUT)/metal_clock_report.log 2>&1 \
	    || { grep -v "^read " $$($(1)_OUT)/metal_clock_report.log | tail -25; exit 1; }
	@means=$$$$(awk '$$$$1 == "clk" && ($$$$2 == "SS" || $$$$2 == "FF") { printf "%s %s ", $$$$2, $$$$9 }' $$($(1)_OUT)/metal_clock_report.log); \
	if [ $$$$(echo $$$$means | wc -w) -ne 4 ]; then echo "the metal clock report gives no port means at SS and FF: FAIL"; exit 1; fi; \
	echo "port registers' mean of the metal revision: $$$$means"; \
	$$(FAST_CLOCK_ENV) PERIOD='$$(FIX_PERIOD_$(1))' CLOCK_REPORT_DB=$$($(1)_OUT)/final.odb \
	    CLOCK_REPORT_PARASITICS=$$($(1)_OUT)/final.spef \
	    CLOCK_REPORT_PORT_MEANS="$$$$means" CLOCK_REPORT_PORT_MEAN_LIMIT='$$(FAST_CLOCK_PORT_LIMIT)' \
	    $$(PNR) checks/clock_report.tcl > $$($(1)_OUT)/clock_report.log 2>&1 \
	    || { grep -v "^read " $$($(1)_OUT)/clock_report.log | tail -25; exit 1; }
	@sed -n '/^clock /,$$$$p' $$($(1)_OUT)/clock_report.log

# The checks of every level, on this level's layout, its own chain list and the 2.1 RTL.
signoff-checks-$(1): $(1) equivalence-$(1)
	$$(MAKE) check-xprop XPROP_OUT=$$(CHECKS_OUT)/xprop_$(1) XPROP_RTL="$$(call src_files,$$(FIX_RELEASE))" \
	    XPROP_DEFINES="$$(TB_DEFINES_2.1)"
	$$(MAKE) check-vt check-scan check-layers CHECK_DEF=$$($(1)_OUT)/final.def CHECK_NETLIST=$$($(1)_OUT)/final.v \
	    CHECK_CHAINS=$$($(1)_OUT)/flow/5_scan_chains.txt
	$$(MAKE) $(1)-clock-report
	$$(PYTHON) checks/floorplan_check.py $$($(1)_OUT)/final.def --settings flow/flow.mk --platform $$(PLATFORM_DIR)
endif

clean::
	rm -rf $$($(1)_OUT) $$(BUILD)/synth_$(1)
endef
$(foreach level,$(FIX_LEVELS),$(eval $(call fix_level,$(level))))
