Timing model check
==================

The block's timing models must time every port as the routed block does. ``make model-check`` times
each model as a black box under the hand-off constraints of its mode and compares each port's worst
setup and hold slack with flat timing of the netlist and that corner's parasitics, with the same
derates and constraints, in ``sta``. It does so for functional mode and scan shift at SS and FF, four
verdicts, and fails if any of them fails. A port passes within 2 ps. The budgets name a register's clock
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
- model-3: the first check of the shift models, on the release-1.0 layout. ``make handoff-views`` in
  a copy of the release build (40 s on 4 threads) rewrote every view, and all but the manifest and
  the two new shift models are equal byte for byte to those of release-1.0. ``make model-check`` then
  took 3.3 minutes on 4 threads for the four verdicts. The layout was not redone.
- model-4: the check of the release 1.1 layout (signoff-6), on the views that ``make signoff`` wrote
  into ``build/handoff`` on the working build at b2ab986. The four verdicts passed: functional at SS
  within 0.37 ps on setup and 0.23 ps on hold, at FF 0.29 and 0.18 ps; shift at SS 0.37 and 0.38
  ps (``scan_out[11]``), at FF 0.29 and 0.18 ps. ``doc/integration.rst`` gives the ports.
- model-5: the check of the release 1.2 layout with its spare cells (signoff-7), on the views that
  ``make signoff`` wrote into ``build/handoff`` on the working build at 90cbfee. The four verdicts
  passed: functional at SS within 0.67 ps on setup (``die1_data[69]``) and 0.19 ps on hold, at FF
  0.36 and 0.17 ps; shift at SS 0.67 and 0.32 ps (``scan_out[2]``), at FF 0.36 and 0.17 ps. The
  reference pin is now ``queue[3].die_queue.second_record[27]$_DFF_P_/CLK``.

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

Shift models
------------

The shift models are written as the functional ones are, from the shift constraints (``scan_clk`` at
10 ns, ``scan_en`` held at 1) with the same scaling of the clock-to-output and clock tree delays.
The first check of them stopped on the flat side, before any comparison:

::

    MODEL CHECK shift slow FAIL: no max clock arrival at reference pin walker.w1_sums[294]$_DFF_P_/CLK

``sta`` passes no rising edge through a clock gate whose enable is held at 1. With ``scan_en`` held
at the port, the 26 clock gates got it on their test enables, and 4,351 of the 5,017 register clock
pins had no clock. The router clocks them, and its shift models carry their arcs. A reference pin
behind a gate made the failure visible here, but a port whose paths all end behind a gate would have
had no path on either side and dropped out of the comparison unseen.

The flat side now holds a port that the constraints hold at 1 at the pins that it reaches through
its buffers and inverters instead, with the value there, and leaves the enables of clock gates free.
For ``scan_en`` that is 5,007 pins at 1 (the 4,991 flip-flops' scan enables and the 16 ``scan_out``
gates) and 26 gate enables. The flat side also fails when any register clock pin has no clock
arrival. A draft that held only the first two pins of the ``scan_en`` tree, from which the constant
still reached the gates, failed there with ``4351 register clock pins have no clock arrival``.

The derate scaling holds for the shift models too: a shift model written without it fails at every
clock-to-output arc, as the functional model did, and with it every port is within 0.77 ps
(model-3). The functional model checked against the shift constraints fails only on ``scan_out``,
which has no arc in it.

.. list-table::
   :header-rows: 1

   * - Shift model
     - SS setup
     - SS hold
     - FF setup
     - FF hold
     - Result
   * - scaled, flat side with ``scan_en`` held at the port
     - n/a
     - n/a
     - n/a
     - n/a
     - FAIL, no clock at the reference pin
   * - bad input: as the router writes it, without the scaling
     - +41.93 ps
     - +21.76 ps
     - +21.89 ps
     - +11.23 ps
     - FAIL, 962 of 1,514 checks at each corner
   * - clock-to-output delays scaled (model-3)
     - -0.77 ps
     - -0.29 ps
     - -0.27 ps
     - -0.18 ps
     - PASS
   * - bad input: the functional model
     - -0.77 ps
     - -0.12 ps
     - -0.25 ps
     - -0.18 ps
     - FAIL, 32 of 1,514 (``scan_out``, no arc)

The unscaled model was written by a copy of the view script without its scaling step, into a scratch
folder with copies of the good functional models and the shift constraints. The functional model was
copied there under the shift models' names. Each was checked with ``make model-check
MODEL_CHECK_MODELS=DIR``, which passed both functional verdicts, failed both shift verdicts and
ended in ``model check failed: shift/slow shift/fast``, exit 2 from make.

Lines from model-3::

    Worst setup difference: -0.77 ps at die1_data[59]
    Worst hold difference: -0.12 ps at die0_data[85]
    MODEL CHECK func slow PASS: 1482 port checks within 2.0 ps
    Worst setup difference: -0.26 ps at die1_data[59]
    Worst hold difference: -0.18 ps at die3_data[89]
    MODEL CHECK func fast PASS: 1482 port checks within 2.0 ps
    Worst setup difference: -0.77 ps at die1_data[59]
    Worst hold difference: -0.29 ps at scan_out[9]
    MODEL CHECK shift slow PASS: 1514 port checks within 2.0 ps
    Worst setup difference: -0.27 ps at scan_out[11]
    Worst hold difference: -0.18 ps at die3_data[89]
    MODEL CHECK shift fast PASS: 1514 port checks within 2.0 ps

Lines from the unscaled shift model::

    scan_out[15]  setup 5822.327637 5854.140625 +31.81  clock-to-output arc optimistic: arrival 353.8 in the model, 385.7 flat (ratio 1.090), ...
    MODEL CHECK shift slow FAIL: 962 of 1514 port checks differ by more than 2.0 ps or have no match
    MODEL CHECK shift fast FAIL: 962 of 1514 port checks differ by more than 2.0 ps or have no match

Lines from the functional model under the shift constraints::

    scan_out[15]  setup 5822.327637  -  -  no setup arc in the model (flat path at queue[3].die_queue.head_record[2]$_DFFE_PP_/QN)
    MODEL CHECK shift slow FAIL: 32 of 1514 port checks differ by more than 2.0 ps or have no match
    MODEL CHECK shift fast FAIL: 32 of 1514 port checks differ by more than 2.0 ps or have no match

In functional mode no port is held at 1, and the functional verdicts of model-3 print the same
figures as model-2. The verdict lines now name the mode. Those of model-1 and model-2 above are given
as they were printed then.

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

- In shift the flat side leaves the clock gates' enables free, so their enable checks, void while
  ``scan_en`` is high, are timed on it too. Only ``setup_valid`` has its worst path at one.
- Both sides keep the D checks of the scan flip-flops in shift, since the flip-flops' Liberty has a
  D check without a condition. The shift models therefore time the functional inputs as the
  functional models do, which shift at the top does not need.
- Limits in the models (transition, capacitance, pulse width, minimum period) and the clock tree
  delays of ``clk`` are not compared, only port slacks.
- The flat side reads the hand-off SPEF, not sign-off's own extraction.
