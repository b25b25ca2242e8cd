Warpath-WCB integration notes
=============================

Warpath-WCB is delivered as one hardened block, ``wcb``, for each of the eight
CXL 3 root ports. These notes give what the top level needs to place, power,
clock, route over and time the block. The ports and their behaviour are in the
Warpath-WCB interface specification, and the design behind them in the
Warpath-WCB specification.


Revisions and views
-------------------

Eight revisions are signed off, all eight in one release run from a clean
checkout. The first five have the same outline, pins, power grid and
clock tree, so they can be swapped without changing the floorplan of the top
level. Fast is a new layout at 1 GHz with the metal
revision's abstract (see Speed grades below). Fix and fix fast are one new
layout of the 2.1 RTL with that abstract too, signed off at 900 MHz and at
1 GHz.

=========  =======  =========  =====================  ==============================================
revision   release  clock      view folder            use
=========  =======  =========  =====================  ==============================================
base       1.0      870 MHz    ``handoff/base``       the netlist-freeze database
ECO        1.0      900 MHz    ``handoff/eco``        the 1.0 release for the 900 MHz fabric bin
ECO2       1.1      900 MHz    ``handoff/eco2``       the 1.1 release, where it is already integrated
spare      1.2      900 MHz    ``handoff/spare``      the ECO2 layout with clusters of spare cells
metal      1.2      900 MHz    ``handoff/metal``      the 1.2 release, where it is already integrated
fast       2.0      1 GHz      ``handoff/fast``       the 2.0 speed grade, a drop-in for metal
fix        2.1      900 MHz    ``handoff/fix``        the current release for 870 MHz and 900 MHz parts
fix fast   2.1      1 GHz      ``handoff/fix_fast``   the current release for 1 GHz parts
=========  =======  =========  =====================  ==============================================

We recommend release 2.1 for every part. It is the 1.2 function with two
mends: ready hit responses are loaded into the BIRsp register in turn, and the
error flags and record offered to the APB side stay as sent across a core
reset. Every earlier revision can leave a ready hit response waiting for as
long as newer hits keep taking lower hit slots, and can deliver an error
transfer torn when a core reset falls while it is offered. The 1.0 revisions
(base and ECO) also keep their response pacing fault (see the Warpath-WCB
design review, Faults mended in release 2.1). The 2.1 layout keeps 8 ps of
hold margin at the fast corner, where the earlier 900 MHz revisions keep 10
ps.

The metal revision is the ECO2 revision with 28 clusters of
spare cells and a metal-only patch on them that raises the drain pacing limit
from 8 to 9, so a hit stream keeps 8 hits in 11 cycles while a closed line
waits (8 in 12 in ECO2). Its masks below the signal wiring are those of the
spare revision, and 294 of its 392 spare cells and 27 of its 28 spare flops
are free for a later metal-only change. The ECO2 revision is the ECO revision
with a functional patch of about 100 cells: the snoop port keeps three hit
slots in reserve instead of four (up to 8 hits in 11 cycles instead of 7), and
response pacing holds the port until a hit is loaded, which removes a case
where a hit's BIRsp could wait for good under periodic ``birsp_ready`` (see the
Warpath-WCB design review, Hit-slot reserve of release 1.1). It stays valid
where 1.1 is already integrated, and the ECO revision where 1.0 is, with the
pacing fault listed for it. All revisions have the same ports, pins and timing
budgets, and the 900 MHz revisions of releases 1.0 to 1.2 keep 10 ps of hold
margin at the fast corner for flat timing at the top level.

Drain pacing bounds the wait of a closed line behind hit lines only for snoops
that each hit one line while ``rwd_ready`` stays high (at most 8 hit lines in
a row from release 1.1). With block snoops, or with ``rwd_ready`` high one
cycle in four or more, a closed line can wait until the hits stop, in every
revision (see the Warpath-WCB design review, Spare cells and drain pacing of
release 1.2).

``make handoff`` writes the views of each revision under
``build/handoff/<revision>/``:

========================  ===========================================================
file                      contents
========================  ===========================================================
``wcb.gds``               the merged layout, with the macros as their LEF abstracts
``wcb.lef``               abstract with outline, pins, supply pins and obstructions
``wcb_func_slow.lib``     functional timing model at SS 0.63 V 100 C, at the revision's period
``wcb_func_fast.lib``     functional timing model at FF, for hold
``wcb_shift_slow.lib``    scan-shift timing model at SS, 100 MHz on both clocks
``wcb_shift_fast.lib``    scan-shift timing model at FF
``wcb.v``                 netlist for simulation, without physical cells
``wcb_lvs.v``             netlist with taps, fill and decap, for LVS
``wcb_slow.spef``         extracted parasitics of the slow corner
``wcb_fast.spef``         extracted parasitics of the fast corner
``wcb_func.sdc``          functional-mode constraints, resolved to values
``wcb_shift.sdc``         scan-shift constraints, resolved to values
``wcb_scan_chains.txt``   the scan chains as routed (see Scan)
``wcb_spare_list.csv``    the spare cells, in the spare and metal revisions (see Spare cells)
``MANIFEST``              each view with its size and sha256
========================  ===========================================================

The top level times functional operation with the two ``func`` models and
scan shift with the two ``shift`` models, the slow one for setup and the fast
one for hold. The functional models were written with ``test_mode`` and
``scan_en`` held at 0 by case analysis, and the shift models with both held at
1 and the port resets held released, as the block's own constraints hold them.
No model therefore has an arc through the test-mode reset bypass, and the top
level needs no false path for the block. Capture with ``scan_en`` at 0 and
``test_mode`` at 1 has no model.

Each timing model was written in a session with only its own corner loaded,
from constraints without a driving cell, so that hold arcs at the fast corner
carry fast delays and no arc contains the delay of an assumed driver. The
SDC files contain every clock, delay and exception as values, and source no
other file.

The setup and hold arcs of a model count from the block's clock pin and hold
the block's own derates, but no clock uncertainty, which the top
level adds. The clock-to-output arcs are nominal delays, to which the top
level must apply the same 5% early and late derates on cells and nets that the
block's constraints set. With those derates the models agree with flat timing
of the block, as below.


Speed grades
------------

The clock of the part decides the revision.

=========  ========  =======  ==============  =======================
clock      revision  release  signed off at   view folder
=========  ========  =======  ==============  =======================
870 MHz    fix       2.1      1.111 ns        ``handoff/fix``
900 MHz    fix       2.1      1.111 ns        ``handoff/fix``
1 GHz      fix fast  2.1      1.000 ns        ``handoff/fix_fast``
=========  ========  =======  ==============  =======================

A part at 870 MHz takes the fix revision, whose views are timed at 1.111 ns.
Its port budgets are the same shares of the shorter period, so it meets the
870 MHz budgets with the difference to spare.

The fast revision is a new layout of the 1.2 function, with the metal
revision's hit-slot reserve, pacing hold and drain pacing limit. Its LEF
abstract equals the metal revision's in SIZE, in the geometry of every PIN and
in every OBS, and only the antenna figures differ. It therefore takes the
metal revision's place with no change to the top level's floorplan, supply
connection or routing over the block, the reserved M7 stripes included. Its
netlists, timing models, parasitics, scan chains and spare list are its own.

The fast revision has its own clock tree. Its mean insertion delay at the port
registers is held within 10 ps of the metal revision's at SS and at FF,
because the port budgets count from it.

==============================================  ================  ================
figure                                          metal             fast
==============================================  ================  ================
``clk`` mean at the port registers, SS          372.8 ps          373.8 ps
``clk`` mean at the port registers, FF          197.0 ps          197.6 ps
``pclk`` mean at the port registers, SS         90.3 ps           154.3 ps
``pclk`` mean at the port registers, FF         46.8 ps           80.6 ps
==============================================  ================  ================

The 2.1 layout (fix and fix fast) is built the same way from the 2.1 RTL, so
its abstract equals the metal revision's too. Its ``clk`` mean at the port
registers is 365.1 ps at SS and 195.8 ps at FF, and its ``pclk`` mean 86.3 ps
and 45.1 ps (``make fix-clock-report``, on the layout of commit ``06fa42d``).

The speed grade's figures come from ``make fast-clock-report`` on the layouts
of sign-off run 28, both extracted as sign-off extracts them. The ``pclk`` tree of the
fast revision is 64 ps later at SS, because it has two more buffer levels: the
first stage of the ``pclk``-side core-reset synchronizer was placed about 60 um
from the APB corner, and the tree that reaches it puts the extra levels above
every ``pclk`` register. Only the ``clk`` mean is held for the drop-in. The APB budget is 5 ns at 10 ns, so the top keeps more than 4.9 ns,
but a top that balanced its ``pclk`` to the metal revision's arrival should
add that difference.


Model correlation
-----------------

``make handoff`` compares each model with flat timing of the revision's own
routed database and SPEF (the slow view's extraction for the spare, metal and
fast revisions), in the router's static timer, one corner in a
session, with the same constraints that the model was written from. Each data
input arrives at 0 on the clock of its budget, and the clock uncertainty is
set to 0. For every arc and edge the check compares setup and hold at the
inputs with sharp edges, and the clock-to-output at the outputs at the
constraints' 5 fF load, early and late, with the model's delay derated as
above.

The clock-to-output tables of a model are indexed by the whole load on the
block's output driver, which includes the block's own wire to the pin. The
model gives that wire as the output pin's capacitance (0.16 to 0.62 fF). The
top level's timer must add the pin capacitance to the load of the net, as
OpenSTA and the router's timer do. The check looks the tables up at 5 fF plus
the pin capacitance for the same reason. A timer that leaves the pin
capacitance out reads the clock-to-output 0.45 to 2.34 ps short at SS and 0.22
to 1.03 ps short at FF.

A difference is called optimistic when the model asks less of the top level
than the block needs (a smaller setup or hold, a shorter late or a longer
early clock-to-output), and pessimistic otherwise. The check allows:

- 3 ps optimistic. Such an error is taken straight from the top level's
  margin, and the ECO revision keeps 10 ps of hold at the fast corner for
  integration. It covers the two decimals of the tables.
- 10 ps pessimistic. Such an error costs margin but hides no violation, and
  10 ps is the hold margin that the ECO revision keeps.

An arc that only one side has also fails the check. In the hand-off run of
release 1.2 (Hand-off views 1.2, the run record) no clock-to-output arc of any
revision was optimistic. The models' clock-to-output was up to 1.4 ps
pessimistic at SS and 0.4 ps at FF, where their load axis skips points that
the cell tables have and the lookup interpolates across the gap. The worst differences overall were
0.01 ps optimistic and 6.3 ps pessimistic (the APB hold at SS in the base
revision).


Outline and pins
----------------

The die is 219.78 x 139.32 um (30,620 um2) and the core 215.46 x 135.00 um,
placed with its origin at the lower left corner. The 20 macros stand in two
rows along the north and south edges of the core.

=======  ======  ===============================================  ==================
side     pins    interface                                        layers
=======  ======  ===============================================  ==================
west     624     mesh write port (``mesh_wr_*``)                  364 M4, 260 M6
east     711     BISnp, BIRsp and RwD (``bisnp_*``, ``birsp_*``,  417 M4, 294 M6
                 ``rwd_*``)
south    126     APB, ``clk``, ``pclk``, resets, scan             126 M5
=======  ======  ===============================================  ==================

West pins lie between the two macro rows, and south pins east of the southern
macro row. Every signal pin sits on a routing track of its layer.


Power
-----

The block has one supply, ``VDD`` at 0.7 V, with ground ``VSS``. Its supply
pins are horizontal M8 straps, 1.6 um wide, across the whole core width. VDD
and VSS alternate, with 21.6 um between two straps of one net (6 VDD and 7 VSS
straps). The top level joins them from M9 with vias anywhere along the straps.
Below M8 the block has its own grid: M1 and M2 rails, M5 and M6 straps over the
core, M5 straps over each macro, and one VDD and VSS pair of M7 straps in each
free part of the reserved M7 pattern.

Static IR drop is limited to 3% of the supply (21 mV) on each rail. The drops
of the block and of the top level's grid add, so the 3% is shared out:

=====  =========  ==================  =======================
rail   revision   block's own drop    share left to the top
=====  =========  ==================  =======================
VDD    base       2.20% (15.4 mV)     0.80% (5.6 mV)
VDD    ECO        2.26% (15.8 mV)     0.74% (5.2 mV)
VSS    base       1.44% (10.1 mV)     1.56% (10.9 mV)
VSS    ECO        1.48% (10.3 mV)     1.52% (10.7 mV)
VDD    ECO2       2.26% (15.8 mV)     0.74% (5.2 mV)
VSS    ECO2       1.48% (10.3 mV)     1.52% (10.7 mV)
=====  =========  ==================  =======================

The drops of base and ECO come from the sign-off of run 11, and the release
run of 1.0 (run 15) gave the same. Those of ECO2 come from its sign-off, run
18. The block's drop is measured from
its M8 straps held at ideal supplies, with 1.5 mW in each macro and the
activity of the sustained workload run (151 mW in all for the base, 155 mW
for the ECO revision). The worst points are in the north-west data macro of bank 0 for VDD
and in the mask macro of bank 0 for VSS. These figures are estimates, because
the macro has only a typical timing and power view.


Routing over the block
----------------------

Signals of the block use M2 to M7, and M1 only inside cells and for pin
access. M8 holds only the supply straps. The top level's own wires cross the
block on M9 and in the reserved M7 stripes.

The top level runs the mesh's crossing links over the block on M7, in
reserved stripes that the block leaves free of wires and vias:

- M7 runs vertically on a 64 nm pitch, with its first track at x = 0.016 um.
- The pattern repeats every 120 tracks (7.68 um). In each period, tracks 40 to
  79 (40 tracks, 2.56 um) are reserved, so the first stripe spans the tracks
  from x = 2.576 um to x = 5.072 um.
- There are 29 stripes across the die, over its whole height. With half a
  pitch on each side, the first stripe leaves M7 open from x = 2.544 um to
  x = 5.104 um.

The LEF abstract obstructs M7 over the block except in these stripes, so a
top-level router that reads it keeps its own M7 wires to them. On M8 it
obstructs everything but the supply straps. M1 to M6 are obstructed over the
whole block.


Clocks
------

``clk`` is the core clock and ``pclk`` the APB clock, asynchronous to each
other. In scan shift both run at 100 MHz from their ports. The block has no
generated clock. Both clock pins of each macro take ``clk``.

Figures are the arrival of the rising edge on the base revision's extracted
layout (the ECO revision is within 0.5 ps). Two skew figures are in use and
they differ in kind. Sign-off's clock skew is taken between registers that a
timing path joins, and its clock latency is a mean insertion delay. The clock report (``make
clock-report``) gives the spread of the arrivals, midway between early and
late, over all 13,535 ``clk`` registers, which is wider because it also compares
registers that no path joins.

==============================================  ==============  ==============  ====================
figure                                          SS              FF              from
==============================================  ==============  ==============  ====================
``clk`` skew between related registers          73 ps                           sign-off, run 9
``clk`` mean insertion delay                    377 ps                          sign-off, run 9
``clk`` at all 13,535 registers, mean           379.7 ps        199.8 ps        clock report, run 16
``clk`` at all 13,535 registers, spread         108.3 ps        46.5 ps         clock report, run 16
``clk`` at all registers, earliest to latest    318.7 to 427.0  176.7 to 223.2  clock report, run 16
``clk`` at 2,911 port registers, off the mean   47.2 ps         23.4 ps         clock report, run 16
macro clock pins ahead of the register mean     15.6 to 61.1    1.2 to 23.1     clock report, run 16
``pclk`` at all 95 registers, mean              91.5 ps         47.3 ps         clock report, run 16
==============================================  ==============  ==============  ====================

Runs 11 and 15 repeated run 9's layout figures to the last digit, and run 16
ran ``make clock-report`` on the same layout. The ECO2 revision keeps the
clock tree of the other two (sign-off's frozen check). Its clock report, on
the layout of run 18, gave a mean of 379.9 ps and a spread of 109.2 ps (318.7
to 427.9 ps) at SS, within 1 ps of run 16. The cause of that difference was not looked for.

The timing models hold these latencies in their arcs, so the top level
balances its clock to the block's ``clk`` and ``pclk`` pins. The port budgets
below count from the mean arrival at the port registers.

Hold inside the block was met with 7.1 ps at the fast corner in the base and
11.4 ps in the ECO revision, which repairs to a 10 ps margin. Flat timing of a
top level reads hold inside a block a few ps worse than the block alone, so we
recommend the ECO revision's views for a flat hold check.


Port budgets
------------

Each interface assumes that the outside uses the share of the core period
below, from the mean clock arrival at the block's port registers, with a
minimum external delay of 0. The same shares hold at 870 MHz and at 1 GHz.

=============  ==============  ========  ========  ========
interface      share           ps 1000   ps 900    ps 870
=============  ==============  ========  ========  ========
mesh write     49.95%          499.5     555       574
BISnp          40.05%          400.5     445       460
RwD            40.05%          400.5     445       460
BIRsp          45%             450.0     500       517
APB            50% of pclk     5,000     5,000     5,000
scan ports     40.05%          400.5     445       460
=============  ==============  ========  ========  ========

Inputs are timed with a ``BUFx2_ASAP7_75t_R`` driver and outputs with a 5 fF
load. All handshake signals of an interface take its share in both
directions. In the hand-off SDC each budget is tied to the port register
nearest the mean arrival by ``-reference_pin``.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are active low and asynchronous to the clocks, and each enters a two-flop
synchronizer, which synchronizes assertion and release.

- Each reset must be held for at least 8 ``pclk`` periods (80 ns at 100 MHz),
  with both clocks running.
- Either reset may be asserted alone, and the two may be released in any order.
  A core reset alone drops buffered lines and unanswered snoops, and a port
  does not accept a transfer while the logic behind it is in reset.
- ``test_mode`` = 1 takes both internal resets straight from the ports, for
  scan. It must be 0 in functional operation.


Scan
----

=============  ===============  =========================================
chain          clock            length
=============  ===============  =========================================
0 to 14        ``clk``          900 or 901 flops (chain 5 has 902 in the metal revision)
15             ``pclk``         93 flops
=============  ===============  =========================================

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. In shift mode
``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz. The four
reset synchronizer flops are not on a chain. Clock gates take ``scan_en`` as
their test enable.

The flops are SDFH, which has only an inverted output, so each flop inverts
the data that it passes on. The pattern generator must follow
``wcb_scan_chains.txt``, which is written from the routed database and lists
each chain in shift order:

- a line ``chain INDEX CLOCK SCAN_IN SCAN_OUT FLOPS POLARITY`` for each chain,
  where the polarity is that of ``scan_out`` against ``scan_in`` (1 for
  inverted),
- then one line ``POSITION FLOP POLARITY`` for each flop, position 1 nearest
  ``scan_in``, where the polarity is that of the flop's ``SI`` against
  ``scan_in``.

In every revision no link between two flops passes an inverter, so the
polarity alternates from flop to flop, and the chains of odd length invert at
``scan_out``: 14 chains, and 13 in the metal revision, whose patch put the
spare flop ``spare_c16_flop`` into chain 5 at position 300. The other spare
flops (28 in the spare revision, 27 in the metal one) are on no chain. Their
clock is tied low by a tie cell and their output drives nothing, so they
never capture.

``make handoff`` reads the list back against the revision's routed netlist:
every link must reach the listed flop, at the listed polarity, through
buffers and inverters alone, and every scan flop of the netlist must stand in
exactly one chain, unless a tie cell drives its clock and its output drives
nothing. The list must also give the flops of each chain in the order of the
chain list that the layout wrote when it stitched them.


Spare cells
-----------

The spare and metal revisions carry 392 spare cells in 28 clusters, with one scan flop
and a tie-low and a tie-high cell in each cluster. Their names give the
cluster and the function (``spare_c07_nand2_1``, ``spare_c07_flop``).
``wcb_spare_list.csv`` is the list that the layout wrote, one line per cell:

===========  ================================================================
column       contents
===========  ================================================================
instance     instance name
cell         master
x, y         placement origin in um
cluster      cluster index, the number in the name
state        ``used`` when an output drives a load or the flop's clock is not
             tied, ``free`` otherwise
===========  ================================================================

The tie cells drive their cluster's inputs, so they are listed as used.
``make handoff`` reads the list back against the revision's DEF: every
``spare_*`` instance must be listed with its master and place, nothing listed
may be missing, and the state must follow from the connections.

The metal revision writes its list from its own database, so the 42 spare
cells that its patch uses (38 gates, three buffers on the scan link, and the
flop ``spare_c16_flop``) are listed as used there, and 294 stay free.


Estimates
---------

The macro ``fakeregfile_64x64`` has a typical view only. Its timing carries a
10% derate, and its power is taken as 1.5 mW. Power, IR drop and every path
that touches a macro are therefore estimates. The kit has one set of
extraction rules, so the slow and fast SPEF files come from the same
extraction. The views of the released revisions (base to metal) carry the
router's extraction, which reads about 8% more net capacitance than
sign-off's, so their clock-to-output and setup figures err on the slow side.
Since commit ``bce7ed4`` the fast revision's views carry the extraction that
its layout keeps for its timing ECO round, which reads as sign-off does
(within 1.4 ps on the compared paths); its SPEF files are that extraction with
the date line emptied.
