# RELEASE 1.2 METAL-ONLY ECO
# The pacing limit of 9 is patched into the spare-cell layout with its spare cells alone, so only wires and vias
# change. The registers whose next state changed come from the 1.1 and 1.2 syntheses, and their cones from the
# 1.2 one. The counter's fourth bit has no partner in 1.1, so it is named here and takes a spare flop.
SYNTH_METAL_DIR ?= $(BUILD)/synth_metal
SYNTH_METAL_NETLIST ?= $(SYNTH_METAL_DIR)/wcb.v
METAL_START_DIR ?= $(BUILD)/spare
METAL_OUT := $(BUILD)/metal
METAL_SCRIPT := eco/metal_eco.tcl
METAL_ADDED := u_order.starve_count_q[3]
METAL_CHANGED := $(METAL_OUT)/changed_registers.txt
METAL_PATCH := $(METAL_OUT)/patch.tcl
METAL_REGISTER_MAP := eco/metal_register_map.txt
METAL_CELL_LIBS = $(LAYOUT_LIBS) $(MACRO_LIBS)

# CHANGED REGISTERS
$(METAL_CHANGED): $(SYNTH_ECO2_NETLIST) $(SYNTH_METAL_NETLIST) $(CHANGED_FILES)
	@mkdir -p $(@D)
	$(call find_changed,$(SYNTH_ECO2_NETLIST),$(SYNTH_METAL_NETLIST),$(@D)/changed,$(METAL_ADDED),$@)

# SPARE MAP
$(METAL_PATCH): eco/spare_map.py eco/cone_patch.py $(METAL_CHANGED) $(SYNTH_METAL_NETLIST) \
        $(METAL_START_DIR)/final.v $(METAL_START_DIR)/final.def $(METAL_START_DIR)/spare_list.csv
	$(PYTHON) eco/spare_map.py --netlist $(SYNTH_METAL_NETLIST) --layout-netlist $(METAL_START_DIR)/final.v \
	    --layout-def $(METAL_START_DIR)/final.def --spares $(METAL_START_DIR)/spare_list.csv --changed $(METAL_CHANGED) \
	    $(addprefix --lib ,$(METAL_CELL_LIBS)) --out $@ > $(METAL_OUT)/spare_map.log \
	    || { tail -5 $(METAL_OUT)/spare_map.log; exit 1; }
	grep -h "^spare map: [0-9]\|^spare map: .* on " $(METAL_OUT)/spare_map.log

# LAYOUT ROUND
# Test ports are left free, so that the new scan link is timed for hold in the same session.
METAL_ENV = $(foreach name,$(filter-out FLOW_OUT PERIOD,$(FLOW_VARIABLES)),$(name)='$($(name))') $(LATE_ENV) \
    FLOW_OUT='$(METAL_OUT)' PERIOD='$(ECO_PERIOD)' METAL_START='$(METAL_START_DIR)/final.odb' \
    METAL_PATCH='$(METAL_PATCH)' ROUTE_THREADS='$(ROUTE_THREADS)' ECO_HOLD_MARGIN='$(ECO_HOLD_MARGIN)' TEST_FREE=1

$(eval $(call content_stamp,metal,$(METAL_SCRIPT) $(FLOW_SCRIPTS) $(SDC_FILES) $(METAL_START_DIR)/final.odb $(METAL_PATCH),\
    $(ECO_PERIOD) $(THREADS) $(ROUTE_THREADS) $(PLATFORM_DIR) $(DONT_USE_CELLS) $(MACRO_MASTER) $(LATE_CORNERS) \
    $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_ROUTING_LAYERS) $(ROUTE_ITERATIONS) $(ECO_HOLD_MARGIN)))

$(METAL_OUT)/final.odb: $(STAMPS)/metal.sha256
	$(if $(PNR),,$(error PNR names no place-and-route command))
	@mkdir -p $(METAL_OUT)
	@echo "$(PNR) $(METAL_SCRIPT) > $(METAL_OUT)/metal.log"
	@$(METAL_ENV) $(PNR) $(METAL_SCRIPT) > $(METAL_OUT)/metal.log 2>&1 || { tail -20 $(METAL_OUT)/metal.log; exit 1; }
	@grep -h "^before \|^patch \|^link\|^after \|^metal \|^stage \|^router" $(METAL_OUT)/metal.log

$(METAL_OUT)/final.def $(METAL_OUT)/final.v $(METAL_OUT)/final.spef $(METAL_OUT)/start.spef \
    $(METAL_OUT)/scan_chains.txt: $(METAL_OUT)/final.odb ;

# TIMING BY MODE
# The worst setup and hold path of each mode and corner, before and after the round.
METAL_MODES := func shift
define metal_timing
$(METAL_OUT)/timing/$(1)_$(2).txt: eco/metal_timing.tcl $(FLOW_SCRIPTS) $(SDC_FILES) $(METAL_OUT)/final.odb
	@mkdir -p $$(@D)
	@$$(FLOW_ENV) $$(LATE_ENV) PERIOD='$$(ECO_PERIOD)' SDC_FILE='constraints/wcb_$(2).sdc' METAL_TIMING_MODE='$(2)' \
	    METAL_TIMING_DB='$(if $(filter before,$(1)),$(METAL_START_DIR),$(METAL_OUT))/final.odb' \
	    METAL_TIMING_SPEF='$(METAL_OUT)/$(if $(filter before,$(1)),start,final).spef' METAL_TIMING_REPORT='$$@.new' \
	    $$(PNR) eco/metal_timing.tcl > $$(@D)/$(1)_$(2).log 2>&1 || { tail -20 $$(@D)/$(1)_$(2).log; exit 1; }
	@mv $$@.new $$@
	@sed 's/^/$(1) /' $$@
endef
$(foreach stage,before after,$(foreach mode,$(METAL_MODES),$(eval $(call metal_timing,$(stage),$(mode)))))
METAL_TIMING = $(foreach stage,before after,$(foreach mode,$(METAL_MODES),$(METAL_OUT)/timing/$(stage)_$(mode).txt))

# LAYOUT
$(METAL_OUT)/final.gds: flow/gds_merge.py $(METAL_OUT)/final.def
	$(KLAYOUT) -zz -r flow/gds_merge.py -rd def_file=$(METAL_OUT)/final.def -rd lyt_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lef_files="$(FINAL_LEFS)" -rd gds_files="$(FINAL_CELL_GDS)" -rd abstracts="$(MACRO_MASTER)" -rd out_file=$@ \
	    > $(METAL_OUT)/gds_merge.log 2>&1 || { tail -20 $(METAL_OUT)/gds_merge.log; rm -f $@; exit 1; }
	tail -2 $(METAL_OUT)/gds_merge.log

$(METAL_OUT)/final.png: flow/route_picture.tcl $(METAL_OUT)/final.def
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_MASTER=$(MACRO_MASTER) PICTURE_DEF=$(METAL_OUT)/final.def PICTURE_FILE=$@ \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/route_picture.tcl > $(METAL_OUT)/picture.log 2>&1 \
	    || { tail -20 $(METAL_OUT)/picture.log; exit 1; }

# EQUIVALENCE
# The routed netlist is proved equal to the 1.2 synthesis, with the spare flop paired by the register map.
$(METAL_OUT)/equivalence/passed: $(METAL_OUT)/final.odb $(METAL_REGISTER_MAP) $(EQUIVALENCE_FILES)
	$(call prove_paired,$(SYNTH_METAL_NETLIST),$(METAL_OUT)/final.v,$(METAL_OUT)/equivalence,$(METAL_REGISTER_MAP))
	touch $@

# A map that pairs the new register with the counter's third bit, and that bit with the spare flop, must make the
# proof find a difference: a stop without an answer does not count.
$(METAL_OUT)/equivalence_bad_map/failed: $(METAL_OUT)/final.odb tests/cases/metal_register_map_wrong.txt $(EQUIVALENCE_FILES)
	@rm -f $@
	@$(call prove_paired,$(SYNTH_METAL_NETLIST),$(METAL_OUT)/final.v,$(@D),tests/cases/metal_register_map_wrong.txt) \
	    > $(@D).log 2>&1; status=$$?; tail -2 $(@D).log; \
	if [ $$status -ne 0 ] && grep -q "^equivalence: different$$" $(@D).log; then \
	    echo "case metal-register-map caught: the proof finds a difference under the wrong map (exit $$status)"; touch $@; \
	else \
	    echo "case metal-register-map missed (exit $$status), see $(@D).log: FAIL"; exit 1; \
	fi

# SPARE LIST
# Written from the layout, so that the next metal-only change starts from the spares that this one left free.
$(METAL_OUT)/spare_list.csv: eco/spare_list.tcl $(METAL_OUT)/final.odb
	SPARE_LIST_DB=$(METAL_OUT)/final.odb SPARE_LIST_OUT=$@.new $(PNR) eco/spare_list.tcl > $(METAL_OUT)/spare_list.log 2>&1 \
	    || { tail -5 $(METAL_OUT)/spare_list.log; rm -f $@.new; exit 1; }
	mv $@.new $@
	grep -h "^spare list:" $(METAL_OUT)/spare_list.log

# CHANGES AGAINST THE BASE
# The metal-only round adds no cell, so the count equals the spare level's.
METAL_CHAINS = $(METAL_OUT)/scan_chains.txt
$(METAL_OUT)/changes_from_base.txt: checks/eco_changes.py $(FINAL_DIR)/final.def $(METAL_OUT)/final.def
	$(PYTHON) checks/eco_changes.py --start $(FINAL_DIR)/final.def --final $(METAL_OUT)/final.def \
	    --limit-pct $(ECO_CHANGE_LIMIT_PCT) --spares '^spare_' --out $@

# SCAN
# The level's chains are traced from its own database, since the spare flop joined one.
.PHONY: metal equivalence-metal check-metal-map-case check-scan-metal check-metal-changes
metal: $(METAL_OUT)/final.gds $(METAL_OUT)/final.png $(METAL_TIMING) $(METAL_OUT)/spare_list.csv
check-metal-changes: $(METAL_OUT)/changes_from_base.txt
equivalence-metal: $(METAL_OUT)/equivalence/passed
check-metal-map-case: $(METAL_OUT)/equivalence_bad_map/failed
check-scan-metal: $(METAL_OUT)/final.odb
	$(MAKE) check-scan CHECK_NETLIST=$(METAL_OUT)/final.v CHECK_CHAINS=$(METAL_OUT)/scan_chains.txt

clean::
	rm -rf $(METAL_OUT)
