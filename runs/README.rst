Runs
====

One row per run that decided something. Setup and hold are the worst slack of
the core clock at the slow and fast corner. Before sign-off they come from the
flow's own timing at 1111 ps (synthesis estimate, ideal clocks at placement,
extracted after detailed routing). Sign-off rows are at the period of their
configuration. Area is cell and macro area, with the utilization of the core. Rows that
cover both revisions give the base figure first and the ECO figure second.

====  =========  ==========================  ===============  ========  =============  ==================  ====  ================  ===========================
run   commit     stage reached               setup            TNS       hold           overflow            DRC   area              record
====  =========  ==========================  ===============  ========  =============  ==================  ====  ================  ===========================
1     2af5f11    synthesis, 128 entries      -162 ps (est.)                                                      14,381 um2        `01_first_synthesis.rst`_
2     2af5f11    synthesis, 96 entries       -147 ps (est.)                                                      12,686 um2        `01_first_synthesis.rst`_
3     f3890a1    synthesis, RwD register     -54 ps (est.)                                                       12,684 um2        `02_rwd_output_register.rst`_
4     a0476a5    detailed placement          +91.4 ps         0                        0.10 (placer)             14,334 um2 (49%)  `03_first_placement.rst`_
5     a0476a5    detailed route, GDS         +72.1 ps         0         +5.4 ps        150 edges (global)  0     15,018 um2 (51%)  `04_first_route.rst`_
6     e3a7fd2    whole sign-off, 1.149 ns    +92.0 ps         0         +8.6 ps                            0     30,889 um2 die    `05_first_signoff.rst`_
7     1801f47    whole sign-off, 1.149 ns    +91.1 ps         0         +8.5 ps                            0     30,889 um2 die    `06_reset_bypass.rst`_
8     d64a9aa    whole sign-off, 1.149 ns    +68.2 ps         0         +7.2 ps                            0     30,612 um2 die    `07_third_signoff.rst`_
9     c78fbb4    whole sign-off, PASS        +82.2 ps         0         +7.1 ps                            0     30,620 um2 die    `08_base_signoff_pass.rst`_
10    4b00bc1    ECO sign-off, 1.111 ns      +65.7 ps         0         +11.4 ps                           0     30,620 um2 die    `09_eco_900.rst`_
11    198bc85    make signoff, base, PASS    +82.2 ps         0         +7.1 ps                            0     30,620 um2 die    `11_make_signoff.rst`_
12    198bc85    make signoff, ECO, PASS     +65.7 ps         0         +11.4 ps                           0     30,620 um2 die    `11_make_signoff.rst`_
13    66cc2bc    make release, both PASS     +82.2 / +65.7    0         +7.1 / +11.4                       0     30,620 um2 die    `12_release_1_0.rst`_
14    040c204    make release, both PASS     +82.2 / +65.7    0         +7.1 / +11.4                       0     30,620 um2 die    `12_release_1_0.rst`_
15    efe6336    release 1.0, both PASS      +82.2 / +65.7    0         +7.1 / +11.4                       0     30,620 um2 die    `12_release_1_0.rst`_
16    a02e6d0    hand-off views, base, ECO                                                                       layout of run 15  `13_handoff_views_1_1.rst`_
17    151606a    ECO2 sign-off, 1.111 ns     +44.8 ps         0         +11.4 ps                           0     30,620 um2 die    `14_functional_eco_1_1.rst`_
18    7fadc84    ECO2 sign-off, PASS         +50.9 ps         0         +11.4 ps                           0     30,620 um2 die    `14_functional_eco_1_1.rst`_
19    b0898d2    release 1.1, all PASS       +50.9 (ECO2)     0         +11.4 (ECO2)                       0     30,620 um2 die    `15_release_1_1.rst`_
20    6db5a13    spare cells, sign-off part  +50.9 ps         0         +11.4 ps                           0     30,620 um2 die    `16_spare_cells_1_2.rst`_
21    78628f6    metal ECO 1.2, sign-off     slack PASS       0         +10.7 ps                           0     30,620 um2 die    `17_metal_eco_1_2.rst`_
22    3e30640    spare sign-off, no record   +50.9 ps         0         +11.4 ps                           0     30,620 um2 die    `16_spare_cells_1_2.rst`_
23    f4ad7b5    metal sign-off, PASS        +50.8 ps         0         +11.4 ps                           0     30,620 um2 die    `17_metal_eco_1_2.rst`_
24    3985a0d    release 1.2, all PASS*      +50.8 (metal)    0         +11.4 (metal)                      0     30,620 um2 die    `19_release_1_2.rst`_
25    8d83a89    release 1.2, all PASS       +50.8 (metal)    0         +11.4 (metal)                      0     30,620 um2 die    `19_release_1_2.rst`_
26    0c76c9d    fast sign-off, void         (+53.3 ps)       0         (+11.0 ps)                         0     30,620 um2 die    `21_speed_grade_2_0.rst`_
27    7136dac    fast sign-off, 1.000 ns     +38.9 ps         0         +11.3 ps                           0     30,620 um2 die    `21_speed_grade_2_0.rst`_
28    4032129    fast sign-off, PASS         +38.9 ps         0         +9.0 ps                            0     30,620 um2 die    `21_speed_grade_2_0.rst`_
29    d8c9cad    slack only, metal and ECO   +50.8 / +65.7    0         +11.4 / +11.4                            layouts of 1.2    `20_timer_correlation.rst`_
30    244638e    fast, release bars, PASS    +38.9 ps         0         +9.0 ps                            0     30,620 um2 die    `21_speed_grade_2_0.rst`_
31    f34d560    clean build, no sign-off    DEF as run 28                                                       30,620 um2 die    `21_speed_grade_2_0.rst`_
32    c80072c    release run, six PASS*      +38.9 (fast)     0         +9.0 (fast)                        0     30,620 um2 die    `22_release_2_0.rst`_
33    42af9de    checks and hand-off         as run 32                                                           30,620 um2 die    `22_release_2_0.rst`_
34    a6db060    release run, stopped*       as run 32                                                           30,620 um2 die    `22_release_2_0.rst`_
35    7dc50f1    checks beside, stub         DEF as run 28                                                       30,620 um2 die    `22_release_2_0.rst`_
36    7c3fb9b    fast release bars, PASS*    +38.9 ps         0         +9.0 ps                            0     30,620 um2 die    `22_release_2_0.rst`_
37    33063a7    release 2.0, all PASS       +38.9 (fast)     0         +9.0 (fast)                        0     30,620 um2 die    `22_release_2_0.rst`_
38    06fa42d    2.1 layout, partial runs    +45.3 / +106.0   0         +9.9 ps                            0     30,620 um2 die    `23_release_2_1.rst`_
39    073b758    2.1 at 1 GHz, release bars  +45.3 ps         0         +9.9 ps                            0     30,620 um2 die    `23_release_2_1.rst`_
40    073b758    2.1 at 900 MHz, rel. bars   +106.0 ps        0         +9.9 ps                            0     30,620 um2 die    `23_release_2_1.rst`_
41    ba7c550    release 2.1, all PASS       +45.3 / +106.0   0         +9.9 ps                            0     30,620 um2 die    `23_release_2_1.rst`_
====  =========  ==========================  ===============  ========  =============  ==================  ====  ================  ===========================

.. _01_first_synthesis.rst: 01_first_synthesis.rst
.. _02_rwd_output_register.rst: 02_rwd_output_register.rst
.. _03_first_placement.rst: 03_first_placement.rst
.. _04_first_route.rst: 04_first_route.rst
.. _05_first_signoff.rst: 05_first_signoff.rst
.. _06_reset_bypass.rst: 06_reset_bypass.rst
.. _07_third_signoff.rst: 07_third_signoff.rst
.. _08_base_signoff_pass.rst: 08_base_signoff_pass.rst
.. _09_eco_900.rst: 09_eco_900.rst
.. _11_make_signoff.rst: 11_make_signoff.rst
.. _12_release_1_0.rst: 12_release_1_0.rst
.. _13_handoff_views_1_1.rst: 13_handoff_views_1_1.rst
.. _14_functional_eco_1_1.rst: 14_functional_eco_1_1.rst
.. _15_release_1_1.rst: 15_release_1_1.rst
.. _16_spare_cells_1_2.rst: 16_spare_cells_1_2.rst
.. _17_metal_eco_1_2.rst: 17_metal_eco_1_2.rst
.. _18_handoff_views_1_2.rst: 18_handoff_views_1_2.rst
.. _19_release_1_2.rst: 19_release_1_2.rst
.. _20_timer_correlation.rst: 20_timer_correlation.rst
.. _21_speed_grade_2_0.rst: 21_speed_grade_2_0.rst
.. _22_release_2_0.rst: 22_release_2_0.rst
.. _23_release_2_1.rst: 23_release_2_1.rst

\* ``wcb_spare`` passed on a rerun in the same clone at ``273fa3b``, after its first run failed only the record check.

\* Run 32 signed off all six levels under the release bars and then stopped at one bad-input case, whose pattern was
fixed at ``42af9de``; run 33 ran the remaining checks and the hand-off in the same build.

\* Run 34 signed off the five released levels under the release bars from a clean checkout and was stopped as the
fast level's sign-off began; its machine took 53 to 66 minutes a sign-off. Run 35 ran the builds, the project's checks and the
hand-off with the sign-off command stubbed.

\* Run 36 (``make release SIGNOFF_LEVELS=wcb_fast``, clean checkout) built and checked all six levels, signed off
``wcb_fast`` alone under the release bars and built the hand-off of all six revisions beside it.

Run 38 is the 2.1 layout with its project checks and the partial sign-off runs that recorded its figures, at 1.000 ns
(``wcb_fix_fast``) and 1.111 ns (``wcb_fix``); it is no sign-off.

The project's checks were also run on bad inputs (`10_check_cases.rst`_), which
is not a layout run and has no row.

.. _10_check_cases.rst: 10_check_cases.rst

``img/wcb_<revision>_routed.png`` is the routed layout of a revision, drawn by
``make picture-<revision>`` (``flow/layout_picture.py``) from the revision's
DEF at 800 pixels across. Macros are blue with their pin edge in yellow,
standard cells grey, spare cells magenta and the reserved M7 stripes violet.
The routing is drawn over them by the share of each pixel that its wires
cover, in blue (M2, M3), orange (M4, M5), green (M6) and cyan (M7). Taps, fill
and decaps are left out. These pictures replace the grey placement views that
``flow/route_picture.tcl`` drew for runs 9 and 18. ``signoff.csv`` is written
by ``signoff run --record``.
