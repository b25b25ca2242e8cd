Flow timer against sign-off
===========================

The ECO rounds time the routed layout in the place-and-route session. That
session extracts with the router's own extractor and the platform's
``rcx_patterns.rules``, loads SS and FF together, and reads the SDC before any
parasitics. Sign-off extracts the DEF afresh with OpenROAD, after setting cut
resistances on the technology, and times each mode and corner in a session of
its own with the SPEF read before the SDC and again after it. On the metal
revision of release 1.2 the round read the worst setup path at +21.0 ps, where
sign-off read +50.8 ps.

We compared the two timers endpoint by endpoint with ``make
timer-correlation`` (``checks/timer_correlation.tcl``). For sign-off's ten
worst setup endpoints at SS, its five worst hold endpoints at FF and its two
worst output ports of each side, the check gives the flow's slack on its own
SPEF, the flow's slack with sign-off's SPEF read in its place in the same
session, and sign-off's slack from the facts file of its session
(``timing/MODE/CORNER/sta.tsv``). It fails when sign-off's script, facts or
parasitics are missing, when the facts end early or lack a side, when
sign-off read another SDC or set another ``PERIOD``, and when an endpoint is
not in the layout. The bad input ``tests/cases/timer_correlation_endpoint.sed``
renames sign-off's worst endpoint, and ``make check-case-timer-correlation``
caught it::

   case timer-correlation caught: Error: timer_correlation.tcl, 195 sign-off endpoint u_order.gone_q/D is not in the layout

A facts file cut off at 5 MB and a missing sign-off folder also stopped it,
with ``sta.tsv ends early`` and ``no sign-off script``.

Runs
----

The layouts were copied from the project's build folder into the working
copy's ``build/``. The metal round's log there shows the figures of run 23
(+21.1 ps before, +21.0 ps after), and sign-off read +50.79 ps and +11.44 ps
on it, as in run 23. The fast layout is the one that the whole sign-off run
``fast-run27`` judged (ECO round at a hold margin of 10 ps). Its timing and
parasitics were copied to ``build/signoff/fast-run27``. Our own OpenROAD
extraction of that DEF equals its SPEF byte for byte.

======  ====================================================  =======================  =======
layout  sign-off run                                          output folder            time
======  ====================================================  =======================  =======
metal   ``signoff run signoff/wcb_metal.toml --only slack``   ``build/signoff/``       414 s
        ``--out build/signoff/metal-slack -j 4``              ``metal-slack``
ECO     ``signoff run signoff/wcb_eco.toml --only slack``     ``build/signoff/``       404 s
        ``--out build/signoff/eco-slack -j 4``                ``eco-slack``
fast    whole run of the level, ``--record``                  ``fast-run27``
======  ====================================================  =======================  =======

.. code-block:: text

   PASS  slack        36 of 36 items passed, 414 s
   figures: period_ns=1.111 setup_slack_ns=0.05079 hold_slack_ns=0.01144
   SIGNOFF PARTIAL wcb_metal (not signed off): 1 passed; not run: ...

The correlation of one layout takes about 10 s a mode:

.. code-block:: text

   make timer-correlation TIMER_SIGNOFF=build/signoff/metal-slack
   make timer-correlation TIMER_SIGNOFF=build/signoff/eco-slack TIMER_DB=build/eco/final.odb \
       TIMER_SPEF=build/eco/final.spef TIMER_MODES=func
   make timer-correlation TIMER_SIGNOFF=build/signoff/fast-run27 TIMER_DB=build/fast/final.odb \
       TIMER_SPEF=build/fast/final.spef TIMER_PERIOD=1000

The proposed reading below adds ``TIMER_SPEF=<sign-off folder>/parasitics/SS.spef
TIMER_SPEF_FIRST=1``. One-corner sessions add ``LATE_CORNERS=SS
TIMER_SETUP_CORNER=SS TIMER_HOLD_CORNER=SS`` (or FF).

Metal revision
--------------

Functional mode at 1.111 ns, slack in ps. "SO SPEF" is the flow's timer with
sign-off's parasitics in place of its own, and the gaps are against sign-off.

=========  ===================================  =====  =======  ========  =====  ========
side       endpoint                             flow   SO SPEF  sign-off  gap    SPEF gap
=========  ===================================  =====  =======  ========  =====  ========
setup, SS  ``u_snoop.ready_q/D``                +21.0  +50.7    +50.8     -29.8  -0.1
setup, SS  ``u_match.hit_q[43]/D``              +36.0  +54.0    +54.1     -18.2  -0.1
setup, SS  ``u_snoop.birsp_tag[10]/D``          +66.5  +67.8    +63.8     +2.7   +4.0
setup, SS  ``u_snoop.birsp_tag[11]/D``          +72.6  +71.7    +67.8     +4.9   +4.0
setup, SS  ``u_snoop.birsp_tag[5]/D``           +72.9  +73.2    +69.2     +3.7   +4.0
setup, SS  ``u_snoop.hit_wait_q[0]/D``          +59.2  +74.2    +70.1     -10.9  +4.0
setup, SS  ``u_drain.d0_word[0]/D``             +58.0  +70.6    +70.5     -12.5  +0.0
setup, SS  ``u_drain.d0_entry[0]/D``            +58.0  +70.6    +70.5     -12.5  +0.0
setup, SS  ``u_mesh_in.head_chunks_q[1]/D``     +56.9  +71.0    +71.2     -14.3  -0.3
setup, SS  ``u_mesh_in.head_chunks_q[3]/D``     +57.9  +71.4    +71.6     -13.8  -0.3
setup, SS  ``mesh_wr_ready`` (output)           +73.5  +80.0    +122.1    -48.6  -42.2
setup, SS  ``birsp_valid`` (output)             +90.5  +100.4   +142.4    -51.9  -42.0
hold, FF   ``u_regs.ctrl_timeout[1]/D``         +12.1  +11.8    +11.4     +0.7   +0.3
hold, FF   ``u_mesh_in.g_slot[1].data[24]/SI``  +13.3  +11.9    +11.9     +1.4   -0.0
hold, FF   ``u_mesh_in.g_slot[1].data[212]/D``  +12.5  +11.4    +12.2     +0.3   -0.8
hold, FF   ``u_mesh_in.head_line_q[35]/SI``     +12.9  +12.2    +12.2     +0.7   -0.0
hold, FF   ``u_mesh_in.g_slot[1].data[284]/D``  +11.7  +11.5    +12.3     -0.6   -0.8
hold, FF   ``apb_rdata[2]`` (output)            +50.1  +49.4    +53.3     -3.2   -3.9
hold, FF   ``apb_rdata[1]`` (output)            +50.8  +50.0    +53.9     -3.0   -3.9
=========  ===================================  =====  =======  ========  =====  ========

Register names are shortened (``u_snoop.ready_q$_SDFF_PP1_/D`` is
``u_snoop.ready_q/D``). For the two drain registers the flow's worst path starts
at ``u_match.closed_q[91]`` and sign-off's at ``closed_q[89]``. Every other
path starts where sign-off's does. The flow times the same endpoints as
sign-off (30,848 setup and 30,837 hold endpoints), so no register behind a
held clock gate is left untimed.

In shift mode the ten worst setup paths are the APB paths into
``u_regs.info_*`` with 4 ns of slack, 6.4 to 7.4 ps tighter in the flow and
0.8 to 1.1 ps tighter with sign-off's SPEF. Hold is as in the functional mode.

On the ECO revision (900 MHz), sign-off's worst path is an input-port path,
``birsp_ready`` to ``u_snoop.birsp_tag[10]`` at +65.7 ps, which the flow reads
at +66.0 ps. The flow's own worst is ``u_mesh_in.head_chunks_q[1]`` at +56.8
ps, where sign-off reads +71.1 ps. The 9 ps between the round's figure and
sign-off's was therefore a comparison of two different paths.

Causes
------

**Extraction.** With sign-off's SPEF in place of its own, the flow's timer
reads the worst path within 0.1 ps of sign-off, so the 29.8 ps there are the
extraction alone. The router's extractor gives more capacitance on the same
wires and rules:

=========================================  ==========  ==========
metal revision, 68,565 nets                flow        sign-off
=========================================  ==========  ==========
net capacitance, couplings grounded        142.45 pF   131.82 pF
of it to ground, coupled                   90.9, 51.6  55.8, 76.0
net resistance                             0.983       1
median ratio of a net's capacitance        1.17        1
nets under 0.5 fF, over 10 fF              1.21, 1.05  1
=========================================  ==========  ==========

A fit per net gives 1.047 times sign-off's capacitance plus 0.064 fF. On the
worst path every net is 1 to 11% heavier, and the data arrive 31.3 ps later
(1378.5 against 1347.2 ps over 13 stages) while the capture clock arrives
1.8 ps later. Clock nets carry 12.8% more. The gap therefore grows with the
share of wire in a path: 29.8 ps on the long control path, 12 to 14 ps on the
drain and mesh paths, and 4 to 6 ps on the fast layout's input paths. None of
the extractor's own settings closed it. A coupling threshold of 0.1 fF, a reach
of 10 tracks, a context of 5 layers, the legacy engine and the newest engine
version left the worst path at +21.0 ps, LEF resistances gave +20.4 ps, and
the three older engine versions gave +30.7 ps (6.7% more capacitance).

Sign-off sets the cut resistances of ``setRC.tcl`` (17.2 ohm on V1 to V3,
11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and V9) on the technology
before it extracts, because the technology LEF gives them none. Without them
OpenROAD's net resistance falls to 55% of sign-off's.

**Reference register of the input delays.** ``at_mean_arrival`` picks the
register nearest the mean clock arrival when the SDC is read. The flow reads
the SDC before any parasitics, so it picks ``u_match.closed_q[66]``, which
the extracted tree reaches at 373.9 ps against a mean of 377.4 ps at SS.
Sign-off picks ``u_match.age_q[530]`` at 377.4 ps. Inputs therefore count
from a clock 3.5 ps early, and the flow reads the ``birsp_ready`` paths 4.0
ps better than sign-off. At FF the same register is 1.5 ps early, which makes
input hold paths up to 0.8 ps worse. Reading the SPEF before the SDC removes
this. With both corners in one session a single register serves SS and FF,
which leaves 1.1 ps on those paths. With one corner a session it is 0.1 ps.

**Output ports.** The router's timer takes the reference register's clock on
the capture side of an output path: its early arrival for setup and its late
one for hold, with clock reconvergence credit. Sign-off takes it on the data
side, late for setup and early for hold, with no credit. For
``mesh_wr_ready`` the flow's required time uses 349.7 ps of latency plus 14.2
ps of credit and sign-off's uses 404.0 ps, a difference of 40.1 ps. The flow reads output
setup 40 to 44 ps pessimistic at SS (17 to 21 ps at FF) and output hold 3.4
to 5.4 ps pessimistic at FF (up to 10.8 ps at SS). We found no setting for
this. It errs on the safe side, and sign-off's worst output slack is +122 ps
(metal) and +136 ps (fast) for setup and +53 ps for hold.

**Found equal.** With sign-off's SPEF read first, the flow agrees within 0.1
ps on register paths, so derates, clock reconvergence (14.3 and 14.2 ps on the
worst path), propagated clocks, loads and driving cells are timed alike. The
macro paths agree as well: setup into
``u_store.g_bank[1].u_mask.u_macro/wdata_in[32]`` +425.2 against +425.1 ps,
hold into ``u_parity.u_macro/wmask_in[39]`` +16.88 against +16.97 ps. The
flow reads the SPEF after the SDC, so the set-load hazard that makes
sign-off read its SPEF twice does not arise.

Before and after
----------------

"Now" is the flow's timer as the ECO rounds use it. "Proposed" is the same
timer on sign-off's extraction, read before the SDC and again after, with both
corners loaded. Worst slack in ps, and the largest gap on register and
input-port paths among the listed ones.

=====================  ==========  ==========  ==========  ===================  ===================
layout, side           now         proposed    sign-off    gap now              gap proposed
=====================  ==========  ==========  ==========  ===================  ===================
metal, setup SS        +21.0       +50.7       +50.8       -29.8 to +4.9        -1.1 to +0.0
metal, hold FF         +11.7       +11.5       +11.4       -0.6 to +1.4         -0.1 to +0.0
metal, shift setup SS  +4022.7     +4029.9     +4030.2     -7.4 to -6.4         -0.5 to -0.3
fast, setup SS         +35.6       +38.3       +38.9       -3.3 to -1.4         -0.9 to -0.6
fast, hold FF          +11.2       +11.3       +11.3       -0.8 to +0.7         0.0
fast, shift setup SS   +4072.8     +4081.3     +4079.9     -7.4 to -6.8         +1.3 to +1.4
=====================  ==========  ==========  ==========  ===================  ===================

In one-corner sessions with the proposed reading, register and input paths
stay within 0.3 ps at SS on both layouts, apart from the fast layout's shift
paths (+1.2 to +1.3 ps, APB paths into ``u_regs``, not traced). At FF, setup
of ``u_mesh_in.head_chunks_q[7]`` on the metal layout reads 3.0 ps tighter,
because the flow's worst path there starts at ``mesh_wr_be[63]`` and
sign-off's at ``mesh_wr_valid`` (280 ps of slack). Output ports keep the gap
above in every reading.

Proposal for the fast level
---------------------------

These are the fast level's own settings. The released levels keep their
scripts, so their stamps and layouts stay as they are.

- Extract the routed layout with OpenROAD, as sign-off does: read the DEF
  (OpenROAD cannot read the router's database), set the cut resistances of
  ``setRC.tcl`` on the technology, ``define_process_corner -ext_model_index 0``,
  ``extract_parasitics`` with the platform's rules and ``write_spef``. On
  both layouts this gave sign-off's SPEF byte for byte in 49 s on four
  threads. It takes a script of its own (an OpenROAD script beside the flow,
  such as ``flow/extract.tcl``), and the tools README must then name OpenROAD
  for this step, in a commit of its own.
- Read that SPEF before the SDC and again after it. ``read_layout`` in
  ``flow/setup.tcl`` reads the SDC right after the database, and every level
  uses it. ``flow/setup.tcl`` is in every stamp, so the change goes into a new
  file (``flow/timing.tcl``) with a procedure that reads the database, the
  SPEF, the SDC and the SPEF again, and one that writes the DEF, runs the
  extraction and reads the result. Only the fast level names that file, in
  its own stamps.
- ``eco/eco_900.tcl`` is in the stamp of the released ECO revision, so the
  fast level's timing ECO takes a script of its own with the two procedures
  in place of ``read_layout`` and ``extract_and_read``. Keep both corners in
  that session, since repair needs them, and time the reported figures one
  corner a session.
- The fast clock report holds the fast layout's port-register means against
  the metal revision's. Both must come from the same extractor, so the metal
  layout is extracted the same way for it. The register mean moves from 379.9
  to 377.4 ps at SS and from 199.9 to 199.3 ps at FF between the two
  extractions.
- Margins. With the proposal the flow's timer is never more than 1.4 ps
  optimistic on register and input paths (1.4 ps on the fast layout's shift
  paths, 0.6 ps in the functional mode) and at most 1.1 ps pessimistic at SS.
  A setup margin of 2 ps therefore covers the timer, and
  ``FAST_ECO_SETUP_MARGIN`` can fall from 10 to 2 ps. ``FAST_ECO_HOLD_MARGIN`` stays at 8 ps, because it is kept for
  flat timing at the top, and the timer adds 0.1 ps at most. Output ports need
  no margin, since the flow reads them 40 ps (setup) and up to 5.4 ps (hold)
  pessimistic. Should an output path ever bind, it is judged by sign-off's
  figure, not by a negative margin.
- Acceptance. After the change, ``make timer-correlation`` on the fast layout
  with ``TIMER_LIMIT=5`` and ``TIMER_PORT_PATHS=0`` must pass.

Without the proposal, the flow's gap on the listed paths runs from 29.8 ps
pessimistic to 4.9 ps optimistic, so its setup margin must stay at 5 ps or
more, and repair spends up to 30 ps on paths with much wire.

Not checked
-----------

- The extraction and reading order were tried in the correlation check only.
  No fast layout was built or repaired with them, and no script of the
  proposal is written.
- The margins of the stages before routing (``FAST_SETUP_MARGIN`` at the
  clock tree, ``FAST_ROUTE_SETUP_MARGIN`` at global routing) rest on estimated
  wires and were not measured here.
- The 1.3 ps of the fast layout's shift paths and the 3.0 ps of the metal
  layout's FF setup path were not traced to their cause.
- The fast layout measured is the one of ``fast-run27``. The level has since
  moved to a hold margin of 8 ps, and its new layout was not correlated.
- Only sign-off's worst endpoints and worst outputs are compared. Paths that
  the flow alone finds worst show only in the summary rows.
