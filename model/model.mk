# PROTOCOL MODELS
MODEL_BUILD := $(BUILD)/model
MODEL_NAMES := wcb_protocol wcb_pipeline
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

.PHONY: model model-reference

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log) model-reference

# A verifier stops at its first safety error with a non-zero status and prints its trace in the log.
# Liveness is decided after the whole state space is explored, and each violated property gets its own trace.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	@echo "model $*"
	@timeout $(MODEL_TIMEOUT) $< > $@.part 2>&1; status=$$?; \
	  grep -h -A3 "^Status:" $@.part; grep -h "states explored\|states, " $@.part | tail -1; \
	  if [ $$status -eq 124 ]; then echo "model $*: time-out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $@.part; then \
	    grep -h -A2 "error trace for the error:" $@.part | grep -v "^--$$\|error trace\|^[[:space:]]*$$"; \
	    grep -h "liveness property .* violated" $@.part; \
	    echo "model $*: failed, trace in $@.part"; exit 1; fi
	@mv $@.part $@

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck --output $@ $<

model-reference:
	python3 model/wcb_model.py --self-test
