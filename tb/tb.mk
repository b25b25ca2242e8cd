# TESTBENCH
TB_DIR     ?= build/tb
TB_TIMEOUT ?= 120
TB_CELLS   := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/AO22x1_ASAP7_75t_R.sv

# RELEASES
# The bench of each release runs on that release's RTL: 1.0 from rtl/ and tb/, 1.1 and 1.2 from their patched
# copies under build/src. The patched RTL and bench read the same macros (WCB_HIT_RESERVE, WCB_PACE_HOLD and,
# from 1.2, WCB_PACE_LIMIT). The 1.2 bench also runs at the 1.1 values, where drain pacing drops come eight
# starve events apart. Each configuration runs the entries of its revision's design file at its periods.
TB_CONFIGS ?= 1.0 1.1 1.2 1.2-limit8 2.1
TB_RELEASE_1.0 := 1.0
TB_RELEASE_1.1 := 1.1
TB_RELEASE_1.2 := 1.2
TB_RELEASE_1.2-limit8 := 1.2
TB_RELEASE_2.1 := 2.1
TB_DEFINES_1.0 :=
TB_DEFINES_1.1 := WCB_HIT_RESERVE=3 WCB_PACE_HOLD=1
TB_DEFINES_1.2 := WCB_HIT_RESERVE=3 WCB_PACE_HOLD=1 WCB_PACE_LIMIT=9
TB_DEFINES_1.2-limit8 := WCB_HIT_RESERVE=3 WCB_PACE_HOLD=1 WCB_PACE_LIMIT=8
TB_DEFINES_2.1 := $(TB_DEFINES_1.2)
TB_PERIODS_1.0 ?= 1.149 1.111
TB_PERIODS_1.1 ?= 1.111
TB_PERIODS_1.2 ?= 1.111
TB_PERIODS_1.2-limit8 ?= 1.111
TB_PERIODS_2.1 ?= 1.111
TB_DESIGN_1.0 := design.json
TB_DESIGN_1.1 := designs/wcb_eco2.json
TB_DESIGN_1.2 := designs/wcb_metal.json
TB_DESIGN_1.2-limit8 := designs/wcb_metal.json
TB_DESIGN_2.1 := designs/wcb_fix.json

# $(call tb_sources,RELEASE) lists a release's bench sources, with the cell models first.
tb_rtl = $(if $(filter 1.0,$(1)),$(RTL_FILES),$(call src_files,$(1)))
tb_bench = $(if $(filter 1.0,$(1)),tb,$(SRC_DIR)/$(1)/tb)
tb_sources = $(TB_CELLS) $(call tb_rtl,$(1)) rtl/models/fakeregfile_64x64.sv $(call tb_bench,$(1))/wcb_model_pkg.sv \
    $(call tb_bench,$(1))/wcb_tb.sv
tb_bin = $(TB_DIR)/$(1)/wcb_tb
tb_defines = $(addprefix +define+,$(TB_DEFINES_$(1)))

# every run starts from a random state, as the gate-level runs do
TB_RANDOM  ?= +verilator+rand+reset+2 +verilator+seed+11

# Run every configuration's entries with the command $(1), in which $$config names the configuration, and logs
# named after $(2). A run passes when its last line is BENCH PASS, leaving out the runtime's own lines that start
# with "- ".
define tb_run_all
	@mkdir -p $(TB_DIR)/logs
	@failed=0; \
	$(foreach config,$(TB_CONFIGS),config=$(config); \
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    $(TB_DESIGN_$(config)) > $(TB_DIR)/runs-$(config).txt || exit 1; \
	for period in $(TB_PERIODS_$(config)); do \
	  while IFS= read -r args; do \
	    name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	    log=$(TB_DIR)/logs/$(2)-$$name-$$config-$$period.log; \
	    start=$$(date +%s.%N); \
	    timeout $(TB_TIMEOUT) $(1) $$args +period_ns=$$period > $$log 2>&1 < /dev/null; \
	    seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	    if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then verdict=PASS; \
	    else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    printf '%-5s %-58s %-10s %s ns %6.1f s\n' $$verdict "$$name" $$config $$period $$seconds; \
	  done < $(TB_DIR)/runs-$(config).txt; \
	done;) \
	test $$failed -eq 0
endef

# $(call tb_build,SOURCES,CONFIG,FOLDER) builds the bench binary FOLDER/wcb_tb.
define tb_build
	@mkdir -p $(3)
	verilator --binary --timing -Wno-fatal -Wno-WIDTH -Wno-TIMESCALEMOD --x-assign unique --x-initial unique \
	  -j 4 --top-module wcb_tb $(call tb_defines,$(2)) -Mdir $(3) -o wcb_tb $(1) > $(3)/verilator.log 2>&1 \
	  || (tail -n 40 $(3)/verilator.log; false)
endef

define tb_config
$(call tb_bin,$(1)): $(call tb_sources,$(TB_RELEASE_$(1))) tb/tb.mk
	$$(call tb_build,$(call tb_sources,$(TB_RELEASE_$(1))),$(1),$$(@D))
endef
$(foreach config,$(TB_CONFIGS),$(eval $(call tb_config,$(config))))

.PHONY: sim sim-one sim-four-state check-bench-slot7

sim: $(foreach config,$(TB_CONFIGS),$(call tb_bin,$(config)))
	$(call tb_run_all,$(TB_DIR)/$$config/wcb_tb $(TB_RANDOM),verilator)

# make sim-one TEST=random SEED=2 TB_PERIOD=1.111 CONFIG=1.2
CONFIG ?= 1.0
sim-one: $(call tb_bin,$(CONFIG))
	$(call tb_bin,$(CONFIG)) $(TB_RANDOM) +test=$(TEST) $(if $(SEED),+seed=$(SEED)) +period_ns=$(or $(TB_PERIOD),1.149)

sim-four-state: $(foreach config,$(TB_CONFIGS),$(call src_list,$(TB_RELEASE_$(config))))
	@mkdir -p $(TB_DIR)
	@$(foreach config,$(TB_CONFIGS),printf '%s\n' $(call tb_defines,$(config)) $(call tb_sources,$(TB_RELEASE_$(config))) \
	    > $(TB_DIR)/files-$(config).f;)
	$(call tb_run_all,$(call simulate,$(TB_DIR)/files-$$config.f,wcb_tb),$(SIM_LABEL))

# HIT SLOT 7 FAULT
# Only a reserve of 3 fills hit slot 7, so the bench must catch a fault there at that value. The
# case applies the deliberate fault to a copy of the 1.1 RTL under build/ and runs the hit-slot test
# on it. It passes only when the bench fails with a BIRsp whose tag is not owed. SLOT7_PATCH=
# runs the same on an unchanged copy, which must then report the fault as not caught.
SLOT7_PATCH ?= tests/cases/hit_slot7_tag.patch
SLOT7_DIR   := $(TB_DIR)/slot7
SLOT7_LINE  := ^ERROR .*: edge [0-9]+: BIRsp tag 0x[0-9a-f]+ is not owed$$
SLOT7_RUN   := +test=hit_slots +period_ns=1.111

check-bench-slot7: $(call tb_sources,1.1) $(SLOT7_PATCH)
	@rm -rf $(SLOT7_DIR)
	@mkdir -p $(SLOT7_DIR)
	@cp -r $(SRC_DIR)/1.1/rtl $(SLOT7_DIR)/rtl
	@fault="$(SLOT7_PATCH)"; \
	if [ -n "$$fault" ]; then \
	  patch -s -p1 -d $(SLOT7_DIR) < "$$fault" || { echo "$$fault does not apply: FAIL"; exit 1; }; \
	  if diff -rq $(SRC_DIR)/1.1/rtl $(SLOT7_DIR)/rtl > /dev/null; then echo "$$fault changes nothing: FAIL"; exit 1; fi; \
	fi
	$(call tb_build,$(subst $(SRC_DIR)/1.1/rtl/,$(SLOT7_DIR)/rtl/,$(call tb_sources,1.1)),1.1,$(SLOT7_DIR)/verilator)
	@timeout $(TB_TIMEOUT) $(SLOT7_DIR)/verilator/wcb_tb $(TB_RANDOM) $(SLOT7_RUN) > $(SLOT7_DIR)/bench.log 2>&1 < /dev/null; \
	line=$$(grep -E -m 1 '$(SLOT7_LINE)' $(SLOT7_DIR)/bench.log); \
	last=$$(grep -v '^- ' $(SLOT7_DIR)/bench.log | tail -n 1); \
	if [ "$$last" = "BENCH FAIL" ] && [ -n "$$line" ]; then \
	  echo "hit slot 7 fault caught: $$line"; \
	else \
	  echo "hit slot 7 fault not caught (last line \"$$last\"), see $(SLOT7_DIR)/bench.log: FAIL"; exit 1; \
	fi
