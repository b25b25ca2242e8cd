Warpath-WCB integration notes
=============================

Warpath-WCB is delivered as one hardened block, ``wcb``, for each of the eight
CXL 3 root ports. These notes give what the top level needs to place, power,
clock, route over and time the block. The ports and their behaviour are in the
Warpath-WCB interface specification, and the design behind them in the
Warpath-WCB specification.


Revisions and views
-------------------

Two revisions are signed off. Both have the same outline, pins, power grid and
clock-tree topology, so they can be swapped without changing the floorplan of
the top level.

=========  =========  ==================  ==========================================
revision   clock      view folder         use
=========  =========  ==================  ==========================================
base       870 MHz    ``handoff/base``    the netlist-freeze database
ECO        900 MHz    ``handoff/eco``     the release for the 900 MHz fabric bin
=========  =========  ==================  ==========================================

We recommend the ECO revision. It differs from the base only in resized cells
and added hold buffers (about 2% of the instances), and it keeps 10 ps of hold
margin at the fast corner for flat timing at the top level.

``make handoff`` writes the views of both revisions under
``build/handoff/<revision>/``:

=====================  ===========================================================
file                   contents
=====================  ===========================================================
``wcb.gds``            the merged layout, with the macros as their LEF abstracts
``wcb.lef``            abstract with outline, pins, supply pins and obstructions
``wcb_slow.lib``       timing model at SS 0.63 V 100 C, at the revision's period
``wcb_fast.lib``       timing model at FF, for hold
``wcb.v``              netlist for simulation, without physical cells
``wcb_lvs.v``          netlist with taps, fill and decap, for LVS
``wcb_slow.spef``      extracted parasitics of the slow corner
``wcb_fast.spef``      extracted parasitics of the fast corner
``wcb_func.sdc``       functional-mode constraints, resolved to values
``wcb_shift.sdc``      scan-shift constraints, resolved to values
``MANIFEST``           each view with its size and sha256
=====================  ===========================================================

Each timing model was written in a session with only its own corner loaded,
from constraints without a driving cell, so that hold arcs at the fast corner
carry fast delays and no arc contains the delay of an assumed driver. The
SDC files contain every clock, delay and exception as values, and source no
other file.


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
=====  =========  ==================  =======================

The drops come from the sign-off of run 11, and the release run (run 15) gave
the same. The block's drop is measured from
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

Figures are the arrival of the rising edge, midway between early and late,
on the base revision's extracted layout (the ECO revision is within 0.5 ps).
Sign-off (run 11) gives the means and skew over all registers, and the clock
report on the hand-off parasitics gives the rest.

============================================  ======================  ======================
figure                                        SS                      FF
============================================  ======================  ======================
``clk`` at all registers, mean                377 ps                  199 ps
``clk`` at the 2,911 port registers           353 to 427, mean 375    186 to 223, mean 197
``clk`` at the 40 macro clock pins            319 to 364, mean 346    177 to 199, mean 188
``pclk`` at the 75 port registers             91 to 92                47 to 48
``clk`` skew over all registers               73 ps
============================================  ======================  ======================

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
minimum external delay of 0. The same shares hold at 870 MHz.

=============  ==============  ========  ========
interface      share           ps 900    ps 870
=============  ==============  ========  ========
mesh write     49.95%          555       574
BISnp          40.05%          445       460
RwD            40.05%          445       460
BIRsp          45%             500       517
APB            50% of pclk     5,000     5,000
scan ports     40.05%          445       460
=============  ==============  ========  ========

Inputs are timed with a ``BUFx2_ASAP7_75t_R`` driver and outputs with a 5 fF
load. All handshake signals of an interface take its share in both
directions. In the hand-off SDC each budget is tied to the port register
nearest the mean arrival by ``-reference_pin``.

The timing models keep five combinational arcs from ``rst_n`` and
``presetn`` to ``mesh_wr_ready``, ``bisnp_ready``, ``rwd_valid``,
``birsp_valid`` and ``apb_ready``. They run through the test-mode reset
bypass and are false while ``test_mode`` is 0, as the block's own constraints
declare, so the top level must declare them false too.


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
0 to 14        ``clk``          900 or 901 flops
15             ``pclk``         93 flops
=============  ===============  =========================================

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The flops are SDFH, which
has only an inverted output, so the chains invert in places and the pattern
generator must follow the order in the chain list of the layout. In shift
mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz. The
four reset synchronizer flops are not on a chain. Clock gates take
``scan_en`` as their test enable.


Estimates
---------

The macro ``fakeregfile_64x64`` has a typical view only. Its timing carries a
10% derate, and its power is taken as 1.5 mW. Power, IR drop and every path
that touches a macro are therefore estimates. The kit has one set of
extraction rules, so the slow and fast SPEF files come from the same
extraction.
