# PROTOCOL MODELS
MODEL_BUILD := $(BUILD)/model
MODEL_NAMES := wcb_protocol wcb_pipeline wcb_reserve wcb_turn
MODEL_THREADS ?= 4
# The limit keeps a model that stops converging from running on. The pipeline model's liveness pass runs on one
# thread: 244 s on one machine and 352 s on one about half as fast, where 300 s timed it out.
MODEL_TIMEOUT ?= 900

.PHONY: model model-reference model-reserve-bad model-turn-bad

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log) model-reference model-reserve-bad model-turn-bad

# A verifier stops at its first safety error with a non-zero status and prints its trace in the log.
# Liveness is decided after the whole state space is explored, and each violated property gets its own trace.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	@echo "model $*"
	@timeout $(MODEL_TIMEOUT) $< > $@.part 2>&1; status=$$?; \
	  grep -h -A3 "^Status:" $@.part; grep -h "states explored\|states, " $@.part | tail -1; \
	  if [ $$status -eq 124 ]; then echo "model $*: time-out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $@.part; then \
	    grep -h -A2 "error trace for the error:" $@.part | grep -v "^--$$\|error trace\|^[[:space:]]*$$"; \
	    grep -h "liveness property .* violated\|cover .* not hit" $@.part; \
	    echo "model $*: failed, log in $@.part"; exit 1; fi
	@mv $@.part $@

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck --output $@ $<

# RESERVE VARIANTS
# wcb_reserve_hitN and wcb_reserve_missN are the reserve model with HIT_RESERVE or MISS_RESERVE set to N.
$(MODEL_BUILD)/wcb_reserve_hit%.m: model/wcb_reserve.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^\(  HIT_RESERVE *:\) *[0-9]*;/\1 $*;/' $< > $@
	@grep -q '^  HIT_RESERVE *: $*;' $@

$(MODEL_BUILD)/wcb_reserve_miss%.m: model/wcb_reserve.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^\(  MISS_RESERVE *:\) *[0-9]*;/\1 $*;/' $< > $@
	@grep -q '^  MISS_RESERVE *: $*;' $@

# BAD RESERVES
# A reserve one below the exact value must stop at the check it breaks, or the target fails.
MODEL_BAD := wcb_reserve_hit2 wcb_reserve_miss2
MODEL_EXPECT_wcb_reserve_hit2 := snoop search found no free response slot
MODEL_EXPECT_wcb_reserve_miss2 := snoop in S1 finds the miss queue full

model-reserve-bad: $(MODEL_BAD:%=$(MODEL_BUILD)/%.bad)

$(MODEL_BUILD)/%.bad: $(MODEL_BUILD)/%
	@echo "model $* (must fail)"
	@timeout $(MODEL_TIMEOUT) $< > $@.part 2>&1; status=$$?; \
	  if [ $$status -eq 124 ]; then echo "model $*: time-out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	  if [ $$status -eq 0 ] || ! grep -q "$(MODEL_EXPECT_$*)" $@.part; then \
	    echo "model $*: did not fail with \"$(MODEL_EXPECT_$*)\", log in $@.part"; exit 1; fi; \
	  grep -h -A2 "error trace for the error:" $@.part | grep -v "^--$$\|error trace\|^[[:space:]]*$$"; \
	  echo "  trace of $$(grep -c '^Rule "clock edge".* fired\.$$' $@.part) edges"; grep -h "states, " $@.part | tail -1
	@mv $@.part $@

# TURN ORDER
# wcb_turn_lowest is the turn model with the pick of release 1.2, the lowest ready slot. Newer hits in lower
# slots pass a ready response in a higher one, so it must stop at the limit of seven hits loaded ahead.
$(MODEL_BUILD)/wcb_turn_lowest.m: model/wcb_turn.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^\(  IN_TURN *:\) *true;/\1 false;/' $< > $@
	@grep -q '^  IN_TURN *: false;' $@

MODEL_EXPECT_wcb_turn_lowest := more than seven hit responses loaded ahead of a ready one

model-turn-bad: $(MODEL_BUILD)/wcb_turn_lowest.bad

model-reference:
	python3 model/wcb_model.py --self-test
