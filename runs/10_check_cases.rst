Project checks on bad inputs
============================

Each of the project's own checks was run once on an input that it must fail,
with ``make check-cases`` (``checks/checks.mk``). The inputs are kept in
``tests/cases/``. Three of them are short edits or settings applied to the
layout of run 9, so those cases need a placed and routed block. The other three
stand alone.

=============  ==================================  ============================================  ==============================
check          input                               fault                                         block needed
=============  ==================================  ============================================  ==============================
floorplan      ``floorplan_pin_edge.sed``          ``rwd_valid`` moved from the east edge to     ``6_detail_place.def``
                                                   the west edge of a copy of the placed DEF
layers         ``layers_m7_stripe.def``            a signal net with M7 wiring in the first      none
                                                   reserved stripe, beside one in a free column
scan shift     ``scan_broken_link.sed``            one flop's scan input tied low in a copy of   ``final.v``,
                                                   the routed netlist (``u_order.owed_q[59]``)   ``5_scan_chains.txt``
SLVT share     ``vt_slvt_share.def``               two SLVT cells among six, with a tap, a       none
                                                   macro and SLVT fill that are not counted
four-state     ``xprop_slot_valid_reset.patch``    reset of ``slot_valid`` removed from a copy   none (RTL copy)
                                                   of ``wcb_mesh_in``
clock report   ``clock_lead_range.txt``            macro clock lead window of 200 to 300 ps,     ``9_drt.odb``, ``9_drt.spef``
                                                   which this tree cannot reach
=============  ==================================  ============================================  ==============================

A case passes only if its check exits non-zero and prints its own failing line,
and no other failing line of the same check. A sed script that no longer
matches, a patch that does not apply or a missing input stops the case, so a
check is never handed a good input by mistake.

The run used the routed block of run 9 in ``build/``, with ``BUILD`` set to a
separate folder so that nothing was written there:

.. code-block:: text

   make check-cases BUILD=<scratch> FLOW_OUT=build/flow CHECK_NETLIST=build/wcb/final.v

It took 92 s (101 s on a second run), most of it in building the scan bench:

.. code-block:: text

   case floorplan caught: FAIL pins: port rwd_valid is at (0.03, 51.47), not on the east edge
   case layers caught: m7_stripes 3 signal shapes in 29 reserved stripes, 6 on M7 over 2 routed nets: FAIL
   case scan caught: scan_chains 15 of 16 shift through at their lengths (13606 flops, 1029 shifts): FAIL
   case vt caught: slvt_share 33.3% of 6 cells (R 50.0%, L 16.7%, SL 33.3%; limit 25%): FAIL
   case xprop caught: xprop 1778 unknown of 2545 output checks over 600 cycles: FAIL
   case clock caught:   macro clock pin u_store.g_bank\[0\].g_data\[0\].u_data.u_macro/wclk leads the register mean by 16.2 ps at SS, outside 200 to 300 ps
   check cases: 6 of 6 checks failed on their bad inputs: PASS

The floorplan check gave ``18 passed, 1 failed``, with the pin line as its only
failure. The scan check named the cut chain (``chain 3: broken, no delay up to
965 shifts returns the pattern``). The clock report listed 80 findings, every
one a macro clock pin outside the window (20 macros, two clock pins each, two
corners). In the four-state run ``mesh_wr_ready`` was first unknown at
83.95 ns, after the reset release at 80 ns, and ``rwd_valid`` at 88.55 ns.

The same checks on the unchanged block, run the same day:

=============  ====================================================================================
check          line on the block of run 9
=============  ====================================================================================
floorplan      ``floorplan check: 19 passed, 0 failed`` (placed DEF and final DEF)
layers         ``m7_stripes 0 signal shapes in 29 reserved stripes, 25747 on M7 over 67295 routed nets: PASS``
scan shift     ``scan_chains 16 of 16 shift through at their lengths (13606 flops, 1029 shifts): PASS``
SLVT share     ``slvt_share 2.1% of 65285 cells (R 90.9%, L 7.0%, SL 2.1%; limit 25%): PASS``
four-state     ``xprop 0 unknown of 3187 output checks over 600 cycles: PASS``
clock report   ``clock report passed: port registers within 55.6 ps of the mean, macros 0 to 120 ps ahead``
=============  ====================================================================================

The target was also seen to report a miss. With ``SLVT_LIMIT_PCT=50`` the SLVT
case passed its check and the target failed (``check cases: 1 of 2 checks
failed on their bad inputs: FAIL``). A missing tech LEF for the layers case, and
a missing database for the clock case, were reported as misses, not as catches.

Weaknesses
----------

- The four-state check judges outputs only. With the reset of ``w2_valid``
  removed instead, its own line read ``xprop 0 unknown of 3187 output checks
  over 600 cycles: PASS``, because the unknown reaches no port. ``make
  check-xprop`` still failed, but only because an assertion in ``wcb_order``
  fired in the same run.
- The layers check read the ``NETS`` section alone. A clock or signal net
  written under ``SPECIALNETS`` with M7 wiring in a reserved stripe passed
  (``0 signal shapes in 29 reserved stripes, 3 on M7 over 1 routed nets:
  PASS``). The routed block has only ``VDD`` and ``VSS`` there. The check now
  reads special nets other than the supplies too, and a seventh case
  (``layers_m7_special.def``, a clock net on M7 in the first stripe) fails
  with ``m7_stripes 2 signal shapes in 29 reserved stripes, 5 on M7 over 2
  routed nets: FAIL``. On the routed block its line is unchanged. The supply
  straps on M7 are left to the floorplan check.
- Each case fails one rule of its check. The clock report's port-register
  limit (5% of the period, at least 30 ps) is fixed in the script, so no
  setting can make it fail, and it has not been seen to fail. The floorplan
  check's outline, macro, M7 strap and scan structure rules were not given bad
  inputs either.

Every case ran. The floorplan case uses the placed DEF, as ``make
floorplan-check`` does. ``make signoff-checks`` runs the same script on the
final DEF, which was checked only unchanged.
