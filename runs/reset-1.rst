Reset of the setup port: three layouts anew
===========================================

reset-1 is the sign-off of the three layouts of release 1.6 on the working build of commit 1abed72
(the sources, patches, flow settings and configurations of that commit): ``make signoff-1000``,
``make signoff-1100`` and ``make signoff-deep``, each with ``--record``, and the model check of each
hand-off. The runs are named reset-1000, reset-1100 and reset-deep below.

Cause
-----

Design review R1. Let edge r be the first edge at which ``rst_n`` is sampled 0. In release 1.3,
``setup_ready``'s register was cleared from the first reset stage, which still holds 1 at edge r, so
an idle router kept ``setup_ready`` at 1 after edge r and took a packet offered for edge r + 1,
which the reset then lost. The bench checked ready and valid only from edge r + 2.

Mend and test
-------------

``eco/reset_rtl.patch`` gives the input stage ``rst_n`` and clears the register on
``~rst_n | reset_first``, so ``setup_ready`` is 0 after every edge from r to h. ``eco/reset_bench.patch``
adds the bench's check that ``setup_ready`` is 0 in the cycle after edge r, at every reset of every
run. On the release 1.3 RTL with that bench, in a scratch folder::

    FAIL test=reset: BENCH FAIL test=reset cycle 26: setup_ready is not 0 in the cycle after the reset edge
    FAIL test=fence: BENCH FAIL test=fence cycle 20390: setup_ready is not 0 in the cycle after the reset edge

and the other eight runs passed. On the mended RTL all ten passed, with the figures of release 1.3
(first flit 13 cycles at worst, 3.00 cycles a four-die primitive, 113 fences at most d + 2). The
derivative's patches apply on top with one offset hunk in the bench. ``make stall-128`` gave 126
records and ``make full-queue-deep-128`` failed first by its stop check at 123, as on release 1.3.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Release 1.3 to 1.5
     - Release 1.6
   * - 1.0 GHz (``build/eco/synth``)
     - 24,288 cells
     - 24,231 cells, 4,904 registers, 10 ps to spare by synthesis's estimate
   * - 1.1 GHz grade
     - 24,149
     - 23,940, 26 ps to spare at 909 ps
   * - derivative
     - 24,810
     - 24,808, 7 ps to spare

Synthesis restructures more than the one gate, so the three layouts start from new netlists.

The 1.0 GHz layout
------------------

The first layout with the settings of release 1.2 (make signoff-1000 at the tree of 1abed72 without
``flow/config_1000.mk``) failed sign-off in ``electrical`` alone: five pins over the 80 ps slew
limit at SS, the worst ``load_slew314603516338783/A`` at 82.56 ps and ``queue[1].die_queue._1249_/A3``
at 81.05 ps, which the ECO's extraction read at 79.56 and 77.48 ps. A 5% margin in the ECO's repair
alone left ``_1249_`` at 78.65 ps in the ECO and 82.15 ps in sign-off, because detailed routing of
the ECO made the net heavier after the repair. With the same margin in the check of the routed
wires (``ECO_ROUTED_SLEW_MARGIN``), that check gave three drivers LVT twins
(``queue[1].die_queue._1248_``, ``load_slew290823380737603``, ``load_slew309683482838502``) and the
layout passed. Placement, tree and route are the same in the three tries; only the ECO differs.

ECO report (the flow's extraction)::

    Before the ECO
      slow  setup    24.1 ps, tns      0.0 ps, hold   19.2 ps, tns      0.0 ps, slew 2, cap 0, fanout 0
      fast  setup   237.0 ps, tns      0.0 ps, hold    2.3 ps, tns      0.0 ps, slew 0, cap 0, fanout 0
    After the ECO
      slow  setup    20.1 ps, tns      0.0 ps, hold   22.1 ps, tns      0.0 ps, slew 0, cap 0, fanout 0
      fast  setup   228.5 ps, tns      0.0 ps, hold    7.2 ps, tns      0.0 ps, slew 0, cap 0, fanout 0

Sign-off, reset-1000::

    SIGNOFF PASS tile_router_1000: 29 passed; not applicable: frozen, antenna, levels, faults, record

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz (reset-1000)
     - 1.1 GHz grade (reset-1100)
     - derivative (reset-deep)
   * - setup at SS, TT, FF (ps)
     - +23.4, +160.1, +230.6
     - +14.1, +126.5, +178.9
     - +26.4, +159.4, +229.3
   * - hold at SS and FF, both modes (ps)
     - +20.9, +5.8
     - +21.2, +6.1
     - +22.0, +5.2
   * - ``rst_n`` to ``setup_ready``'s register, setup at SS (ps, slack report by class)
     - +172.1
     - +94.8
     - +114.2
   * - register of ``setup_ready`` and ``rst_n`` pin (um)
     - (29.1, 32.7) and (69.3, 0)
     - (24.6, 14.6) and (69.3, 0)
     - (50.4, 41.9) and (80.9, 0)
   * - standard-cell area (um2)
     - 4,317.9
     - 4,295.1
     - 4,642.1
   * - standard-cell power on the workload (mW)
     - 4.845
     - 5.396
     - 5.433
   * - clock, sequential, combinational power (mW)
     - 1.438, 2.112, 1.294
     - 1.712, 2.277, 1.407
     - 1.411, 2.202, 1.821
   * - macro power (mW)
     - 68.22
     - 74.90
     - 70.98
   * - leakage at SS and 100 C, standard cells (uW, ``make leakage``)
     - 61.9 (LVT 1,495 cells, RVT 27,991)
     - 69.3 (LVT 2,244, RVT 27,354)
     - 72.2 (LVT 2,419, RVT 30,470)
   * - clock insertion and skew over every register and macro clock pin (ps, own check)
     - 226.0, 70.9
     - 211.4, 57.6
     - 259.6, 73.0
   * - worst data and clock transition (ps)
     - 76.4, 32.6
     - 77.4, 29.8
     - 78.7, 29.3
   * - static IR drop
     - 1.02% (7.2 mV)
     - 1.12% (7.9 mV)
     - 0.54% (3.8 mV)
   * - start utilization (plan check)
     - 51.89%
     - 51.69%
     - 52.25%
   * - cells synthesized, placed
     - 24,231, 29,486
     - 23,940, 29,598
     - 24,808, 32,889
   * - wire length (um), vias
     - 180,308, 297,153
     - 181,902, 295,092
     - 237,529, 344,649
   * - mutants caught, all and control
     - 28/30, 19/20
     - 28/30, 19/20
     - 29/30, 19/20
   * - stalled die records (derivative)
     -
     -
     - 255
   * - timing models against flat timing (worst setup, hold difference, ps)
     - -0.61, -0.34
     - -0.43, -0.30
     - -0.89, -0.42
   * - worst port setup at SS and hold at FF at the hand-off budgets, block alone (ps)
     - +36.0 (``die1_ready``), +7.0 (``scan_in[7]``; functional ports +7.4, ``die0_ready``)
     - +25.3 (``die0_ready``), +5.6 (``setup_data[41]``)
     - +36.3 (``die2_ready``), +6.6 (``die0_ready``)

Every sign-off passed with ``--record``, which rewrote the rows of ``tile_router_1000``,
``tile_router_1100`` and ``tile_router_deep`` in ``runs/signoff.csv``. The bench, the gate-level
check of both netlists, DRC, LVS and every own check (scan shift, clock tree, clock layers, four-state
check of RTL and netlist, equal registers, SLVT share, plan check, pin report against release 1.2's,
macro crossings at most 216 of 240 tracks for the derivative) passed on each. The pin report of each
1.0 and 1.1 GHz layout equals release 1.2's below its first line.

The derivative's standard-cell power rose from 5.272 to 5.433 mW (goal 5.7): its new tree takes
1.411 mW against 1.332, and the sequential power 2.202 against 2.095. The 1.0 GHz layout's fell from
4.918 (release 1.3) to 4.845 mW.

Pictures: ``runs/placement-1.6.png`` and ``runs/routed-1.6.png`` (1.0 GHz),
``runs/placement-1.6-1100.png``, ``runs/routed-1.6-1100.png``, ``runs/placement-1.6-deep.png`` and
``runs/routed-1.6-deep.png``.

Not done
--------

No metal-only change of the delivered layouts was built or timed; the reason is in the plan note,
Release 1.6. Each layout is one run on one seed.
