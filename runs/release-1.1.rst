Release 1.1
===========

Release 1.1 of ``tile_router`` is commit 49b0443 on main. Releases are named by commit; no tag is
in the repository. Release 1.0 is commit 44afeca (run record *Release 1.0*).

The release was built from a clean clone of 49b0443 into an empty build folder (``build`` a link to
an empty folder under ``/var/cache``), with nothing passed on the command line, on the 15-core
machine of this project. Four steps ran in order on the one build:

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Time
     - Verdict
   * - sign-off
     - ``make signoff``
     - 23.6 min
     - ``SIGNOFF PASS tile_router: 30 passed; not applicable: frozen, antenna, levels, faults``
   * - release bars
     - ``signoff run signoff/tile_router.toml --release``
     - 9.1 min
     - ``SIGNOFF PASS tile_router: 30 passed; not applicable: frozen, antenna, levels, faults``
       (report ``release: true``, nothing open)
   * - hand-off
     - ``make handoff``
     - 2 s
     - provenance ``commit: 49b04431d38a (tree clean)``, ``verdict: SIGNOFF PASS tile_router
       (every check run)``, ``layout judged: ... 7_eco.gds equals the hand-off GDS``
   * - model check
     - ``make model-check``
     - 2.7 min
     - ``MODEL CHECK func slow PASS``, ``func fast PASS``, ``shift slow PASS``, ``shift fast
       PASS``

``make signoff`` synthesized the RTL, built the layout to GDS with the ECO stage and the views, ran
the four-state reset check, the own checks (scan shift, clock skew and insertion, clock layers), the
equal-register check, the SLVT share and the plan check on the floorplan and on the ECO layout,
wrote the hand-off views of both modes, and ran the whole sign-off command. Its ``rebuilt`` check
found the ten committed views in ``handoff/`` equal to those just built, the manifest among them, so
the GDS, netlist and both SPEF files equal those of the committed manifest byte for byte. Its
``record`` check found the 16 figures of ``runs/signoff.csv`` (written by signoff-6) within their
bands. The layout files of the release build (``7_eco.def``, ``.v``, ``.spef``, ``.gds``) are equal
to those of signoff-6 (``cmp``), so the figures of signoff-6 and model-4 are those of release 1.1.
In the hand-off folder, ``sha256sum -c`` on the manifest passed for all 13 files.

After the four steps, ``signoff run signoff/tile_router.toml --record --out`` to a folder of its
own ran on the same build (8.9 min) and ended ``SIGNOFF PASS tile_router: 29 passed; not
applicable: frozen, antenna, levels, faults, record``. It wrote ``runs/signoff.csv`` in the clean
clone, and ``git status`` there showed the file unchanged, so the committed figures are those that
a passing run of the release writes.

The plan check printed one open item, ``start_utilization`` (51.46% against 52% within 0.5 point),
listed in ``signoff/pending`` as ``plan_start_utilization``; it is the project's own item and no
check of the sign-off command. All 1.1 goals are met, so no goal stands in ``signoff/pending``.

``make ci`` in a second fresh clone of 49b0443 ended ``ci: 6 passed, 0 failed`` in 417 s, while the
release build ran beside it.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (44afeca)
     - Release 1.1 (49b0443)
   * - cells after routing
     - 35,070
     - 28,999
   * - standard-cell area after routing (goal 4,345 um2)
     - 4,827.4 um2
     - 4,258.9 um2 (-11.8%)
   * - cells named ``rebuffer*``; all repair buffers (rebuffer and slew)
     - 7,156; 7,225 (617.0 um2)
     - 522; 2,943 (254.0 um2)
   * - hold cells
     - 2,312 (194.1 um2)
     - 529 (45.3 um2), 435 of them delay cells
   * - standard-cell power on the workload, ``power_mw - macro_power_mw`` (goal 4.98 mW)
     - 5.244 mW
     - 4.887 mW (-6.8%)
   * - clock power (tree and clock pins)
     - 1.631 mW
     - 1.500 mW
   * - leakage at TT: standard cells, with the macros
     - 0.008 mW, 1.039 mW
     - 0.006 mW, 1.037 mW
   * - setup at SS (goal +20 ps)
     - +32.9 ps
     - +26.8 ps
   * - hold at FF, functional and shift (goal +5 ps)
     - +6.9 ps
     - +6.8 ps
   * - clock skew, insertion (own check, SS)
     - 67.8 ps, 273.9 ps
     - 64.8 ps, 225.5 ps
   * - clock transition (TT)
     - 27.0 ps
     - 29.7 ps
   * - static IR drop, VDD
     - 1.02% (7.2 mV)
     - 1.02% (7.2 mV)
   * - wire length, vias
     - 178,396 um, 299,609
     - 179,442 um, 295,328
   * - DRC markers (judged rules), router violations, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - register bits equal to another
     - 36 listed (87 found in 1.1)
     - none of 4,904
   * - timing models against flat timing (2 ps)
     - functional only, within 0.77 ps (model-2)
     - both modes, within 0.38 ps (model-4, and this run)

The 1.0 figures are those of its release run (run record *Release 1.0*), its classification
(run record *Cells added by the layout of release 1.0*) and its power report by instance. The 1.1
figures are those of this run; the cell counts by class come from the ECO database of this layout
(``runs/recovery-1.1.rst``), and the leakage split from the sign-off command's power by instance.

Excerpts
--------

Sign-off command, from the ``--release`` run (the ``make signoff`` run before it printed the same
verdicts and figures); the item lines are from its report.json::

    PASS  rebuilt      10 of 10 items passed, 10 s
    PASS  electrical   13 of 13 items passed, 178 s
    PASS  slack        36 of 36 items passed, 185 s
    PASS  lvs          7 of 7 items passed, 284 s
    PASS  clocks       10 of 10 items passed, 450 s
    PASS  drc          3 of 3 items passed, 524 s
    PASS  ir           2 of 2 items passed, 535 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    setup/func/SS | 0.0268 ns (at least 0), die1_ready to queue[1].die_queue.head_record[46]$_DFFE_PP_/D
    hold/func/SS | 0.027914 ns (at least 0), die1_ready to queue[1].die_queue.head_valid$_DFF_P_/D
    hold/func/FF | 0.006774 ns (at least 0), queue[1].die_queue.third_record[113]$_DFF_P_/QN to queue[1].die_queue.second_record[111]$_DFF_P_/SI
    hold/shift/FF | 0.006774 ns (at least 0), queue[1].die_queue.third_record[113]$_DFF_P_/QN to queue[1].die_queue.second_record[111]$_DFF_P_/SI
    slew/func/SS | 0 pins over; worst load_slew334763717240985/Y 0.07803 ns (at most 0.08)
    slew/func/TT | 29.7 ps (at most 50), walker.w1_sum_high[357]$_DFF_P_/CLK; 0 of 4904 pins over
    opens | 0 of 29793 nets open
    drop/VDD | 1.024 % (at most 2.5), 7.17 mV at queue[2].die_queue.high_half.macro (64.184, 19.104)
    total | 73.12 mW on the run test=workload, mode func, corner TT
    cell_area_um2 | 4258.9 (at most 4345)
    cell_power_mw | 4.8869 (at most 4.98)
    setup_slack_func_SS_ns | 0.0268 (at least 0.02)
    hold_slack_func_FF_ns | 0.006774 (at least 0.005)
    hold_slack_shift_FF_ns | 0.006774 (at least 0.005)
    bench_max_first_flit_cycles | 13 (at most 13)
    bench_max_prim_interval_cycles | 3 (at most 3)

Own checks, from ``make signoff``::

    XCHECK PASS 60 packets, 786 cycles checked
    SCAN SHIFT PASS 16 chains, 678 shifts at 10 ns
    Insertion: 225.5 ps (limit 350.0)
    Skew:      64.8 ps (limit 80.0)
    CLOCK LAYERS PASS
    EQUAL REGISTERS PASS: 4904 register bits, none equal to another
    SLVT share 0.00%, within the limit of 25%
    PASS outline: die 142.506 x 89.100 um, 1.5994:1 west to east (1.6:1 within 0.5%), core 138.186 x 84.780 um
    OPEN start_utilization: 51.46% of the core at the floorplan (52% within 0.5 point), cells 3782.1 um2, macros 2247.2 um2
    check_plan: all checks passed but 1 open in signoff/pending

Hand-off and model check::

    commit: 49b04431d38a11971c2c70981a47c6c33adfdd4a (tree clean)
    verdict: SIGNOFF PASS tile_router (every check run)
    layout judged: build/flow/results/asap7/tile_router/base/7_eco.gds equals the hand-off GDS
    MODEL CHECK func slow PASS: 1482 port checks within 2.0 ps
    MODEL CHECK func fast PASS: 1482 port checks within 2.0 ps
    MODEL CHECK shift slow PASS: 1514 port checks within 2.0 ps
    MODEL CHECK shift fast PASS: 1514 port checks within 2.0 ps

Not judged, and open
--------------------

- The start utilization of the frozen outline, 51.46%, is outside the plan check's 52% band by half
  a point since the equal register bits left the RTL; the die area limit of the specification
  keeps the outline (``signoff/pending``, ``plan_start_utilization``).
- The deck ran on 36 of the die's 135 windows, as in 1.0; the markers in the rules that stock blocks
  break too were not judged.
- Antennas: the kit has no antenna rules.
- The queue macros are black boxes: no layout, typical-only Liberty, and every figure through them
  is an estimate.
- At the hand-off budgets, the block alone has +3.5 ps of port hold at FF on ``setup_data[215]``,
  against +10.0 ps in 1.0 (``doc/integration.rst``, Port budgets).
- The model check compares each port's worst setup and hold slack only (run record *Timing model
  check*).
