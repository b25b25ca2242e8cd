Spare cells of release 1.2
==========================

Release 1.2 adds the revision ``wcb_spare``: the routed 1.1 database
(``build/eco2/final.odb``) with clusters of spare cells, so that a later change
can be made in metal alone. ``make spare`` runs ``eco/spare_cells.tcl`` and
writes ``build/spare/final.{odb,def,v,gds,png}`` and
``build/spare/spare_list.csv``. The script took under a minute, the GDS merge
and the picture another minute.

Clusters
--------

Every cluster holds 14 cells, named ``spare_cNN_<function>_<n>`` with the
cluster index NN (``spare_c07_nand2_1``, ``spare_c07_flop``):

=========================  =====  ==============================
cell                       count  netlist count of the function
=========================  =====  ==============================
``INVx1_ASAP7_75t_L``      2      12,319
``BUFx2_ASAP7_75t_L``      2      12,623
``NAND2x1_ASAP7_75t_L``    1      430
``NOR2x1_ASAP7_75t_L``     1      1,261
``AND2x2_ASAP7_75t_L``     1      1,367
``OR2x2_ASAP7_75t_L``      1      725
``XOR2x2_ASAP7_75t_L``     1      124
``AOI22x1_ASAP7_75t_L``    1      19
``OAI22x1_ASAP7_75t_L``    1      1,551
``SDFHx1_ASAP7_75t_R``     1      13,098 registers
``TIELOx1_ASAP7_75t_R``    1
``TIEHIx1_ASAP7_75t_R``    1
=========================  =====  ==============================

Inverters and buffers are over a third of the netlist's cells, so a cluster has two
of each. Each gate takes the drive that the netlist uses most for its function
and that the dont-use list allows. The gates are LVT, because a change through
a spare adds up to one cluster's distance of wire to its path, and the setup
margin of the 1.1 layout is 50.9 ps at 1.111 ns. The flop is the registers'
own ``SDFHx1`` in RVT. The SLVT share stays at 2.0% against the cap of 25%.

Inputs of NAND2 and AND2 are on the cluster's tie-high net, so that a change
through one input leaves the other passing. Every other input, the flop's
clock, data, scan enable and scan input among them, is on the tie-low net.
Outputs have no net. The spare list marks a cell used once an output drives a
load or the flop's clock leaves a tie cell, so the 56 tie cells are listed as
used and the other 336 cells as free.

Grid and budget
---------------

The spares are added cells against the base, beside the 1,529 changes of the
two ECO rounds. Under 3% of the base's 65,285 cells allows 1,958 changes, and
30 are kept back for later rounds, which leaves 399 cells, or 28 clusters of
14. With 392 spare cells, ``make check-spare-changes`` counts 1,921 changes
(2.94%), so 37 changes remain under the limit.

Registers are classed by name: ``u_snoop``, ``u_order``, ``u_regs`` and
``u_match`` except its line registers (``g_line``) are control. A gate is
control logic when the nearest register that it feeds and the nearest register
that feeds it are both control registers. This gave 20,487 control cells and
45,972 others; counting only the registers that a gate feeds would have put
the 96 x 40-bit address comparators in the control class as well (34,811
cells). Tiles of 10.8 um are control where control cells are at least half of
their cells, 5,351 um2 of rows against 18,162 um2 of data path.

A coarse grid covers the whole core at the data-path pitch, and a grid 1.5
times closer adds the points of control tiles that lie more than half its
pitch from a coarse point. A first trial with separate grids for the two
regions left holes at their borders (farthest cell 57 um in control and
70 um in the data path, with 27 clusters), and was dropped.

.. code-block:: text

   spare budget: 1958 changes stay under 3% of 65285 base cells, 1529 are taken, 30 kept back: 399 spare cells
   cells: 20487 control, 45972 data path and other
   standard-cell area: 5351 um2 control, 18162 um2 data path, in tiles of 10.8 um
   pitch from area and budget: 21.89 um control, 32.84 um data path, for 28 clusters
   spare grid: pitch 23.9 x 22.5 um control, 35.9 x 33.8 um data path, 28 clusters (12 control, 16 data path, 4 moved onto rows) of 14 cells, 392 spare cells
   spare distance control: farthest 34.6 um from a cluster, at _075833_
   spare distance data path: farthest 39.0 um from a cluster, at macro_clkbuf_2

Distances are Manhattan, from a cell's centre to the mean of a cluster's
cells. The coarse grid has 6 x 4 points and the control grid adds four, at x
= 86 to 110 um and y = 58 to 104 um in the middle of the control band. Four
points fell on macros and moved to the nearest row.

Placement and route
-------------------

Fill was removed, every other cell locked, and the legalizer placed the
spares in free sites. Each cluster lies within 4.6 um. Only the 56 tie nets
were new. The router also changed the wiring of other nets where the new
cells' pins stood under existing wires: the script's fingerprint of each
net's wire (entries, length and box) found 31, and a comparison of the NETS
sections of the two DEFs found 34, none of them a clock net. Fill was placed
again, and supplies connected by ``global_connect``.

.. code-block:: text

   spare nets rerouted in all: 87, 56 tie nets and 31 other nets
   spare cells: 392 added, 0 resized, 0 removed, 0 moved, against 66459 start cells
   router DRC markers after fill: 0
   after  SS   setup    21.1 ps (total      0.0 ps)  hold    23.4 ps (total      0.0 ps)
   after  FF   setup   282.5 ps (total      0.0 ps)  hold    11.6 ps (total      0.0 ps)

=================================  ==========  ============  ============
figure                             limit       ECO2 (1.1)    spare (1.2)
=================================  ==========  ============  ============
setup slack, SS, sign-off          0           +50.9 ps      +50.9 ps
hold slack, FF, sign-off           0           +11.4 ps      +11.4 ps
changed against the base           under 3%    2.34%         2.94%
logic cells                                    66,459        66,851
SLVT share                         25%         2.1%          2.0%
=================================  ==========  ============  ============

Checks and proofs
-----------------

``make signoff-checks-spare`` ran the SLVT, scan, M7 and floorplan checks on
the spare layout. The scan check now demands a chain for every scan flop
unless its clock is on a constant and its output drives nothing, and the
floorplan check's scan rules take the same exception. Both were seen to fail
on a bad input in ``tests/cases/`` (a spare flop clocked from ``clk``, and one
whose output drives a spare inverter). ``make check-cases`` caught all 11
bad inputs.

.. code-block:: text

   scan_cover 13606 of 13634 scan flops in chains, 28 left out tied off, 0 left out otherwise: PASS
   scan_chains 16 of 16 shift through at their lengths (13606 flops, 1029 shifts): PASS
   m7_stripes 0 signal shapes in 29 reserved stripes, 25888 on M7 over 68526 routed nets: PASS
   floorplan check: 19 passed, 0 failed
   PASS changes: 1921 of 65285 cells (2.94%), limit under 3%
   check cases: 11 of 11 checks failed on their bad inputs: PASS

``make equivalence-spare`` proved the spare netlist equal to the 1.1 synthesis
register by register. The proof leaves out the 28 spare flops, which pair with
no register, have a tied clock and drive nothing. In a copy where one spare
flop feeds ``u_snoop.ready_q`` through a spare AND2, that flop stays in and the
proof does not pass (``make check-case-equivalence-spare``).

Sign-off
--------

``signoff run signoff/wcb_spare.toml`` was run twice with ``--only``: first
with ``frozen,structure,placement,routing,antenna`` into
``build/signoff/spare-layout``, then with ``frozen,equiv,slack,electrical,clocks``
into ``build/signoff/spare-only``. In the first run ``frozen`` failed on the
clock tree alone (``clock_tree: 28 changes: spare_c00_flop (added) ...``),
because the spare flops count as added although their clock pins are tied low.
They were then listed under ``except``, and every check of the second run
passed. Fill did not count as a change of placement, so it needs no exception.
Setup and hold equal those of the 1.1 sign-off (run 18) to the last digit.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 44 s
   PASS  structure    7 of 7 items passed, 71 s
   PASS  routing      5 of 5 items passed, 424 s
   N/A   antenna      the kit has no antenna rules
   PASS  frozen       9 of 9 items passed, 147 s
           note: clock_tree: frozen.except allows 28 changes
   PASS  equiv        6 of 6 items passed, 271 s
   PASS  electrical   13 of 13 items passed, 462 s
   PASS  slack        36 of 36 items passed, 465 s
   PASS  clocks       16 of 16 items passed, 1774 s
   figures: period_ns=1.111 setup_slack_ns=0.050917 hold_slack_ns=0.01144

A whole ``signoff run signoff/wcb_spare.toml -j 8`` (run 22, at commit
``3e30640``, the same layout) then passed every check but ``record``, which
found no row for the new level. The figures were recorded by a run of the
checks that give them (``--only bench,size,placement,routing,power,slack,
constrained,exceptions,frozen --record``) and committed as ``acd9143``.

.. code-block:: text

   PASS  drc, lvs, ir, gatesim, mutants, coverage, equiv, rtl (among 29 passed)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for wcb_spare: run once with --record, and commit it
   figures: ... bench_hit_snoops_per_cycle=0.727 bench_hit_snoops_mixed_per_cycle=0.667 ...
     cell_area_um2=10302 ... setup_slack_ns=0.050917 hold_slack_ns=0.01144 ... eco_changed_share=0.0058638

Sign-off counts 392 cells added and 90 nets rerouted against the 1.1 layout
(the script counted 87), and gives 2.26% of static drop on VDD, the figure of
1.1. The change through the spares was timed afterwards in the metal-only
round (run 23), where setup stayed at +50.8 ps. The spares are
not marked dont_touch, because a later change must reconnect them; a repair
step on this database could resize or remove them.
