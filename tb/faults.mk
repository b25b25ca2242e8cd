# FAULT CASES
# Each case of the fault bench runs on the RTL of releases 1.0, 1.2 and 2.1 with each release's values.
FAULT_DIR      := $(BUILD)/faults
FAULT_TIMEOUT  ?= 120
FAULT_RELEASES := 1.0 1.2 2.1
FAULT_CASES    := hit_starve pace_pause error_reset
FAULT_BENCH    := tb/wcb_fault_tb.sv

# releases that have each fault
FAULT_SHOWN_hit_starve  := 1.0 1.2
FAULT_SHOWN_pace_pause  := 1.0
FAULT_SHOWN_error_reset := 1.0 1.2

# the message of each case's own check
FAULT_LINE_hit_starve  := ^ERROR .*: hit_starve slots [^:]*: edge [0-9]+: hit tag 0x[0-9a-f]+ has no BIRsp after 200 cycles with birsp_ready high
FAULT_LINE_pace_pause  := ^ERROR .*: pace_pause every [234]: edge [0-9]+: hit tag 0x[0-9a-f]+ has no BIRsp after 200 cycles with birsp_ready high
FAULT_LINE_error_reset := ^ERROR .*: error_reset offset [0-9]+: edge [0-9]+: error record offered to the APB side changed

# $(call fault_sources,RELEASE) lists a release's bench sources with the fault bench in place of the main one.
fault_sources = $(filter-out %/wcb_tb.sv %/wcb_model_pkg.sv,$(call tb_sources,$(1))) $(FAULT_BENCH)
fault_bin = $(FAULT_DIR)/$(1)/wcb_fault_tb

define fault_build
$(call fault_bin,$(1)): $(call fault_sources,$(1)) tb/tb.mk tb/faults.mk
	@mkdir -p $$(@D)
	verilator --binary --timing -Wno-fatal -Wno-WIDTH -Wno-TIMESCALEMOD --x-assign unique --x-initial unique \
	  -j 4 --top-module wcb_fault_tb $(call tb_defines,$(1)) -Mdir $$(@D) -o wcb_fault_tb $(call fault_sources,$(1)) \
	  > $$(@D)/verilator.log 2>&1 || (tail -n 40 $$(@D)/verilator.log; false)
	@touch $$@
endef
$(foreach release,$(FAULT_RELEASES),$(eval $(call fault_build,$(release))))

# $(call fault_run,RELEASE,CASE) runs one case and counts a wrong verdict in the shell variable failed.
# A run on a release with the fault must end in BENCH FAIL after the case's own message, so that a
# crash, a timeout or a bench error is never taken for the fault. A run on a release without it must
# end in BENCH PASS.
define fault_run
	log=$(FAULT_DIR)/logs/$(2)-$(1).log; \
	expected=$(if $(filter $(1),$(FAULT_SHOWN_$(2))),"fault shown","passes"); \
	start=$$(date +%s.%N); \
	timeout $(FAULT_TIMEOUT) $(call fault_bin,$(1)) $(TB_RANDOM) +test=$(2) > $$log 2>&1 < /dev/null; \
	seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ]; then seen="passes"; \
	elif [ "$$last" = "BENCH FAIL" ] && grep -Eq '$(FAULT_LINE_$(2))' $$log; then seen="fault shown"; \
	else seen="fails otherwise"; fi; \
	if [ "$$seen" = "$$expected" ]; then \
	  printf '%-5s %-12s %-4s %-12s %5.1f s\n' PASS $(2) $(1) "$$seen" $$seconds; \
	else \
	  printf '%-5s %-12s %-4s %-12s %5.1f s, expected %s, see %s\n' FAIL $(2) $(1) "$$seen" $$seconds "$$expected" $$log; \
	  failed=$$((failed + 1)); \
	fi;
endef

# $(call fault_runs,RELEASES) runs every case on each of the RELEASES.
define fault_runs
	@mkdir -p $(FAULT_DIR)/logs
	@failed=0; \
	$(foreach release,$(1),$(foreach case,$(FAULT_CASES),$(call fault_run,$(release),$(case)))) \
	runs=$(words $(foreach release,$(1),$(FAULT_CASES))); \
	if [ $$failed -eq 0 ]; then echo "$@: $$runs runs judged as expected: PASS"; \
	else echo "$@: $$failed of $$runs runs judged wrongly: FAIL"; exit 1; fi
endef

.PHONY: sim-faults sim-faults-2.1

sim-faults: $(foreach release,$(FAULT_RELEASES),$(call fault_bin,$(release)))
	$(call fault_runs,$(FAULT_RELEASES))

sim-faults-2.1: $(call fault_bin,2.1)
	$(call fault_runs,2.1)

clean::
	rm -rf $(FAULT_DIR)
