# expect ^handoff spares: .*, 1 disagree with the list: FAIL$
# The spare list with its first free cell listed as used
0,/,free$/s/,free$/,used/
