Speed grade at 1 GHz
====================

Runs 26 to 28 build and sign off ``wcb_fast``, the 1.2 function at 1.000 ns as
a new all-layer layout that drops in for the metal revision. The flow is the
base flow run by a make of its own (``flow/fast.mk``), with three stages of the
level's own: the floorplan read from the metal revision's routed DEF
(``flow/drop_in.tcl``), the spare clusters placed after the scan chains
(``flow/spare_cells.tcl``), and a clock tree stage that holds the port
registers' mean arrival to the metal revision's (``flow/clock_insertion.tcl``).
The released layouts were rebuilt several times during this work (the shared
make files and scripts changed), and each time ``make check-defs`` found their
five routed DEFs equal to the recorded hashes::

   build/wcb/final.def: OK
   build/eco/final.def: OK
   build/eco2/final.def: OK
   build/spare/final.def: OK
   build/metal/final.def: OK
   check-defs: 5 routed DEFs equal to their releases: PASS

Synthesis and placement
-----------------------

Synthesis of the 1.2 RTL at 1.000 ns from RVT cells gave 51,299 cells (13,611
registers), against 51,393 at 1.111 ns. Its own estimate missed the period by
302 ps, because it counts the unbuffered nets of high fan-out as built. The
first placement (no spares, run 26) read -11.0 ps with ideal clocks, on a path
from ``u_match.promoted_q[5]`` into the drain select whose INVx1 drove a long
wire (254 ps of slew). The repair after the tree mends such paths, and the
layout met setup at every later stage. No RTL change for timing was needed. The
``owed_q`` to ``ready_q`` path, which the plan expected 60 ps short with the
1.111 ns netlist, reads +194.2 ps at SS on the final layout (flow's timer on
sign-off's extraction, from ``u_order.owed_q[495]``), and the worst setup path
is the BIRsp input, as at 900 MHz.

Clock tree
----------

The first tree, built with the base settings, put the port registers' mean
13.1 ps before the metal revision's at SS and left some macro clock pins
behind the register mean at FF (-1.8 ps). The macro buffers tap trunk nets of
the register tree, and reading the latest path to a late port register showed
why: a BUFx4 on the second level drove the taps' load (25.8 fF, 77 ps at SS),
so the drain's gated branch behind it came late, and the macro pins with it.
The tries below were judged on the clock report at the tree stage (placement
parasitics), except the first two rows, which come from routed layouts.

==============================================  =============  ============  ==========  ===========
tree settings                                   port mean SS   port mean FF  port off    macro lead
==============================================  =============  ============  ==========  ===========
base settings (run 26 layout, routed)           -13.1 ps       -0.9 ps       34.6 ps     -1.8 ps min
16 tap candidates, window 200/30 ps (routed)    +8.1 ps        +5.6 ps       53.0 ps     28.8 ps min
base settings with spares                       -2.8 ps        +0.8 ps       44.6 ps     -36.3 ps min
base taps, lead 80 ps                           +22.1 ps       +11.7 ps      stopped     stopped
base taps, lead 100 ps                          +14.1 ps       +6.6 ps       stopped     stopped
no BUFx4 in the tree (kept)                     +0.7 ps        +0.2 ps       35.3 ps     16.3 ps min
==============================================  =============  ============  ==========  ===========

Port means are against the metal revision, port off is the farthest port
register from the register mean (limit 50 ps at 1.000 ns), and macro lead is
the least lead of a macro pin (limit 0 to 120 ps). "Stopped" means that the
clock stage found no root buffer that brings a late tree nearer, since a root
buffer only adds delay. With the tree built from BUFx8 and BUFx12 the stage
needed no root buffer. On the layout of run 28, extracted as sign-off
extracts it, the report reads::

   port registers' mean of the metal revision: SS 372.8 FF 197.0
   clock corner registers      mean       min       max    skew port regs port mean  port off macro lead
   clk   SS         13536     368.5     288.8     397.1   108.3      2912     373.8      28.5 59.9..79.7
   clk   FF         13536     194.8     152.9     213.4    60.5      2912     197.6      18.6 23.0..41.9
   pclk  SS            95     154.4     153.4     156.6     3.2        75     154.3       1.0         -
   clock report passed: port registers within 50.0 ps of the mean, macros 0 to 120 ps ahead
   port registers' mean of clk within 10 ps of SS 372.8 FF 197.0

The ``pclk`` tree is 64 ps later than the metal revision's. The drop-in rule
holds ``clk`` only, and the integration notes give both.

The cause, read from the routed database of run 28 by walking the ``pclk`` net
from the port: in the metal revision the tree is a BUFx12 root and one level of
ten BUFx8 leaves beside the APB corner; in the fast revision it is a BUFx12
root and three more levels. The first stage of the ``pclk``-side core-reset
synchronizer (``u_regs.u_core_rst_sync.meta``) sits at (119.0, 77.8) um in the
fast layout, about 60 um north of the other ``pclk`` registers, beside the
buffer of the core-reset tree that drives its data input (a 16-pin net); in the
metal layout it sits at (142.5, 13.0) um among them. The tree builder gave that
far register (with one other) a leaf of its own, and the clustering that
reached it put two levels above every leaf. Holding the synchronizer beside the
APB registers before global placement would remove the two levels; that is a
layout change of the fast level, not made, because its DEF stands as signed
off.

Cell area
---------

Run 27 passed sign-off, but the floorplan check failed on its layout: cells,
taps and macros filled 52.2% of the core against 47% within 5 points (the metal
revision fills 51.98%). The outline is fixed by the drop-in, so the area had to
come from the cells. The ECO round had added 1,127 hold buffers to take FF
hold from 8.9 to 10.8 ps. Three tries:

======================================================  ===============  =========================
try                                                     utilization      result
======================================================  ===============  =========================
hold margin 5 ps at the tree and global route           51.97% (routed)  6,734 hold buffers at the
                                                                         tree against 6,780
HB delay cells allowed for hold repair                  not routed       6,780 to 5,015 hold
                                                                         buffers, tree 16 ps late
ECO round's hold margin 9 ps                            52.2%            1,127 buffers, as at 10
ECO round's hold margin 8 ps (kept)                     51.88%           no change to the layout
======================================================  ===============  =========================

The kept margin of 8 ps still covers the 4 to 6 ps that flat timing at a top
was seen to take from hold inside a block. Sign-off reads +9.0 ps on it.

Timer correlation
-----------------

``runs/20_timer_correlation.rst`` found why the flow's timer read the metal
revision 29.8 ps tighter than sign-off: the router's extractor. The fast level's
ECO round now extracts its routed DEF with ``flow/extract.tcl`` as sign-off
does (byte for byte the same SPEF, apart from its date) and reads it ahead of
the constraints. The round then read setup +39.3 ps and hold +9.1 ps, and made
no change (``0 changes in 66249 cells``), so the DEF stayed that of run 28
(sha256 ``159a1dc4...``). ``make timer-correlation`` on that layout against
run 28, at a limit of 5 ps:

============  ===========  ==========  ==========  ==========================
mode, side    flow         sign-off    gap range   worst endpoint
============  ===========  ==========  ==========  ==========================
func setup    +39.3 ps     +38.9 ps    +0.1..+0.4  ``u_snoop.birsp_tag[6]``
func hold     +9.1 ps      +9.0 ps     -0.0..+0.0  ``u_drain.g_slot[2].data_q[94]``
shift setup   +4081.3 ps   +4079.9 ps  +1.3..+1.4  ``u_regs.info_line[7]``
shift hold    +9.1 ps      +9.0 ps     -0.0..+0.0  ``u_drain.g_slot[2].data_q[94]``
============  ===========  ==========  ==========  ==========================

Both modes printed ``every path within 5 ps of sign-off: PASS``. Before the
change the same paths were 1.4 to 3.3 ps tighter on the fast layout of run 27
(30 ps on the metal revision). Output ports stay about 40 ps pessimistic in the
flow's timer, as the earlier record explains, and were left out of the limit.

Sign-off runs
-------------

=====  =========  ========================================================  ==========  =========  ======
run    commit     layout                                                    setup       hold       result
=====  =========  ========================================================  ==========  =========  ======
26     0c76c9d    first layout, no spares, base tree                        (+53.3 ps)  (+11.0)    void
27     7136dac    spares, tree without BUFx4, ECO hold margin 10 ps         +38.9 ps    +11.3 ps   PASS
28     4032129    ECO hold margin 8 ps                                      +38.9 ps    +9.0 ps    PASS
=====  =========  ========================================================  ==========  =========  ======

Run 26 is void: while it ran, a make call with ``PERIOD`` on its command line
rebuilt every level at that period, the fast layout included, so its later
checks read other files than its first ones. Only ``record`` failed there
(no row for the level yet). Since then no make command line names ``PERIOD``;
the fast level passes its period to the tools in their environment.

Run 28, ``signoff run signoff/wcb_fast.toml -j 8 --record``, took 36 minutes
(the exceptions audit of the functional mode alone takes about 29)::

   PASS  slack        36 of 36 items passed, 352 s
   PASS  frozen       5 of 5 items passed
   PASS  ir           2 of 2 items passed, 1046 s
   PASS  mutants      2 of 2 items passed, 1296 s
   figures: ... power_mw=168.22 period_ns=1 setup_slack_ns=0.038884 hold_slack_ns=0.00904 ...
   SIGNOFF PASS wcb_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Run 30 ran the same layout under the release bars (``--release``, no
``--record``), in the working build at ``244638e``, whose fast DEF is that of
run 28::

   SIGNOFF PASS wcb_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``record`` check passed there too, against the figures of run 28.

Worst path of each mode and corner in run 28:

==========  ==========  ======================================================================
mode        slack       path
==========  ==========  ======================================================================
func SS     +38.9 ps    ``birsp_ready`` to ``u_snoop.birsp_tag[6]`` (setup)
func FF     +9.0 ps     ``u_drain.rwd_data[73]`` to ``u_drain.g_slot[2].data_q[94]`` SI (hold)
func SS     +22.1 ps    ``u_drain.d0_entry[4]`` to ``u_match.g_line[55].line[33]`` (hold)
shift SS    +4.080 ns   ``apb_addr[5]`` to ``u_regs.info_line[7]`` (setup)
shift FF    +9.0 ps     as in the functional mode (hold)
==========  ==========  ======================================================================

=============================  ==============  ==============
figure                         metal (1.2)     fast (2.0)
=============================  ==============  ==============
period                         1.111 ns        1.000 ns
setup, hold                    +50.8, +11.4    +38.9, +9.0 ps
SLVT share (make check-vt)     2.0%            4.5%
LVT share                      7.3%            10.2%
power (sign-off estimate)                      168.2 mW
static drop, VDD               2.26%           2.42%
clk mean at port registers     372.8 ps SS     373.8 ps SS
hits per cycle, both streams   0.727           0.727
cells, taps and macros         51.98%          51.88%
=============================  ==============  ==============

The metal figures of setup, hold and drop are those of run 25, its VT shares
from ``make check-vt`` on its layout (66,851 cells). The fast shares count
66,249 cells (R 85.3%, L 10.2%, SL 4.5%).

Project checks on the layout of run 28 (``make signoff-checks-fast``), every
one passing::

   xprop 0 unknown of 3083 output checks over 600 cycles: PASS
   slvt_share 4.5% of 66249 cells (R 85.3%, L 10.2%, SL 4.5%; limit 25%): PASS
   scan_cover 13607 of 13635 scan flops in chains, 28 left out tied off, 0 left out otherwise: PASS
   scan_chains 16 of 16 shift through at their lengths (13607 flops, 1029 shifts): PASS
   m7_stripes 0 signal shapes in 29 reserved stripes, 26300 on M7 over 67927 routed nets: PASS
   check-rtl-2-0: eco/release_2_0.patch does not exist, so the 2.0 RTL is the 1.2 RTL: PASS
   floorplan check: 19 passed, 0 failed

``make equivalence-fast`` proved the routed netlist equal to the 1.000 ns
synthesis, which is proved equal to the 1.2 RTL (``equivalence: equal``).

Hand-off
--------

``make handoff`` in the working build at ``7ebb343`` built and read back the
views of the six revisions::

   handoff build/handoff/base: 54 checks, 0 failed: PASS
   handoff build/handoff/eco: 54 checks, 0 failed: PASS
   handoff build/handoff/eco2: 54 checks, 0 failed: PASS
   handoff build/handoff/spare: 56 checks, 0 failed: PASS
   handoff build/handoff/metal: 56 checks, 0 failed: PASS
   handoff build/handoff/fast: 56 checks, 0 failed: PASS
   handoff drop-in: 1463 pins of metal with 1474 shapes compared, 0 missing, 0 extra, 0 of other direction, use or geometry: PASS
   handoff drop-in: 58 OBS rectangles of metal on 14 layers compared against 58, 0 differ: PASS
   handoff cases: 11 of 11 failed the read-back check

The new case moves the M7 obstruction between reserved stripes 13 and 14 by
one track, and the comparison names it. The first run failed 21 correlation
checks of the fast revision: its layout now keeps sign-off's extraction, and
the check timed it flat on that while the models are written on the router's
(up to 28.3 ps apart, clock-to-output of ``rwd_data[87]`` at SS). The fast
revision now correlates on the slow view's extraction, as the spare and metal
revisions do, and agrees within the check's tolerance: 1.4 ps on every arc but
the APB hold, which is 5.7 ps pessimistic, as in the other revisions. The models of every revision thus
carry the router's heavier extraction, which errs on the slow side. Since
``bce7ed4`` the fast revision's views take the layout's own extraction
instead (``22_release_2_0.rst``, run 33).

Clean build
-----------

Run 31 built every level from a fresh clone of ``f34d560`` with an empty build
folder and home (``make check-netlists route eco ... metal equivalence-metal
fast equivalence-fast check-defs signoff-checks-fast``), without sign-off.
Its first attempt at ``244638e`` stopped at the fast level's ECO round, for
want of a make rule for the routed database of the stages' own make, which the
working build had always held. ``f34d560`` adds the rule, and the same clone
went on from there (8 minutes; 15 before the stop)::

   check-netlists: 3 netlists equal to their releases: PASS
   build/wcb/final.def: OK
   build/eco/final.def: OK
   build/eco2/final.def: OK
   build/spare/final.def: OK
   build/metal/final.def: OK
   check-defs: 5 routed DEFs equal to their releases: PASS
   port registers' mean of clk within 10 ps of SS 372.8 FF 197.0
   floorplan check: 19 passed, 0 failed
   159a1dc4cc8aca2c7939f67865524afbb784794b9457fb8e5b9baf39d9ba5c68  build/fast/final.def

The fast DEF is byte for byte that of runs 28 and 30, and every proof and
project check of the fast level passed, as in the working build.

Not done here
-------------

- No ``make release`` or ``make signoff`` from a clean checkout had run with
  the six levels when this record was written (see ``22_release_2_0.rst``
  for runs 32 and 33). CI (``.ci/run`` on a clean clone with an empty home) passed
  at ``7ebb343`` in 675 s and at ``6059802`` in 578 s, with the early sign-off
  of all six levels. The fast level was signed off in the working build, and the
  released levels were not signed off again (their DEFs and netlists equal
  their releases).
- The spare distances are measured on the globally placed cells, where the
  spares go in, not on the routed layout.
- The ``pclk`` tree's 64 ps is traced (above) but not removed.
