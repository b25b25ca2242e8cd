include = "signoff/wcb.limits.toml"

# release 2.1 at 1 GHz: the 1.2 function with its hit responses served in turn, a drop-in for the metal revision
[[goal]]
figure = "period_ns"
max = 1.0

# a stream of hits with RwD ready and no other line queued: 8 hits in 11 cycles
[[goal]]
figure = "bench_hit_snoops_per_cycle"
min = 0.72

# a stream of hits with a closed line waiting in the drain: 8 hits in 11 cycles at a pacing limit of 9
[[goal]]
figure = "bench_hit_snoops_mixed_per_cycle"
min = 0.72
