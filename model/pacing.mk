# RESPONSE PACING
# wcb_reserve_periodic is the reserve model with a snoop at every edge at which bisnp_ready is high and
# birsp_ready at one edge in 2, 3 or 4. wcb_reserve_pauseN is that case with the values of release 1.0
# and birsp_ready at one edge in N, where a ready hit response is never loaded.
$(MODEL_BUILD)/wcb_reserve_periodic.m: model/wcb_reserve.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^\(  PERIODIC *:\) *false;/\1 true;/' $< > $@
	@grep -q '^  PERIODIC *: true;' $@

$(MODEL_BUILD)/wcb_reserve_pause%.m: $(MODEL_BUILD)/wcb_reserve_periodic.m tests/cases/reserve_release_1_0_pacing.sed
	sed -f tests/cases/reserve_release_1_0_pacing.sed -e 's/start_period : 2\.\.4;/start_period : $*..$*;/' $< > $@
	@grep -q '^  HIT_RESERVE *: 4;' $@ && grep -q '^  PACE_HOLD *: false;' $@ && grep -q 'start_period : $*\.\.$*;' $@

MODEL_PACING_BAD := wcb_reserve_pause2 wcb_reserve_pause3 wcb_reserve_pause4
MODEL_EXPECT_wcb_reserve_pause2 := ready hit response not loaded within its load bound
MODEL_EXPECT_wcb_reserve_pause3 := ready hit response not loaded within its load bound
MODEL_EXPECT_wcb_reserve_pause4 := ready hit response not loaded within its load bound

.PHONY: model-pacing-bad
model-pacing-bad: $(MODEL_PACING_BAD:%=$(MODEL_BUILD)/%.bad)

model: $(MODEL_BUILD)/wcb_reserve_periodic.log model-pacing-bad
