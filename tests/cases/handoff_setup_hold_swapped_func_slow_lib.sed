# expect ^handoff correlation: func slow bisnp: .*: FAIL$
# The BISnp inputs of the slow functional model with their setup and hold arcs exchanged
/^    pin("bisnp_/,/^    }$/{
s/timing_type : setup_rising;/timing_type : SETUP;/
s/timing_type : hold_rising;/timing_type : setup_rising;/
s/timing_type : SETUP;/timing_type : hold_rising;/
}
