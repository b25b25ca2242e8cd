# TESTBENCH
TB_DIR     ?= build/tb
TB_PERIODS ?= 1.149 1.111
TB_TIMEOUT ?= 120
TB_RTL     ?= $(shell cat rtl/files.f) rtl/models/fakeregfile_64x64.sv
TB_SOURCES := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/AO22x1_ASAP7_75t_R.sv $(TB_RTL) tb/wcb_model_pkg.sv tb/wcb_tb.sv
TB_BIN     := $(TB_DIR)/verilator/wcb_tb

# every run starts from a random state, as the gate-level runs do
TB_RANDOM  ?= +verilator+rand+reset+2 +verilator+seed+11


# the runs are the plusargs entries of design.json
TB_RUN_LIST := python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

# Run every entry at every period with the command $(1), logs named after $(2). A run passes
# when its last line is BENCH PASS, leaving out the runtime's own lines that start with "- ".
define tb_run_all
	@mkdir -p $(TB_DIR)/logs
	@$(TB_RUN_LIST) > $(TB_DIR)/runs.txt
	@failed=0; \
	for period in $(TB_PERIODS); do \
	  while IFS= read -r args; do \
	    name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	    log=$(TB_DIR)/logs/$(2)-$$name-$$period.log; \
	    start=$$(date +%s.%N); \
	    timeout $(TB_TIMEOUT) $(1) $$args +period_ns=$$period > $$log 2>&1 < /dev/null; \
	    seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	    if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then verdict=PASS; \
	    else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    printf '%-5s %-58s %s ns %6.1f s\n' $$verdict "$$name" $$period $$seconds; \
	  done < $(TB_DIR)/runs.txt; \
	done; \
	test $$failed -eq 0
endef

$(TB_BIN): $(TB_SOURCES)
	@mkdir -p $(TB_DIR)
	verilator --binary --timing -Wno-fatal -Wno-WIDTH -Wno-TIMESCALEMOD --x-assign unique --x-initial unique \
	  -j 4 --top-module wcb_tb -Mdir $(TB_DIR)/verilator -o wcb_tb $(TB_SOURCES) > $(TB_DIR)/verilator.log 2>&1 \
	  || (tail -n 40 $(TB_DIR)/verilator.log; false)

.PHONY: sim sim-one sim-four-state

sim: $(TB_BIN)
	$(call tb_run_all,$(TB_BIN) $(TB_RANDOM),verilator)

# make sim-one TEST=random SEED=2 TB_PERIOD=1.111
sim-one: $(TB_BIN)
	$(TB_BIN) $(TB_RANDOM) +test=$(TEST) $(if $(SEED),+seed=$(SEED)) +period_ns=$(or $(TB_PERIOD),1.149)

sim-four-state:
	@mkdir -p $(TB_DIR)
	@printf '%s\n' $(TB_SOURCES) > $(TB_DIR)/files.f
	$(call tb_run_all,$(call simulate,$(TB_DIR)/files.f,wcb_tb),$(SIM_LABEL))
