Release 1.0
===========

Release 1.0 is commit ``efe6336``. ``make release`` and then ``make handoff``
ran in a fresh clone of it, with an empty ``build/`` and an empty home
folder. Both exited 0.

==============================================  ===========  ==================================
step                                            time         result
==============================================  ===========  ==================================
synthesis, flow to GDS, ECO round, proofs       6.2 min      both netlists proved equal
sign-off, base, ``--release``                   26.2 min     SIGNOFF PASS, 29 passed
sign-off, ECO, ``--release``                    23.1 min     SIGNOFF PASS, 30 passed
project checks and their bad inputs             3.8 min      all passed, 7 of 7 cases caught
``make release`` in all                         3,563 s      exit 0
``make handoff``, both revisions                110 s        20 of 20 read-back checks each,
                                                             2 of 2 bad inputs caught
==============================================  ===========  ==================================

.. code-block:: text

   signoff run signoff/wcb.toml -j 8 --release
   PASS  slack        36 of 36 items passed, 380 s
   PASS  mutants      2 of 2 items passed, 1158 s
           note: survivor 94 (control): rtl/wcb_write_path.sv:63: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_write_path.w2_valid
   SIGNOFF PASS wcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/wcb_eco.toml -j 8 --release
   PASS  slack        36 of 36 items passed, 222 s
   PASS  mutants      2 of 2 items passed, 1089 s
   SIGNOFF PASS wcb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   check cases: 7 of 7 checks failed on their bad inputs: PASS
   floorplan check: 19 passed, 0 failed
   handoff build/handoff/base: 20 checks, 0 failed: PASS
   handoff build/handoff/eco: 20 checks, 0 failed: PASS
   handoff cases: 2 of 2 failed the read-back check

At a release the extra bench counts for nothing and nothing may be open. The
main bench now holds every run, so coverage and mutants are its own: 99.4% of
lines, 99.1% of branches, 30 of 30 mutants over the design and 19 of 20 in
control logic, in both configurations. ``tb/pending`` and ``signoff/pending``
are empty.

=========================  ==================  ===========  ===========
figure                     limit               base         ECO
=========================  ==================  ===========  ===========
period                     1.149 / 1.111 ns    1.149 ns     1.111 ns
setup slack                0                   +82.2 ps     +65.7 ps
hold slack                 0                   +7.1 ps      +11.4 ps
static drop, VDD / VSS     3%                  2.20 / 1.44  2.26 / 1.48
changed instances          under 3%            (base)       2.15%
power (estimate)                               151 mW       155 mW
die                        30,890 um2          30,620 um2   30,620 um2
=========================  ==================  ===========  ===========

The layout is the one of runs 9 and 11, figure for figure: the RTL changes
since then touch simulation-only code and the bench, and the ``record`` check
passed at both levels. The worst paths are those of run 11 (``birsp_ready`` to
``u_snoop.birsp_tag[10]`` for setup at both levels, the scan link into
``u_match.g_line[57].line[16]`` for the base's hold and ``apb_wdata[1]`` to
``u_regs.ctrl_timeout[1]`` for the ECO's).


Before and after the bench changes
----------------------------------

Two earlier release runs of the same kind came before this one, both from a
fresh clone. Both passed. The commits between them changed the bench, the
layers check and its cases, and the hand-off target, and not the layout.

=====  ===========  ========  ==========================================
run    commit       time      mutants, ECO configuration
=====  ===========  ========  ==========================================
13     ``66cc2bc``  3,026 s   29 of 30, survivor 16 (owed mask bit 5)
14     ``040c204``  3,210 s   29 of 30, survivor 16 (owed mask bit 5)
15     ``efe6336``  3,563 s   30 of 30
=====  ===========  ========  ==========================================

The ECO configuration draws another mutant set than the base. Its mutant 16
flips bit 5 of the owed mask of entry 50 while the mask is held. No run had six
snoop hits outstanding, so hit slot 5 was never taken. The ``hit_slots`` case
fills slots 0 to 6 with RwD held and sweeps each slot over all 96 entries. On
a copy of the RTL with the mutant it stops with ``BIRsp tag 0x1f5 before its
lines left``, and the release run catches it.


Hand-off views
--------------

``make handoff`` wrote ten views a revision under ``build/handoff/base/`` and
``build/handoff/eco/``, listed with their sizes and sha256 in each folder's
``MANIFEST``. Sizes of the ECO revision:

=================  ============  =====================================================
view               bytes         contents
=================  ============  =====================================================
``wcb.gds``        109,605,558   merged layout
``wcb.lef``        232,160       abstract, M7 open over 29 stripes, M8 over 13 straps
``wcb.v``          8,571,598     netlist without taps, fill and decap
``wcb_lvs.v``      16,645,130    netlist with every cell and the supplies
``wcb_slow.lib``   3,779,252     timing model, SS, 1.111 ns
``wcb_fast.lib``   3,908,897     timing model, FF
``wcb_slow.spef``  117,649,984   parasitics, slow corner
``wcb_fast.spef``  117,650,022   parasitics, fast corner
``wcb_func.sdc``   626,269       functional constraints as values
``wcb_shift.sdc``  627,946       shift constraints as values
=================  ============  =====================================================

The kit has one set of extraction rules, so both SPEF files come from the same
extraction. Views are not committed.


What was not run
----------------

``make model`` runs outside the release. Both models passed (39 s and 223 s)
on commit ``373cc21``, whose models are those of the release. Timing of the hand-off
models against the block's own sign-off was not compared, and no top level
read the views beyond the read-back check.
