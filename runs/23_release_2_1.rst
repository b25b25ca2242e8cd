Release 2.1 runs
================

Release 2.1 mends three faults of the released RTL (design review, Faults
mended in release 2.1) in one patch on the 1.2 RTL, ``eco/release_2_1.patch``
at ``ea5b67e``:

- ``wcb_snoop`` loads ready hit responses in turn. ``hit_above_q`` (eight
  flops, all ones after reset) holds the slots above the one loaded last. The
  pick is the lowest ready slot in it, else the lowest ready slot.
- ``wcb_regs`` loads ``tx_flags`` and ``tx_rec`` only when a transfer starts
  outside reset and no longer clears them.

The locked bench passes on the 2.1 RTL (``make sim`` configuration 2.1, 12 of
12 runs at 1.111 ns, both hit-stream figures 0.727 as in 1.2).


Fault bench
-----------

``tb/wcb_fault_tb.sv`` sits beside the locked bench and was written from the
interface specification. ``make sim-faults`` runs its three cases on the 1.0,
1.2 and 2.1 RTL, and a run on a release with the fault must end in BENCH
FAIL after the case's own message.

.. code-block:: text

   PASS  hit_starve   1.0  fault shown    0.2 s
   PASS  pace_pause   1.0  fault shown    0.2 s
   PASS  error_reset  1.0  fault shown    2.0 s
   PASS  hit_starve   1.2  fault shown    0.5 s
   PASS  pace_pause   1.2  passes         0.1 s
   PASS  error_reset  1.2  fault shown    2.4 s
   PASS  hit_starve   2.1  passes         0.4 s
   PASS  pace_pause   2.1  passes         0.1 s
   PASS  error_reset  2.1  passes         2.2 s
   sim-faults: 9 runs judged as expected: PASS

What the cases found:

- ``hit_starve``. The pattern first tried (``birsp_ready`` high every second
  edge, the device sending a hit whenever fewer than two responses are owed
  in slots 0 and 1, and a miss otherwise) did not starve a hit on the 1.2
  RTL: no hit waited more than 11 to 13 cycles. After each pacing hold slots
  0 and 1 are loaded at L and L+2, the device sends hits into them at once,
  those hits leave the miss queue empty, and the hit in slot 2 is loaded four
  edges later. With one more rule, a hit only while at least two of the
  device's misses wait for their BIRsp, hit C (slot 2) waited from edge 894
  until the device stopped at edge 2486, while 180 newer hits were answered.
  A second round keeps new hits in slots 0 to 2 with ``birsp_ready`` low one
  edge in four; there the hits in slots 3 to 5 wait about 1,490 cycles on 1.2
  and those in slots 3 and 4 on 1.0, while 495 newer hits are answered. On
  2.1 the longest waits are 20 and 16 cycles. With ``birsp_ready`` held high
  the 1.0 RTL did not starve a hit by slot order (at most 15 cycles). On the
  1.2 pattern it fails through the pacing fault instead, with no newer hit
  answered.
- ``pace_pause``. On 1.0 the single hit gets no BIRsp within 200 cycles at
  each of the three paces; 1.2 and 2.1 pass.
- ``error_reset``. A transfer from the RwD handshake of the poisoned line to
  idle takes 57 edges. The core reset is asserted at each of 68 offsets from
  that handshake. On 1.0 and 1.2 the assertion fires at offsets 0 to 43,
  where the reset clears ``tx_flags`` (001 to 000) and ``tx_rec`` while
  ``err_req`` or a synchronizer flop is still 1. On 2.1 all 68 pass.

Every verdict was the same with simulator seeds 1, 5 and 99 and at 1.000 and
1.149 ns. A zero-delay simulation cannot show metastability, so the
assertion, not a port, is the check of the third fault.


Layout
------

The 2.1 RTL adds eight registers, and the 900 MHz chain of releases 1.0 to 1.2
stands at 2.94% of the base's cells changed against a limit of 3%, so 2.1 is
a new layout. ``flow/fix.mk`` runs the stages of the 1 GHz speed grade on the
2.1 synthesis with their own stamps, reading the floorplan from the metal
revision's DEF. Layouts at 900 MHz and at 1 GHz were tried first, each with
the speed grade's settings.

The clock insertion stage stopped on both: the tree alone reached the port
registers 12.3 ps (900 MHz) and 10.5 ps (1 GHz) later than the metal
revision's mean at SS, and its root buffer can only lengthen a tree. A probe
session built the 900 MHz tree again and took the mean arrival of the port
registers by unit, beside the same figures of the speed grade's tree:

==================  =========  =========  ===============
unit                registers  fast (ps)  2.1, 900 MHz (ps)
==================  =========  =========  ===============
``u_mesh_in``       1,300      397.5      364.9
``u_order``         1,181      358.6      409.8
``u_match``         783        361.2      406.8
``u_drain``         631        355.0      366.2
==================  =========  =========  ===============

The units' phases move by 30 to 50 ps from one tree to the next, so the mean
over the port registers moves with the placement. A skew limit of 15 ps in
place of 30 gave the same tree. With placement seeds 2 and 3 the trees came
out +14.0 and +5.7 ps at 900 MHz and +18.0 and -20.4 ps at 1 GHz, and seed 3
was kept: within the 6 ps tolerance at 900 MHz, and met by a BUFx6f root
buffer at 1 GHz (-1.6 ps at SS, +2.1 ps at FF).

At 900 MHz the layout then failed the floorplan check's utilization. With
hold repaired to 10 ps in the stages and the round, as in the earlier 900 MHz
revisions, the round added 1,088 hold buffers and cells, taps and macros
filled 52.3% of the core; with the round at 8 ps it added none and the layout
filled just over 52% (printed as 52.0%); with the stages at 8 ps
as well, the round added 1,006 and it filled 52.1%. The 1 GHz layout at 8 ps
fills 51.9%, as the speed grade does, so it is the one layout of 2.1 and is
signed off at both clocks.

.. code-block:: text

   before SS   setup    45.1 ps (total      0.0 ps)  hold    16.4 ps (total      0.0 ps)
   before FF   setup   246.7 ps (total      0.0 ps)  hold     4.8 ps (total      0.0 ps)
   eco cells: 214 resized, 1089 added, 0 removed, 0 moved, 1303 changes in 65859 cells (1.98%)
   eco SLVT share 7.8% of logic cells
   after  SS   setup    45.0 ps (total      0.0 ps)  hold    24.3 ps (total      0.0 ps)
   after  FF   setup   246.7 ps (total      0.0 ps)  hold    10.0 ps (total      0.0 ps)

``make signoff-checks-fix`` on that layout (build of ``06fa42d``): the routed
netlist equal to the synthesis and that to the 2.1 RTL, xprop 0 unknown of
3,083 output checks, SLVT 7.8% of 66,948 cells, 16 of 16 scan chains, no
signal shape in the 29 reserved M7 stripes, floorplan 19 of 19.

.. code-block:: text

   clock corner registers      mean       min       max    skew port regs port mean  port off macro lead
   clk   SS         13544     377.2     318.6     426.6   108.0      2926     365.1      40.7 16.4..59.2
   clk   FF         13544     199.9     169.8     223.9    54.1      2926     195.8      23.8 2.1..30.1
   pclk  SS            95      86.4      85.4      87.4     1.9        75      86.3       1.0         -
   pclk  FF            95      45.2      44.2      46.1     1.9        75      45.1       1.0         -
   port registers' mean of clk within 10 ps of SS 372.8 FF 197.0

The ``clk`` mean at the port registers is 7.7 ps earlier than the metal
revision's at SS and 1.2 ps earlier at FF. Its ``pclk`` tree is 4 ps earlier
than the metal revision's (90.3 ps at SS), where the speed grade's is 64 ps
later. The routed DEF has the sha256 ``a66a8f87...`` and the synthesized
netlist ``ea00255b...`` (52,045 cells). The picture ``img/wcb_fix_routed.png``
was drawn from that DEF.


Sign-off
--------

``signoff run --record`` with ``--only`` on the checks that give the recorded
figures (run 38, ``-j 4``, beside release run 37) wrote the rows of both
levels into ``signoff.csv`` (``1f465ad``), since the release bars compare a
run with them. The whole sign-offs then ran under the release bars in the
working build, one at a time with 8 cores, after run 37 had ended.

.. code-block:: text

   signoff run signoff/wcb_fix_fast.toml -j 8 --release
   PASS  gatesim      24 of 24 items passed, 1374 s
   PASS  drc          3 of 3 items passed, 1398 s
   PASS  mutants      2 of 2 items passed, 1477 s
   PASS  clocks       16 of 16 items passed, 1608 s
   PASS  sdc          21 of 21 items passed, 1610 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS wcb_fix_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff run signoff/wcb_fix.toml -j 8 --release
   PASS  gatesim      24 of 24 items passed, 1347 s
   PASS  drc          3 of 3 items passed, 1436 s
   PASS  mutants      2 of 2 items passed, 1531 s
   PASS  clocks       16 of 16 items passed, 2108 s
   PASS  sdc          21 of 21 items passed, 2110 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS wcb_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults

Runs 39 and 40: ``wcb_fix_fast`` ran from 05:10 to 05:37 (1,623 s) and ``wcb_fix`` from 05:37
to 06:12 (2,125 s), at ``073b758`` (the layout and configurations of
``06fa42d``, the rows of ``1f465ad``; the commits between change documents
only).

==============================  ==============  ==============  ==============
figure                          fast (2.0)      fix (2.1)       fix fast (2.1)
==============================  ==============  ==============  ==============
period                          1.000 ns        1.111 ns        1.000 ns
setup slack                     +38.9 ps        +106.0 ps       +45.3 ps
hold slack                      +9.0 ps         +9.9 ps         +9.9 ps
power, sign-off estimate        168.2 mW        154.7 mW        168.3 mW
static drop, VDD                2.42%           2.26%           2.45%
hits per cycle, both streams    0.727, 0.727    0.727, 0.727    0.727, 0.727
synthesized cells               51,299          52,045          52,045
==============================  ==============  ==============  ==============

Both levels keep the mutant survivor of every level (the reset value of
``w2_valid``).

``make handoff`` in the working build then built and read back the views of
all eight revisions (54, 54, 54, 56, 56, 56, 56 and 56 checks, the LEF of fix
and fix fast equal to the metal revision's, 11 of 11 bad inputs caught) in
1,017 s. The fix revision's APB hold reads 5.5 ps pessimistic in the models,
as the earlier revisions' do.


Not run
-------

- No ``make release`` of the eight levels has run. Release 2.1's two levels
  signed off under the release bars in the working build, and their project
  checks and hand-off ran there, not from a clean checkout.
- No sign-off of the 2.1 layout at the base's 1.149 ns. A part at 870 MHz
  takes the 1.111 ns sign-off.
- The limits files of the two levels are not in the lock (see the README).
- The fault bench runs in Verilator only, and the sign-off's gate-level runs
  use the locked bench, not the fault bench.


Run 41, the release run of the eight levels
-------------------------------------------

Run 41 is ``make release`` from a fresh clone of ``ba7c550`` with an empty
build folder and an empty home, the lock beside it, on the machine of runs 37
to 40. It started at 07:08:45 and exited 0 at 11:25:26 (15,401 s). The builds
took 35 minutes (until 07:43), and the eight sign-offs ran one after another,
by their report folders:

================  ===================  =======  ==========================================
level             ended                minutes  beside it
================  ===================  =======  ==========================================
``wcb``           08:19:08             35.5     the project's checks and the hand-off
``wcb_eco``       08:46:42             27.6     the checks and hand-off until 08:35
``wcb_eco2``      09:13:38             26.9     nothing
``wcb_spare``     09:41:02             27.4     nothing
``wcb_metal``     10:05:38             24.6     nothing
``wcb_fast``      10:33:59             28.4     nothing
``wcb_fix``       10:56:32             22.5     nothing
``wcb_fix_fast``  11:25:17             28.8     nothing
================  ===================  =======  ==========================================

CI (``.ci/run`` on its own clean clone of ``ba7c550``, empty home) ran
beside the builds and ``wcb``'s sign-off and passed in 1,070 s. The make of
the project's checks and the hand-off beside the sign-offs ended at 08:35
with exit status 0.

.. code-block:: text

   check-netlists: 3 netlists equal to their releases: PASS
   check-defs: 5 routed DEFs equal to their releases: PASS
   SIGNOFF PASS wcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_fix_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   check cases: 23 of 23 checks failed on their bad inputs: PASS
   floorplan check: 19 passed, 0 failed            (six times, one for each layout)
   handoff build/handoff/fix: 56 checks, 0 failed: PASS
   handoff build/handoff/fix_fast: 56 checks, 0 failed: PASS
   handoff drop-in build/handoff/fix/wcb.lef against build/handoff/metal/wcb.lef: 4 checks, 0 failed: PASS
   handoff drop-in build/handoff/fix_fast/wcb.lef against build/handoff/metal/wcb.lef: 4 checks, 0 failed: PASS
   handoff cases: 11 of 11 failed the read-back check

The figures, from each level's ``report.json``, equal those of runs 32 (the
six levels up to ``wcb_fast``), 39 and 40:

==================  ========  ==========  =========  ========  ========  ===============
level               period    setup       hold       power     drop      hits per cycle
==================  ========  ==========  =========  ========  ========  ===============
``wcb``             1.149 ns  +82.2 ps    +7.1 ps    151.2 mW  2.20%     none
``wcb_eco``         1.111 ns  +65.7 ps    +11.4 ps   155.4 mW  2.26%     none
``wcb_eco2``        1.111 ns  +50.9 ps    +11.4 ps   155.4 mW  2.26%     0.727, 0.667
``wcb_spare``       1.111 ns  +50.9 ps    +11.4 ps   155.4 mW  2.26%     0.727, 0.667
``wcb_metal``       1.111 ns  +50.8 ps    +11.4 ps   155.4 mW  2.26%     0.727, 0.727
``wcb_fast``        1.000 ns  +38.9 ps    +9.0 ps    168.2 mW  2.42%     0.727, 0.727
``wcb_fix``         1.111 ns  +106.0 ps   +9.9 ps    154.7 mW  2.26%     0.727, 0.727
``wcb_fix_fast``    1.000 ns  +45.3 ps    +9.9 ps    168.3 mW  2.45%     0.727, 0.727
==================  ========  ==========  =========  ========  ========  ===============

The hand-off of the eight revisions passed 54, 54, 54, 56, 56, 56, 56 and 56
checks, and the LEF of fast, fix and fix fast equals the metal revision's. The
clean build's 2.1 DEF (sha256 ``a66a8f87...``) and synthesized netlist
(``ea00255b...``) equal those of the working build that runs 39 and 40 signed
off, and its fast DEF (``159a1dc4...``) and netlist (``9d893ca1...``) those of
release 2.0. Every level keeps the mutant survivor (the reset value of
``w2_valid``). This is the first ``make release`` of the eight levels that
exited 0, so release 2.1 is commit ``ba7c550``.

After the run, the fast and 2.1 layouts' DEFs and netlists joined the released
hashes (``8f1ad62`` for fast, ``bba6f6e`` for 2.1), so ``make check-defs`` now
compares seven DEFs and ``make check-netlists`` five netlists; both passed in
the working build, whose files equal the clean build's. No release run has
checked them in that form yet.
