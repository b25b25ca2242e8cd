make signoff from a clean checkout
==================================

``make signoff`` ran once, end to end, in a fresh clone of commit ``198bc85``
with an empty ``build/`` and an empty home folder. It rebuilt synthesis, the
layout flow to GDS, the 900 MHz ECO round and both equivalence proofs, ran the
sign-off of both revisions one after the other, and then the project's own
checks. It exited 0 after 3,166 s (52.8 minutes):

=============================================  ============  ==========================
step                                           time          result
=============================================  ============  ==========================
synthesis, flow to GDS, ECO round, proofs      about 5 min   both netlists proved equal
sign-off, base (``signoff/wcb.toml``)          1,411 s       SIGNOFF PASS, 29 passed
sign-off, ECO (``signoff/wcb_eco.toml``)       1,348 s       SIGNOFF PASS, 30 passed
project checks (``make signoff-checks``)       about 4 min   all passed
=============================================  ============  ==========================

.. code-block:: text

   SIGNOFF PASS wcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   xprop 0 unknown of 3187 output checks over 600 cycles: PASS
   slvt_share 2.1% of 65285 cells (R 90.9%, L 7.0%, SL 2.1%; limit 25%): PASS
   scan_chains 16 of 16 shift through at their lengths (13606 flops, 1029 shifts): PASS
   m7_stripes 0 signal shapes in 29 reserved stripes, 25747 on M7 over 67295 routed nets: PASS
   clock report passed: port registers within 55.6 ps of the mean, macros 0 to 120 ps ahead
   floorplan check: 19 passed, 0 failed

The flow is deterministic at a fixed thread count. Every figure of both
reports equals its row in ``signoff.csv`` (recorded from runs 9 and 10) to the
file's rounding, and the ``record`` check passed at both levels. The ECO round
printed the same lines as in run 10 (1,427 changes, hold +11.6 ps after the
round by its own timing).

=========================  ==================  ===========  ===========
figure                     limit               base         ECO
=========================  ==================  ===========  ===========
period                     1.149 / 1.111 ns    1.149 ns     1.111 ns
setup slack                0                   +82.2 ps     +65.7 ps
hold slack                 0                   +7.1 ps      +11.4 ps
static drop, VDD / VSS     3%                  2.20 / 1.44  2.26 / 1.48
changed instances          under 3%            (base)       2.15%
cells placed               about 50,000 logic  65,285       66,394
die                        30,890 um2          30,620 um2   30,620 um2
=========================  ==================  ===========  ===========


Worst paths
-----------

From the sign-off's own reports (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``). Setup is judged at SS and hold at FF. Depth counts the cells
of the data path, the port's input buffer included.

=====  =====  ======  =========================  =====================================  =========  =====
level  mode   check   startpoint                 endpoint                               slack      depth
=====  =====  ======  =========================  =====================================  =========  =====
base   func   setup   ``birsp_ready``            ``u_snoop.birsp_tag[10]``              +82.2 ps   10
base   func   hold    ``u_drain.out_line[30]``   ``u_match.g_line[57].line[16]`` (SI)   +7.1 ps    1
base   shift  setup   ``apb_addr[7]``            ``u_regs.info_line[14]``               +4,030 ps  15
base   shift  hold    ``u_drain.out_line[30]``   ``u_match.g_line[57].line[16]`` (SI)   +7.1 ps    1
ECO    func   setup   ``birsp_ready``            ``u_snoop.birsp_tag[10]``              +65.7 ps   10
ECO    func   hold    ``apb_wdata[1]``           ``u_regs.ctrl_timeout[1]``             +11.4 ps   3
ECO    shift  setup   ``apb_addr[7]``            ``u_regs.info_line[14]``               +4,030 ps  15
ECO    shift  hold    ``apb_wdata[1]``           ``u_regs.ctrl_timeout[1]``             +11.4 ps   3
=====  =====  ======  =========================  =====================================  =========  =====

The worst setup path is the BIRsp handshake. ``birsp_ready`` arrives 517 ps
after the mean clock arrival (45% of the period), and nine cells decide whether
the BIRsp register loads the next tag (``AO21``, ``OR2``, ``OA22``, ``AND5``,
``OA331``, ``INV``, ``AO32`` after the input buffer, an inverter and a hold
buffer). The ECO revision keeps the same path with 38 ps less period.

The base's +7.1 ps of hold lies on a scan link, not on functional logic. The
``QN`` of ``u_drain.out_line[30]`` drives the ``SI`` pin of
``u_match.g_line[57].line[16]`` through a bare wire, because the chains are
stitched by location and the two flops stand side by side. The data path is
the flop's own clock-to-output, 45 ps. The two flops hang on different gated
branches: the launch flop behind the RwD queue's clock gate at 178 ps, the
capture flop behind the gate of match line 57 at 212 ps. The 34 ps of skew,
8 ps of hold uncertainty and the 3.4 ps hold time of the scan input, less
7.3 ps of common-path pessimism removal, take all but 7 ps. The path is
timed in both modes, since holding ``scan_en`` at 0 does not remove the
``SI`` arc. The ECO round's hold repair (10 ps margin) moved it past the next
worst, so the ECO's worst hold is an APB input.
