# expect ^handoff bypass: .*: FAIL$
# A fast functional model written with test_mode free: rst_n reaches rwd_valid and the registers behind the bypass
/^    pin("rwd_valid") {$/,/^      timing() {$/{
/^      timing() {$/i\
      timing() {\
        related_pin : "rst_n";\
        timing_sense : positive_unate;\
        timing_type : combinational;\
        cell_rise(scalar) { values("215.4"); }\
        cell_fall(scalar) { values("221.8"); }\
      }
}
/^    pin("rst_n") {$/,/^    }$/s/values("-[0-9.]*,/values("288.1,/
