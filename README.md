# Warpath-WCB

Warpath-WCB is the write-combining buffer of one CXL 3 root port. It merges
uncacheable and streaming writes from the mesh stop into 64-byte line entries,
drains each line to the device on the M2S RwD channel, and answers the device's
back-invalidate snoops (BISnp) with BIRsp, a hitting line leaving first. It is
one flat ASAP7 block with 96 entries in two banks of ten `fakeregfile_64x64`
macros, signed off at 870 MHz (base) and, after a timing ECO, at 900 MHz
(release 1.0). Release 1.1 is a functional ECO on the 900 MHz layout that
lets the snoop port use all eight hit slots. Release 1.2 adds clusters of
spare cells to that layout and then raises the drain pacing limit from 8 to 9
in metal alone. Release 2.0 adds `wcb_fast`, the 1.2 function at 1 GHz as a
new layout that drops in for the 900 MHz block. Release 2.1 mends three faults
of the RTL and is one new drop-in layout, signed off at 900 MHz (`wcb_fix`,
also for 870 MHz parts) and at 1 GHz (`wcb_fix_fast`).

![Routed block, metal revision of release 1.2](runs/img/wcb_metal_routed.png)

The routed metal revision of release 1.2: macros in blue with their pin edges
in yellow, standard cells in grey, spare-cell clusters in magenta, the reserved
M7 stripes in violet, and the routing by layer pair (M2 and M3 blue, M4 and M5
orange, M6 green, M7 cyan). The pictures of the other revisions are beside it
in `runs/img/`.

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review findings with the
tests that cover them are in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

The table below gives release 1.0's figures; those of releases 1.1 and 1.2
are under their own sections. Runs 19, 24 and 25 repeated every figure of this
table. Figures come from run 15 of [runs/](runs/README.rst), the release run: one
`make release` from a clean checkout of commit `efe6336`, which rebuilt both
revisions and gave SIGNOFF PASS at both under the release bars. "Sign-off" is
the installed `signoff` command. Runs 9, 10, 11 and 15 gave the same layout
figures to the last digit.

| target (requirements) | limit | measured | from |
|---|---|---|---|
| core clock, base | 870 MHz (1.149 ns), SS 0.63 V 100 C, 5% OCV | setup +82.2 ps, hold +7.1 ps in both modes at every corner | base sign-off: SIGNOFF PASS |
| core clock, ECO revision | 900 MHz (1.111 ns) | setup +65.7 ps, hold +11.4 ps in both modes at every corner | ECO sign-off: SIGNOFF PASS |
| ECO changes | under 3% of instances | 1,427 cells (2.15% in sign-off): 318 resized, 1,109 hold buffers added | ECO sign-off |
| APB and scan shift clocks | 100 MHz, asynchronous to `clk` | met, shift setup +4.03 ns | sign-off |
| uncertainty, derates | 34.5 ps setup, 8 ps hold, 5% cells and nets, 10% macros | in the SDC, `sdc` check passed | sign-off |
| port budgets | shares of the period from the mean clock arrival | met, port registers 45 ps off the mean | sign-off |
| throughput | one write, one snoop and one drained line a cycle | 64.000 write and 64.000 drain bytes, 1.000 snoops a cycle over 2,048 cycles | bench `test=workload` |
| snoop latency | miss BIRsp within 4 cycles, hit `rwd_valid` within 6 | asserted on every snoop in every run, all pass | bench |
| SLVT share | at most 25% of cells | 2.1% | `make check-vt` |
| outline | about 1.6:1 at 47% utilization | core 215.46 x 135.00 um (1.596), 46.9% at floorplan, die 30,620 um2 (goal 30,890) | floorplan check, sign-off |
| pin sides | mesh west, CXL east, APB south | all ports on their edges | floorplan check |
| routing layers | signals on M1 to M7, a third of M7 free | 0 signal shapes in 29 reserved stripes, nothing above M7 | `make check-layers`, sign-off routing |
| static IR drop | within 3% per rail at 1.5 mW per macro | VDD 2.20%, VSS 1.44% (ECO 2.26%, 1.48%), estimates | sign-off |
| DRC, LVS | no error class beyond a stock block's | 0 router markers, drc and lvs passed | sign-off |
| full scan | every register but the reset synchronizers | 13,606 scan flops in 16 chains, all shift through | `make check-scan` |
| reset | no control output unknown after reset | 0 unknown in 3,187 checks | `make check-xprop` |
| size | about 50,000 cells, 20 macros | 51,404 cells at synthesis (ENTRIES = 96), 20 macros | sign-off |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.4% and 99.1%; 30 of 30 and 19 of 20 by the main bench alone, in both configurations | sign-off, release bars |


## Status

Release 2.1 is commit `ba7c550`. Run 41, `make release` from a fresh clone
of it with an empty build folder and home, exited 0 after 15,401 s: the three
netlists and five DEFs of releases 1.0 to 1.2 equal to their releases, SIGNOFF
PASS under the release bars for all eight levels with the figures of runs 32,
39 and 40, and beside them every project check (23 of 23 bad inputs caught,
floorplan 19 of 19 on six layouts) and the hand-off of eight revisions (11 of
11 bad inputs caught). The fast and 2.1 layouts' DEFs and netlists from that
clean build now join the released hashes (`bba6f6e`). The record is
[runs/23_release_2_1.rst](runs/23_release_2_1.rst). Release 2.0 is commit
`33063a7` (run 37, [runs/22_release_2_0.rst](runs/22_release_2_0.rst)).

CI (`.ci/run` on a clean clone, empty home) passed at `18b5d68` in 889 s,
with `make check-netlists` on five netlists, and at `ba7c550` in 1,070 s,
beside run 41; the commit after `18b5d68` changes only this paragraph.

Release 1.0 holds the base (870 MHz) and the 900 MHz timing ECO, both from the
RTL frozen at `f3890a1`. Release 1.1 adds `wcb_eco2`, a functional ECO on the
routed 900 MHz database that lowers the hit-slot reserve from 4 to 3 and holds
the snoop port after response pacing until a hit is loaded. Release 1.2 adds
`wcb_spare`, the 1.1 layout with 392 spare cells, and `wcb_metal`, a
metal-only ECO on it that raises the drain pacing limit to 9 (see below).
`rtl/` and `tb/` hold the 1.0 text, and the 1.1 and 1.2 changes are patches in
`eco/` that make applies to copies. The changes after the freeze, each with
its reason, are listed under RTL freeze in the specification.

Open and known weaknesses:

- Releases 1.0 to 2.0 keep the faults that release 2.1 mends, and stay
  listed as released: a ready hit response can wait for as long as newer hits
  take lower slots, and a core reset can tear an error transfer. Release 1.0
  (`wcb`, `wcb_eco`) also keeps its response pacing fault: with
  `birsp_ready` high at one edge in two, three or four and a miss every
  cycle, a ready hit response is never loaded, because the one-cycle pause
  falls where the BIRsp register cannot load. The fault bench shows each on
  the releases that carry it (`make sim-faults`), and the reserve model shows
  the pacing fault at each of the three paces (`make model-pacing-bad`).
- The first pattern of the starvation case (a hit whenever fewer than two
  hit responses are owed in slots 0 and 1, `birsp_ready` every second edge)
  did not starve a hit on the 1.2 RTL: each pacing hold let the hits of slots
  0 and 1 empty the miss queue, and the hit in slot 2 was loaded within 13
  cycles. The case adds one rule (a hit only while two misses wait) and a
  second round with slots 0 to 2, which starve a hit on 1.0 and 1.2.
- Release 2.1 keeps 8 ps of hold margin at FF in its flow, where the 900 MHz
  revisions of releases 1.0 to 1.2 keep 10 ps, because a 900 MHz layout of
  the 2.1 RTL at 10 ps (or at 8 ps) filled more than the floorplan check's
  52% of the core. Its placement seed (3) was chosen among three for the
  clock tree's arrival at the port registers (see the 2.1 record).
- In 1.0 hit slot 7 is never used (the reserve of 4 stops the port at seven),
  so a fault on slot 7 alone would show at no port there. In 1.1 the bench
  fills it and catches a planted fault (`make check-bench-slot7`).
- Drain pacing bounds how many hit lines a waiting closed line lets pass only
  for snoops that each hit one line with `rwd_ready` high throughout (11 - R,
  8 from release 1.1). With block snoops, or with `rwd_ready` high one cycle
  in four or more, a closed line can wait until the hits stop, in every
  revision: the drop lowers `bisnp_ready` but never gives D0 to the waiting
  line. At a limit of 9 this also holds for line snoops under `rwd_ready` high
  one cycle in four, where the drops of a limit of 8 happened to let closed
  lines through. The fix acts on the drain select and reaches every register
  behind it, beyond a metal-only change (design review 4.6 and 4.7).
- With a closed line waiting, a hit stream in 1.1 (`wcb_eco2`, `wcb_spare`)
  runs at 8 hits in 12 cycles. Release 1.2 (`wcb_metal`) runs at 8 in 11.
- The parameter checks at elaboration are in the 1.2 RTL only. The 1.1 copy,
  kept as released, has none.
- The patch of the metal ECO was not simulated at gate level apart from
  sign-off's own gate-level run. Its wrong-map case ended as no answer in
  release 1.2; since then the bad input pairs the new bit with bit 2 of the
  count, and the proof finds a difference (see tools/). The round's own timer reads setup 29.8 ps
  tighter than sign-off on the same path. The cause is the router's extractor,
  which gives 8% more net capacitance than sign-off's
  ([runs/20_timer_correlation.rst](runs/20_timer_correlation.rst)). The
  released rounds keep it, so that their layouts stay as released; only the
  fast level's round uses sign-off's extraction.
- The spares of release 1.2 are not marked dont_touch, so a later repair step
  could resize or remove them (those of `wcb_fast` are). Two of the spare list's columns follow from the rule that wrote
  them, so its read-back cannot catch a fault in that rule.
- The macros' clock pins lead the register mean by 1 to 61 ps, short of the
  plan's 60 ps at most pins. Hold into the macros is met at every corner.
- One mutant (the reset value of `w2_valid`) changes no port. The
  specification's verification section gives the argument, and it stays a
  survivor in every configuration.
- Power and static drop rest on the macro's typical-only view and the 1.5 mW
  per macro of the specification, so they are estimates.
- The protocol models run outside CI (`make model`). The deadlock checks do not
  cover inputs chosen to starve one request. Only the wait of a ready hit
  response is bounded, in release 2.1 alone: the turn model proves 77 BIRsp
  loads for each response, while the reserve model's 11 loads bound only the
  gap between hit loads, which let a response starve up to release 2.0. The
  turn model takes about 6 minutes. The pipeline
  model takes about 240 s (352 s on run 34's machine) of its 15-minute
  limit, and the reserve model about 145 s (186 s there) since it holds the
  response pacing counter. The reserve model
  checks deadlock only at a reserve of 3; at 4 its eight-slot cover fails
  first, so no deadlock pass runs there.
- The hand-off models agree with flat timing within the stated tolerance, but
  the APB hold is 6.3 ps pessimistic, and models and flat timing come from one
  timer. On the fast revision it is one arc (`apb_sel` falling, 77.31 against
  71.64 ps at SS), and probe sessions traced it to one cell arc on its path:
  the model writer times the A3 input of an AO32 (three conditional versions
  and a default in the library) about 6 ps faster than flat timing's path
  search; with that arc's delay fixed in both sessions they agree (72.18 ps).
  The views stay as written; the error is on the safe side
  ([runs/22_release_2_0.rst](runs/22_release_2_0.rst)). The clock-to-output that looked 1 to 2 ps
  optimistic was the check's: it left out the output pin's capacitance, which
  the models' load axis includes. A top-level timer that leaves it out reads
  the arcs up to 2.3 ps short (see the integration notes).
- Each project check has been seen to fail on a bad input (`make
  check-cases`), but not for each of its rules. Since release 1.2 the clock
  report's port-register limit and the floorplan check's settings, macro
  orientation, channel, halo, pin-layer and reserved M7 stripe rules have bad
  inputs too (18 cases); since release 2.0 the floorplan check's aspect and
  utilization rules have them as well (33 bottom rows removed; every RVT scan
  flop upsized to SDFHx4), 23 cases in all. Each of those two cases also
  breaks a neighbouring rule (a shorter core leaves the southern macro bank
  off the edge and packs the cells; the wider flops reach into the macro
  halos), which its case leaves out of the other failures. The four-state
  check judges the outputs only.

## Release 1.0

Release 1.0 is commit `efe6336`. At that commit `make release` passed from a
clean checkout in 59.4 minutes (SIGNOFF PASS for both revisions under the
release bars, and every project check with its bad-input cases), and `make
handoff` built and read back every view of both revisions in 110 s. The record
is [runs/12_release_1_0.rst](runs/12_release_1_0.rst), run 15. Later commits
add only this record and documents.

| target | base, 870 MHz | ECO, 900 MHz |
|---|---|---|
| sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS |
| setup, hold | +82.2 ps, +7.1 ps | +65.7 ps, +11.4 ps |
| static IR drop VDD, VSS (estimates) | 2.20%, 1.44% | 2.26%, 1.48% |
| changed instances | | 2.15% (318 resized, 1,109 added) |
| die, cells placed | 30,620 um2, 65,285 | 30,620 um2, 66,394 |
| coverage, mutants | 99.4% lines, 99.1% branches, 30/30, 19/20 | same |

`make handoff` writes the views under `build/handoff/base/` and
`build/handoff/eco/`: `wcb.gds`, `wcb.lef`, `wcb_slow.lib`, `wcb_fast.lib`,
`wcb.v`, `wcb_lvs.v`, `wcb_slow.spef`, `wcb_fast.spef`, `wcb_func.sdc`,
`wcb_shift.sdc` and a `MANIFEST` with sizes and sha256.
[doc/integration.rst](doc/integration.rst) says which revision to use and how
to join, clock and route over the block.

Closed: both sign-offs from a clean checkout, the release bars, the hand-off
views, the deadlock checks of both models, a bad input for every project check,
and a test for every mutant that a port can show. What stays open, with its
reason, is the list above.

## Release 1.1

Release 1.1 is commit `b0898d2`. It adds the revision `wcb_eco2`: the routed
900 MHz database with a functional patch (81 cells added, 16 removed, 7
resized) that lowers the hit-slot reserve from 4 to 3 and holds the snoop port
after response pacing until a hit response is loaded. The change was reviewed
twice before the RTL change, and the findings with their tests are in the
design review. At that commit `make release` passed from a clean checkout in
105.8 minutes (SIGNOFF PASS for all three revisions under the release bars,
every project check on the base and 1.1 layouts, 8 of 8 bad-input cases), and
`make handoff` built and read back the views of `base`, `eco` and `eco2` in
250 s (52 of 52 checks each, 5 of 5 bad inputs caught). The records are
[runs/14_functional_eco_1_1.rst](runs/14_functional_eco_1_1.rst) and
[runs/15_release_1_1.rst](runs/15_release_1_1.rst) (run 19). Later commits
add only these records and documents.

| target | base, 870 MHz (1.0) | ECO, 900 MHz (1.0) | ECO2, 900 MHz (1.1) |
|---|---|---|---|
| sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| setup, hold | +82.2 ps, +7.1 ps | +65.7 ps, +11.4 ps | +50.9 ps, +11.4 ps |
| changed instances (sign-off, against its start) | | 2.15% | 0.16% |
| changed instances against the base (`make check-eco2-changes`) | | 2.19% | 2.34% |
| hits per cycle, hit stream, RwD ready (goal at 1.1: 0.72) | 0.636 (7 in 11) | 0.636 | 0.727 (8 in 11) |
| hits per cycle with a closed line waiting | 0.636 | 0.636 | 0.667 (8 in 12) |
| hit BIRsp under periodic `birsp_ready` | can starve (listed) | can starve (listed) | a hit within 12 loads, not each (see Release 2.1) |
| static IR drop VDD, VSS (estimates) | 2.20%, 1.44% | 2.26%, 1.48% | 2.26%, 1.48% |
| coverage, mutants | 99.4%, 99.1%, 30/30, 19/20 | same | same |

Closed in 1.1: the reserve change with its review, parameters and derivation;
the bench cases (hit-stream figure, all eight slots, three free, pacing hold,
the slot-7 fault); the reserve model at eight slots, failing at a reserve of
2; the functional ECO as a scripted stage with its proofs; and the hand-off
findings (model correlation, one model per mode, the scan chain view, both
clock figures). What stays open, with its reason, is the list under Status.
[doc/integration.rst](doc/integration.rst) recommended the ECO2 revision at 1.1.

## Release 1.2

Release 1.2 is commit `8d83a89` (run 25). It adds two revisions. `wcb_spare` is the
routed 1.1 database with 28 clusters of spare cells (392 cells: per cluster two
inverters, two buffers, one each of NAND2, NOR2, AND2, OR2, XOR2, AOI22 and
OAI22, a scan flop and two tie cells), placed in free sites with every other
cell locked, on a grid 1.5 times closer over the control logic. `wcb_metal` is
a metal-only ECO on it that raises the drain pacing limit from 8 to 9, with
an explicit restart of the now 4-bit counter: 38 spare gates, one spare flop
(the counter's fourth bit, clocked from the leaf of the other bits and
stitched into scan chain 5) and three spare buffers on the new scan link, 3
old gates disconnected, and no cell added, removed, moved or resized. `rtl/`
and `tb/` went back to their 1.0 text, and the 1.1 and 1.2 changes are patches
in `eco/`. The plan's review (findings 4.1 to 4.5) and a review of the change
(4.6 to 4.9) are in the design review; 4.6 is a fault of every release that
stays open (see Status). In run 25, `make release` from a clean checkout of
`8d83a89` with an empty build folder and home exited 0 after 9,572 s: the
three synthesized netlists equal to their releases, SIGNOFF PASS under the
release bars for all five revisions, and the project's checks on the base,
1.1, spare and metal layouts with 11 of 11 bad inputs caught. `make handoff`
there exited 0 after 552 s, 54 or 56 checks passed for each of the five
revisions and 10 of 10 bad inputs caught. Every figure equals run 24's. The
later commits `9c33aff`, `5fc2bc6` and `b8b9774` add seven check cases and a
wrong register map that the proof finds different; they change no layout,
netlist or sign-off configuration, and were run on the layouts of run 25 in
the same clone, not in a release run of their own (see the release record).
CI passed at `b8b9774` in 541 s.

| target | base (1.0) | ECO (1.0) | ECO2 (1.1) | spare (1.2) | metal (1.2) |
|---|---|---|---|---|---|
| sign-off, release bars (run 25) | PASS | PASS | PASS | PASS | PASS |
| setup, hold | +82.2, +7.1 ps | +65.7, +11.4 ps | +50.9, +11.4 ps | +50.9, +11.4 ps | +50.8, +11.4 ps |
| synthesized netlist (sha256) | `04be7918...` | `04be7918...` | `75c54b26...` | `75c54b26...` | `61d5a6d9...` |
| changed instances against the base | | 2.19% | 2.34% | 2.94% (392 spares) | 2.94% (no cell changed) |
| hits per cycle, hit stream (goal at 1.2: 0.72) | 0.636 | 0.636 | 0.727 | 0.727 | 0.727 |
| with a closed line waiting (goal at 1.2: 0.72) | 0.636 | 0.636 | 0.667 | 0.667 | 0.727 |
| hit lines in a row ahead of a waiting closed line, line snoops, RwD ready | 7, derived | 7, derived | 8, see below | 8, see below | 8 |
| free spare cells, free spare flops | | | | 336, 28 | 294, 27 |
| coverage, mutants | 99.4%, 99.1%, 30/30, 19/20 | same | same | same | 99.4%, 99.1%, 30/30, 19/20 |

The hit-stream figures of base, ECO and ECO2 are those of release 1.1 (run
19); the rest come from the sign-off runs 22 and 23 and from `make sim`. The
run of hit lines ahead of a closed line is measured only by the 1.2 bench: 8
at the 1.2 values (sign-off run 23) and 8 on the 1.2 RTL at the 1.1 values
(`make sim`); the 1.0 and 1.1 benches do not measure it. Spare
cells: no cell lies farther than 34.6 um from a cluster over the control logic
or 39.0 um elsewhere (the derivation is under Spare cells in the
specification). The records are
[runs/16_spare_cells_1_2.rst](runs/16_spare_cells_1_2.rst),
[runs/17_metal_eco_1_2.rst](runs/17_metal_eco_1_2.rst),
[runs/18_handoff_views_1_2.rst](runs/18_handoff_views_1_2.rst) and
[runs/19_release_1_2.rst](runs/19_release_1_2.rst).

Closed in 1.2: the sources as patches with netlist hashes checked by make
(CI too); the parameter checks at elaboration with their bad input (finding
3.4); the drain pacing limit of 9 with its restart, its bench case (drops
exactly nine starve events apart, eight at the 1.1 values) and both goals of
0.72; the spare cells and the metal-only ECO with their proofs, scan checks
and frozen items; the reserve model's bound between hit loads (not on each
response, see Release 2.1), which fails with a trace at the 1.0 values (`make
model-pacing-bad`); a picture of
each revision with macros, cells, spares, reserved stripes and routing in
colours of their own; the clock-to-output gap of the hand-off models, which
was the check's; and the hand-off of five revisions with the spare list as a
view. [doc/integration.rst](doc/integration.rst) recommended the metal revision
at 1.2.

## Release 2.0

Release 2.0 adds `wcb_fast`, a new all-layer layout of the 1.2 function
(hit-slot reserve 3, pacing hold, drain pacing limit 9) at 1 GHz. The floorplan
is read from the metal revision's layout, so outline, ports, pin places and
order, macro places, the reserved M7 stripes and the M8 straps are those of
the 900 MHz block, and the hand-off LEF is equal to the metal revision's. The
1.2 RTL is synthesized at 1.000 ns from RVT cells, and the layout's repair
takes LVT and SLVT where paths need them. The 392 spare cells of the 1.2 recipe
go in after global placement as fixed dont_touch cells. The clock tree is
held to the metal revision's insertion delay at the port registers, and the
level's timing ECO round times the layout on sign-off's extraction, which put
the flow's timer within 1.4 ps of sign-off's. No RTL change for timing was
needed. Release 2.0 is commit `33063a7`: its release run 37 from a clean
checkout exited 0 with the figures below, which are those of sign-off run 28
and release run 32
([runs/22_release_2_0.rst](runs/22_release_2_0.rst)). The record of the
work is
[runs/21_speed_grade_2_0.rst](runs/21_speed_grade_2_0.rst), with the timer
study in [runs/20_timer_correlation.rst](runs/20_timer_correlation.rst).

| figure | metal (1.2, 900 MHz) | fast (2.0, 1 GHz) |
|---|---|---|
| sign-off | PASS under the release bars (runs 25, 32 and 37) | PASS (run 28); under the release bars in the working build (run 30) and from a clean checkout (runs 32, 37 and 41) |
| setup, hold | +50.8, +11.4 ps | +38.9, +9.0 ps |
| SLVT and LVT share of the cells | 2.0%, 7.3% | 4.5%, 10.2% |
| power, sign-off estimate | 155.4 mW (run 32) | 168.2 mW (4.95 mW in the clock) |
| static drop, VDD | 2.26% | 2.42% |
| `clk` mean at the port registers, SS and FF (sign-off's extraction) | 372.8, 197.0 ps | 373.8, 197.6 ps |
| hits per cycle, hit stream and with a closed line waiting (goals 0.72) | 0.727, 0.727 | 0.727, 0.727 |
| throughput | 64 bytes a cycle | 64 bytes a cycle (64 GB/s) |
| cells, taps and macros in the core | 51.98% | 51.88% |
| spare cells, farthest cell from a cluster (control, data path) | 392, 34.6 and 39.0 um | 392, 33.7 and 36.8 um |

Also landed for 2.0: the routed DEF of every released level checked against
its release hash by `make signoff` (finding 19), CI's early sign-off of all six
levels, the register-by-register proof for any RTL timing patch with a
changed-grant bad input (`make check-rtl-2-0`), the clock report against the
metal revision with a bad input, the hand-off of six revisions with the LEF
comparison and its moved-stripe bad input, and the design review rows 5.1 to
5.6 for the plan's findings 16 to 21.

Open in 2.0:

- The fast revision's `pclk` tree reaches its port registers 64 ps later than
  the metal revision's (154.3 against 90.3 ps at SS); only `clk` is held for
  the drop-in. The cause is two more buffer levels: the first stage of the
  `pclk`-side core-reset synchronizer sits about 60 um from the APB corner,
  beside the core-reset buffer that drives it, and the tree that reaches it
  adds the levels above every `pclk` register (traced in
  [runs/21_speed_grade_2_0.rst](runs/21_speed_grade_2_0.rst)).
  Holding that register by the APB corner is a layout change, not made.
- The flow's timer reads output ports about 40 ps pessimistic for setup in
  every revision, because it times the reference clock on the capture side.
- The fast level keeps 8 ps of hold at FF for the top (sign-off +9.0 ps),
  where the 900 MHz revisions keep 10 ps, because the hold buffers of a 10 ps
  margin took the cells past the floorplan check's limit.
- The hand-off models of the released revisions are written on the router's
  extraction, which reads up to 28 ps slower than sign-off's on output arcs
  (measured on the fast revision); they err on the slow side. Since commit
  `bce7ed4` the fast revision's views take its layout's own extraction,
  which reads as sign-off does (run 33).
- Design review 4.6 (a closed line's wait under drain pacing) stays open,
  since 2.0 keeps the 1.2 function.

## Release 2.1

Release 2.1 mends three faults of the released RTL (design review, Faults
mended in release 2.1) in one patch on the 1.2 RTL, `eco/release_2_1.patch`:

- A ready hit response could wait for as long as newer hits kept taking lower
  hit slots, because the BIRsp register took the lowest ready slot. It now
  takes ready responses in turn, from the slot above the one loaded last. The
  turn model bounds each response's wait to 77 loads of the register (77
  cycles with `birsp_ready` high), with at most seven other hit responses
  ahead, and fails with the 1.2 pick (`make model`, `make model-turn-bad`).
- Release 1.0 keeps its response pacing fault, and the integration notes gave
  it for 870 MHz parts. They now give release 2.1 for every clock.
- A core reset cleared the error flags and record offered to the APB side
  while that side could still take them. They now leave the reset and load
  only when a transfer starts, so a transfer arrives whole or not at all.

Each fault has a case in the fault bench (`tb/wcb_fault_tb.sv`, `make
sim-faults`, in CI) that fails on the releases that carry it and passes on
2.1: all three on 1.0, the first and third on 1.2. The change adds eight
registers, and the released 900 MHz chain has 0.06% of its 3% change budget
left, so 2.1 is one new layout rather than an ECO: the 1 GHz speed grade's
flow (`flow/fix.mk`) on the 2.1 synthesis, dropped in for the metal revision
(same LEF abstract). Sign-off times that layout at 900 MHz (`wcb_fix`, also
for 870 MHz parts) and at 1 GHz (`wcb_fix_fast`). A 900 MHz layout of the 2.1
RTL filled more than the floorplan check's 52% of the core in three tries
(52.0 to 52.3%), so the 900 MHz revision is the 1 GHz layout. It keeps 8 ps
of hold margin in the flow, where the earlier 900 MHz revisions keep 10 ps. No ECO script or patch
became unused: the rounds of releases 1.0 to 1.2 still build their released
levels in `make signoff` and CI. The record is
[runs/23_release_2_1.rst](runs/23_release_2_1.rst).

![Routed block, release 2.1](runs/img/wcb_fix_routed.png)

Both levels gave SIGNOFF PASS under the release bars in the working build at
`073b758` (the layout of `06fa42d`, runs 39 and 40), and again with the same
figures in release run 41 from a clean checkout of `ba7c550`, whose clean
build gave the same DEF (`a66a8f87...`) and netlist (`ea00255b...`). The
hand-off read back all eight revisions there (56 checks each for fix and fix
fast, LEF equal to metal's, 11 of 11 bad inputs caught).

| figure | fast (2.0, 1 GHz) | fix (2.1, 900 MHz) | fix fast (2.1, 1 GHz) |
|---|---|---|---|
| sign-off, release bars | PASS (runs 37 and 41) | PASS (run 40, 2,125 s; run 41) | PASS (run 39, 1,623 s; run 41) |
| setup, hold | +38.9, +9.0 ps | +106.0, +9.9 ps | +45.3, +9.9 ps |
| power, sign-off estimate | 168.2 mW | 154.7 mW | 168.3 mW |
| static drop, VDD | 2.42% | 2.26% | 2.45% |
| SLVT share of the cells | 4.5% | 7.8% | 7.8% |
| `clk` mean at the port registers, SS and FF (metal: 372.8, 197.0 ps) | 373.8, 197.6 ps | 365.1, 195.8 ps | same layout |
| hits per cycle, hit stream and with a closed line waiting | 0.727, 0.727 | 0.727, 0.727 | 0.727, 0.727 |
| hit BIRsp wait, each response | unbounded (design review 6.1) | 77 loads at most | 77 loads at most |
| cells, taps and macros in the core | 51.88% | 51.9% | same layout |

Open in 2.1: 8 ps of hold margin where earlier 900 MHz revisions keep 10 ps;
no sign-off at the base's 1.149 ns (870 MHz parts take the 1.111 ns one).

## Building

The project needs the installed `signoff` command (the project's sign-off), the
four tools named in [tools/README.rst](tools/README.rst) with their versions and
the step each one runs, the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7` (used where it lies), OpenROAD and KLayout for
pictures and the GDS merge, Verilator, and Rumur for the protocol models.

| command | what it does |
|---|---|
| `make ci` | the test command of continuous integration: sign-off's lock, design, bench and mutant checks, the four-state reset check, the flow through detailed placement with the floorplan check, equivalence of the placed netlist with the RTL, the early sign-off of every level (the base on its placed DEF, the other seven on their synthesized netlists), the synthesized netlist of every release against its recorded hash, the 1.2 RTL's parameter checks, and the fault bench on the 1.0, 1.2 and 2.1 RTL (`make sim-faults`) |
| `make synth`, `make place`, `make route` | synthesis, placement, and the routed database with its DEF, netlist and GDS under `build/wcb/` |
| `make signoff` | the netlist hashes of every release, the whole flow to GDS, the 900 MHz ECO round, the 1.1 functional ECO, the spare cells and the 1.2 metal-only ECO, the routed DEF of every released level against its recorded hash, the 1 GHz level `wcb_fast` (`make fast`), the release 2.1 layout (`make fix`), the equivalence proofs, the sign-off run of each of the eight levels, one at a time, and beside them, in a make of its own whose log `build/checks/beside.log` is printed at the end, the project's own checks on the base, 1.1, spare, metal, fast and 2.1 layouts with their bad-input cases (`make check-cases`); a failure of either fails it |
| `make release` | `make signoff` with all eight sign-off runs under the release bars, at which nothing may be open, and `make handoff` after the project's checks in the make beside the sign-off runs |
| `make handoff` | the hand-off views of every revision in `HANDOFF_LEVELS` under `build/handoff/<revision>/`, and their read-back check: the models against flat timing of the block, the reset bypass, the scan chain list against the routed netlist and the layout's own list, the ports against the synthesis, the spare list against the DEF, and the fast revision's LEF against the metal revision's |
| `make picture-<revision>` | a picture of the routed revision under `build/pictures/`, as in `runs/img/` |
| `make sources` | the patched copies of the 1.1, 1.2 and 2.1 RTL and bench under `build/src/` |
| `make fast`, `make signoff-checks-fast`, `make timer-correlation` | the 1 GHz level under `build/fast/`, its project checks with the clock report against the metal revision, and the flow's timer against a sign-off run's, path by path |
| `make fix`, `make signoff-checks-fix` | the release 2.1 layout under `build/fix/` and its project checks, as for the fast level |
| `make sim-faults` | the fault bench's three cases on the 1.0, 1.2 and 2.1 RTL, each expected to fail on the releases that carry its fault and to pass on 2.1 |
| `make sim`, `make model` | the testbench in Verilator on the RTL of each release (1.0, 1.1, 1.2, 1.2 at the 1.1 pacing limit, and 2.1), and the protocol models (outside CI) |

`build/` holds every result and is never committed. A stage is redone when the
content of its inputs changes.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog as frozen at release 1.0, one module per file, with the macro's behavioural model in `rtl/models/` |
| `tb/` | the self-checking testbench of release 1.0 with its reference package, the fault bench of release 2.1 (`wcb_fault_tb.sv`), and the clock-gate and AND-OR cell models for the project's own simulations |
| `model/` | the Murphi protocol and pipeline models and the Python reference model |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | one Tcl script a stage from floorplan to detailed routing, the GDS merge, the hand-off views, `flow.mk` with the settings by stage, `fast.mk` with the 1 GHz level's own settings and stages (floorplan read from the metal revision, spare cells at the scan stage, a clock tree aimed at the metal revision's insertion delay, and sign-off's extraction for its ECO round), and `fix.mk`, which runs the same stages on the 2.1 RTL |
| `checks/` | the project's own checks for what sign-off does not measure, and the hand-off read-back check |
| `tests/cases/` | bad inputs on which each project check must fail |
| `eco/` | the 900 MHz timing ECO round, the 1.1 functional ECO with its cone patch, the spare cells, the 1.2 metal-only ECO with its spare map, the 1.1, 1.2 and 2.1 patches to the RTL and bench, and the hashes of the released netlists and routed DEFs |
| `signoff/` | sign-off configurations and the locked limits (a sign-off miss would be listed in `tb/pending`, which holds none) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface specification, integration notes, review table |
