Warpath-WCB design review
=========================

The plan was reviewed twice against the requirements before design work. Each
review took only the requirements and the plan, worked concrete cases through
it step by step and recomputed its budgets. The first review reported ten
findings and the second six cases. Each was fixed in the plan and in the
specification, except finding 1.10, for which the reason is given. The last
column names the testbench run (``+test=NAME``) or the run record that covers
each row.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1.1
     - One snoop a cycle. Snoops 0 to 4 hit and every later one misses. The
       hit responses are ready at edges 6 to 10 and compete with the misses
       for one BIRsp register a cycle, so misses answer in 5 or 6 cycles
       (limit 4) or the hit responses starve.
     - high
     - Misses take the BIRsp register first. ``bisnp_ready`` drops for one
       cycle when misses have passed a ready hit response 8 times, or when
       fewer than 4 hit slots are free.
     - ``test=pacing`` (hit burst, then misses: miss latency at most 4, a
       BIRsp for each tag)
   * - 1.2
     - Entries were freed only after leaving a closure FIFO that moved only
       while the priority queue was empty. With every line snooped two cycles
       after its write, no entry is freed and writes stop after about 128.
     - high
     - An entry is freed at its RwD handshake. The FIFO is replaced by a
       closed vector with a rotating priority encoder, which also takes a
       flush or timeout that closes many entries at once.
     - ``test=pacing`` (full-line stream, each line snooped two cycles later),
       pipeline model
   * - 1.3
     - One hitting snoop a cycle. A write that finds its line closed promotes
       that entry into the same queue, and every later hit starts draining at
       k+6, or k+7 after a second promotion.
     - high
     - Hits drain first, then promoted entries, then closed ones, each vector
       with its own encoder. Drain pacing drops ``bisnp_ready`` for one cycle
       after hits have passed a waiting entry 8 times.
     - ``test=pacing`` (hits every cycle with promoting writes: ``rwd_valid``
       within 6)
   * - 1.4
     - Long timeout, one 32-byte write a cycle to new lines. After 128 writes
       every entry is open, and each further write waits about six cycles for
       a drain that starts only when it arrives.
     - high
     - While fewer than eight entries are free, the oldest open entry is
       closed every cycle.
     - ``test=pacing`` (partial writes to distinct lines: one write a cycle
       after warm-up)
   * - 1.5
     - Entry E has its RwD handshake at edge 7. A snoop searched between edges
       6 and 7 sees E draining and sets its owed flag at 7, after the drain
       has checked it. E is freed and no BIRsp is ever sent.
     - high
     - The handshake and the snoop search are resolved in one match-array
       update. An entry in its handshake cycle is no hit, so such a snoop is
       answered as a miss.
     - ``test=ordering`` (snoop one cycle before, at and after a handshake),
       pipeline model
   * - 1.6
     - Two 32-byte writes fill line L. The written mask lives only in the
       mask macro, whose read port serves the drain, so W1 cannot see that L
       is full. A 64-bit mask per entry would add 8,192 flops.
     - high
     - Eight chunk-full bits per entry close a line filled in whole chunks.
       Lines written in smaller pieces close by timeout or for space. The
       owed tag moves to the hit tracker. Flops re-derived.
     - ``test=fill``, first synthesis run record (flop count)
   * - 1.7
     - ``rst_n`` falls between edges. The ready flops change only at the next
       edge, so a snoop completes its handshake while the snoop register is
       cleared and is never answered. A gated RwD queue keeps its valid bits
       through reset and replays an old line.
     - medium
     - The synchronized reset masks all handshake outputs at once and is
       ORed into all clock-gate enables.
     - ``test=reset_core``, ``test=reset_apb``, four-state simulation after
       reset
   * - 1.8
     - Parity errors on consecutive cycles flip an error toggle twice within
       one ``pclk`` period, so none is logged. A core reset alone after an odd
       number of events logs a phantom error.
     - medium
     - Sticky flags and a first-error record in the ``clk`` domain, frozen
       until acknowledged over a four-phase handshake that is idle after
       either reset, with an OVERFLOW flag.
     - ``test=regs``, ``test=reset_core``
   * - 1.9
     - A longer timeout is programmed. A core reset alone returns the core's
       copy to the default while ``CTRL`` still reads the programmed value. An
       APB reset alone resets ``CTRL`` while the core keeps the old value.
     - medium
     - The configuration is sent to the core again after either reset, and
       the core does not act on the timeout until it arrives.
     - ``test=reset_core``, ``test=reset_apb``
   * - 1.10
     - The ECO limits only include the base limits, whose ``clk`` period is
       1.1494 ns, so nothing holds the ECO revision to 900 MHz. The cells
       limit of 100,000 is twice the estimate.
     - high
     - None to the lock, which holds the base limits of the specification. The
       900 MHz period and the ECO's other targets are the ECO configuration's
       own goals. The cells limit is a ceiling, because synthesis settings
       alone move the count by half, and ``ENTRIES`` brings the count near
       50,000.
     - ECO sign-off run record (``period_ns`` 1.111 and its goal), first
       synthesis run record (count and ``ENTRIES``)
   * - 2.1
     - A 32-byte write allocates an entry whose other bytes hold an older
       line's data or never-written macro contents. The drain checked parity
       on all 64 bytes, so a good partial line left poisoned and logged an
       error.
     - high
     - A parity error counts only for a byte whose mask bit is set.
       ``rwd_poison`` is the OR over written bytes.
     - ``test=regs`` (partial line after random memory contents)
   * - 2.2
     - A write to line L waits in the mesh skid buffer because L's entry is
       being read. A snoop to L hits only the reading entry and is answered
       after its handshake. The write then leaves after the BIRsp, though it
       was accepted before the snoop.
     - high
     - S1 also compares both mesh skid slots. A matching write is owed, its
       entry closes as a hit when it passes W1, and the BIRsp waits for it.
     - ``test=ordering``
   * - 2.3
     - No minimum reset length was given. A core reset of two ``clk`` cycles
       ends before the ``pclk`` side can sample it, so the configuration is not
       sent again and the core runs on the default.
     - medium
     - Both resets are synchronized at assertion and release in their own
       domain, and each must last 8 ``pclk`` periods (80 ns), which covers both
       synchronizers, the pipelines and the crossing handshakes.
     - ``test=reset_min``, ``test=reset_core``, ``test=reset_apb``
   * - 2.4
     - A BISnpInvBlk for a 256-byte block is compared as one line. Lines 1 to
       3 of the block stay buffered after the BIRspIBlk, so the device's data
       goes stale.
     - high
     - Block snoops search once with address bits 7:6 masked, owe up to four
       entries and the waiting writes, and get one BIRspIBlk after all leave.
       Reserved encodings take the widest form and are logged.
     - ``test=ordering``, ``test=random +seed=2``
   * - 2.5
     - RwD stalls for 20 cycles with closed entries waiting and no hits. The
       eight-cycle wait rule drops ``bisnp_ready`` every eight cycles though
       snoops do not hold the drain, and missing snoops lose one cycle in nine.
     - medium
     - Drain pacing counts only cycles in which a hit took the drain while a
       promoted or closed entry was waiting.
     - ``test=pacing`` (RwD stall, then misses)
   * - 2.6
     - Snoops A and B to line L in consecutive cycles while L's entry is
       closed. B waits in S1 until A's BIRsp has been sent, and every later
       snoop waits behind it, so misses answer after 8 cycles or more
       (limit 4).
     - high
     - The second snoop takes its own response slot, owed on the same entry,
       and does not wait.
     - ``test=ordering``

Hit-slot reserve of release 1.1
-------------------------------

The change of the hit-slot reserve from 4 to 3 was reviewed before its RTL
change, twice and independently. Each review took only the requirements, the
changed sections of both specifications and their difference, and worked six
cases through them edge by edge: a hit every cycle with RwD ready and with RwD
held, block snoops that hit four entries and both skid slots, a core reset in
the middle of a hit stream, a hit arriving with exactly three slots free, and
the miss queue's own reserve. Both checked the reserve with cycle models of
their own, written from the documents. Neither found a slot or queue overflow
at a reserve of 3, and both showed one at 2 (the ninth hit of a stream with RwD
held finds all eight slots taken). The rate of 8 hits in 11 cycles at 3 and 7
in 11 at 4 was reproduced for the case that the specification states. The
findings below are those that a failing case showed. Findings 3.1 and 3.5 were
reported by both reviews.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 3.1
     - Reserve 3, a hit every cycle on open entries, RwD and BIRsp ready, and a
       closed line selectable throughout. Each burst is eight hits long, which
       is the drain pacing limit, so the counter reaches 8 in every burst and
       drops ``bisnp_ready`` in the first cycle that the reserve would let a
       snoop in. The stream runs at 8 hits in 12 cycles (0.667), not 8 in 11.
       At reserve 4 bursts are seven long and the counter never fires.
     - medium
     - The rate is stated for both cases, 8 in 11 with no other line queued
       and 8 in 12 with a closed line waiting. The pacing limit stays at 8,
       because 9 needs a fourth counter bit, a new register, which the ECO
       keeps out.
     - ``test=pacing`` (hit stream, no other line queued),
       ``test=pacing_hold`` (closed line waiting)
   * - 3.2
     - A miss every cycle, one hit, and ``birsp_ready`` high at every second
       edge (also every third or fourth). The BIRsp register loads only at
       those edges and misses go first. The miss queue empties only after
       such an edge and refills before the next one, so it is never empty at
       a load. The response counter's one-cycle pause removes one snoop but
       the gap again ends before a load, and the hit is never loaded (3,000
       edges in the review's model). The fault is in release 1.0 too.
     - medium
     - Release 1.1 takes the parameter ``PACE_HOLD``: from the seventh miss
       loaded over a ready hit, ``bisnp_ready`` stays low until a hit
       response is loaded, so the queue drains and the hit goes next. The
       revisions of release 1.0 keep the one-cycle pause, since their netlist
       is frozen, and the fault stays listed for them.
     - ``test=pacing_hold`` (1.1 values; skipped with a note at the 1.0
       values, where it starves)
   * - 3.3
     - RwD held and hits spaced two or three cycles apart. The port stops
       after seven or six hits at reserve 3 (six or five at 4), not after
       eight (seven), because the two snoops on their way no longer arrive
       back to back.
     - low
     - The specification states the stop as a count of slots in use (9 - R),
       reached at eight slots only by back-to-back hits.
     - ``test=hit_slots`` (back to back), ``test=pacing_hold`` (spaced)
   * - 3.4
     - ``HIT_RESERVE`` of 2 overflows the slots with RwD held (see above). At
       9 or more the free count never reaches the reserve, and the snoop port
       stops after the first snoop out of reset.
     - low
     - The specification gives the legal range, 3 to 8. From release 1.2 the
       patched RTL stops elaboration outside it (and for a drain pacing limit
       outside 1 to 16). The revisions of release 1.1 keep their RTL as
       released, without the check.
     - ``make check-eco-parameters`` (legal ends elaborate, four illegal
       settings in the case file stop)
   * - 3.5
     - Text. The free count F was called the count of valid slots, the two
       snoops in flight were said to arrive after the ready falls, edge 7 was
       given as the earliest load without saying that a hit on an entry
       already being read frees its slot sooner, the default of
       ``HIT_RESERVE`` without the macro and the case where ``bisnp_ready``
       is 1 were not given, and the text did not say how the 1.1 revision is
       built and what its netlist is proved equal to.
     - low
     - Each sentence was corrected in the specification and the interface
       specification.
     - not applicable


Spare cells and drain pacing of release 1.2
-------------------------------------------

The plan for release 1.2 (spare cells in the 1.1 layout, then a metal-only ECO
that raises the drain pacing limit from 8 to 9) was reviewed against the
requirements and the whole plan before any change. The plan was corrected for
each of the five findings below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 4.1
     - The 3-bit drain pacing count restarts after a drop only by rolling
       over from 7 to 0. Widened to four bits for a limit of 9, the ninth
       starve event drops the ready and leaves the count at 9, so the next
       drop needs 16 more events. Drops come at 9, 25 and 41 instead of 9, 18
       and 27.
     - high
     - The counter restarts explicitly when the drop fires. The patch then
       changes the cones of all four counter bits and ``pace_drop``.
     - ``test=drain_pacing`` at the 1.2 values (drops nine events apart) and
       on the 1.2 RTL at the 1.1 values (eight apart), which fails on a copy
       without the restart; ``make equivalence-metal`` and
       ``equivalence-synth-metal`` (the ``wcb_metal`` netlist against the 1.2
       synthesis, and that against the 1.2 RTL)
   * - 4.2
     - The layout proof refuses registers whose outputs drive nothing, and
       the spare flops are such registers. In ``wcb_metal`` the new counter
       bit sits in a flop with a spare's name, so pairing by name leaves one
       register unpaired on each side, and the search for changed registers
       takes only registers present in both syntheses.
     - medium
     - The proofs of both new levels accept unread spare flops with a written
       reason, the ``wcb_metal`` proof pairs the used spare flop with the new
       register by a stated map, and the added register is named to the
       patch script.
     - ``make equivalence-spare`` and ``make equivalence-metal``, with the
       bad inputs ``make check-case-equivalence-spare`` (a spare flop that
       feeds a register) and ``make check-metal-map-case`` (a wrong map)
   * - 4.3
     - The scan check reads the base's chain list and derives each chain's
       inversion from its flop count. The chain that takes the spare flop
       shifts one more cycle with the opposite inversion, and a single spare
       inverter used for hold would flip it again.
     - medium
     - The level's chain list is written from its own database, and scan
       links take only buffers or inverter pairs.
     - ``make check-scan`` on the ``wcb_metal`` layout with its own chain
       list (16 of 16 chains shift, 13,607 flops), and the chain view read
       back by ``make handoff``
   * - 4.4
     - The mixed hit-stream case expected 8 in 12 whenever the reserve is 3,
       while the 1.2 revision should measure 8 in 11, and the interface
       specification still named 8 as the pacing limit.
     - medium
     - The bench takes the pacing limit as it takes the reserve, ``wcb_metal``
       carries goals of at least 0.72 on both hit-stream figures, and the
       interface tables gained the 1.2 rows.
     - the ``wcb_metal`` sign-off bench, both figures at 0.727
   * - 4.5
     - Release 1.1 edited ``rtl/`` and ``tb/`` in place, and nothing compared
       the netlists of ``wcb``, ``wcb_eco`` and ``wcb_eco2`` with the released
       ones, so a further edit there could change them unseen.
     - low
     - ``rtl/`` and ``tb/`` are back at the 1.0 text, the 1.1 and 1.2 changes
       are patches in ``eco/`` applied to copies, and make compares each
       synthesized netlist with the hash recorded at its release.
     - ``make check-netlists``, run by ``make signoff``

The change itself was then reviewed once more, by a review that took the
requirements, the changed sections of both specifications and the RTL patch.
It worked six cases edge by edge on the documents and on a directed bench of
its own on the 1.2 RTL: a hit stream with a closed line waiting at limits 8
and 9, RwD held and released, a run of more than 18 starve events, a core
reset in the middle of a burst, both pacing counters at their limits in one
cycle, and the bound on hit drains ahead of a waiting closed line. The rates
(8 in 12 at 8 and 8 in 11 at 9), the drop spacing, the restart, the reset and
the parameter ranges were found sound. It reported four findings.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 4.6
     - Drain pacing drops only ``bisnp_ready`` and never acts on D0, so once a
       hit is queued at every select the drop changes nothing for a waiting
       closed line. Block snoops that each owe four fresh lines, with RwD
       ready, kept 13 to 22 hit lines queued: drops came nine events apart
       and the closed line waited behind 375 hit drains, the whole window.
       Line snoops with ``rwd_ready`` high one cycle in five to twelve did
       the same (279 to 116 in a row, no closed select). The runs were at a
       reserve of 3, and the mechanism is the same in every release.
     - high
     - None in release 1.2. The fix makes the limit act on D0 (at the limit,
       D0 takes the promoted or closed vector), which changes the cones of
       every register behind the select and is beyond a metal-only change on
       spare cells. The specification now states the bound only where it
       holds (line snoops with RwD ready, 11 - R) and says that none holds
       otherwise. Listed open for an all-layer revision.
     - not covered (the bench asserts the bound only in the stated case)
   * - 4.7
     - Line snoops with ``rwd_ready`` high one cycle in four. At a limit of 8
       the drops every 32 cycles drift against the 12-cycle pattern and
       sometimes land in a cycle where the ready would be high, so closed
       lines took the drain (longest run 16). At 9 the drops come every 36
       cycles and always land where the slot reserve already holds the ready
       low: 349 hit drains in a row and no closed select.
     - medium
     - None. It is a case of 4.6, and the wait at 8 was bounded only by the
       phase of the drop. Listed with 4.6.
     - not covered
   * - 4.8
     - The interface specification still named 8 as the pacing limit and had
       no 1.2 rows, so a bench written from it would expect 8 in 12 at
       ``wcb_metal``. The specification's bench section built no
       configuration with ``WCB_PACE_LIMIT``.
     - medium
     - The interface tables give the rule and the rates per release, and the
       bench builds the 1.2 configuration (see the specification, Testbench).
     - ``make sim`` at the 1.2 values, the ``wcb_metal`` sign-off bench
   * - 4.9
     - Text. Without the restart the count would not stay at 9 but run on to
       15 and wrap. At a limit of 9 the pacing costs one snoop cycle in ten,
       not nine. The rate table and the parameter table put ``wcb_spare`` in
       different releases.
     - low
     - Each sentence was corrected.
     - not applicable



Speed grade of release 2.0
--------------------------

The plan for release 2.0 (the 1.2 function at 1 GHz as a new all-layer layout
that drops in for the 900 MHz block) was reviewed once against the
requirements and the whole plan, before any layout work. The plan was
corrected for each of the six findings below. Each row names the check that
covers it and the run in which it was seen to work.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 5.1
     - The frozen items named ports, pins, outline and the M8 straps, and let
       the M1 to M7 grid change. A denser M7 strap pattern for a higher drop,
       laid from a new offset, moves every reserved stripe. The block's layer
       check tests against the moved stripes and passes, and the mesh links
       that the top level routes on the old stripes short. A LEF comparison
       that accepts a difference with a recorded reason would be waived on
       every run, since antenna figures always change.
     - high
     - The stripes keep their track offset and pitch. The hand-off LEF of
       ``fast`` must equal that of ``metal`` in SIZE, PIN geometry and OBS,
       and only antenna figures may differ.
     - ``make handoff``, comparing the ``fast`` and ``metal`` LEF abstracts
       (equal on the layout of run 28), with a bad input (an M7 obstruction
       between reserved stripes moved by one track) that the comparison
       rejects
   * - 5.2
     - Nothing held the clock insertion delay. Port budgets count from the
       mean clock arrival at the port registers, so a new tree that moves it
       by +25 ps takes 25 ps from the device's 400.5 ps on RwD and 25 ps of
       hold from every input with a minimum delay of 0. The block's own
       sign-off passes either way.
     - medium
     - The mean insertion delay at the port registers stays within 10 ps of
       ``wcb_metal``'s at SS and FF, printed by the clock report. The macros'
       clock lead changes only by moving the macro taps.
     - ``make fast-clock-report`` on the ``wcb_fast`` and ``wcb_metal``
       layouts (run 28: +1.0 ps at SS, +0.6 ps at FF), with both means in the
       integration notes and a bad input (a reference 25 ps later) that the
       report rejects
   * - 5.3
     - Timing patches had to keep the 1.2 behaviour cycle for cycle, but
       nothing proved it. Drain order between lines is free, so a faster
       arbiter that grants another closed line passes the locked bench and
       clears the hit-stream goal while RwD order differs from 1.2. Sign-off
       compares the netlist only with the patched RTL.
     - medium
     - A timing patch adds, removes or retimes no register, and each patched
       copy is proven equal to the 1.2 RTL register by register before it
       lands. New bench files may sit beside the locked ones.
     - ``make check-rtl-2-0``, the register-by-register proof of each patched
       copy against the 1.2 RTL (no timing patch was needed, so it proves
       nothing yet), with a bad input (the closed-line search starting at its
       last pick) that the proof finds different while it passes the bench
   * - 5.4
     - A fix for the flow timer's 30 ps gap (layer RC, derates, repair
       margins) in settings that every level shares rebuilds the base layout
       with other cells, and the ECO scripts then run on databases that were
       never signed off. The netlist hashes still match, since synthesis is
       untouched.
     - medium
     - Settings changed for the speed grade are the fast level's own. Make
       checks each released level's routed DEF against its release, beside
       the netlist hashes.
     - ``make check-defs`` beside ``make check-netlists`` in ``make
       signoff``, with a bad input (one register moved by a site); the hashes
       of the five 1.2 layouts were taken from a build of the release 1.2
       inputs (the fast and 2.1 layouts', with their netlists, joined after
       releases 2.0 and 2.1, from the clean build of run 41) and held through
       every rebuild of this work, and held in the clean-checkout runs 32,
       34 and 36 and in release run 37, which exited 0
   * - 5.5
     - The 1.2 recipe packs the grid closer over the control logic, found by
       a query of placed instances. At floorplan time those have no places,
       and the 1.2 coordinates put the dense clusters where ``wcb_eco2`` had
       that logic, not where the fast layout keeps the snoop loop.
     - low
     - Spares are inserted after global placement as FIXED dont_touch cells,
       and every other cell is legalized around them before the clock tree.
     - the farthest distance from a cell to a spare cluster over control
       logic and over the data path on the ``wcb_fast`` layout (33.7 and
       36.8 um, specification, Release 2.0)
   * - 5.6
     - 40.05% of 1.000 ns is 400.5 ps, not 400 ps, and 49.95% is 499.5 ps,
       not 500 ps. Budgets rounded from the shares give the block the
       neighbour's half picosecond.
     - low
     - The budgets are 499.5, 400.5, 400.5 and 450.0 ps, computed by the SDC
       from the period.
     - the ``sdc`` item of the ``wcb_fast`` sign-off (runs 27 and 28)

The review found the plan right on the following: the 34.5 ps setup
uncertainty against the 30 ps that the requirements ask for, the BIRsp input
path (+4.5 ps at 1.000 ns with the 1.111 ns netlist) and the ``owed_q`` to
``ready_q`` path (-60 ps), the macro read path (at least 69 ps left), APB and
scan shift at 5 ns, the throughput (64 GB/s) and the hit stream (8 in 11,
0.727), the functional cycles, modes and resets, and the area in the fixed
outline. IR drop could not be shown to exceed 3%, although the first estimate
scaled the macros' fixed 30 mW with the clock and left out the SLVT leakage.


Faults mended in release 2.1
----------------------------

Three faults were found in the released RTL after release 2.0, by working
cases against the interface and the crossing rules. Release 2.1 mends all
three in one RTL patch on 1.2, laid out anew at 900 MHz (``wcb_fix``) and at
1 GHz (``wcb_fix_fast``). Each fault has a case in the fault bench
(``tb/wcb_fault_tb.sv``, ``make sim-faults``) that fails on the releases that
carry it and passes on 2.1.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 6.1
     - A ready hit response can wait for as long as newer hits come. New hits
       take the lowest free slot and the BIRsp register takes the lowest
       ready slot, so a hit that keeps getting a lower slot than a ready one
       wins every hit load. Response pacing forces some hit to be loaded,
       not the one that waits, and the reserve model's bound restarts at
       every hit load. Every release up to 2.0 has it.
     - high
     - Ready hit responses are loaded in turn, from the slot above the one
       loaded last (``hit_above_q``).
     - ``test=hit_starve`` of the fault bench (fails on 1.0 and 1.2) and the
       turn model (``make model``), which bounds each response's wait
   * - 6.2
     - Release 1.0 keeps its response pacing fault: with a miss every cycle
       and ``birsp_ready`` high one edge in 2, 3 or 4, a ready hit response is
       never loaded. The integration notes gave the 1.0 base for 870 MHz
       parts.
     - high
     - Release 1.1 mended it with the pacing hold. The integration notes
       give release 2.1 for every clock, and the 1.0 revisions stay listed
       with the fault.
     - ``test=pace_pause`` of the fault bench (fails on 1.0 only)
   * - 6.3
     - A core reset clears ``err_req``, ``tx_flags`` and ``tx_rec`` at its
       first edge while the ``pclk`` side can still take the request until
       its own copy of the reset rises two or three ``pclk`` edges later.
       Each bit is then taken old, new or metastable, so PARITY can be set
       without its record or an ``ERR_FLAGS`` flop can go metastable.
     - medium
     - ``tx_flags`` and ``tx_rec`` have no reset and load only when a
       transfer starts outside reset. The interface's reset table states
       that a transfer taken before the APB side sees the reset arrives
       whole.
     - ``test=error_reset`` of the fault bench: an assertion that the
       offered data holds while the request is seen on either side, with the
       core reset at each of 68 offsets of a transfer (fails on 1.0 and 1.2)
