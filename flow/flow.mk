OPENROAD ?= openroad -no_init -exit
PYTHON ?= python3

FLOW_OUT ?= $(BUILD)/flow
FLOW_NETLIST ?= $(SYNTH_NETLIST)

DESIGN = wcb
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
NETLIST = $(FLOW_NETLIST)
SDC_FILE = $(SDC_FUNC)
THREADS = $(or $(TOOL_THREADS),4)
MACRO_MASTER = fakeregfile_64x64
RESET_SYNC_REGEXP = ^u_p?rst_sync\.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDFL* ICG*

# FLOORPLAN
CORE_UTILIZATION = 47
CORE_ASPECT = 1.6
CORE_MARGIN = 2.16
MACRO_CHANNEL = 10.8
MACRO_HALO = 1.08
MACRO_BANK_REGEXP = u_store\.g_bank\W*([01])\W
MACRO_DATA_REGEXP = g_data\W*([0-7])\W
MACRO_MASK_REGEXP = \.u_mask\.
MACRO_PARITY_REGEXP = \.u_parity\.
PINS_WEST = mesh_wr_*
PINS_EAST = bisnp_* birsp_* rwd_*
PINS_SOUTH = apb_* pclk presetn clk rst_n scan_* test_mode
PIN_LAYERS_HORIZONTAL = M4 M6
PIN_LAYERS_VERTICAL = M5
PIN_MARGIN = 2
M7_RESERVED_PERIOD = 120
M7_RESERVED_FIRST = 40
M7_RESERVED_TRACKS = 40
TAP_CELL = TAPCELL_ASAP7_75t_R
TAP_DISTANCE = 25

# SCAN
SCAN_CHAINS = 16
SCAN_CLOCK = clk
SCAN_APB_CLOCK = pclk
SCAN_ENABLE = scan_en
SCAN_SYNC_FIRST_REGEXP = _sync\.meta\W

# POWER GRID
PDN_M7_WIDTH = 0.544
PDN_M8_WIDTH = 1.6
PDN_M8_PITCH = 21.6

# PLACEMENT
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
ROUTING_ADJUSTMENT = 0.25
PLACE_DENSITY = 0.70
PLACE_SEED = 1
CHANNEL_MOUTH_DEPTH = 0
SLEW_MARGIN = 10
CAP_MARGIN = 10

# CLOCK TREE
# From the tree on, the stages load the fast corner beside the slow one. The stages that repair also leave the
# test ports free, so that repair buffers the scan enable and sees the reset bypass.
LATE_CORNERS = SS FF
CLOCK_ROUTING_LAYERS = M4-M7
CLOCK_WIRE_LAYER = M5
CTS_BUFFERS = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_R
CTS_MAX_SKEW = 30
CTS_MAX_SLEW = 60
MACRO_CLOCK_PINS = wclk rclk
MACRO_CLOCK_LEAD = 60
MACRO_CLOCK_REACH = 15
MACRO_CLOCK_BUFFER = BUFx12_ASAP7_75t_R
MACRO_CLOCK_TRIES = 6
MACRO_CLOCK_WINDOW = 150 30
SETUP_MARGIN = 10
HOLD_MARGIN = 10

# GLOBAL ROUTE
# The repair on global routes aims a little further, for the detailed route to come.
ROUTE_SETUP_MARGIN = 5

# DETAILED ROUTE
ROUTE_THREADS = 8
ROUTE_ITERATIONS = 64
# Each threshold voltage has its own implant, so each needs fillers of its own.
FILL_CELLS = $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
FINAL_DIR = $(BUILD)/wcb

# CLOCK REPORT
# Macro clock pins must lead the register mean, by at most twice the planned lead.
CLOCK_REPORT_LEAD_RANGE = 0 120

# STAGES
# The scripts take their settings from the environment of their own command only.
FLOW_VARIABLES = DESIGN PLATFORM_DIR NETLIST SDC_FILE FLOW_OUT THREADS MACRO_MASTER RESET_SYNC_REGEXP DONT_USE_CELLS \
    CORE_UTILIZATION CORE_ASPECT CORE_MARGIN MACRO_CHANNEL MACRO_HALO MACRO_BANK_REGEXP MACRO_DATA_REGEXP \
    MACRO_MASK_REGEXP MACRO_PARITY_REGEXP PINS_WEST PINS_EAST PINS_SOUTH PIN_LAYERS_HORIZONTAL PIN_LAYERS_VERTICAL \
    PIN_MARGIN M7_RESERVED_PERIOD M7_RESERVED_FIRST M7_RESERVED_TRACKS TAP_CELL TAP_DISTANCE SCAN_CHAINS SCAN_CLOCK \
    SCAN_APB_CLOCK SCAN_ENABLE SCAN_SYNC_FIRST_REGEXP PDN_M7_WIDTH PDN_M8_WIDTH PDN_M8_PITCH MIN_ROUTING_LAYER \
    MAX_ROUTING_LAYER ROUTING_ADJUSTMENT PLACE_DENSITY PLACE_SEED CHANNEL_MOUTH_DEPTH SLEW_MARGIN CAP_MARGIN PERIOD \
    CLOCK_ROUTING_LAYERS CLOCK_WIRE_LAYER CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_MAX_SLEW MACRO_CLOCK_PINS \
    MACRO_CLOCK_LEAD MACRO_CLOCK_REACH MACRO_CLOCK_BUFFER MACRO_CLOCK_TRIES MACRO_CLOCK_WINDOW SETUP_MARGIN HOLD_MARGIN \
    ROUTE_SETUP_MARGIN ROUTE_ITERATIONS FILL_CELLS FINAL_DIR
FLOW_ENV = $(foreach name,$(FLOW_VARIABLES),$(name)='$($(name))')
LATE_ENV = CORNERS='$(LATE_CORNERS)'
REPAIR_ENV = $(LATE_ENV) TEST_FREE=1

# Each stage is redone when its script, its input database or one of its settings changes. A level with a flow of
# its own names its stamps by FLOW_STAMP, and may give the floorplan, scan and clock tree stages scripts of its own
# (FLOORPLAN_SCRIPT, STITCH_SCRIPT, CTS_SCRIPT) with more input files, settings and environment (FLOORPLAN_FILES,
# FLOORPLAN_ENV, STITCH_FILES, STITCH_WORDS, STITCH_ENV, CTS_FILES, CTS_WORDS, CTS_ENV).
FLOW_STAMP ?= flow
FLOW_COMMON = $(PERIOD) $(THREADS) $(PLATFORM_DIR) $(DONT_USE_CELLS) $(MACRO_MASTER) $(RESET_SYNC_REGEXP)
FLOW_SCRIPTS = flow/setup.tcl

$(eval $(call content_stamp,$(FLOW_STAMP)_floorplan,flow/floorplan.tcl $(FLOW_SCRIPTS) $(FLOW_NETLIST) $(SDC_FILES)$(if $(FLOORPLAN_FILES), $(FLOORPLAN_FILES)),\
    $(FLOW_COMMON) $(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_MARGIN) $(MACRO_CHANNEL) $(MACRO_HALO) \
    $(MACRO_BANK_REGEXP) $(MACRO_DATA_REGEXP) $(MACRO_MASK_REGEXP) $(MACRO_PARITY_REGEXP) \
    $(PINS_WEST) $(PINS_EAST) $(PINS_SOUTH) $(PIN_LAYERS_HORIZONTAL) $(PIN_LAYERS_VERTICAL) $(PIN_MARGIN) \
    $(M7_RESERVED_PERIOD) $(M7_RESERVED_FIRST) $(M7_RESERVED_TRACKS) $(TAP_CELL) $(TAP_DISTANCE) $(SCAN_CHAINS)))
$(eval $(call content_stamp,$(FLOW_STAMP)_scan_swap,flow/scan_swap.tcl $(FLOW_SCRIPTS) $(FLOW_OUT)/1_floorplan.odb,\
    $(FLOW_COMMON) $(SCAN_ENABLE)))
$(eval $(call content_stamp,$(FLOW_STAMP)_power_grid,flow/power_grid.tcl $(FLOW_SCRIPTS) $(FLOW_OUT)/2_scan_swap.odb,\
    $(FLOW_COMMON) $(PDN_M7_WIDTH) $(PDN_M8_WIDTH) $(PDN_M8_PITCH)))
$(eval $(call content_stamp,$(FLOW_STAMP)_global_place,flow/global_place.tcl $(FLOW_SCRIPTS) $(FLOW_OUT)/3_power_grid.odb,\
    $(FLOW_COMMON) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTING_ADJUSTMENT) $(PLACE_DENSITY) $(PLACE_SEED) $(CHANNEL_MOUTH_DEPTH)))
$(eval $(call content_stamp,$(FLOW_STAMP)_scan_stitch,flow/scan_stitch.tcl $(FLOW_SCRIPTS) $(FLOW_OUT)/4_global_place.odb$(if $(STITCH_FILES), $(STITCH_FILES)),\
    $(FLOW_COMMON) $(SCAN_CHAINS) $(SCAN_CLOCK) $(SCAN_APB_CLOCK) $(SCAN_SYNC_FIRST_REGEXP)$(if $(STITCH_WORDS), $(STITCH_WORDS))))
$(eval $(call content_stamp,$(FLOW_STAMP)_detail_place,flow/detail_place.tcl $(FLOW_SCRIPTS) $(FLOW_OUT)/5_scan_stitch.odb,\
    $(FLOW_COMMON) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTING_ADJUSTMENT) $(SLEW_MARGIN) $(CAP_MARGIN)))
$(eval $(call content_stamp,$(FLOW_STAMP)_cts,flow/cts.tcl $(FLOW_SCRIPTS) $(SDC_FILES) $(FLOW_OUT)/6_detail_place.odb$(if $(CTS_FILES), $(CTS_FILES)),\
    $(FLOW_COMMON) $(REPAIR_ENV) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTING_ADJUSTMENT) $(SLEW_MARGIN) $(CAP_MARGIN) \
    $(CLOCK_ROUTING_LAYERS) $(CLOCK_WIRE_LAYER) $(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CTS_MAX_SKEW) $(CTS_MAX_SLEW) \
    $(MACRO_CLOCK_PINS) $(MACRO_CLOCK_LEAD) $(MACRO_CLOCK_REACH) $(MACRO_CLOCK_BUFFER) $(MACRO_CLOCK_TRIES) \
    $(MACRO_CLOCK_WINDOW) $(SETUP_MARGIN) $(HOLD_MARGIN) $(SCAN_CLOCK)$(if $(CTS_WORDS), $(CTS_WORDS))))
$(eval $(call content_stamp,$(FLOW_STAMP)_global_route,flow/global_route.tcl $(FLOW_SCRIPTS) $(SDC_FILES) $(FLOW_OUT)/7_cts.odb,\
    $(FLOW_COMMON) $(REPAIR_ENV) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_ROUTING_LAYERS) $(ROUTING_ADJUSTMENT) \
    $(SLEW_MARGIN) $(CAP_MARGIN) $(ROUTE_SETUP_MARGIN) $(HOLD_MARGIN)))
$(eval $(call content_stamp,$(FLOW_STAMP)_detail_route,flow/detail_route.tcl $(FLOW_SCRIPTS) $(SDC_FILES) $(FLOW_OUT)/8_grt.odb,\
    $(FLOW_COMMON) $(LATE_ENV) $(ROUTE_THREADS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) \
    $(CLOCK_ROUTING_LAYERS) $(ROUTE_ITERATIONS) $(FILL_CELLS) $(FINAL_DIR)))

# A stage writes its database, its DEF and its log, and shows the log's end when it fails.
define flow_stage
$(FLOW_OUT)/$(1).odb: $(STAMPS)/$(FLOW_STAMP)_$(2).sha256
	$$(if $$(PNR),,$$(error PNR names no place-and-route command))
	@mkdir -p $(FLOW_OUT)
	@echo "$$(PNR) $(or $(4),flow/$(2).tcl) > $(FLOW_OUT)/$(1).log"
	@$$(FLOW_ENV) $(3) $$(PNR) $(or $(4),flow/$(2).tcl) > $(FLOW_OUT)/$(1).log 2>&1 || { tail -20 $(FLOW_OUT)/$(1).log; exit 1; }
	@grep -h "^stage " $(FLOW_OUT)/$(1).log
endef
$(eval $(call flow_stage,1_floorplan,floorplan,$(FLOORPLAN_ENV),$(FLOORPLAN_SCRIPT)))
$(eval $(call flow_stage,2_scan_swap,scan_swap))
$(eval $(call flow_stage,3_power_grid,power_grid))
$(eval $(call flow_stage,4_global_place,global_place))
$(eval $(call flow_stage,5_scan_stitch,scan_stitch,$(STITCH_ENV),$(STITCH_SCRIPT)))
$(eval $(call flow_stage,6_detail_place,detail_place))
$(eval $(call flow_stage,7_cts,cts,$(REPAIR_ENV) $(CTS_ENV),$(CTS_SCRIPT)))
$(eval $(call flow_stage,8_grt,global_route,$(REPAIR_ENV)))
$(eval $(call flow_stage,9_drt,detail_route,$(LATE_ENV) THREADS=$(ROUTE_THREADS)))

# FINAL LAYOUT
# The macro has no drawn layout, so the GDS keeps its LEF view, pins and labels.
KLAYOUT ?= klayout
FINAL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/$(MACRO_MASTER).lef
FINAL_CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FINAL_DIR)/final.def $(FINAL_DIR)/final.v: $(FLOW_OUT)/9_drt.odb ;

$(FINAL_DIR)/final.gds: flow/gds_merge.py $(FINAL_DIR)/final.def
	$(KLAYOUT) -zz -r flow/gds_merge.py -rd def_file=$(FINAL_DIR)/final.def -rd lyt_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lef_files="$(FINAL_LEFS)" -rd gds_files="$(FINAL_CELL_GDS)" -rd abstracts="$(MACRO_MASTER)" -rd out_file=$@ \
	    > $(FINAL_DIR)/gds_merge.log 2>&1 || { tail -20 $(FINAL_DIR)/gds_merge.log; rm -f $@; exit 1; }
	tail -2 $(FINAL_DIR)/gds_merge.log

$(FINAL_DIR)/final.png: flow/route_picture.tcl $(FINAL_DIR)/final.def
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_MASTER=$(MACRO_MASTER) PICTURE_DEF=$(FINAL_DIR)/final.def PICTURE_FILE=$@ \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/route_picture.tcl > $(FINAL_DIR)/picture.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/picture.log; exit 1; }

# CLOCK REPORT
# Skew and insertion delay at the port registers and the macros' clock pins, on the extracted final layout.
# CLOCK_REPORT_DB and CLOCK_REPORT_SPEF name another layout, such as an ECO's.
CLOCK_REPORT_DB ?= $(FLOW_OUT)/9_drt.odb
CLOCK_REPORT_SPEF ?= $(FLOW_OUT)/9_drt.spef
CLOCK_REPORT_LOG = $(dir $(CLOCK_REPORT_DB))clock_report.log
clock-report: $(CLOCK_REPORT_DB)
	@$(FLOW_ENV) $(LATE_ENV) CLOCK_REPORT_DB=$(CLOCK_REPORT_DB) CLOCK_REPORT_PARASITICS=$(CLOCK_REPORT_SPEF) \
	    CLOCK_REPORT_LEAD_RANGE='$(CLOCK_REPORT_LEAD_RANGE)' $(PNR) checks/clock_report.tcl > $(CLOCK_REPORT_LOG) 2>&1 \
	    || { grep -v "^read " $(CLOCK_REPORT_LOG) | tail -25; exit 1; }
	@sed -n '/^clock /,$$p' $(CLOCK_REPORT_LOG)

$(FLOW_OUT)/placed.png: flow/picture.tcl $(FLOW_OUT)/6_detail_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_MASTER=$(MACRO_MASTER) PICTURE_DEF=$(FLOW_OUT)/6_detail_place.def PICTURE_FILE=$@ \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl > $(FLOW_OUT)/picture.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/picture.log; exit 1; }

.PHONY: floorplan scan_swap power_grid global_place scan_stitch detail_place place floorplan-check cts global_route \
    detail_route route clock-report
floorplan: $(FLOW_OUT)/1_floorplan.odb
scan_swap: $(FLOW_OUT)/2_scan_swap.odb
power_grid: $(FLOW_OUT)/3_power_grid.odb
global_place: $(FLOW_OUT)/4_global_place.odb
scan_stitch: $(FLOW_OUT)/5_scan_stitch.odb
detail_place: $(FLOW_OUT)/6_detail_place.odb
cts: $(FLOW_OUT)/7_cts.odb
global_route: $(FLOW_OUT)/8_grt.odb
detail_route: $(FLOW_OUT)/9_drt.odb
route: detail_route $(FINAL_DIR)/final.gds $(FINAL_DIR)/final.png
place: detail_place $(FLOW_OUT)/placed.png

floorplan-check: $(FLOW_OUT)/6_detail_place.odb
	$(PYTHON) checks/floorplan_check.py $(FLOW_OUT)/6_detail_place.def --settings flow/flow.mk \
	    --platform $(PLATFORM_DIR)

clean::
	rm -rf $(FLOW_OUT)
