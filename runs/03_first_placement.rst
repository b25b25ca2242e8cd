First full-size placement at 96 entries
=======================================

The flow ran from a clean synthesis at ``ENTRIES = 96`` and ``PERIOD = 1111``
through the six placement stages (commit ``a0476a5``, ``make place``, four
threads). Every stage together took under a minute, global placement 15 s of it.

The floorplan measured 9,089 um2 of cells at scan size and 4,682 um2 of macros,
which at 47% utilization and 1.6 to 1 gives a core of 216.5 x 135.5 um, within
1% of the plan's 215 x 135 um.

.. code-block:: text

   cells 9089.2 um2, macros 4681.6 um2, core 216.540 x 135.540 um, utilization 46.9%, aspect 1.598
   [INFO TAP-0005] Inserted 1479 tapcells.
   clock clk   worst    91.4 ps, total       0.0 ps over     0 endpoints, worst path mesh_wr_valid -> u_mesh_in.head_line_q[28]$_DFF_P_/D
   clock pclk  worst  4078.6 ps, total       0.0 ps over     0 endpoints
   Design area 14334 um^2 49% utilization.
   vt R   51505 cells  87.3%
   vt L    4300 cells   7.3%
   vt SL   3221 cells   5.5%

Timing is judged at the slow corner with ideal clocks, placement parasitics,
scan flops, clock gates, the 5% derates and 34.5 ps of uncertainty, at 1.111 ns.
The worst path now starts at ``mesh_wr_valid`` (555 ps of input budget) and ends
at the skid buffer's head line register, with 91 ps to spare. The match loop
(``u_match.hit_q`` to ``u_match.hit_q``) comes next. The criterion of the trial
netlist, worst setup slack no worse than -56 ps at 1.111 ns, is met.

==================  =============  =============
figure              128 entries    96 entries
==================  =============  =============
cells (placed)      71,984         59,026
core (um)           231.5 x 144.7  216.5 x 135.5
worst clk setup     -8.3 ps        +91.4 ps
SLVT share          4.9%           5.5%
placer overflow     0.10           0.10
==================  =============  =============

The 128-entry figures come from the same flow on the netlist of commit
``2af5f11`` with one placement seed. Seeds moved its worst slack by about
50 ps, so the comparison is coarse. The global-route estimate showed no area
over 100% in either run.
