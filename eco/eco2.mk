# RELEASE 1.1 FUNCTIONAL ECO
# The hit-slot reserve of 3 is patched into the routed 900 MHz database. The registers whose next state changed
# come from the two syntheses, and their cones from the new one. Only the patch is placed and routed, and timing
# is repaired only where it misses its margin.
ECO2_OUT := $(BUILD)/eco2
ECO2_START = $(ECO_OUT)/final.odb
ECO2_SCRIPT := eco/eco_reserve.tcl
ECO2_PATCH := $(ECO2_OUT)/patch.tcl
# The patch's paths are repaired to a setup margin of 20 ps, since the router and sign-off's extraction can move a
# path of new cells by more than the timing round's 10 ps.
ECO2_SETUP_MARGIN := 20
ECO2_CELL_LIBS = $(LAYOUT_LIBS) $(MACRO_LIBS)

$(ECO2_PATCH): eco/cone_patch.py $(ECO2_CHANGED) $(SYNTH_ECO2_NETLIST) $(ECO_OUT)/final.v
	$(PYTHON) eco/cone_patch.py --netlist $(SYNTH_ECO2_NETLIST) \
	    --layout-netlist $(ECO_OUT)/final.v --changed $(ECO2_CHANGED) $(addprefix --lib ,$(ECO2_CELL_LIBS)) --out $@

ECO2_ENV = $(foreach name,$(filter-out FLOW_OUT PERIOD,$(FLOW_VARIABLES)),$(name)='$($(name))') $(LATE_ENV) \
    FLOW_OUT='$(ECO2_OUT)' PERIOD='$(ECO_PERIOD)' ECO2_START='$(ECO2_START)' ECO2_PATCH='$(ECO2_PATCH)' \
    ROUTE_THREADS='$(ROUTE_THREADS)' ECO_SETUP_MARGIN='$(ECO2_SETUP_MARGIN)' ECO_HOLD_MARGIN='$(ECO_HOLD_MARGIN)' \
    SLVT_LIMIT_PCT='$(SLVT_LIMIT_PCT)'

$(eval $(call content_stamp,eco2,$(ECO2_SCRIPT) $(FLOW_SCRIPTS) $(SDC_FILES) $(ECO2_START) $(ECO2_PATCH),\
    $(ECO_PERIOD) $(THREADS) $(ROUTE_THREADS) $(PLATFORM_DIR) $(DONT_USE_CELLS) $(MACRO_MASTER) $(LATE_CORNERS) \
    $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_ROUTING_LAYERS) $(ROUTE_ITERATIONS) $(FILL_CELLS) \
    $(ECO2_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(SLVT_LIMIT_PCT)))

$(ECO2_OUT)/final.odb: $(STAMPS)/eco2.sha256
	$(if $(PNR),,$(error PNR names no place-and-route command))
	@mkdir -p $(ECO2_OUT)
	@echo "$(PNR) $(ECO2_SCRIPT) > $(ECO2_OUT)/eco2.log"
	@$(ECO2_ENV) $(PNR) $(ECO2_SCRIPT) > $(ECO2_OUT)/eco2.log 2>&1 || { tail -20 $(ECO2_OUT)/eco2.log; exit 1; }
	@grep -h "^before \|^patch \|^after \|^eco \|^eco2 \|^stage \|^repair\|^patched" $(ECO2_OUT)/eco2.log

$(ECO2_OUT)/final.def $(ECO2_OUT)/final.v: $(ECO2_OUT)/final.odb ;

# LAYOUT
$(ECO2_OUT)/final.gds: flow/gds_merge.py $(ECO2_OUT)/final.def
	$(KLAYOUT) -zz -r flow/gds_merge.py -rd def_file=$(ECO2_OUT)/final.def -rd lyt_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lef_files="$(FINAL_LEFS)" -rd gds_files="$(FINAL_CELL_GDS)" -rd abstracts="$(MACRO_MASTER)" -rd out_file=$@ \
	    > $(ECO2_OUT)/gds_merge.log 2>&1 || { tail -20 $(ECO2_OUT)/gds_merge.log; rm -f $@; exit 1; }
	tail -2 $(ECO2_OUT)/gds_merge.log

$(ECO2_OUT)/final.png: flow/route_picture.tcl $(ECO2_OUT)/final.def
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_MASTER=$(MACRO_MASTER) PICTURE_DEF=$(ECO2_OUT)/final.def PICTURE_FILE=$@ \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/route_picture.tcl > $(ECO2_OUT)/picture.log 2>&1 \
	    || { tail -20 $(ECO2_OUT)/picture.log; exit 1; }

# EQUIVALENCE
# The patched netlist is proved equal to the new synthesis, which is proved equal to the changed RTL.
$(ECO2_OUT)/equivalence/passed: $(ECO2_OUT)/final.odb $(SYNTH_ECO2_DIR)/equivalence/passed $(EQUIVALENCE_FILES)
	$(call prove_paired,$(SYNTH_ECO2_NETLIST),$(ECO2_OUT)/final.v,$(ECO2_OUT)/equivalence)
	touch $@

# CHANGES AGAINST THE BASE
# The two rounds together change under ECO_CHANGE_LIMIT_PCT of the base's placed cells.
$(ECO2_OUT)/changes_from_base.txt: checks/eco_changes.py $(FINAL_DIR)/final.def $(ECO2_OUT)/final.def
	$(PYTHON) checks/eco_changes.py --start $(FINAL_DIR)/final.def --final $(ECO2_OUT)/final.def \
	    --limit-pct $(ECO_CHANGE_LIMIT_PCT) --out $@

.PHONY: eco2 equivalence-eco2 check-eco2-changes
eco2: $(ECO2_OUT)/final.gds $(ECO2_OUT)/final.png
equivalence-eco2: $(ECO2_OUT)/equivalence/passed
check-eco2-changes: $(ECO2_OUT)/changes_from_base.txt

clean::
	rm -rf $(ECO2_OUT) $(SYNTH_ECO2_DIR)
