# TOOLS
# Every tool runs on four threads, so that runs beside each other share the machine.
TOOL_THREADS := 4
SYNTH := gatesyn
PNR := laypnr -threads $(TOOL_THREADS) -no_splash -exit
SIM_POPPY := poppy sim --threads $(TOOL_THREADS)
# $(call simulate,FILE_LIST,TOP) runs a bench in the four-state simulator.
simulate = $(SIM_POPPY) -f $(1) --top $(2)
EQCHECK := eqcheck
PYTHON ?= python3

# SYNTHESIS
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
SYNTH_SETTINGS := $(SYNTH_VERSION) ENTRIES=$(ENTRIES) PERIOD=$(PERIOD) $(SLOW_LIBS) $(MACRO_LIBS) $(SYNTH_DONT_USE)
$(eval $(call content_stamp,synth,$(RTL_LIST) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl,$(SYNTH_SETTINGS)))

SYNTH_SOURCES = $(RTL_LIST)
SYNTH_RUN = SYNTH_ROOT=$(CURDIR) SYNTH_FILE_LIST=$(SYNTH_SOURCES) SYNTH_ENTRIES=$(ENTRIES) \
    SYNTH_PERIOD=$(or $(SYNTH_RUN_PERIOD),$(PERIOD)) SYNTH_THREADS=$(TOOL_THREADS) \
    SYNTH_LIBS="$(or $(SYNTH_RUN_LIBS),$(SLOW_LIBS))" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
    SYNTH_DONT_USE="$(SYNTH_DONT_USE)" $(SYNTH) tools/synth.tcl

$(SYNTH_NETLIST): $(STAMPS)/synth.sha256
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	mkdir -p $(SYNTH_DIR)
	SYNTH_OUT=$(abspath $(SYNTH_DIR)) $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log

# A second build keeps the units as modules, for cells and area by unit. Its netlist is not used.
.PHONY: synth-units
SYNTH_UNITS := wcb_mesh_in wcb_match wcb_order wcb_write_path wcb_store wcb_drain wcb_snoop wcb_regs

synth-units: $(STAMPS)/synth.sha256
	mkdir -p $(SYNTH_DIR)/units
	SYNTH_OUT=$(abspath $(SYNTH_DIR)/units) SYNTH_KEEP="$(SYNTH_UNITS)" $(SYNTH_RUN) > $(SYNTH_DIR)/units/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/units/synth.log; exit 1; }
	grep -h "FLOW-040" $(SYNTH_DIR)/units/synth.log

# EQUIVALENCE
# The reference is the RTL as read, with the scan outputs taken off, since scan is stitched later.
EQCHECK_REFERENCE := $(SYNTH_DIR)/reference/wcb_ref.v
$(eval $(call content_stamp,reference,$(RTL_LIST) $(RTL_FILES),$(SYNTH_VERSION) ENTRIES=$(ENTRIES) $(SLOW_LIBS) $(MACRO_LIBS)))

$(EQCHECK_REFERENCE): $(STAMPS)/reference.sha256
	mkdir -p $(@D)
	$(SYNTH) ref --top wcb $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) -G ENTRIES=$(ENTRIES) \
	    --threads $(TOOL_THREADS) --remove-port scan_out --findings $(@D)/findings.txt -o $@ \
	    -f $(RTL_LIST) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }

# $(call prove_equal,NETLIST,FOLDER) proves a netlist equal to $(EQCHECK_REFERENCE), working in FOLDER.
prove_equal = $(PYTHON) tools/eqcheck.py --command "$(EQCHECK)" --threads $(TOOL_THREADS) --job tools/eqcheck.yaml \
    --work $(2) --reference $(EQCHECK_REFERENCE) --netlist $(1) --hints $(SYNTH_DIR)/stages \
    --remove-port scan_out $(addprefix --lib ,$(EQCHECK_LIBS) $(MACRO_LIBS))
EQCHECK_LIBS ?= $(SLOW_LIBS)

# $(call prove_paired,GOLDEN,NETLIST,FOLDER[,MAP]) proves a layout netlist equal to the synthesized one,
# register by register, with the scan and test inputs held off. With the proof of the synthesized
# netlist against the RTL, it makes the layout netlist equal to the RTL. MAP pairs layout instances
# of other names, such as spare flops, with golden registers.
prove_paired = $(PYTHON) tools/eqcheck.py --command "$(EQCHECK)" --threads $(TOOL_THREADS) --job tools/eqcheck_layout.yaml \
    --work $(3) --paired --reference $(1) --netlist $(2) --hints none \
    --remove-port scan_out $(addprefix --lib ,$(LAYOUT_LIBS) $(MACRO_LIBS)) $(if $(4),--register-map $(4))

$(SYNTH_DIR)/equivalence/passed: $(SYNTH_NETLIST) $(EQCHECK_REFERENCE) tools/eqcheck.yaml tools/eqcheck.py
	$(call prove_equal,$(SYNTH_NETLIST),$(SYNTH_DIR)/equivalence)
	touch $@

equivalence: $(SYNTH_DIR)/equivalence/passed

# Label of the four-state simulator in the bench logs.
SIM_LABEL := poppy

# Files of the equivalence jobs, for the targets that depend on them.
EQUIVALENCE_FILES := tools/eqcheck_layout.yaml tools/eqcheck.py
# Files of the search for changed registers (find_changed).
CHANGED_FILES := $(EQUIVALENCE_FILES) tools/eqcheck_changed.py

# SYNTHESIS OF THE LATER RELEASES
# The same script on the patched copy of each later release, with that release's parameters: 1.1 (hit-slot
# reserve of 3, response pacing held until a hit is loaded) for the ECO2 and spare-cell revisions, and 1.2
# (drain pacing limit of 9 as well) for the metal-only revision. Each netlist is the golden netlist of its
# revisions and the source of its patch.
SYNTH_ECO2_DIR := $(BUILD)/synth_eco2
SYNTH_ECO2_NETLIST := $(SYNTH_ECO2_DIR)/wcb.v
ECO2_PARAMETERS := HIT_RESERVE=3 PACE_HOLD=1
SYNTH_METAL_DIR := $(BUILD)/synth_metal
SYNTH_METAL_NETLIST := $(SYNTH_METAL_DIR)/wcb.v
METAL_PARAMETERS := HIT_RESERVE=3 PACE_HOLD=1 PACE_LIMIT=9

# $(call synth_release,NAME,RELEASE,PARAMETERS[,PERIOD,LIBS]) adds the synthesis of a patched copy in
# $(BUILD)/synth_NAME, its reference for equivalence, the proof of one against the other, and the targets
# synth-NAME and equivalence-synth-NAME. PERIOD and LIBS default to the base's.
define synth_release
$$(eval $$(call content_stamp,synth_$(1),$$(call src_list,$(2)) $$(call src_files,$(2)) $$(SDC_FILES) tools/synth.tcl,\
    $$(if $(4)$(5),$$(SYNTH_VERSION) ENTRIES=$$(ENTRIES) PERIOD=$$(or $(4),$$(PERIOD)) $$(or $(5),$$(SLOW_LIBS)) $$(MACRO_LIBS) \
    $$(SYNTH_DONT_USE),$$(SYNTH_SETTINGS)) $(3)))

$(BUILD)/synth_$(1)/wcb.v: SYNTH_SOURCES = $$(call src_list,$(2))
$(BUILD)/synth_$(1)/wcb.v: SYNTH_RUN_PERIOD = $(4)
$(BUILD)/synth_$(1)/wcb.v: SYNTH_RUN_LIBS = $(5)
$(BUILD)/synth_$(1)/wcb.v: $$(STAMPS)/synth_$(1).sha256
	rm -rf $(BUILD)/synth_$(1)/stages $(BUILD)/synth_$(1)/reports
	mkdir -p $(BUILD)/synth_$(1)
	SYNTH_OUT=$$(abspath $(BUILD)/synth_$(1)) SYNTH_PARAMETERS="$(3)" $$(SYNTH_RUN) \
	    > $(BUILD)/synth_$(1)/synth.log 2>&1 || { tail -20 $(BUILD)/synth_$(1)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(BUILD)/synth_$(1)/synth.log

$$(eval $$(call content_stamp,reference_$(1),$$(call src_list,$(2)) $$(call src_files,$(2)),\
    $$(SYNTH_VERSION) ENTRIES=$$(ENTRIES) $(3) $$(SLOW_LIBS) $$(MACRO_LIBS)))

$(BUILD)/synth_$(1)/reference/wcb_ref.v: $$(STAMPS)/reference_$(1).sha256
	mkdir -p $$(@D)
	$$(SYNTH) ref --top wcb $$(addprefix --lib ,$$(SLOW_LIBS) $$(MACRO_LIBS)) -G ENTRIES=$$(ENTRIES) $$(addprefix -G ,$(3)) \
	    --threads $$(TOOL_THREADS) --remove-port scan_out --findings $$(@D)/findings.txt -o $$@ \
	    -f $$(call src_list,$(2)) > $$(@D)/ref.log 2>&1 || { tail -20 $$(@D)/ref.log; exit 1; }

$(BUILD)/synth_$(1)/equivalence/passed: $(BUILD)/synth_$(1)/wcb.v $(BUILD)/synth_$(1)/reference/wcb_ref.v tools/eqcheck.yaml tools/eqcheck.py
	$$(PYTHON) tools/eqcheck.py --command "$$(EQCHECK)" --threads $$(TOOL_THREADS) --job tools/eqcheck.yaml \
	    --work $(BUILD)/synth_$(1)/equivalence --reference $(BUILD)/synth_$(1)/reference/wcb_ref.v \
	    --netlist $(BUILD)/synth_$(1)/wcb.v --hints $(BUILD)/synth_$(1)/stages --remove-port scan_out \
	    $$(addprefix --lib ,$$(or $(5),$$(EQCHECK_LIBS)) $$(MACRO_LIBS))
	touch $$@

.PHONY: synth-$(1) equivalence-synth-$(1)
synth-$(1): $(BUILD)/synth_$(1)/wcb.v
equivalence-synth-$(1): $(BUILD)/synth_$(1)/equivalence/passed
endef
$(eval $(call synth_release,eco2,1.1,$(ECO2_PARAMETERS)))
$(eval $(call synth_release,metal,1.2,$(METAL_PARAMETERS)))
EQCHECK_ECO2_REFERENCE := $(SYNTH_ECO2_DIR)/reference/wcb_ref.v

# CHANGED REGISTERS
# Paired runs of the two syntheses list the registers whose next state the RTL change alters, one
# round for each difference found, until the rest is proved equal.
ECO2_CHANGED := $(BUILD)/eco2/changed_registers.txt
$(ECO2_CHANGED): $(SYNTH_NETLIST) $(SYNTH_ECO2_NETLIST) tools/eqcheck_layout.yaml tools/eqcheck.py tools/eqcheck_changed.py
	rm -rf $(@D)/changed
	mkdir -p $(@D)
	$(PYTHON) tools/eqcheck_changed.py --reference $(SYNTH_NETLIST) --netlist $(SYNTH_ECO2_NETLIST) --work $(@D)/changed \
	    --prove "$(PYTHON) tools/eqcheck.py --command $(EQCHECK) --threads $(TOOL_THREADS) --job tools/eqcheck_layout.yaml \
	    --paired --hints none --remove-port scan_out $(addprefix --lib ,$(LAYOUT_LIBS) $(MACRO_LIBS))" --out $@

# SPARE FLOPS IN THE PAIRED PROOF
# eqcheck.py leaves out a candidate's flop that pairs with no golden register only while its clock is on a constant
# and its output drives nothing. In a copy of the spare netlist, one spare flop feeds a real register through a spare
# AND2, so it stays in, and eqcheck must refuse to pair the register that rests on it.
check-case-equivalence-spare: CASE_LINE = Verdict: .*unmatched-registers
check-case-equivalence-spare: CASE_FAILING = Verdict:
check-case-equivalence-spare: tests/cases/equivalence_spare_read.sed $(BUILD)/spare/final.v $(SYNTH_ECO2_NETLIST)
	@mkdir -p $(CASES_OUT)
	@$(call case_copy,$<,$(BUILD)/spare/final.v,$(CASES_OUT)/equivalence_spare.v)
	@$(call prove_paired,$(SYNTH_ECO2_NETLIST),$(CASES_OUT)/equivalence_spare.v,$(CASES_OUT)/equivalence_spare) \
	    > $(CASES_OUT)/equivalence-spare.log 2>&1; status=$$?; $(call case_verdict,equivalence-spare)

# $(call find_changed,OLD,NEW,FOLDER,ADDED,OUT) lists the registers of NEW whose next state differs from OLD, in the
# rounds above. ADDED names, by their RTL names, the registers that NEW alone has.
find_changed = rm -rf $(3); mkdir -p $(3); \
    $(PYTHON) tools/eqcheck_changed.py --reference $(1) --netlist $(2) --work $(3) $(foreach register,$(4),--added '$(register)') \
    --prove "$(PYTHON) tools/eqcheck.py --command $(EQCHECK) --threads $(TOOL_THREADS) --job tools/eqcheck_layout.yaml \
    --paired --hints none --remove-port scan_out $(addprefix --lib ,$(LAYOUT_LIBS) $(MACRO_LIBS))" --out $(5)
