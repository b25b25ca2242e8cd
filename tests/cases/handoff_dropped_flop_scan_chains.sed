# expect ^handoff scan: .*: FAIL$
# Chain 3 without its seventeenth flop, as a chain list from before a change of the stitch
/^chain 3 /,/^chain 4 /{
/^  17 /d
}
