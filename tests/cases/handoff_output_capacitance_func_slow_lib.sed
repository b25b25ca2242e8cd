# expect ^handoff correlation: wcb_func_slow.lib: output \S+ has no capacitance
# The slow functional model with the capacitance of its RwD outputs left out
/^    pin("rwd_/,/^      timing() {$/{
/^      capacitance : /d
}
