Release 1.2
===========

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
