Timing model check
==================

The block's timing models must time every port as the routed block does. ``make model-check`` times
each corner's model as a black box under the hand-off constraints and compares each port's worst
setup and hold slack with flat timing of the netlist and that corner's parasitics, with the same
derates and constraints, in ``sta``. A port passes within 2 ps. The budgets name a register's clock
pin as their reference, which the black box does not have, so the model side gets that pin's flat
clock arrival added to each budget as a number.

Runs
----

The first three runs were made on the release-1 layout (141.048 x 90.720 um), over commit 245bb8a
with the hand-off scripts not yet committed, while the block was being closed on its 1.6:1 outline.
They found and fixed the model faults below. model-2 is the check of the 1.6:1 layout of release
1.0.

- handoff-1: ``make handoff HANDOFF_ALLOW_UNSIGNED=1`` (24 s on 4 threads from an empty hand-off
  folder), then ``make clock-tree`` and ``make scan-shift`` on the same layout. The provenance file
  says ``sign-off run: none in this build``, and the same command without the variable stopped with
  ``handoff: no passing sign-off run of this layout in the build``.
- handoff-2: ``make handoff-views HANDOFF_DIR=build/handoff_2``, a second build from the same
  database. Its manifest equals that of handoff-1, so every file, the GDS, netlist and SPEF among
  them, was rebuilt byte for byte.
- model-1: ``make model-check`` on handoff-1, 1.5 minutes on 4 threads for both corners.
- model-2: ``make model-check`` on the hand-off views of release-1.0, after ``make handoff`` on the
  release build. The same check on the build of signoff-3, whose layout is equal, printed the same
  lines.

Cause and fix
-------------

The models as the router writes them failed at every output. The setup and hold checks of the inputs
carry the derates, but the clock-to-output arcs do not: flat arrivals at the outputs were 1.091 to
1.092 times the model's late arrivals and 0.950 times its early ones. The view script now scales
those delay tables, and the clock tree delays of the ``clk`` pin, by the late and early derates of
the constraints. Transition tables are left as written.

``die1_ready`` then stayed 4.0 ps pessimistic on setup and 5.0 ps on hold at SS. The router times
the inputs of a gate that carry one signal as switching together, which added 2.7 ps at one AO32
gate on that path, and flat timing in ``sta`` and ``openroad`` does not. The model sessions now time
them one by one, as sign-off does.

.. list-table::
   :header-rows: 1

   * - Model
     - SS setup
     - SS hold
     - FF setup
     - FF hold
     - Result
   * - as the router writes it
     - +40.56 ps
     - +20.77 ps
     - +20.62 ps
     - +10.89 ps
     - FAIL, 932 of 1,482 checks at each corner
   * - clock-to-output delays scaled
     - -4.00 ps
     - -5.02 ps
     - -2.10 ps
     - -3.04 ps
     - FAIL, 2 of 1,482 (``die1_ready``)
   * - inputs timed one by one as well (model-1)
     - -0.58 ps
     - -0.16 ps
     - -0.46 ps
     - -0.16 ps
     - PASS
   * - bad input: written with no derates
     - +40.56 ps
     - +26.16 ps
     - +21.00 ps
     - +14.25 ps
     - FAIL, 1,482 of 1,482

Figures are the worst difference, model slack minus flat slack, over all ports. The bad model was
written from the hand-off constraints with every ``set_timing_derate`` removed and checked with
``make model-check MODEL_CHECK_MODELS=DIR``. A missing input file stopped the check with ``MODEL
CHECK slow FAIL: no file ...``.

Lines from model-1::

    Worst setup difference: -0.58 ps at die3_data[71]
    Worst hold difference: -0.16 ps at die1_data[33]
    MODEL CHECK slow PASS: 1482 port checks within 2.0 ps
    Worst setup difference: -0.46 ps at setup_ready
    Worst hold difference: -0.16 ps at die1_data[73]
    MODEL CHECK fast PASS: 1482 port checks within 2.0 ps

Lines from the bad model::

    die0_ready  setup 95.770172 129.826981  +34.06  setup arc optimistic against the flat path to queue[0].die_queue.head_record[1]$_DFFE_PP_/D
    die0_valid  setup 308.760345 341.079010 +32.32  clock-to-output arc optimistic: arrival 353.7 in the model, 386.0 flat (ratio 1.091), ...
    MODEL CHECK slow FAIL: 1482 of 1482 port checks differ by more than 2.0 ps or have no match
    MODEL CHECK fast FAIL: 1482 of 1482 port checks differ by more than 2.0 ps or have no match

Lines from handoff-1::

    Insertion: 256.9 ps (limit 350.0)
    Skew:      66.4 ps (limit 80.0)
    CLOCK TREE PASS
    Clock nets: 122 above the leaf level (0 of them also drive registers), 232 leaf nets
    Pin access: 5367 wire segments, patches and vias off M6-M7 on 122 nets, 20.73 um of wire
    SCAN SHIFT PASS 16 chains, 688 shifts at 10 ns

Lines from model-2::

    # reference walker.w1_sums[294]$_DFF_P_/CLK late 237.986 early 192.321
    Worst setup difference: -0.77 ps at die1_data[59]
    Worst hold difference: -0.12 ps at die0_data[85]
    MODEL CHECK slow PASS: 1482 port checks within 2.0 ps
    # reference walker.w1_sums[294]$_DFF_P_/CLK late 134.985 early 110.048
    Worst setup difference: -0.26 ps at die1_data[59]
    Worst hold difference: -0.18 ps at die3_data[89]
    MODEL CHECK fast PASS: 1482 port checks within 2.0 ps

Reproducibility
---------------

The hand-off copies the GDS and netlist of the ECO stage and extracts the SPEF afresh, so two builds
of one database give the same bytes. The merge of the GDS stamps all 202 library and cell headers
with the time of day, so a new merge used to differ from the one before in those dates alone
(compared for ``6_final.gds`` and ``7_eco.gds``). The layout make now sets the dates to zero after
the merge, and the two files are then equal byte for byte. Whether a whole rebuild from a clean
checkout repeats the layout is shown by release-1.0, whose manifest is compared with the committed
one by the sign-off run.

Not checked
-----------

- Shift mode: the models are written from the functional constraints only, and ``scan_out``, held at
  0 there, has no arc.
- Limits in the models (transition, capacitance, pulse width, minimum period) and the clock tree
  delays of ``clk`` are not compared, only port slacks.
- The flat side reads the hand-off SPEF, not sign-off's own extraction.
