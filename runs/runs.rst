Runs
====

One row per run that decided something. Slack figures are in ps at the SS corner with the grade's
late derate (1.09 up to release-1, 1.092 from syn-4) unless the row says otherwise. Figures through the queue macros rest on their typical-only
Liberty and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - GR overflow
     - DRC
     - Area
     - Record
   * - syn-1, WIN_ROWS 4
     - 0983239
     - synthesis
     - -11.9 (estimate)
     - -14.9
     - n/a
     - n/a
     - n/a
     - 19,127 cells
     - sizing.rst
   * - syn-2, WIN_ROWS 8
     - 0983239 with WIN_ROWS 8
     - synthesis
     - -14.4 (estimate)
     - -43.6
     - n/a
     - n/a
     - n/a
     - 22,450 cells
     - sizing.rst
   * - syn-3, final synthesis
     - e7d7bc7
     - synthesis
     - +2.3 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 24,969 cells, 4,991 flip-flops
     - sizing.rst
   * - flow-1
     - 89566f6
     - GDS
     - 0 (placed +59.9, final +14.7)
     - 0
     - +6.0 (flow's own report)
     - 58
     - 0 router markers
     - 36,144 placed cells, 61.1% utilization
     - signoff-1.rst
   * - signoff-1
     - c30a7d7
     - whole sign-off
     - +27.0
     - 0
     - +4.5 (FF)
     - n/a
     - 24,880 deck markers
     - die 141.0 x 90.7 um
     - signoff-1.rst
   * - flow-2
     - 682a9fc
     - GDS and ECO
     - 0 (placed -18.3, final +20.6)
     - 0 (placed -19.1)
     - +6.2 at FF (flow's own report)
     - 31
     - 0 router markers
     - 35,702 placed cells, 60.8% utilization
     - signoff-2.rst
   * - signoff-2
     - 682a9fc
     - whole sign-off
     - +26.8
     - 0
     - +6.3 (FF)
     - n/a
     - 0 deck markers
     - die 141.0 x 90.7 um
     - signoff-2.rst
   * - release-1
     - ba9ff48
     - ``make signoff`` from a clean checkout: synthesis, layout, ECO, views, own checks, whole
       sign-off
     - +26.8
     - 0
     - +6.3 (FF)
     - 31
     - 0 deck markers
     - 35,702 placed cells, 60.8% utilization
     - release-1.rst
   * - syn-4, product grade
     - 245bb8a
     - synthesis
     - +12.7 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 24,301 cells, 4,991 flip-flops
     - signoff-3.rst
   * - flow-3, 1.6:1 outline
     - 10a8344
     - GDS and ECO
     - 0 (placed -41.7, global route +12.7, final +12.6)
     - 0 (placed -52.1)
     - +7.1 at FF (flow's own report)
     - 7 edges over the adjusted capacity, none short
     - 0 router markers
     - die 142.5 x 89.1 um, 1.5994:1, 52.0% at the start
     - signoff-3.rst
   * - signoff-3a
     - layout of flow-3
     - whole sign-off
     - +24.6
     - 0
     - +6.4 (FF)
     - n/a
     - 0 deck markers
     - own skew check failed, 87.3 ps
     - signoff-3.rst
   * - flow-4, tree bounded at 40 ps
     - 3c36b26
     - GDS and ECO, from the clock tree
     - 0 (final +29.7)
     - 0
     - +6.9 at FF (flow's own report)
     - as flow-3
     - 0 router markers
     - 35,070 placed cells, 61.0% utilization
     - signoff-3.rst
   * - signoff-3
     - 7917ef5, layout of flow-4
     - ``make signoff`` with ``--record``
     - +32.9
     - 0
     - +6.9 (FF)
     - n/a
     - 0 deck markers
     - skew 67.8 ps, insertion 273.9 ps
     - signoff-3.rst
   * - release-1.0
     - 44afeca
     - ``make signoff`` from a clean checkout, ``--release`` on the same build, ``make handoff``
       and ``make model-check``
     - +32.9
     - 0
     - +6.9 (FF)
     - as flow-3
     - 0 deck markers
     - layout equal to signoff-3, file for file
     - release-1.0.rst
   * - classes-1.0, cells added by the layout
     - layout of release-1.0 (44afeca), script at this record's commit
     - ``make cell-classes`` on the ECO layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 10,769 cells and 983.4 um2 over synthesis: rebuffers 62.1%, hold buffers 19.7%, clock tree
       8.3%
     - cells-1.0.rst
   * - syn-5, equal register bits removed
     - b440333
     - synthesis
     - -29.1 (estimate, before repair)
     - -63.9
     - n/a
     - n/a
     - n/a
     - 24,100 cells, 4,904 flip-flops, 3,782.2 um2 at scan size
     - equal-registers.rst
   * - flow-5 to flow-11, recovery trials
     - c45472d's scripts in steps, 1.0 netlist, 4 threads
     - ECO
     - +15.0 to +41.7
     - 0
     - +5.1 to +11.3
     - n/a
     - 0 router markers
     - 4,789 to 4,499 um2 of cells
     - recovery-1.1.rst
   * - flow-12
     - c45472d, 1.1 netlist (syn-5)
     - ECO
     - +21.2
     - 0
     - +5.4 at FF (flow's own report)
     - n/a
     - 0 router markers
     - 4,298.4 um2 of cells, 57 pins over the slew limit
     - recovery-1.1.rst
   * - flow-13
     - a3b3d98
     - ECO
     - +21.1
     - 0
     - +5.4 at FF (flow's own report)
     - n/a
     - 0 router markers
     - 4,298.4 um2 of cells, 28,998 cells
     - recovery-1.1.rst
   * - signoff-4
     - 456245a, layout of flow-13
     - ``make signoff`` with ``--record``
     - +27.3
     - 0
     - +3.4 (FF)
     - n/a
     - 0 deck markers
     - 4,298.4 um2 of cells; goals power and hold missed
     - signoff-4.rst
   * - signoff-5
     - flow of the commit that records it, hold margin 7 ps, recovery bound 74 ps
     - ``make signoff`` with ``--record``, whole layout again
     - +26.6
     - 0
     - +6.2 (FF)
     - n/a
     - 0 deck markers
     - 4,290.5 um2 of cells, 28,865 cells; power goal missed by 0.010 mW
     - signoff-5.rst
   * - flow-15 (experiment f1), flip-flops in the size recovery
     - 3f33f5a
     - ECO, then the sign-off command's power, electrical and slack groups
     - +26.0
     - 0
     - +6.8 (FF)
     - n/a
     - n/a
     - 4,258.9 um2 of cells; 4.887 mW; one pin at 84 ps over the slew limit
     - recovery-1.1.rst
   * - signoff-6
     - b2ab986, layout of flow-15 with the ECO's slew session and clock access repair
     - ``make signoff`` with ``--record``, whole layout again
     - +26.8
     - 0
     - +6.8 (FF)
     - n/a
     - 0 deck markers
     - 4,258.9 um2 of cells, 28,999 cells, 4.887 mW; every goal met, views then rewritten
     - signoff-6.rst
   * - model-4
     - b2ab986, layout of signoff-6
     - ``make model-check``, both modes at SS and FF
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - four verdicts PASS, within 0.38 ps
     - model-check.rst
   * - release-1.1
     - 49b0443
     - ``make signoff`` from a clean checkout, ``--release`` on the same build, ``make handoff``
       and ``make model-check``
     - +26.8
     - 0
     - +6.8 (FF)
     - n/a
     - 0 deck markers
     - layout equal to signoff-6, file for file; SIGNOFF PASS
     - release-1.1.rst
   * - spares-1, spare flip-flops dont_touch through the tree step
     - a96473d with the spare cell work uncommitted
     - clock tree, stopped (a buffer could not go back in front of a spare flip-flop)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 45 groups, 57.7 um2 of spares
     - signoff-7.rst
   * - spares-2, spare flip-flops on the ungated clock
     - a96473d with the spare cell work uncommitted
     - ECO, then the sign-off command's power, electrical and slack groups
     - +28.1
     - 0
     - +5.5 (FF)
     - n/a
     - n/a
     - 5.021 mW, clock 1.588 mW, 235 leaves; power goal missed
     - signoff-7.rst
   * - signoff-7
     - 90cbfee, spare flip-flops on the leaves of their nearest registers
     - ``make signoff`` with ``--record``, layout again from global placement
     - +26.2
     - 0
     - +5.4 (FF)
     - n/a
     - 0 deck markers
     - 4,340.7 um2 of cells with 57.7 of spares, 29,444 cells, 4.914 mW; every goal met
     - signoff-7.rst
   * - model-5
     - 90cbfee, layout of signoff-7
     - ``make model-check``, both modes at SS and FF
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - four verdicts PASS, within 0.67 ps
     - model-check.rst
   * - release-1.2
     - daa1515
     - ``make signoff`` from a clean checkout, ``--release`` on the same build, ``make handoff``
       and ``make model-check``
     - +26.2
     - 0
     - +5.4 (FF)
     - n/a
     - 0 deck markers
     - layout equal to signoff-7, file for file; SIGNOFF PASS
     - release-1.2.rst
   * - fence-2, tree by place
     - working build, before ea86a80
     - fence change routed (flow variant ``fence``)
     - -434.7 (drain path, flow's extraction without the platform's RC)
     - -434.7
     - +5.5 (FF)
     - n/a
     - 0 router violations, 82 slew misses
     - 0 cells added, 29 spares used
     - fence-1.rst
   * - fence-6, table of the plan
     - ea86a80
     - fence change routed, results and GDS
     - +22.0 (flow's extraction; drain path +70.3)
     - 0
     - +7.2 (FF)
     - n/a
     - 0 router violations, 0 slew misses
     - 0 cells added, 39 spares used, 81 nets routed
     - fence-1.rst
   * - signoff-fence-2
     - 152df53 (working build of ea86a80)
     - sign-off of the 1.3 layout, ``--record``
     - +26.2
     - 0
     - +5.4 (FF, both modes)
     - n/a
     - 0 deck markers beyond a stock block's
     - 4,340.7 um2, frozen; SIGNOFF PASS
     - fence-1.rst
   * - model-6
     - 152df53
     - timing models of 1.3 against flat timing, both modes, SS and FF
     - within 0.67 ps
     - n/a
     - within 0.32 ps
     - n/a
     - n/a
     - four verdicts PASS
     - fence-1.rst
   * - release-1.3
     - 7d32ed9
     - ``make signoff-fence`` from a clean checkout, ``--release`` on the same build, ``make
       handoff-fence``, ``make model-check`` on the 1.3 views and ``make signoff`` of release 1.2
     - +26.2
     - 0
     - +5.4 (FF, both modes)
     - n/a
     - 0 deck markers beyond a stock block's
     - layout equal to fence-6, file for file; SIGNOFF PASS for 1.3 and for 1.2
     - release-1.3.rst
   * - xcheck-1
     - 17532cb
     - ``make signoff-fence`` then ``make signoff`` from a clean checkout, with the four-state check
       on the patched RTL and the 1.2 and 1.3 netlists
     - +26.2
     - 0
     - +5.4 (FF, both modes)
     - n/a
     - 0 deck markers beyond a stock block's
     - SIGNOFF PASS for 1.3 (31) and 1.2 (30); ``XCHECK PASS`` on all three
     - release-1.3.rst
   * - g1100-a
     - 3e6b2e6, scratch copy: fence patch applied, clock at 909 ps
     - sign-off of the 1.1 GHz grade (timing, power and goals only)
     - +24.5
     - 0
     - +6.0 (FF)
     - n/a
     - not run
     - 4,357.1 um2; power 5.532 mW over the 5.48 goal
     - g1100-1.rst
   * - g1100-1
     - 5e3a647 without the ECO slew margin
     - sign-off of the grade
     - +14.6
     - 0
     - +5.55 (FF, both modes)
     - n/a
     - not run
     - 4,286.0 um2, 5.406 mW; one pin at 80.08 ps
     - g1100-1.rst
   * - g1100-2, signoff-1100-1
     - 5e3a647 (working build)
     - sign-off of the grade, ``--record``
     - +14.0
     - 0
     - +5.57 (FF, both modes)
     - n/a
     - 0 deck markers beyond a stock block's
     - 4,286.0 um2, 5.406 mW; SIGNOFF PASS
     - g1100-1.rst
   * - model-7
     - 5e3a647
     - timing models of the grade against flat timing, both modes, SS and FF
     - within 0.70 ps
     - n/a
     - within 0.36 ps
     - n/a
     - n/a
     - four verdicts PASS
     - g1100-1.rst
   * - release-1.4
     - 8b40cf9
     - ``make signoff-1100`` from a clean checkout, ``--release`` on the same build, ``make
       handoff-1100``, ``make model-check`` on the 1.4 views, ``make signoff`` and ``make
       signoff-fence``
     - +14.0
     - 0
     - +5.6 (FF, both modes)
     - n/a
     - 0 deck markers beyond a stock block's
     - layout equal to g1100-2, file for file; SIGNOFF PASS for 1.4, 1.3 and 1.2
     - release-1.4.rst
   * - deep-1
     - 43ec816, sign-off at bbfe3db
     - the derivative's layout to the ECO and GDS, ``signoff run --record``, own checks and
       ``make signoff-deep``
     - +23.9
     - 0
     - +5.5 (FF, both modes)
     - 39 edges by one track, none over a macro
     - 0 deck markers beyond a stock block's
     - 4,608.3 um2, 5.272 mW, 255 stalled-die records; SIGNOFF PASS
     - deep-1.rst
   * - model-8
     - bbfe3db
     - timing models of the derivative against flat timing, both modes, SS and FF
     - within 0.78 ps
     - n/a
     - within 0.46 ps
     - n/a
     - n/a
     - four verdicts PASS
     - deep-1.rst
   * - release-1.5
     - b475a60
     - ``make signoff-deep`` from a clean checkout, ``--release`` on the same build, ``make
       handoff-deep``, ``make model-check`` on the 1.5 views, ``make stall-1.3``, ``make signoff``,
       ``make signoff-fence`` and ``make signoff-1100``
     - +23.9
     - 0
     - +5.5 (FF, both modes)
     - n/a
     - 0 deck markers beyond a stock block's
     - layout and hand-off equal to deep-1, file for file; SIGNOFF PASS for 1.5, 1.4, 1.3 and 1.2
     - release-1.5.rst
   * - deep-2
     - e4a83e4 (working build)
     - ``make signoff-deep`` with the derivative's bench change: the bank clock watch and the
       queue-limit checks of ``full_queue_deep``
     - +23.9
     - 0
     - +5.5 (FF, both modes)
     - n/a
     - 0 deck markers beyond a stock block's
     - layout equal to deep-1, file for file; mutants 29 of 30 and 19 of 20 (12 caught); counts 252
       and 254; SIGNOFF PASS
     - deep-2.rst
   * - release-1.5.1
     - daa6af7
     - ``make signoff-deep`` from a clean checkout, ``--release`` on the same build, ``make
       handoff-deep``, ``make model-check`` on its views, ``make stall-1.3``, ``make
       full-queue-deep-1.3``, ``make signoff``, ``make signoff-fence`` and ``make signoff-1100``
     - +23.9
     - 0
     - +5.5 (FF, both modes)
     - n/a
     - 0 deck markers beyond a stock block's
     - layout and hand-off equal to release 1.5, file for file; mutant 12 caught; SIGNOFF PASS for
       1.5.1, 1.4, 1.3 and 1.2
     - release-1.5.1.rst
   * - reset-1000
     - 1abed72 (working build)
     - ``make signoff-1000 --record``: the 1.0 GHz layout of release 1.6, the mended RTL laid out
       anew on the 1.2 outline and pins, with the routed-wire slew margin
     - +23.4
     - 0
     - +5.8 (FF, both modes)
     - n/a
     - 0 deck markers beyond a stock block's
     - 4,317.9 um2, 4.845 mW; SIGNOFF PASS
     - reset-1.rst
   * - reset-1100
     - 1abed72 (working build)
     - ``make signoff-1100 --record``: the 1.1 GHz grade laid out again from the mended RTL
     - +14.1
     - 0
     - +6.1 (FF, both modes)
     - n/a
     - 0 deck markers beyond a stock block's
     - 4,295.1 um2, 5.396 mW; SIGNOFF PASS
     - reset-1.rst
   * - reset-deep
     - 1abed72 (working build)
     - ``make signoff-deep --record``: the derivative laid out again from the mended RTL
     - +26.4
     - 0
     - +5.2 (FF, both modes)
     - n/a
     - 0 deck markers beyond a stock block's
     - 4,642.1 um2, 5.433 mW, 255 stalled records; SIGNOFF PASS
     - reset-1.rst
   * - release-1.6
     - 7f7fa0b
     - ``make signoff-1000``, ``make signoff-1100``, ``make signoff-deep`` and ``make signoff`` from
       a clean checkout, ``--release`` for the three, their hand-offs and model checks,
       ``make stall-128`` and ``make full-queue-deep-128``
     - +23.4, +14.1, +26.4
     - 0
     - +5.8, +6.1, +5.2 (FF, both modes)
     - n/a
     - 0 deck markers beyond a stock block's
     - layouts equal to reset-1; SIGNOFF PASS for all three (1.1 GHz after a rerun of its killed
       routing check) and for 1.2
     - release-1.6.rst
   * - release-1.6.1
     - 5cf9ac2
     - ``make signoff-1000``, ``make signoff-1100``, ``make signoff-deep`` and ``make signoff`` from
       a clean checkout, ``--release`` for the three, their hand-offs and model checks,
       ``make stall-128``, ``make full-queue-deep-128`` and ``make full-queue-128``
     - +23.4, +14.1, +26.4
     - 0
     - +5.8, +6.1, +5.2 (FF, both modes)
     - n/a
     - 0 deck markers beyond a stock block's
     - layouts and views equal to release 1.6; SIGNOFF PASS for all three and for 1.2;
       ``full_queue_128`` stop at 123, walk hold at 126
     - release-1.6.1.rst
   * - release-1.6.2
     - 9de1f2d
     - ``make signoff-1000``, ``make signoff-1100``, ``make signoff-deep`` and ``make signoff`` from
       a clean checkout, ``--release`` for the three, their hand-offs and model checks,
       ``make stall-128``, ``make full-queue-deep-128``, ``make full-queue-128`` and
       ``make row-hold-fault``
     - +23.4, +14.1, +26.4
     - 0
     - +5.8, +6.1, +5.2 (FF, both modes)
     - n/a
     - 0 deck markers beyond a stock block's
     - layouts and views equal to release 1.6; SIGNOFF PASS for all three and for 1.2, with
       ``row_hold``; the fault run fails by the hold check in all three RTL copies
     - release-1.6.2.rst
