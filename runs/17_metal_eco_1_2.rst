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
(``Verdict: EQUIVALENT``, 16 s). Paired rounds against the 1.1 synthesis, with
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
(``tests/cases/metal_register_map_wrong.txt``), the proof does not pass:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register, assuming inputs held at
     constants: scan_en=0, test_mode=0 ...
   Verdict: INCONCLUSIVE (exit 2): unmatched-registers a port or a register's pin rests on a register
     that has no partner ...
   case metal-register-map caught: the wrong map is not proved (exit 2)

The chain list of this level is traced from its own database
(``build/metal/scan_chains.txt``), and ``make check-scan-metal`` shifts it:

.. code-block:: text

   scan_chains 16 of 16 shift through at their lengths (13607 flops, 1030 shifts): PASS

Sign-off
--------

``signoff run signoff/wcb_metal.toml --only
frozen,structure,placement,routing,antenna,equiv,slack,electrical,clocks --out
build/signoff/metal-only -j 4`` at commit ``78628f6`` passed every check that
finished. The clocks check was still in its audit after 17 minutes when this
record was written, so it has no verdict here.

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 62 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  frozen       9 of 9 items passed, 190 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed, 502 s
   PASS  electrical   13 of 13 items passed, 600 s
   PASS  slack        36 of 36 items passed, 601 s
   PASS  routing      5 of 5 items passed, 662 s

The ``frozen`` items keep the base layers (every cell and fill cell in its
place), ports, pins, pin order, outline, clock tree, V7 and M8. The one change
to the clock tree is ``spare_c16_flop`` as a new sink, which the configuration
lists with its reason. Sign-off's own timing gives +10.7 ps of hold at FF on the
new scan link, in both modes.

Not checked
-----------

- The clocks check of sign-off gave no verdict (see above). The bench,
  coverage, mutants, rtl, ir and drc checks were not run, so neither hit-stream
  goal of 0.72 was measured at 1.2.
- The patch was not simulated at gate level. The proofs hold ``scan_en`` and
  ``test_mode`` at 0, and scan shift is covered only by the chain check.
- The wrong map ends as no answer (exit 2), not as a difference. No bad input
  with a wrong gate in the patch was run.
- The hand-off views and their chain view were not written for this level.
