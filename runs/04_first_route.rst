First route to GDS
==================

Stages 7 to 9 ran on the placement of the previous record (commit ``5c70cdb``,
``make route``, four threads, eight in detailed routing). The whole route to GDS
took under three minutes.

================  ======  ================  =============  ===========================  ==========  =============
stage             time    setup (1111 ps)   hold           overflow                     router DRC  area (util)
================  ======  ================  =============  ===========================  ==========  =============
7 clock tree      58 s    +13.8 ps          +10.0 ps                                                14,822 um2 (51%)
8 global route    21 s    +64.8 ps          +10.4 ps       150 edges over 75% capacity              15,018 um2 (51%)
9 detailed route  28 s    +72.1 ps          +5.4 ps                                     0           15,018 um2 (51%)
================  ======  ================  =============  ===========================  ==========  =============

Stages 7 and 8 time with the global-route estimate. Stage 9 times the extracted
layout at the slow and fast corners. The global-route overflow counts edges over
the capacity left by the 25% layer adjustment; every such edge still had free
tracks, and detailed routing went from 8,587 violations in its first pass to 0.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8587.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   clock clk   worst    72.1 ps, total 0.0 ps over 0 endpoints, worst path u_match.closed_q[81]$_DFF_P_/QN -> u_drain.d0_word[1]$_DFF_P_/D

The clock tree put the macros' clock pins 36 to 49 ps ahead of the register
mean at the slow corner, from ten buffers fed off the trunk, one for each
mirrored pair. The project's clock report on the extracted layout:

.. code-block:: text

   clock corner registers      mean       min       max    skew port regs  port off macro lead
   clk   SS         13535     375.0     326.1     403.6    77.5      4041      26.5 35.9..48.9
   clk   FF         13535     197.4     174.9     211.5    36.6      4041      13.4 9.2..22.5
   pclk  SS            95      97.9      97.2      98.3     1.1        88       0.7         -
   clock report passed: port registers within 55.6 ps of the mean, macros 0 to 120 ps ahead

The repair after the tree added 4,940 hold buffers and global route another
2,154, most of them on scan inputs and on port paths. Hold at the macros'
inputs needed no special treatment with the early clock.

The first version of stage 8 inserted its hold buffers after its slew repair,
and six of them drove long wires at 0.40 ns of slew at the slow corner (limit
0.32 ns), which sign-off found (next record). Stage 8 now repairs slew again
after hold, and its limit report is empty.

Not checked here: the layout picture shows cells only, since the picture script
draws no wires at this resolution.
