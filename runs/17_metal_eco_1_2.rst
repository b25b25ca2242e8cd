Metal-only ECO of release 1.2
=============================

Release 1.2 raises the drain pacing limit of ``u_order`` from 8 to 9
(``PACE_LIMIT = 9``, with ``HIT_RESERVE = 3`` and ``PACE_HOLD = 1`` as in 1.1).
The count ``starve_count_q`` grows from 3 to 4 bits and restarts when
``pace_drop`` fires, where it rolled over before. We made the change in metal
alone on the spare-cell layout (``build/spare/final.odb``, the ``wcb_spare``
level with 28 clusters of spare cells). No cell was added, removed, moved or
resized. ``make metal equivalence-metal`` runs the round, its pictures, the
timing by mode and the proof in about six minutes.

Patch
-----

The 1.2 RTL was synthesized with the project's script and settings
(51,393 cells, 13,611 registers) and proved equal to the 1.2 RTL by hand
(equal, 16 s). Paired rounds against the 1.1 synthesis, with
the new fourth bit named as an added register, found one round of changes:

.. code-block:: text

   added registers: u_order.starve_count_q[3]$_SDFFE_PP0P_
   round 0: u_order.starve_count_q[0]$_SDFFE_PP0P_, u_order.pace_drop$_SDFF_PP0_

Bits 1 and 2 of the count keep their next state. At a count of 8 the new
restart clears them, and the old increment of ``1000`` leaves them at 0 as
well, so their 1.1 cones stay in use.

``eco/spare_map.py`` maps the three cones. The cone-patch hashing of release
1.1 found almost nothing to reuse here, because synthesis rebuilt the wide
``any_other`` tree of the new cones (255 new cells). The mapper therefore
matches nets by random simulation signatures against the layout's own netlist
and reuses 16 layout nets. A first mapping chained 13 spare gates behind the
late starve-event net (``_032127_``, 16 gates deep) and missed setup by 210 ps
at SS. Each cone is now split on that net, so it only selects between two
cofactors in the last two gates, and setup is unchanged.

=================================  ===============================================
item                               count
=================================  ===============================================
spare gates for the cones          38: 7 AND2, 4 OR2, 5 NAND2, 3 NOR2, 5 AOI22,
                                   5 OAI22, 4 XOR2, 5 INV (some as inverters or
                                   NAND2/NOR2 with tied inputs)
spare flop                         1 (``spare_c16_flop`` for ``starve_count_q[3]``)
spare buffers on the scan link     3
clusters used                      c08, c12, c13, c16, c17, c20, c21
gates of old cones disconnected    3 (outputs open, inputs on the nearest tie-low)
nets routed again                  67
router DRC markers                 0
=================================  ===============================================

The spare flop takes the leaf clock net of the other count bits
(``clknet_leaf_252_clk``) and their scan enable, and is stitched between
``u_order.above_hit_q[54]`` and ``u_order.above_hit_q[52]``. The new link into
its scan input missed hold by 12.4 ps at FF, and three spare buffers, one a
round, brought it to +11.7 ps (the margin is 10 ps).

.. code-block:: text

   metal scan link into spare_c16_flop/SI: hold -12.4 ps
   link1  FF   setup   282.4 ps (total      0.0 ps)  hold    -0.3 ps (total     -0.3 ps)
   link2  FF   setup   282.4 ps (total      0.0 ps)  hold    10.0 ps (total      0.0 ps)
   link3  FF   setup   282.4 ps (total      0.0 ps)  hold    11.7 ps (total      0.0 ps)
   metal scan link buffers: 3
   metal spares used: AND2 7, XOR2 4, AOI22 5, INV 5, NAND2 5, OAI22 5, OR2 4, NOR2 3, SDFH 1, BUF 3
   metal nets rerouted in all: 67

The first mapping, at commit ``78628f6``, wired one spare NAND2 whose output
no gate read, left over from a merge of two inverters, and used two buffers on
the link. The mapper now sweeps such gates before it chooses spares, and the
figures here are from ``make metal`` at commit ``6138681``.

Timing
------

The round's own session times the test ports free. The table gives the worst
path of each mode and corner from ``eco/metal_timing.tcl`` on the start and
final databases, with their own extraction. That timer reads the worst setup
path about 30 ps tighter than sign-off does (+21.1 ps against +50.9 ps on the
same path of the spare layout, in the sign-off run of ``wcb_spare``). We did
not find the cause. Only the before-and-after difference is taken from it, and
the slack that counts is sign-off's.

=====  ======  =====  =========  =========  =====================================================
mode   corner  side   before     after      worst path after
=====  ======  =====  =========  =========  =====================================================
func   SS      setup  +21.1 ps   +21.0 ps   ``u_order.owed_q[464]`` to ``u_snoop.ready_q``
func   SS      hold   +23.4 ps   +23.6 ps   ``mesh_wr_be[52]`` to ``u_mesh_in.g_slot[1].be[52]``
func   FF      setup  +282.5 ps  +282.4 ps  ``mesh_wr_valid`` to ``u_mesh_in.head_line_q[9]``
func   FF      hold   +11.6 ps   +11.7 ps   ``mesh_wr_data[284]`` to ``u_mesh_in.g_slot[1].data[284]``
shift  SS      setup  +4.02 ns   +4.02 ns   ``apb_addr[7]`` to ``u_regs.info_line[14]``
shift  SS      hold   +23.4 ps   +23.6 ps   ``mesh_wr_be[52]`` to ``u_mesh_in.g_slot[1].be[52]``
shift  FF      setup  +4.36 ns   +4.36 ns   ``apb_addr[7]`` to ``u_regs.info_line[14]``
shift  FF      hold   +11.6 ps   +11.7 ps   ``mesh_wr_data[284]`` to ``u_mesh_in.g_slot[1].data[284]``
=====  ======  =====  =========  =========  =====================================================

Proofs and scan
---------------

The routed netlist was proved equal to the 1.2 synthesis register by register,
with ``spare_c16_flop`` paired with ``u_order.starve_count_q[3]`` by
``eco/metal_register_map.txt``. The unused spare flops drive nothing and were
dropped by the checker. With the bit mapped to an unused spare flop instead
(the first version of ``tests/cases/metal_register_map_wrong.txt``), the proof
did not pass, but it ended as no answer: the read spare flop had no partner
(exit 2 of the equivalence checker, whose messages are in ``tools/README.rst``).

.. code-block:: text

   case metal-register-map caught: the wrong map is not proved (exit 2)

After this run the bad input became a map that pairs the new bit with the
layout's bit 2 and bit 2 with the spare flop. On the same layout (the build
folder of the working copy, after the commit that lets a map permute
registers) the proof then finds a difference, and the stated map still proves
equal:

.. code-block:: text

   equivalence: different
   case metal-register-map caught: the proof finds a difference under the wrong map (exit 1)
   equivalence: equal

The chain list of this level is traced from its own database
(``build/metal/scan_chains.txt``), and ``make check-scan-metal`` shifts it:

.. code-block:: text

   scan_chains 16 of 16 shift through at their lengths (13607 flops, 1030 shifts): PASS

Sign-off
--------

A whole ``signoff run signoff/wcb_metal.toml -j 8 --record`` (run 23, at
commit ``f4ad7b5``, with the layout of ``6138681``) gave SIGNOFF PASS, with
the figures written to ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 227 s
   PASS  slack        36 of 36 items passed, 246 s
   PASS  coverage     3 of 3 items passed, 777 s
   PASS  gatesim      24 of 24 items passed, 1205 s
   PASS  ir           2 of 2 items passed, 1318 s
   PASS  mutants      2 of 2 items passed, 1332 s
           note: survivor 94 (control): .../src/1.2/rtl/wcb_write_path.sv:63: ... u_write_path.w2_valid
   PASS  goals        7 of 7 items passed, 0 s
   figures: ... bench_hit_snoops_per_cycle=0.727 bench_hit_snoops_mixed_per_cycle=0.727
     bench_hit_lines_ahead_of_closed_max=8 ... setup_slack_ns=0.05079 hold_slack_ns=0.01144
   SIGNOFF PASS wcb_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====  ======  ================  ================
mode   corner  setup             hold
=====  ======  ================  ================
func   SS      +50.8 ps          +24.2 ps
func   FF      +279.6 ps         +11.4 ps
shift  SS      +4.03 ns          +24.2 ps
shift  FF      +4.37 ns          +11.4 ps
=====  ======  ================  ================

Setup at SS moved from +50.9 ps (``wcb_spare``) to +50.8 ps, and hold stays at
+11.4 ps, so neither the new gates nor the scan link set the worst path.
Sign-off counts 0 cells added, removed, resized or moved, 104 nets rerouted
(the router also touched neighbours of the 67 that the script routed), and
the one clock-tree change that the configuration allows, ``spare_c16_flop``.
The gate-level run of the bench (``gatesim``) runs on this netlist, so the
patch was simulated there. Coverage is 99.4% of lines and 99.1% of branches.

An earlier ``--only`` run on the layout of ``78628f6`` (the first mapping)
had passed frozen, structure, placement, routing, equiv, electrical and slack.

Not checked
-----------

- The proofs hold ``scan_en`` and ``test_mode`` at 0, and scan shift through
  the new link is covered only by the chain check.
- In this run the wrong map ended as no answer (exit 2), not as a
  difference; the later bad input ends as a difference (see above). No bad
  input with a wrong gate in the patch was run.
- The hand-off views of this level come from ``make handoff`` in the release
  run (see its record).
