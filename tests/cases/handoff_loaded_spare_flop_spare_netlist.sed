# expect ^handoff scan: .*, 1 on no chain, 0 not scan flops, 27 idle flops outside .*: FAIL$
# The spare layout's netlist with the output of the first spare flop driving its cluster's tie-high net
s/^\( *SDFH\S* spare_c00_flop (\.CLK(\S*),\)$/\1 .QN(spare_c00_hi),/
