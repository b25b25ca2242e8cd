Hand-off views 1.2
==================

Release 1.2 adds two revisions to the hand-off: ``spare``, the ECO2 layout
with 28 clusters of spare cells, and ``metal``, a metal-only ECO on it. The
revisions are now one list in ``flow/handoff.mk`` (``HANDOFF_LEVELS``), and
each names only its folder, routed netlist, scan chain list and synthesis.
The spare list is a view of the spare revision, and the models' clock-to-output
no longer looks short of flat timing.

We ran ``make handoff`` (branch ``handoff``) on a copy of the routed build of
release 1.1, with copies of the spare layout (as published at ``c3c7fb3``) and
of the metal layout (branch ``metal`` at ``6f3f780``), so no layout was
rebuilt. The sign-off configurations of the two new revisions, which give
their period, were copied in from those branches and are not part of this
branch. The views of one revision took about a minute. The last run, with the
views up to date but the scan views, took 248 s and exited 0.


Read-back
---------

Every revision passed every check. The new checks compare the chain view with
the chain list that the layout wrote, the netlist's ports with the revision's
synthesis, and the spare list with the DEF.

========  ======  ======  ==========  ==========  =============  =================
revision  checks  failed  scan flops  idle flops  layout's list  spare list
========  ======  ======  ==========  ==========  =============  =================
base      54      0       13,606      0           flow           none
ECO       54      0       13,606      0           flow           none
ECO2      54      0       13,606      0           flow           none
spare     56      0       13,606      28          flow           392 cells, 56 used
metal     56      0       13,607      27          its own        392 cells, 98 used
========  ======  ======  ==========  ==========  =============  =================

"flow" is ``build/flow/5_scan_chains.txt`` and "its own" is
``build/metal/scan_chains.txt``. An idle flop is a spare flop whose clock a tie
cell drives and whose output drives nothing. The scan view and its read-back
leave such a flop out of the chains, and a loaded one fails. The metal patch
put ``spare_c16_flop`` into chain 5 at position 300, so that chain has 902
flops and no longer inverts at ``scan_out``. The LEF abstract of all five
revisions is the same file, byte for byte.

.. code-block:: text

   scan wcb_scan_chains.txt: 16 chains, 13607 flops, 93 to 902 flops a chain, 0 links through an inverter, 13 chains inverting at scan_out, 27 idle flops outside
   handoff spares: 392 spare cells in the layout, 392 listed, 0 not listed, 0 listed but not placed, 0 of another cell, 0 elsewhere, 0 in a cluster other than their name's: PASS
   handoff spares: 56 used and 336 free by their connections, 0 disagree with the list: PASS
   handoff ports: the synthesis build/synth_metal/wcb.v: 1461 pins, 0 missing, 0 extra, 0 of another direction: PASS

The spare cells' open outputs first failed the timing read-back of the spare
revision with 672 warnings, because the timer gives the net of an open pin as
``NULL``. Such an output now counts as an unloaded driver (722 in the spare
revision, 685 in the metal one, against 386 in the others).

The metal layout wrote no spare list at first. Read against the metal DEF,
the spare revision's list disagreed on the cells that the patch uses, so the
metal revision handed off none.

Final layouts
~~~~~~~~~~~~~

The metal round now writes its spare list from its own database
(``eco/spare_list.tcl``), and both spare revisions hand it off. ``make
handoff`` on the main build with the final layouts (commit ``3985a0d``, metal
layout of ``6138681``) exited 0 in 598 s:

.. code-block:: text

   handoff build/handoff/base: 54 checks, 0 failed: PASS
   handoff build/handoff/eco: 54 checks, 0 failed: PASS
   handoff build/handoff/eco2: 54 checks, 0 failed: PASS
   handoff build/handoff/spare: 56 checks, 0 failed: PASS
   handoff build/handoff/metal: 56 checks, 0 failed: PASS
   handoff spares: 98 used and 294 free by their connections, 0 disagree with the list: PASS
   scan wcb_scan_chains.txt: 16 chains, 13607 flops, 93 to 902 flops a chain, 0 links through an inverter, 13 chains inverting at scan_out, 27 idle flops outside
   handoff cases: 10 of 10 failed the read-back check


Clock-to-output
---------------

The models' clock-to-output tables are indexed by the whole load on the
output's driver, the block's own wire to the pin included, and the model gives
that wire as the output pin's capacitance. On ``rwd_data[266]`` at SS the pin
has 0.5858 fF, which is the wire capacitance of the net in flat timing, and the
first point of the load axis. The correlation check looked the tables up at the
constraints' 5 fF alone, so every arc was read short by the delay of the pin's
capacitance:

===================================  ===========  ============
figure                               late, ps     against flat
===================================  ===========  ============
flat arrival at the port             685.42
model at 5 fF, derated by 1.05       683.49       +1.93
model at 5.5858 fF, derated by 1.05  685.53       -0.11
===================================  ===========  ============

A one-cell Liberty model with a 1 fF output pin, read by ``sta`` and by the
router's timer with 5 fF on the port, was timed at 6 fF in both. A top level
therefore reads the models right, and the fault was the check's, not the
models'. The check now adds the pin's capacitance to the load, and a model
output without one fails (bad input below). Worst clock-to-output of the base
revision over both modes, in ps, positive where the model is optimistic:

=============  ==============  ==============  ==============  ==============
interface      SS before       SS after        FF before       FF after
=============  ==============  ==============  ==============  ==============
mesh_wr        +0.67           -1.30           +0.23           -0.29
bisnp          +0.44           -1.14           +0.21           -0.31
birsp          +1.06           -1.31           +0.52           -0.29
rwd            +1.93           -1.43           +0.89           -0.37
apb            +1.32           -0.30           +0.55           -0.16
scan, test     +1.10           -1.31           +0.53           -0.32
=============  ==============  ==============  ==============  ==============

The other four revisions gave the same figures to 0.01 ps. No clock-to-output
arc of any revision is optimistic now. The pessimism that is left comes from
the models' load axis, which skips points of the cell tables: the late rise
table of ``rwd_data[172]`` goes from 0.4626 fF to 5.76 fF, and the straight
line between them lies 1.4 ps above flat timing at 5.4626 fF. Setup and hold
did not change. The worst differences were 0.01 ps optimistic and 6.3 ps
pessimistic (the APB hold at SS in the base revision, still without a known
cause).

A timer that leaves the output pin capacitance out reads the arcs 0.45 to 2.34
ps short at SS and 0.22 to 1.03 ps short at FF (0.16 to 0.62 fF on 697
outputs).
The integration notes now say so.


Pictures
--------

``make picture-<revision>`` draws the routed DEF with ``flow/layout_picture.py``
at 800 x 510 pixels: macros blue with their pin edge yellow, standard cells
grey, spare cells magenta, the reserved M7 stripes violet, and the routing by
the share of each pixel that its wires cover (M2 and M3 blue, M4 and M5 orange,
M6 green, M7 cyan). Each took about 15 s and gave 259,365 to 259,988 bytes.
The five pictures are in ``runs/img/``, and the README shows the metal one.

.. code-block:: text

   picture wcb_metal_routed.png: 66459 standard cells, 20 macros, 392 spare cells, 29 reserved M7 stripes, 92158 taps and fill left out
   picture wcb_metal_routed.png: wires cover M2/M3 14.5%, M4/M5 23.3%, M6 12.0%, M7 5.5% of the picture


Bad inputs
----------

All 10 cases failed the read-back check with the line they expect. The five
new ones gave:

.. code-block:: text

   handoff correlation: wcb_func_slow.lib: output rwd_poison has no capacitance, which the load of its arcs includes: FAIL
   handoff ports: the synthesis build/handoff/cases/handoff_renamed_port_synthesis.sed/wcb.v: 1461 pins, 1 missing, 1 extra, 0 of another direction: FAIL
   handoff scan: 16 chains of the view against 16 in the layout's list build/handoff/cases/handoff_swapped_flops_chain_list.sed/5_scan_chains.txt, 1 differ in clock, order or length: FAIL
   handoff spares: 56 used and 336 free by their connections, 1 disagree with the list: FAIL
   handoff scan: 13606 flops in 16 chains (the view counts 13606 in 16) against 13607 scan flops in the netlist, 0 listed twice, 1 on no chain, 0 not scan flops, 27 idle flops outside (clock tied, output unloaded): FAIL


What was not checked
--------------------

- ``make handoff`` was not run from a clean checkout, and the spare and metal
  layouts were copies that their own branches may still change.
- The metal revision has no spare list, and no list of its spares' states
  was checked.
- The state of a spare is judged by the same rule that the layout used to
  write it (an output with a load, or a clock not driven by a tie cell), so a
  fault that both share would not be seen.
- Only ``sta`` and the router's timer were seen to add an output pin's
  capacitance to the load. No other top-level timer read the models.
- The cause of the 6.3 ps APB hold pessimism was not looked for.
