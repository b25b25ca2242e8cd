Release 1.2
===========

Run 25 is the release run of 1.2: ``make release`` from a fresh clone of
commit ``8d83a89`` with an empty build folder and an empty home, then ``make
handoff`` in the same clone. ``make release`` exited 0 after 9,572 s (160
minutes). It compared the three synthesized netlists with their releases,
rebuilt the base layout, the 900 MHz timing ECO, the 1.1 functional ECO, the
spare cells and the 1.2 metal-only ECO with their proofs from the patched
copies of the RTL, ran the five sign-offs under the release bars, and ran the
project's checks on the base, 1.1, spare and metal layouts with their bad
inputs. ``make handoff`` then exited 0 after 552 s.

.. code-block:: text

   build/synth/wcb.v: OK
   build/synth_eco2/wcb.v: OK
   build/synth_metal/wcb.v: OK
   check-netlists: 3 netlists equal to their releases: PASS
   SIGNOFF PASS wcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   check cases: 11 of 11 checks failed on their bad inputs: PASS
   check-eco-parameters: 3 legal settings elaborate, 4 illegal ones stop: PASS
   PASS changes: 1921 of 65285 cells (2.94%), limit under 3%    (spare and metal)
   case metal-register-map caught: the wrong map is not proved (exit 2)
   real    159m32.256s
   handoff build/handoff/base: 54 checks, 0 failed: PASS
   handoff build/handoff/eco: 54 checks, 0 failed: PASS
   handoff build/handoff/eco2: 54 checks, 0 failed: PASS
   handoff build/handoff/spare: 56 checks, 0 failed: PASS
   handoff build/handoff/metal: 56 checks, 0 failed: PASS
   handoff spares: 98 used and 294 free by their connections, 0 disagree with the list: PASS    (metal)
   handoff cases: 10 of 10 failed the read-back check
   make handoff exit 0    (real 9m11.725s)

=============================  ==========  ==========  ==========  ==========  ==========
figure (run 25)                base (1.0)  ECO (1.0)   ECO2 (1.1)  spare       metal
=============================  ==========  ==========  ==========  ==========  ==========
period                         1.149 ns    1.111 ns    1.111 ns    1.111 ns    1.111 ns
setup slack                    +82.2 ps    +65.7 ps    +50.9 ps    +50.9 ps    +50.8 ps
hold slack                     +7.1 ps     +11.4 ps    +11.4 ps    +11.4 ps    +11.4 ps
hits per cycle, stream         none        none        0.727       0.727       0.727
hits per cycle, line waiting   none        none        0.667       0.667       0.727
netlist sha256                 04be7918    04be7918    75c54b26    75c54b26    61d5a6d9
=============================  ==========  ==========  ==========  ==========  ==========

Every figure equals that of run 24 and of the development sign-off runs. The
metal round's own timer read the same slack as in run 23 (setup 21.0 ps, hold
at the new scan link -12.4 ps after the patch and +11.7 ps after three spare
buffers); sign-off reads setup +50.8 ps on that layout.

After the commits that followed (``9c33aff``: the equivalence wrapper prints
the project's verdict line and lets a map permute registers; ``5fc2bc6``: four
more check cases and a wrong map that the proof must find different), the
same clone was brought to ``5fc2bc6`` and the changed checks were run on its
release layouts (``make check-cases check-metal-map-case
equivalence-metal``); see the end of this record. No sign-off was run again
for them: they change no layout, netlist or sign-off configuration.

Run 24, the first release run of 1.2
------------------------------------

Run 24 is the release run of 1.2: ``make release`` from a fresh clone of
commit ``3985a0d`` with an empty build folder and an empty home, then ``make
handoff`` in the same clone. ``make release`` took 8,229 s (137 minutes) and exited
with an error, because one of the five sign-offs failed its ``record`` check. It compared the three synthesized netlists with their releases,
rebuilt the base layout, the 900 MHz timing ECO, the 1.1 functional ECO, the
spare cells and the 1.2 metal-only ECO with their proofs from the patched
copies of the RTL, ran the five sign-offs under the release bars and the
project's checks on the base, 1.1, spare and metal layouts.

.. code-block:: text

   build/synth/wcb.v: OK
   build/synth_eco2/wcb.v: OK
   build/synth_metal/wcb.v: OK
   check-netlists: 3 netlists equal to their releases: PASS
   SIGNOFF PASS wcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   FAIL  record       22 of 23 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): eco_changed_share
   SIGNOFF FAIL wcb_spare (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   sign-off failed for: wcb_spare
   release exit 2 after 8229 s
   handoff build/handoff/base: 54 checks, 0 failed: PASS
   handoff build/handoff/eco: 54 checks, 0 failed: PASS
   handoff build/handoff/eco2: 54 checks, 0 failed: PASS
   handoff build/handoff/spare: 56 checks, 0 failed: PASS
   handoff build/handoff/metal: 56 checks, 0 failed: PASS
   handoff cases: 10 of 10 failed the read-back check
   handoff exit 0 after 592 s

=============================  ==========  ==========  ==========  ==========  ==========
figure                         base (1.0)  ECO (1.0)   ECO2 (1.1)  spare       metal
=============================  ==========  ==========  ==========  ==========  ==========
period                         1.149 ns    1.111 ns    1.111 ns    1.111 ns    1.111 ns
setup slack                    +82.2 ps    +65.7 ps    +50.9 ps    +50.9 ps    +50.8 ps
hold slack                     +7.1 ps     +11.4 ps    +11.4 ps    +11.4 ps    +11.4 ps
hits per cycle, stream         none        none        0.727       0.727       0.727
hits per cycle, line waiting   none        none        0.667       0.667       0.727
netlist sha256                 04be7918    04be7918    75c54b26    75c54b26    61d5a6d9
=============================  ==========  ==========  ==========  ==========  ==========

Every figure equals that of the development sign-off runs (runs 18, 22 and
23, and runs 15 and 19 for the 1.0 revisions). The base and ECO revisions run
the 1.0 bench, which prints no hit-stream figures.

The spare revision failed only ``record``: its row in ``runs/signoff.csv``
came from a record run of the checks that measure its figures, and that run
left out ``eco_changed_share``, which the goals compute. The row was added
from the whole run 22 (``273fa3b``), and nothing else changed. ``make signoff``
stops after the sign-off loop when one fails, so the project's checks were run
afterwards in the same clone at ``273fa3b``, and the spare sign-off was run
again under the release bars:

.. code-block:: text

   check cases: 11 of 11 checks failed on their bad inputs: PASS
   PASS changes: 1921 of 65285 cells (2.94%), limit under 3%    (spare and metal)
   scan_chains 16 of 16 shift through at their lengths (13607 flops, 1030 shifts): PASS    (metal)
   case metal-register-map caught: the wrong map is not proved (exit 2)
   checks exit 0 after 1072 s
   SIGNOFF PASS wcb_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   spare exit 0 after 1725 s

A first release run at commit ``acd9143`` was stopped after the base sign-off
failed its ``record`` check: the base and ECO revisions run the 1.0 bench
again, which prints no hit-stream figures, while ``runs/signoff.csv`` still
held the two rows that the 1.1 bench had written for them. The rows were
removed (``3985a0d``), and nothing else changed before this run.

Not run in this release run: ``make sim`` and ``make model`` (they ran in the
development runs named in the specification), and flat timing at a top level.

Checks after the release run (run 25's clone at ``5fc2bc6``)
-------------------------------------------------------------

``make check-cases check-metal-map-case equivalence-metal`` in the clone of
run 25, brought to ``5fc2bc6``, exited 0 after 471 s. Make reran the searches
for changed registers and the spare map, whose inputs had changed, found the
same registers and the same 38 spare gates, and rebuilt no layout:

.. code-block:: text

   case floorplan-settings caught: FAIL settings: CORE_ASPECT is '1.7', the target is 1.6
   case floorplan-macro caught: FAIL orientation: u_store.g_bank\[0\].g_data\[1\].u_data.u_macro is FN, expected N (pair member 1)
   case floorplan-m7 caught: FAIL M7 stripes: reserved M7 stripes do not repeat every 120 tracks across the die
   case clock-port caught:   port register u_regs.rdata_q[30]$_SDFFE_PP0P_/CLK is 97.9 ps from the mean of pclk at SS, over 55.6 ps
   check cases: 15 of 15 checks failed on their bad inputs: PASS
   equivalence: different
   case metal-register-map caught: the proof finds a difference under the wrong map (exit 1)
   equivalence: equal
   after-release checks exit 0

CI (``.ci/run`` on a clean clone of ``5fc2bc6`` with an empty home) passed in
564 s.

``b8b9774`` adds three more floorplan cases (channel, halo, pin layer). Each
was run on its own in the same clone, and ``make check-cases`` with all 18
ran in the build folder of the working copy (5 min 44 s):

.. code-block:: text

   case floorplan-channel caught: FAIL channel: channel left of u_store.g_bank\[0\].g_data\[1\].u_data.u_macro is 7.32 um, expected 8.0 to 12.0
   case floorplan-halo caught: FAIL halo: 1 cells inside the macro halos, such as ['u_regs.rdata_q\[30\]$_SDFFE_PP0P_']
   case floorplan-pin-layer caught: FAIL layers: port rwd_valid is on M8, outside M2 to M7
   check cases: 18 of 18 checks failed on their bad inputs: PASS    (working build)

CI (``.ci/run`` on a clean clone of ``b8b9774`` with an empty home) passed in
541 s.
