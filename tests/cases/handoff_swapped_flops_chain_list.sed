# expect ^handoff scan: 16 chains of the view against 16 in the layout's list .*, 1 differ in clock, order or length: FAIL$
# The layout's chain list with the first two flops of chain 5 in each other's place
/^chain 5 /{
n
N
s/^\(.*\)\n\(.*\)$/\2\n\1/
}
