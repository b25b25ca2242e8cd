Functional ECO of release 1.1
=============================

Release 1.1 lowers the hit-slot reserve from 4 to 3 and holds the snoop port
after response pacing until a hit is loaded (``HIT_RESERVE = 3``,
``PACE_HOLD = 1``). Both changes were made as a functional ECO on the routed
900 MHz database (``build/eco/final.odb``), with every other part of the
layout frozen. ``make eco2 equivalence-eco2`` runs the round in about eight
minutes.

How the patch is found
----------------------

The changed RTL is synthesized with the same script and the two parameters
(51,547 cells against 51,404). Synthesis restructures more than the change, so
a structural comparison of the two netlists would flag far more than the
change. The changed registers are found instead by rounds of paired
equivalence runs of the two syntheses. Each round reports one difference, and
its registers are cut from the comparison for the next round:

.. code-block:: text

   round 0: u_snoop.ready_q$_SDFF_PP1_
   round 1: u_snoop.hit_wait_q[0]$_SDFFE_PP0P_, u_snoop.hit_wait_q[1]$_SDFFE_PP0P_, u_snoop.hit_wait_q[2]$_SDFFE_PP0P_
   changed registers: 4

``eco/cone_patch.py`` then walks the fan-in cone of each changed register in
the new synthesis. A net of the cone is taken from the layout where a net of
the layout's own netlist has the same structure (buffers passed through,
inverter pairs cancelled, drive strength and threshold voltage ignored). The
first version hashed the old synthesis instead, and the proof of the patched
netlist failed at ``u_snoop.ready_q``: repair had turned a net of the 1.0
layout into its complement behind an inverter pair. Hashing the layout's own
netlist fixed it. The patch has 81 cells, reads 70 existing nets, 119 register
and macro outputs and one input port (``birsp_ready``, through its input
buffer, since sign-off's port-buffer rule failed when the patch read the port
directly).

Round
-----

``eco/eco_reserve.tcl`` moves the four registers' data pins to the new cones
and sweeps the gates left driving nothing (16). New cells start at the mean
of their placed neighbours, ten further rounds pull chains of new cells
together, and the legalizer places them with every other cell locked. Only the
nets whose pins changed are routed again. The patched layout missed setup by
146 ps on the path into ``ready_q``, so one repair round sized and added 13
cells to the 20 ps margin of this round, and their nets were routed again.

.. code-block:: text

   before SS   setup    56.8 ps (total      0.0 ps)  hold    23.4 ps (total      0.0 ps)
   before FF   setup   282.4 ps (total      0.0 ps)  hold    11.6 ps (total      0.0 ps)
   patch  SS   setup  -145.7 ps (total   -161.0 ps)  hold    23.4 ps (total      0.0 ps)
   repair1 SS  setup    22.1 ps (total      0.0 ps)  hold    23.4 ps (total      0.0 ps)
   eco2 cells: 7 resized, 81 added, 16 removed, 0 moved, 104 changes in 66394 cells (0.16%)
   router DRC markers after fill: 0
   after  SS   setup    21.1 ps (total      0.0 ps)  hold    23.4 ps (total      0.0 ps)
   after  FF   setup   282.5 ps (total      0.0 ps)  hold    11.6 ps (total      0.0 ps)

An earlier trial placed the cell that drives each changed register beside it.
The short path then missed hold at the fast corner by 5.2 ps, and the repair
added 1,243 hold buffers (2.18% against the 900 MHz database), so that
placement was dropped.

The new cells lie between x = 73 and 176 um and y = 58 and 110 um, between the
owed masks and slot flags that they read and ``u_snoop``.

Proofs and changes
------------------

The patched netlist was proved equal to the 1.1 synthesis register by
register, and that synthesis to the RTL with the 1.1 parameters. Against the
base, ``make check-eco2-changes`` counts both rounds together:

.. code-block:: text

   start build/wcb/final.def: 65285 logic cells
   added 1189
   removed 15
   resized 325
   moved 0
   PASS changes: 1529 of 65285 cells (2.34%), limit under 3%

Sign-off
--------

``signoff run signoff/wcb_eco2.toml -j 8 --record`` at commit ``7fadc84`` with
the layout of this round (27 minutes) gave SIGNOFF PASS. The first run, before
the port-buffer fix and the bench's 1.1 cases were merged, failed electrical
(``birsp_ready`` meets logic with no buffer), the bench (the eight-slot case
still expected seven), and the goals (no hit-stream figure).

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 208 s
   PASS  equiv        6 of 6 items passed, 258 s
   PASS  rtl          6 of 6 items passed, 417 s
   PASS  ir           2 of 2 items passed, 1047 s
   PASS  mutants      2 of 2 items passed, 1222 s
   figures: ... bench_hit_snoops_per_cycle=0.727 bench_hit_snoops_mixed_per_cycle=0.667 ... period_ns=1.111
            setup_slack_ns=0.050918 hold_slack_ns=0.01144 ... eco_changed_share=0.0015649
   SIGNOFF PASS wcb_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

========  =========  ======  ========  ==================================================================
mode      side       corner  slack     path
========  =========  ======  ========  ==================================================================
func      setup      SS      +50.9 ps  ``u_order.owed_q[464]`` QN to ``u_snoop.ready_q`` D
func      hold       FF      +11.4 ps  ``apb_wdata[1]`` to ``u_regs.ctrl_timeout[1]`` D
shift     setup      SS      +4.03 ns  ``apb_addr[7]`` to ``u_regs.info_line[14]`` D
shift     hold       FF      +11.4 ps  ``apb_wdata[1]`` to ``u_regs.ctrl_timeout[1]`` D
========  =========  ======  ========  ==================================================================

=========================  ==========  ============  ============
figure                     limit       ECO (1.0)     ECO2 (1.1)
=========================  ==========  ============  ============
setup slack, SS            0           +65.7 ps      +50.9 ps
hold slack, FF             0           +11.4 ps      +11.4 ps
changed, sign-off          under 3%    2.15%         0.16%
changed against the base   under 3%    2.19%         2.34%
static drop VDD, VSS       3%          2.26%, 1.48%  2.26%, 1.48%
hits per cycle, stream     goal 0.72   0.636         0.727
coverage, mutants          bars        99.4%, 30/30  99.4%, 30/30
=========================  ==========  ============  ============

Sign-off counts 81 added, 16 removed and 7 resized cells and 386 nets rerouted
against the 900 MHz database. The worst setup path now ends at the patched
``ready_q``, 15 ps below the 1.0 worst. The ``frozen`` items (ports, clock
tree, pins, pin order, outline, V7 and M8) show no change, and no cell needed
an ``except``.

``runs/img/wcb_eco2_routed.png`` is the routed layout of this round, drawn by
``flow/route_picture.tcl`` and scaled to 640 pixels.

Not checked here: the patch was not simulated at gate level apart from
sign-off's gatesim runs, and the pacing-hold starvation case has no gate-level
run at the 1.0 values, where it is skipped.
