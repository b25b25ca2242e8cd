Release 1.1
===========

Run 19 is the release run of 1.1: ``make release`` from a fresh clone of
commit ``b0898d2`` with an empty build folder and an empty home, then ``make
handoff`` in the same clone. ``make release`` took 6,347 s (105.8 minutes) and
exited 0. It rebuilt synthesis, the base layout, the 900 MHz timing ECO, the
1.1 synthesis and functional ECO with their proofs, and ran the three
sign-offs under the release bars and the project's checks.

.. code-block:: text

   SIGNOFF PASS wcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   check cases: 8 of 8 checks failed on their bad inputs: PASS
   PASS changes: 1529 of 65285 cells (2.34%), limit under 3%
   hit slot 7 fault caught: ERROR 332.744 ns: edge 300: BIRsp tag 0x006 is not owed
   floorplan check: 19 passed, 0 failed
   release exit 0 after 6347 s
   handoff build/handoff/base: 52 checks, 0 failed: PASS
   handoff build/handoff/eco: 52 checks, 0 failed: PASS
   handoff build/handoff/eco2: 52 checks, 0 failed: PASS
   handoff cases: 5 of 5 failed the read-back check
   handoff exit 0 after 250 s

=============================  ============  ============  ============
figure                         base (1.0)    ECO (1.0)     ECO2 (1.1)
=============================  ============  ============  ============
period                         1.149 ns      1.111 ns      1.111 ns
setup slack                    +82.2 ps      +65.7 ps      +50.9 ps
hold slack                     +7.1 ps       +11.4 ps      +11.4 ps
changed instances, sign-off                  2.15%         0.16%
hits per cycle, stream         0.636         0.636         0.727
hits per cycle, line waiting   0.636         0.636         0.667
cells at synthesis             51,404        51,404        51,547
=============================  ============  ============  ============

The figures of ``wcb`` and ``wcb_eco`` equal those of release 1.0 (run 15) to
the last digit, and those of ``wcb_eco2`` equal run 18. The project's checks
ran on the base layout and on the 1.1 layout: the four-state reset check
(3,187 and 3,083 output checks, none unknown), Vt mix, scan shift, reserved
M7 stripes, clock report and floorplan check. Later commits add only this
record and documents.

Not run in this release run: ``make sim`` and ``make model`` (they ran in the
development runs named in the specification), and flat timing at a top level.
