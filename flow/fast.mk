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
# Outline, rows, tracks, pins, macro places and the reserved M7 stripes come from the metal revision's layout.
FAST_REFERENCE := $(BUILD)/metal/final.def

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

FAST_FLOW = FLOW_STAMP=fast FLOW_OUT='$(FAST_OUT)/flow' FINAL_DIR='$(FAST_OUT)/route' \
    FLOW_NETLIST='$(SYNTH_FAST_NETLIST)' PERIOD='$(FAST_PERIOD)' \
    FLOORPLAN_SCRIPT='flow/drop_in.tcl' FLOORPLAN_FILES='flow/drop_in.tcl $(FAST_REFERENCE)' \
    FLOORPLAN_ENV="FLOORPLAN_DEF='$(FAST_REFERENCE)'" \
    STITCH_SCRIPT='flow/spare_cells.tcl' STITCH_FILES='flow/spare_cells.tcl' STITCH_WORDS='$(SPARE_FAST_WORDS)' \
    STITCH_ENV="$(SPARE_FAST_ENV)" \
    SETUP_MARGIN='$(FAST_SETUP_MARGIN)' HOLD_MARGIN='$(FAST_HOLD_MARGIN)' ROUTE_SETUP_MARGIN='$(FAST_ROUTE_SETUP_MARGIN)'

# The stages' own make knows the stamps of this level alone.
.PHONY: fast-place fast-route
fast-place: $(SYNTH_FAST_NETLIST) $(FAST_REFERENCE)
	$(MAKE) $(FAST_FLOW) detail_place

fast-route: $(SYNTH_FAST_NETLIST) $(FAST_REFERENCE)
	$(MAKE) $(FAST_FLOW) detail_route

clean::
	rm -rf $(FAST_OUT) $(SYNTH_FAST_DIR)
