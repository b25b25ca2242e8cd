# TESTBENCH
TB_DIR     ?= build/tb
TB_TIMEOUT ?= 120
TB_RTL     ?= $(shell cat rtl/files.f) rtl/models/fakeregfile_64x64.sv
TB_CELLS   := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/AO22x1_ASAP7_75t_R.sv
TB_SOURCES := $(TB_CELLS) $(TB_RTL) tb/wcb_model_pkg.sv tb/wcb_tb.sv

# HIT-SLOT RESERVE
# WCB_HIT_RESERVE sets the default of the block's HIT_RESERVE, and the bench reads the same macro.
# Each value gets its own binary, run at the periods of the revisions that take it: 4 in the
# base and ECO revisions of release 1.0, 3 in the 900 MHz revision of release 1.1. The binary
# at 3 also holds the response pacing (WCB_PACE_HOLD), as release 1.1 does.
TB_RESERVES  ?= 4 3
TB_PERIODS_4 ?= 1.149 1.111
TB_PERIODS_3 ?= 1.111
TB_PACE_HOLD_4 ?= 0
TB_PACE_HOLD_3 ?= 1
TB_CONFIGS   := $(foreach reserve,$(TB_RESERVES),$(addprefix $(reserve):,$(TB_PERIODS_$(reserve))))
tb_bin = $(TB_DIR)/reserve$(1)/wcb_tb

# every run starts from a random state, as the gate-level runs do
TB_RANDOM  ?= +verilator+rand+reset+2 +verilator+seed+11


# the runs are the plusargs entries of design.json
TB_RUN_LIST := python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

# Run every entry in every reserve and period of TB_CONFIGS with the command $(1), in which $$reserve
# names the reserve, and logs named after $(2). A run passes when its last line is BENCH PASS,
# leaving out the runtime's own lines that start with "- ".
define tb_run_all
	@mkdir -p $(TB_DIR)/logs
	@$(TB_RUN_LIST) > $(TB_DIR)/runs.txt
	@failed=0; \
	for config in $(TB_CONFIGS); do \
	  reserve=$${config%%:*}; period=$${config#*:}; \
	  while IFS= read -r args; do \
	    name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	    log=$(TB_DIR)/logs/$(2)-$$name-reserve$$reserve-$$period.log; \
	    start=$$(date +%s.%N); \
	    timeout $(TB_TIMEOUT) $(1) $$args +period_ns=$$period > $$log 2>&1 < /dev/null; \
	    seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	    if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then verdict=PASS; \
	    else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    printf '%-5s %-58s reserve %s %s ns %6.1f s\n' $$verdict "$$name" $$reserve $$period $$seconds; \
	  done < $(TB_DIR)/runs.txt; \
	done; \
	test $$failed -eq 0
endef

tb_defines = +define+WCB_HIT_RESERVE=$(1) +define+WCB_PACE_HOLD=$(TB_PACE_HOLD_$(1))

# $(call tb_build,SOURCES,RESERVE,FOLDER) builds the bench binary FOLDER/wcb_tb.
define tb_build
	@mkdir -p $(3)
	verilator --binary --timing -Wno-fatal -Wno-WIDTH -Wno-TIMESCALEMOD --x-assign unique --x-initial unique \
	  -j 4 --top-module wcb_tb $(call tb_defines,$(2)) -Mdir $(3) -o wcb_tb $(1) > $(3)/verilator.log 2>&1 \
	  || (tail -n 40 $(3)/verilator.log; false)
endef

$(TB_DIR)/reserve%/wcb_tb: $(TB_SOURCES) tb/tb.mk
	$(call tb_build,$(TB_SOURCES),$*,$(@D))

.PHONY: sim sim-one sim-four-state check-bench-slot7

sim: $(foreach reserve,$(TB_RESERVES),$(call tb_bin,$(reserve)))
	$(call tb_run_all,$(TB_DIR)/reserve$$reserve/wcb_tb $(TB_RANDOM),verilator)

# make sim-one TEST=random SEED=2 TB_PERIOD=1.111 RESERVE=3
RESERVE ?= 4
sim-one: $(call tb_bin,$(RESERVE))
	$(call tb_bin,$(RESERVE)) $(TB_RANDOM) +test=$(TEST) $(if $(SEED),+seed=$(SEED)) +period_ns=$(or $(TB_PERIOD),1.149)

sim-four-state:
	@mkdir -p $(TB_DIR)
	@$(foreach reserve,$(TB_RESERVES),printf '%s\n' $(call tb_defines,$(reserve)) $(TB_SOURCES) > $(TB_DIR)/files-reserve$(reserve).f;)
	$(call tb_run_all,$(call simulate,$(TB_DIR)/files-reserve$$reserve.f,wcb_tb),$(SIM_LABEL))

# HIT SLOT 7 FAULT
# Only a reserve of 3 fills hit slot 7, so the bench must catch a fault there at that value. The
# case applies the deliberate fault to a copy of the RTL under build/ and runs the hit-slot test
# on it. It passes only when the bench fails with a BIRsp whose tag is not owed. SLOT7_PATCH=
# runs the same on an unchanged copy, which must then report the fault as not caught.
SLOT7_PATCH ?= tests/cases/hit_slot7_tag.patch
SLOT7_DIR   := $(TB_DIR)/slot7
SLOT7_LINE  := ^ERROR .*: edge [0-9]+: BIRsp tag 0x[0-9a-f]+ is not owed$$
SLOT7_RUN   := +test=hit_slots +period_ns=1.111

check-bench-slot7: $(TB_SOURCES) $(SLOT7_PATCH)
	@rm -rf $(SLOT7_DIR)
	@mkdir -p $(SLOT7_DIR)
	@cp -r rtl $(SLOT7_DIR)/rtl
	@fault="$(SLOT7_PATCH)"; \
	if [ -n "$$fault" ]; then \
	  patch -s -p1 -d $(SLOT7_DIR) < "$$fault" || { echo "$$fault does not apply: FAIL"; exit 1; }; \
	  if diff -rq rtl $(SLOT7_DIR)/rtl > /dev/null; then echo "$$fault changes nothing: FAIL"; exit 1; fi; \
	fi
	$(call tb_build,$(TB_CELLS) $(addprefix $(SLOT7_DIR)/,$(TB_RTL)) tb/wcb_model_pkg.sv tb/wcb_tb.sv,3,$(SLOT7_DIR)/verilator)
	@timeout $(TB_TIMEOUT) $(SLOT7_DIR)/verilator/wcb_tb $(TB_RANDOM) $(SLOT7_RUN) > $(SLOT7_DIR)/bench.log 2>&1 < /dev/null; \
	line=$$(grep -E -m 1 '$(SLOT7_LINE)' $(SLOT7_DIR)/bench.log); \
	last=$$(grep -v '^- ' $(SLOT7_DIR)/bench.log | tail -n 1); \
	if [ "$$last" = "BENCH FAIL" ] && [ -n "$$line" ]; then \
	  echo "hit slot 7 fault caught: $$line"; \
	else \
	  echo "hit slot 7 fault not caught (last line \"$$last\"), see $(SLOT7_DIR)/bench.log: FAIL"; exit 1; \
	fi
