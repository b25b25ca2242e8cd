# RELEASE 1.2 SPARE CELLS
# Clusters of spare cells are added to the routed 1.1 database for later metal-only changes. Every other cell stays
# in place, and only the clusters' tie nets are routed. The spares count against the base's change limit, beside
# the two ECO rounds.
SPARE_OUT := $(BUILD)/spare
SPARE_START = $(ECO2_OUT)/final.odb
SPARE_SCRIPT := eco/spare_cells.tcl
SPARE_BASE_CHANGES = $(ECO2_OUT)/changes_from_base.txt
# Cells kept back under the change limit for later ECO rounds
SPARE_MARGIN := 30
# Gates of a cluster, beside one scan flop and a tie-low and a tie-high cell
SPARE_GATES := INV INV BUF BUF NAND2 NOR2 AND2 OR2 XOR2 AOI22 OAI22
# LVT gates, because a change through spares adds the wire to the cluster to its path
SPARE_VT := L
SPARE_TIE_CELLS := TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
SPARE_CONTROL_REGEXP := ^u_(snoop|order|regs|match)\.
SPARE_DATA_REGEXP := ^u_match\.g_line\W
SPARE_TILE := 10.8
# Data-path pitch over control pitch
SPARE_PITCH_RATIO := 1.5

SPARE_ENV = $(foreach name,$(filter-out FLOW_OUT PERIOD,$(FLOW_VARIABLES)),$(name)='$($(name))') $(LATE_ENV) \
    FLOW_OUT='$(SPARE_OUT)' PERIOD='$(ECO_PERIOD)' SPARE_START='$(SPARE_START)' \
    SPARE_BASE_CHANGES='$(SPARE_BASE_CHANGES)' SPARE_CHANGE_LIMIT_PCT='$(ECO_CHANGE_LIMIT_PCT)' \
    SPARE_MARGIN='$(SPARE_MARGIN)' SPARE_GATES='$(SPARE_GATES)' SPARE_VT='$(SPARE_VT)' \
    SPARE_TIE_CELLS='$(SPARE_TIE_CELLS)' SPARE_CONTROL_REGEXP='$(SPARE_CONTROL_REGEXP)' \
    SPARE_DATA_REGEXP='$(SPARE_DATA_REGEXP)' SPARE_TILE='$(SPARE_TILE)' SPARE_PITCH_RATIO='$(SPARE_PITCH_RATIO)' \
    ROUTE_THREADS='$(ROUTE_THREADS)' SLVT_LIMIT_PCT='$(SLVT_LIMIT_PCT)'

$(eval $(call content_stamp,spare,$(SPARE_SCRIPT) $(FLOW_SCRIPTS) $(SDC_FILES) $(SPARE_START) $(SPARE_BASE_CHANGES),\
    $(ECO_PERIOD) $(THREADS) $(ROUTE_THREADS) $(PLATFORM_DIR) $(DONT_USE_CELLS) $(MACRO_MASTER) $(LATE_CORNERS) \
    $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_ROUTING_LAYERS) $(ROUTE_ITERATIONS) $(FILL_CELLS) \
    $(ECO_CHANGE_LIMIT_PCT) $(SPARE_MARGIN) $(SPARE_GATES) $(SPARE_VT) $(SPARE_TIE_CELLS) $(SPARE_CONTROL_REGEXP) \
    $(SPARE_DATA_REGEXP) $(SPARE_TILE) $(SPARE_PITCH_RATIO) $(SLVT_LIMIT_PCT)))

$(SPARE_OUT)/final.odb: $(STAMPS)/spare.sha256
	$(if $(PNR),,$(error PNR names no place-and-route command))
	@mkdir -p $(SPARE_OUT)
	@echo "$(PNR) $(SPARE_SCRIPT) > $(SPARE_OUT)/spare.log"
	@$(SPARE_ENV) $(PNR) $(SPARE_SCRIPT) > $(SPARE_OUT)/spare.log 2>&1 || { tail -20 $(SPARE_OUT)/spare.log; exit 1; }
	@grep -h "^before \|^after \|^spare \|^cells: \|^standard-cell \|^pitch \|^router \|^stage " $(SPARE_OUT)/spare.log

$(SPARE_OUT)/final.def $(SPARE_OUT)/final.v $(SPARE_OUT)/spare_list.csv: $(SPARE_OUT)/final.odb ;

# LAYOUT
$(SPARE_OUT)/final.gds: flow/gds_merge.py $(SPARE_OUT)/final.def
	$(KLAYOUT) -zz -r flow/gds_merge.py -rd def_file=$(SPARE_OUT)/final.def -rd lyt_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lef_files="$(FINAL_LEFS)" -rd gds_files="$(FINAL_CELL_GDS)" -rd abstracts="$(MACRO_MASTER)" -rd out_file=$@ \
	    > $(SPARE_OUT)/gds_merge.log 2>&1 || { tail -20 $(SPARE_OUT)/gds_merge.log; rm -f $@; exit 1; }
	tail -2 $(SPARE_OUT)/gds_merge.log

$(SPARE_OUT)/final.png: flow/route_picture.tcl $(SPARE_OUT)/final.def
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_MASTER=$(MACRO_MASTER) PICTURE_DEF=$(SPARE_OUT)/final.def PICTURE_FILE=$@ \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/route_picture.tcl > $(SPARE_OUT)/picture.log 2>&1 \
	    || { tail -20 $(SPARE_OUT)/picture.log; exit 1; }

# EQUIVALENCE
# The spare netlist is proved equal to the 1.1 synthesis, which is proved equal to the 1.1 RTL. The spare flops
# pair with no register of the synthesis, and the proof accepts them only unread and with a constant clock.
$(SPARE_OUT)/equivalence/passed: $(SPARE_OUT)/final.odb $(SYNTH_ECO2_DIR)/equivalence/passed $(EQUIVALENCE_FILES)
	$(call prove_paired,$(SYNTH_ECO2_NETLIST),$(SPARE_OUT)/final.v,$(SPARE_OUT)/equivalence)
	touch $@

# CHANGES AGAINST THE BASE
# The two ECO rounds and the spares together change under ECO_CHANGE_LIMIT_PCT of the base's placed cells.
$(SPARE_OUT)/changes_from_base.txt: checks/eco_changes.py $(FINAL_DIR)/final.def $(SPARE_OUT)/final.def
	$(PYTHON) checks/eco_changes.py --start $(FINAL_DIR)/final.def --final $(SPARE_OUT)/final.def \
	    --limit-pct $(ECO_CHANGE_LIMIT_PCT) --spares '^spare_' --out $@

# PROJECT CHECKS
.PHONY: spare equivalence-spare check-spare-changes
spare: $(SPARE_OUT)/final.gds $(SPARE_OUT)/final.png
equivalence-spare: $(SPARE_OUT)/equivalence/passed
check-spare-changes: $(SPARE_OUT)/changes_from_base.txt

clean::
	rm -rf $(SPARE_OUT)
