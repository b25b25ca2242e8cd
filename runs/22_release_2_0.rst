Release 2.0 runs
================

Run 32, the first six-level release run
---------------------------------------

Run 32 is ``make release`` from a fresh clone of commit ``c80072c`` with an
empty build folder and an empty home, the lock beside it. It compared the three
synthesized netlists with their releases, rebuilt the base layout, the 900 MHz
timing ECO, the 1.1 functional ECO, the spare cells and the 1.2 metal-only ECO
with their proofs, compared the five released routed DEFs with their hashes,
built the 1 GHz level ``wcb_fast`` from its synthesis to its ECO round with its
proofs, and ran the six sign-offs under the release bars, one after another
with 8 cores each. All six gave SIGNOFF PASS. The project's checks then
stopped at one bad-input case, so ``make release`` exited 2 after 10,608 s
(176 min 48 s).

.. code-block:: text

   check-netlists: 3 netlists equal to their releases: PASS
   build/wcb/final.def: OK
   build/eco/final.def: OK
   build/eco2/final.def: OK
   build/spare/final.def: OK
   build/metal/final.def: OK
   check-defs: 5 routed DEFs equal to their releases: PASS
   SIGNOFF PASS wcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   case clock-drop-in missed (exit 2):     openroad -no_init -exit -threads 4 flow/extract.tcl > build/fast/metal_extract.log 2>&1 \, see build/checks/cases/clock-drop-in.log: FAIL
   check cases: 20 of 21 checks failed on their bad inputs: FAIL
   real    176m48.113s

The sign-off runs took 24 to 26 minutes each (``wcb`` from 02:53 to 03:18,
``wcb_fast`` from 04:57 to 05:22 by their report folders); the builds before
them took 18 minutes. A sign-off of ``wcb_fast`` in the working build with 14
cores in place of 8 (its own ``--out``, nothing else running) took 22 min 11 s
and printed the same figures: its ``clocks`` item ends last (1,321 s), as it
did at 8 cores (1,526 s), so the release keeps 8 cores a sign-off.

=============================  ==========  ==========  ==========  ==========  ==========  ==========
figure (run 32)                base (1.0)  ECO (1.0)   ECO2 (1.1)  spare       metal       fast (2.0)
=============================  ==========  ==========  ==========  ==========  ==========  ==========
period                         1.149 ns    1.111 ns    1.111 ns    1.111 ns    1.111 ns    1.000 ns
setup slack                    +82.2 ps    +65.7 ps    +50.9 ps    +50.9 ps    +50.8 ps    +38.9 ps
hold slack                     +7.1 ps     +11.4 ps    +11.4 ps    +11.4 ps    +11.4 ps    +9.0 ps
hits per cycle, stream         none        none        0.727       0.727       0.727       0.727
hits per cycle, line waiting   none        none        0.667       0.667       0.727       0.727
power, sign-off estimate       151.2 mW    155.4 mW    155.4 mW    155.4 mW    155.4 mW    168.2 mW
synthesized cells              51,404      51,404      51,547      51,547      51,373      51,299
=============================  ==========  ==========  ==========  ==========  ==========  ==========

Every figure equals that of run 25 (the five released levels) and of runs 28
and 30 (``wcb_fast``); the fast level's static drop is 2.42% on VDD and 1.60%
on VSS, as in run 28. The fast level's routed DEF has the sha256
``159a1dc4...`` of run 28, and its synthesized netlist ``9d893ca1...``; the
picture ``img/wcb_fast_routed.png`` was drawn from that DEF in run 28. The
base and ECO revisions run the 1.0 bench, which prints no hit-stream figures.

The missed case was the harness's, not the clock report's. The log held the
report's expected finding (``port registers' mean of clk at SS is 373.8 ps,
-26.5 ps from the reference, over 10 ps``), but the case counted every line
that begins with two spaces as another finding. In a clean build the case's
own make call first extracts the metal revision's layout for the report, and
make echoed that recipe's continued line, indented by four spaces, into the
case's log. In the working build that extraction had been made before, so the
case passed there (runs 28 to 31). Commit ``42af9de`` counts only lines with
exactly two spaces before the text; with the extraction removed from the
working build, the old pattern missed the case again and the new one caught
it.

``make signoff`` runs the project's checks of the base layout, then those of
the 1.1, spare, metal and fast layouts, and stops at the first failure, so
run 32 did not reach the checks after ``check-cases``.

Run 33, the rest of the release in the same clone
-------------------------------------------------

The clone of run 32 was brought to ``42af9de``, whose changes since
``c80072c`` are the case pattern above, two bad inputs for the floorplan
check's aspect and utilization rules, the fast revision's hand-off SPEF (the
layout's own extraction in place of the router's) with the read-back's
handling of unread input ports, and records. No stage of any layout was redone
(no stamp changed). In that clone, ``make signoff-checks signoff-checks-eco2
signoff-checks-spare signoff-checks-metal signoff-checks-fast`` (the step of
``make signoff`` after the sign-off runs) exited 0 after 1,166 s, and ``make
handoff`` then exited 0 after 430 s.

.. code-block:: text

   check cases: 23 of 23 checks failed on their bad inputs: PASS
   check-eco-parameters: 3 legal settings elaborate, 4 illegal ones stop: PASS
   slvt_share 2.1% of 65285 cells (R 90.9%, L 7.0%, SL 2.1%; limit 25%): PASS         (base)
   slvt_share 4.5% of 66249 cells (R 85.3%, L 10.2%, SL 4.5%; limit 25%): PASS        (fast)
   scan_chains 16 of 16 shift through at their lengths (13607 flops, 1029 shifts): PASS    (fast)
   m7_stripes 0 signal shapes in 29 reserved stripes, 26300 on M7 over 67927 routed nets: PASS    (fast)
   floorplan check: 19 passed, 0 failed    (each of the five layouts)
   PASS changes: 1921 of 65285 cells (2.94%), limit under 3%    (spare and metal)
   case metal-register-map caught: the proof finds a difference under the wrong map (exit 1)
   clk   SS         13536     368.5     288.8     397.1   108.3      2912     373.8      28.5 59.9..79.7    (fast)
   clk   FF         13536     194.8     152.9     213.4    60.5      2912     197.6      18.6 23.0..41.9    (fast)
   clock report passed: port registers within 50.0 ps of the mean, macros 0 to 120 ps ahead    (fast)
   check-rtl-2-0: eco/release_2_0.patch does not exist, so the 2.0 RTL is the 1.2 RTL: PASS
   handoff build/handoff/base: 54 checks, 0 failed: PASS
   handoff build/handoff/eco: 54 checks, 0 failed: PASS
   handoff build/handoff/eco2: 54 checks, 0 failed: PASS
   handoff build/handoff/spare: 56 checks, 0 failed: PASS
   handoff build/handoff/metal: 56 checks, 0 failed: PASS
   handoff build/handoff/fast: 56 checks, 0 failed: PASS
   handoff spares: 98 used and 294 free by their connections, 0 disagree with the list: PASS    (metal)
   handoff spares: 56 used and 336 free by their connections, 0 disagree with the list: PASS    (fast)
   handoff drop-in build/handoff/fast/wcb.lef against build/handoff/metal/wcb.lef: 4 checks, 0 failed: PASS
   handoff cases: 11 of 11 failed the read-back check

The fast revision's views now carry the layout's own extraction: its worst
model arcs against flat timing on that extraction are the APB hold at 5.67 ps
pessimistic (``apb_sel`` fall, as in every revision) and the clock-to-output of
``rwd_data[135]`` at 1.37 ps pessimistic at SS, against 781.92 ps on the
router's extraction before and 768.95 ps now. Every view of the six
revisions equals, byte for byte, the one that ``make handoff`` wrote in the
working build at ``bce7ed4``, but the GDS files, whose only differing records
are the library's and the structures' write dates (BGNLIB and BGNSTR).

Run 34, a release run on a slower machine
-----------------------------------------

Run 34 is ``make release`` from a fresh clone of commit ``a6db060`` (records
and documents changed since run 33) with an empty build folder and an empty
home, the lock beside it, started at 08:59:52. The machine's build folder cache
had been emptied by a restart, so the working build started empty too.

.. code-block:: text

   check-netlists: 3 netlists equal to their releases: PASS
   PASS changes: 1529 of 65285 cells (2.34%), limit under 3%
   check-defs: 5 routed DEFs equal to their releases: PASS
   SIGNOFF PASS wcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals that of runs 25 and 32:

============================  ==========  =========  ==========  ========  ========
figure (run 34)               base (1.0)  ECO (1.0)  ECO2 (1.1)  spare     metal
============================  ==========  =========  ==========  ========  ========
period                        1.149 ns    1.111 ns   1.111 ns    1.111 ns  1.111 ns
setup slack                   +82.2 ps    +65.7 ps   +50.9 ps    +50.9 ps  +50.8 ps
hold slack                    +7.1 ps     +11.4 ps   +11.4 ps    +11.4 ps  +11.4 ps
hits per cycle, stream        none        none       0.727       0.727     0.727
hits per cycle, line waiting  none        none       0.667       0.667     0.727
power, sign-off estimate      151.2 mW    155.4 mW   155.4 mW    155.4 mW  155.4 mW
static drop, worst rail       2.20%       2.26%      2.26%       2.26%     2.26%
synthesized cells             51,404      51,404     51,547      51,547    51,373
============================  ==========  =========  ==========  ========  ========

This machine ran every step about twice as long as the one of run 32. The
builds before the sign-offs took 37 minutes (18 in run 32), and the sign-offs
took, by their report folders:

=============  ====================  =======  ================================
level          report folder         minutes  beside it
=============  ====================  =======  ================================
``wcb``        09:37:12 to 10:34:42  57.5     nothing
``wcb_eco``    10:34:59 to 11:40:55  65.9     run 35's builds (four threads)
``wcb_eco2``   11:41:16 to 12:37:50  56.6     run 35's checks and hand-off
``wcb_spare``  12:38:11 to 13:32:34  54.4     CI at ``7dc50f1`` for 23 minutes
``wcb_metal``  13:32:52 to 14:26:00  53.1     nothing
=============  ====================  =======  ================================

In ``wcb``'s run the items that read the constraints' audit (``exceptions``,
``clocks``, ``constrained`` and ``sdc``) ended at 3,445 to 3,449 s, the last of
all. The audit runs once for each mode at the slow corner, after that corner's
timing session, in one session of one core each: the timing sessions ran from
09:38 to 09:46, the audits from 09:46 to 10:31 (``func``) and 10:35
(``shift``), with the load near two cores. More cores would not have
shortened them. At 53 to 66 minutes a sign-off, the six take about six hours
here, and the release run with its builds more than six and a half. Run 34
was stopped at 14:26, as ``wcb_fast``'s sign-off began: that sign-off and the
project's checks after it needed about 100 minutes more, past the time left;
it is no release run.
On this machine a release from a clean checkout does not fit in the time that
a run has before its work must be recorded, with the sign-offs one at a time;
run 35 below takes the project's checks and the hand-off off the end of it.

Run 35, the project's checks beside the sign-off runs
------------------------------------------------------

Since a sign-off's longest items run on one core each, ``make signoff`` now
(``7dc50f1``) runs the project's checks in a make of their own beside the
sign-off runs, which still go one at a time, and prints that make's log
(``build/checks/beside.log``) when the last sign-off ends; a release adds
``make handoff`` after the checks in the same make. A failure of either side
fails the target. Run 35 tested that in the working build, started empty,
with the sign-off command replaced by ``true`` (``make release
SIGNOFF=true``), beside run 34's sign-offs: it exited 0 after 7,569 s. The
builds took until 11:30, the checks beside the stubbed sign-offs 62 minutes
(23 of 23 bad inputs caught, floorplan 19 of 19 on each of five layouts, VT,
scan, layers and clock report as in run 33) and the hand-off 17 minutes
(54/54/54/56/56/56 checks, the fast LEF equal to the metal one's, 11 of 11
hand-off cases). The fast revision's DEF (``159a1dc4...``) and synthesized
netlist (``9d893ca1...``) equal run 28's, and the three netlists and five
released DEFs their hashes. Two bad inputs: an unknown target beside the
sign-offs (``SIGNOFF_BESIDE=no-such-target``) ended ``project checks beside the
sign-off runs: exit 2 ... FAIL`` and make exit 2; a failing sign-off command
(``SIGNOFF=false``) ended ``sign-off failed for: wcb wcb_eco wcb_eco2 wcb_spare
wcb_metal wcb_fast`` and make exit 2. On run 32's machine the checks and the
hand-off took about 27 minutes after the last sign-off; on this one, 80.

Run 36, the fast level's sign-off with the checks and the hand-off beside it
----------------------------------------------------------------------------

A release run of the six levels takes more than six hours on run 34's machine,
so run 36 tested the structure of ``7dc50f1`` with the real sign-off command
on the one level that run 34 did not reach: ``make release
SIGNOFF_LEVELS=wcb_fast`` from a fresh clone of ``7c3fb9b`` (records and
documents changed since ``7dc50f1``), with an empty build folder and home and
the lock beside it, on the same machine as run 34. It is no release run: the
five released levels were built, hashed and checked, but not signed off.

.. code-block:: text

   check-netlists: 3 netlists equal to their releases: PASS
   PASS changes: 1529 of 65285 cells (2.34%), limit under 3%
   check-defs: 5 routed DEFs equal to their releases: PASS
   signoff run signoff/wcb_fast.toml -j 8 --release
   PASS  slack        36 of 36 items passed, 419 s
   PASS  gatesim      24 of 24 items passed, 2085 s
   PASS  mutants      2 of 2 items passed, 2309 s
   PASS  sdc          21 of 21 items passed, 3018 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS wcb_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   check cases: 23 of 23 checks failed on their bad inputs: PASS
   handoff build/handoff/fast: 56 checks, 0 failed: PASS
   handoff drop-in build/handoff/fast/wcb.lef against build/handoff/metal/wcb.lef: 4 checks, 0 failed: PASS
   handoff cases: 11 of 11 failed the read-back check

The run started at 14:47:32 and exited 0 after 6,571 s. The builds took 36
minutes (until 15:23:36), the sign-off 50.3 minutes (report at 16:13:55; the
constraints' audit again ended last, at 3,018 s). Beside it, the project's
checks on the base, 1.1, spare, metal and fast layouts ran from 15:23 to about
16:17 (xprop, VT, scan, layers, clock report and floorplan on each; 23 of 23
bad inputs caught), and the hand-off from 16:18 to 16:37 (54/54/54/56/56/56
checks, the fast LEF equal to the metal one's, 11 of 11 hand-off cases). The
make beside the sign-off ended 23 minutes after it, so in a six-level release
it ends long before the last sign-off. The fast revision's figures equal those
of runs 28 and 32: setup +38.9 ps, hold +9.0 ps at 1.000 ns, 168.22 mW, both
hit-stream figures 0.727, 51,299 synthesized cells, SLVT 4.5% and LVT 10.2% of
66,249 cells; its routed DEF (``159a1dc4...``) and synthesized netlist
(``9d893ca1...``) equal run 28's, so its picture is ``img/wcb_fast_routed.png``
as before. The sign-off survivor is the listed one (``w2_valid``'s reset
value).

With run 34, every level has now signed off under the release bars from a
clean checkout on this machine, at two commits: the five released levels at
``a6db060`` (run 34) and ``wcb_fast`` at ``7c3fb9b`` (run 36). Between them
only the make file's ``signoff`` and ``release`` targets, the README and the
records changed, and no design, constraint, flow or sign-off configuration
file. That
is still not one ``make release`` that exited 0.

Run 37, the release run of the six levels
-----------------------------------------

Run 37 is ``make release`` from a fresh clone of ``33063a7`` with an empty
build folder and an empty home, the lock beside it, on a machine about as fast
as run 32's. It started at 01:14:43 and exited 0 at 05:10:08 (14,125 s). The
builds took about 20 minutes, and the six sign-offs ran one after another
from 01:36 to 05:10, 31 to 39 minutes each, because the work of release 2.1
(layouts, partial sign-off runs, CI and a hand-off in other folders) ran
beside them. The make of the project's checks and the hand-off beside the
sign-offs ended at 02:25 with exit status 0.

.. code-block:: text

   check-netlists: 3 netlists equal to their releases: PASS
   check-defs: 5 routed DEFs equal to their releases: PASS
   SIGNOFF PASS wcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   check cases: 23 of 23 checks failed on their bad inputs: PASS
   handoff build/handoff/fast: 56 checks, 0 failed: PASS
   handoff drop-in build/handoff/fast/wcb.lef against build/handoff/metal/wcb.lef: 4 checks, 0 failed: PASS
   handoff cases: 11 of 11 failed the read-back check

Every figure equals that of run 32: setup +82.2, +65.7, +50.9, +50.9, +50.8
and +38.9 ps and hold +7.1, +11.4, +11.4, +11.4, +11.4 and +9.0 ps for
``wcb`` to ``wcb_fast``, power 151.2, 155.4 (four levels) and 168.2 mW, and
the hit-stream figures of the table above. The hand-off of the six revisions
passed 54, 54, 54, 56, 56 and 56 checks. The fast level's DEF has the sha256
``159a1dc4...`` and its synthesized netlist ``9d893ca1...``, as in run 28.
This is the first ``make release`` of the six levels that exited 0, so
release 2.0 is commit ``33063a7``.

APB hold in the models
----------------------

The read-back finds one arc of the fast revision's functional models
pessimistic by more than a picosecond: the hold of ``apb_sel`` falling, 77.31
ps in the slow model against 71.64 ps in flat timing (every other input within
1.3 ps). A session on ``build/fast/final.odb`` with the slow view's SPEF and
the constraints that the model was written from (the same environment as the
correlation's flat session) reported the flat path (``apb_sel`` through its
input buffer, an AO32 and a hold buffer to the D pin of
``u_regs.slverr_q``, 85.38 ps, against the clock at 145.32 ps and a library
hold of 11.71 ps) and then wrote a model that gave 77.31 ps again. With the
cell and net derates set to 1 in both, the gap stayed (66.2 against 60.2 ps),
so the derates are not the cause. The D pin's slew is 11.0 ps on the early
path and 11.4 ps on the late one, so the hold time's slew is not either.

Probe sessions in the working build (the same database, slow view's SPEF and
model constraints, two threads each, scripts not kept) then narrowed it to one
cell arc. Each wrote a model after one change and compared it with flat timing
in the same session:

==========================================================  ==============  ==============
change before the model is written                          model, fall     flat, fall
==========================================================  ==============  ==============
none                                                        77.31 ps        71.64 ps
hold buffer ``hold16420`` disabled                          39.69 ps        39.69 ps
the AO32's inputs other than A3 disabled                    77.06 ps        not run
AO32 ``_089842_`` A3 to Y delay set to 36.0 ps by hand      72.18 ps        72.18 ps
hold buffer's delay set to 27.0 ps by hand                  77.62 ps        71.95 ps
==========================================================  ==============  ==============

With the hold buffer disabled, the model's figure is the next endpoint's
(``rdata_q[6]``), equal in both, so the gap lies on the ``slverr_q`` path
only. With the AO32's A3 to Y delay fixed in both sessions the two agree; with
the hold buffer's delay fixed instead the gap stays. The library gives that
arc three conditional versions (``when`` A1 and A2 are high and B1 and B2 not
both) and a default one, with falling delays of 36.6 to 44.7 ps at this slew
and load; flat timing takes the
fastest (34.74 ps after the early derate), and none of the AO32's inputs is a
constant in the functional mode. The model therefore times that conditional
arc about 6 ps faster than the path search does, which makes the hold of
``apb_sel`` falling 5.67 ps pessimistic. This is in the model writer, not in
the layout or the constraints; the views stay as written, and the error is on
the safe side, inside the check's 10 ps. Rising ``apb_sel`` and every other
input agree within 1.3 ps.

Bench and protocol models on run 34's machine
---------------------------------------------

In the working build at ``21c42e2`` (same sources, bench and models as every
run above), ``make sim`` passed 60 runs in four configurations (24 on the 1.0
RTL, 12 each on 1.1, 1.2 and 1.2 at the 1.1 pacing limit). The first ``make
model`` there stopped because the model checker (Rumur) was not installed
on this machine; after installing it from Debian's packages, the second run
timed out:

.. code-block:: text

   model wcb_protocol
           1937339 states, 6168112 rules fired in 64s.
   model wcb_pipeline
   model wcb_pipeline: time-out after 300 s

With ``MODEL_TIMEOUT=1200`` the pipeline model found no error (1,453,340
states in 352 s), and every other model and bad input gave its expected
result (681 s in all). The pipeline model's liveness pass runs on one thread,
and it took 244 s on run 32's machine, so the five-minute limit left no room
on a machine about half as fast. The limit is now 15 minutes
(``MODEL_TIMEOUT`` in ``model/model.mk``). ``make model`` from an empty model folder
with that default:

.. code-block:: text

   model wcb_protocol           1937339 states, 6168112 rules fired in 67s.
   model wcb_pipeline           1453340 states, 7971052 rules fired in 354s.
   model wcb_reserve            558661 states, 14224372 rules fired in 190s.
   model wcb_reserve_periodic   4031312 states, 18422588 rules fired in 114s.
   11 passed, 0 failed          (the reference model's self-test)
   bad inputs: hit2, miss2, pause2, pause3 and pause4 stopped at their expected assertions

It took 771 s, each model with no error found.

Not run
-------

- Run 37 ran with other work beside it, so its sign-off times (31 to 39
  minutes) are not those of a quiet machine (24 to 26 in run 32).
- ``make sim`` and ``make model`` ran in the working build, not in a clean
  checkout (above). Flat timing at a top level was not run.
