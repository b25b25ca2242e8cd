Hand-off views 1.1
==================

The 1.0 hand-off had three faults. Its timing models were never compared with
the block's own timing, they kept five arcs from ``rst_n`` and ``presetn``
through the test-mode reset bypass, and the chain order that the integration
notes asked the pattern generator to follow was in no view. The clock figures
of the notes also mixed two kinds of skew.

We ran ``make handoff`` (branch ``wip-handoff``) on a copy of the routed build
of release 1.0, so synthesis, placement and routing were not redone. The
first run rebuilt the views and the GDS merge of both revisions in 5.4
minutes. The last run, after the final change to the scripts, took 104 s and
exited 0. Both revisions passed 52 of 52 read-back checks, and 5 of 5 bad
inputs were caught. ``make clock-report`` ran on the same build.


Views
-----

Each revision now has a timing model for each mode and corner
(``wcb_func_slow.lib``, ``wcb_func_fast.lib``, ``wcb_shift_slow.lib``,
``wcb_shift_fast.lib``) in place of ``wcb_slow.lib`` and ``wcb_fast.lib``.
Each is written in a session of its own with one corner, from the committed
constraints of its mode less ``set_driving_cell``. The functional models hold
``test_mode`` and ``scan_en`` at 0, so ``rst_n`` and ``presetn`` keep only a
setup arc into their own synchronizer and no arc to an output. The SPEF views
are extracted in a session of their own, and the models read them.

``wcb_scan_chains.txt`` lists the chains as the routed database has them:

.. code-block:: text

   scan wcb_scan_chains.txt: 16 chains, 13606 flops, 93 to 901 flops a chain, 0 links through an inverter, 14 chains inverting at scan_out

Both revisions give the same figures. The ECO's hold buffers on scan links
are buffers, so every link still inverts only at the flop's ``QN``.

The revisions are now a list in ``flow/handoff.mk``. One call of
``handoff_revision`` adds one, with its database, DEF, GDS, netlist, SPEF
and sign-off configuration. A trial line for ``eco2`` made every target of
that level, and make stopped only at the missing ``build/eco2/final.gds``.
The line was not kept.


Correlation
-----------

For each mode and corner, the router's static timer timed the revision's
routed database with its own SPEF (``build/flow/9_drt.spef``,
``build/eco/final.spef``) and the constraints that the model was written from,
with each data input at 0 and the clock uncertainty at 0. The read-back check
compares every arc and edge with the model. The first comparison showed the
models' clock-to-output short of flat timing by 5% late and long by 5% early,
which is the block's derate: the models keep those arcs nominal, as delays
that the top level derates. The check applies the constraints' 0.95 and 1.05
to them. The setup and hold arcs already hold the derates.

Worst difference of each interface and corner over both modes, in ps,
positive where the model is optimistic. The tolerance is 3 ps optimistic and
10 ps pessimistic.

=============  ======  ==============  ==============  ==============
interface      corner  setup           hold            clock-to-out
=============  ======  ==============  ==============  ==============
mesh_wr        slow    -0.14 / -0.14   +0.01 / +0.01   +0.67 / +0.73
mesh_wr        fast    -0.06 / -0.07   +0.00 / +0.00   +0.23 / +0.27
bisnp          slow    +0.00 / +0.01   +0.00 / +0.00   +0.44 / +0.44
bisnp          fast    +0.01 / +0.01   +0.00 / +0.00   +0.21 / +0.22
birsp          slow    -0.44 / -0.44   +0.00 / +0.00   +1.06 / +1.06
birsp          fast    -0.18 / -0.18   -0.00 / -0.00   +0.52 / +0.53
rwd            slow    +0.00 / +0.01   -0.00 / +0.00   +1.93 / +1.94
rwd            fast    -0.00 / +0.00   -0.00 / +0.00   +0.89 / +0.89
apb            slow    -0.97 / -0.97   -6.27 / -5.82   +1.32 / +1.32
apb            fast    -0.50 / -0.50   -3.48 / -3.36   +0.55 / +0.54
scan, test     slow    +0.01 / +0.00   +0.00 / +0.00   +1.10 / +1.08
scan, test     fast    +0.00 / +0.00   +0.00 / +0.00   +0.53 / +0.53
resets         slow    +0.00 / +0.01
resets         fast    +0.00 / +0.00
=============  ======  ==============  ==============  ==============

Each cell gives base / ECO. The scan and test ports have arcs only for
``scan_in`` and ``scan_out``, since ``scan_en`` and ``test_mode`` are held in
both modes. The resets are compared in the functional mode only, and have no
hold arc because their hold is false.

.. code-block:: text

   handoff correlation: func slow rwd: 2492 arcs, 0 on one side only, worst setup +0.00 ps (rwd_ready rise), hold +0.00 ps (rwd_ready rise), clock-to-output +1.94 ps (rwd_data[266] rise): PASS
   handoff correlation: func slow apb: 232 arcs, 0 on one side only, worst setup -0.97 ps (apb_enable rise), hold -5.82 ps (apb_enable rise), clock-to-output +1.32 ps (apb_rdata[19] rise): PASS
   handoff bypass: wcb_func_slow.lib: 0 arcs from rst_n or presetn to outputs, 0 to registers beyond their synchronizers (flat: rst_n to u_rst_sync.meta$_DFF_P_/D, presetn to u_prst_sync.meta$_DFF_P_/D): PASS

Setup and hold at the inputs agree to 0.01 ps except on APB and ``birsp_ready``.
The APB hold of the model on the rising edge is 6.3 ps above flat timing at
SS (``apb_enable`` at -39.05 ps against -45.31 ps into
``u_regs.ctrl_timeout[2]``), so the model asks more of the top level than the
block needs. The clock-to-output of the models runs 1 to 2 ps short of flat
timing after the derate, at 5 fF and at 2.88 fF alike. We did not find the
cause of either.


Clock figures
-------------

``make clock-report`` on this build printed:

.. code-block:: text

   clock corner registers      mean       min       max    skew port regs  port off macro lead
   clk   SS         13535     379.7     318.7     427.0   108.3      2911      47.2 15.6..61.1
   clk   FF         13535     199.8     176.7     223.2    46.5      2911      23.4 1.2..23.1
   pclk  SS            95      91.5      90.8      92.1     1.3        75       0.8         -
   pclk  FF            95      47.3      46.6      47.9     1.2        75       0.7         -

Its "skew" is the spread of the arrivals over all registers. The 73 ps and
377 ps of the notes are sign-off's clock skew between registers that a path
joins and its clock latency, from run 9 (``08_base_signoff_pass.rst``). No
sign-off report was in the build. The integration notes now give both, each
with its run.


Bad inputs
----------

Each case in ``tests/cases/`` failed with the line below, in the order
``handoff_setup_hold_swapped_func_slow_lib.sed``,
``handoff_reset_bypass_func_fast_lib.sed``,
``handoff_dropped_flop_scan_chains.sed``, ``handoff_m7_whole.lef`` and
``handoff_unmatched_port.sdc``:

.. code-block:: text

   handoff correlation: func slow bisnp: 232 arcs, 0 on one side only, worst setup -485.82 ps (bisnp_addr[43] fall), hold +485.82 ps (bisnp_addr[43] fall), clock-to-output -1.15 ps (bisnp_ready fall): FAIL
   handoff bypass: wcb_func_fast.lib: 1 arcs from rst_n or presetn to outputs, 2 to registers beyond their synchronizers (flat: rst_n to u_rst_sync.meta$_DFF_P_/D, presetn to u_prst_sync.meta$_DFF_P_/D): FAIL
   handoff scan: 15 of 16 chains follow the routed netlist from scan_in to scan_out, 2 faults: FAIL
   handoff lef: 29 M7 obstructions or pins over 29 reserved stripes: FAIL
   handoff timing: slow func: exit 0, 2 warnings or errors; timing parasitics: 0 loaded drivers without, 386 unloaded drivers without; timing clocks: clk pclk: FAIL

The first three are new. Each is a sed script applied to the base level's
view, with the line that it must fail with. The bypass case gave:

.. code-block:: text

   bypass arc rwd_valid from rst_n (combinational)
   bypass arc rst_n setup rise 288.1 ps to clk against -141.8 ps to u_rst_sync.meta$_DFF_P_/D

and the scan case:

.. code-block:: text

   scan chain 3 link 17 from _009872_ reaches u_drain.g_slot[0].data_q[220]$_DFF_P_ at polarity 0, where the view has u_drain.g_slot[1].data_q[220]$_DFF_P_ at polarity 1


What was not checked
--------------------

- The models were compared at sharp edges and the constraints' 5 fF load
  only, not over the rest of their tables.
- Flat timing and the models come from the same timer, so an error that both
  share is not seen. Sign-off's own timer was not run on the views.
- Combinational arcs other than from the resets are not compared. None were
  written.
- Capture in test mode has no model and no check.
- No top level read the views, and no pattern generator read the chain list.
- The old ``wcb_slow.lib`` and ``wcb_fast.lib`` stay in a build folder from
  1.0 until ``make clean``, since the manifest lists only the new views.
