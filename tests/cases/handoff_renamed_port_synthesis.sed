# expect ^handoff ports: the synthesis .*: \S+ pins, 1 missing, 1 extra, 0 of another direction: FAIL$
# The synthesized netlist with the port rwd_poison named as in an older interface
s/\<rwd_poison\>/rwd_poisoned/g
