Release 1.0
===========

Release 1.0 of ``tile_router`` is commit 44afeca on main. Releases are named by commit; no tag
is in the repository. It was built from a clean clone of that commit into an empty build folder,
with nothing passed on the command line, on the 15-core machine of this project. Three steps ran in order on the one build:

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Time
     - Verdict
   * - sign-off
     - ``make signoff``
     - 13.5 min
     - ``SIGNOFF PASS tile_router: 30 passed; not applicable: frozen, antenna, levels, faults``
   * - release bars
     - ``signoff run signoff/tile_router.toml --release``
     - 8.3 min
     - ``SIGNOFF PASS tile_router: 30 passed; not applicable: frozen, antenna, levels, faults``
       (report ``release: true``, nothing open)
   * - hand-off
     - ``make handoff``, then ``make model-check``
     - 1.5 min
     - provenance ``verdict: SIGNOFF PASS tile_router (every check run)``, ``MODEL CHECK slow
       PASS`` and ``MODEL CHECK fast PASS``

``make signoff`` synthesized the frozen RTL, built the layout to GDS with the ECO stage and the
views, ran the four-state reset check, the own checks (scan shift, clock skew and insertion, clock
layers), the SLVT share and the plan check on the floorplan and on the ECO layout, wrote the
hand-off views, and ran the whole sign-off command. Its ``rebuilt`` check found the eight committed
views in ``handoff/`` equal to those just built, the manifest among them, so the GDS, netlist and
both SPEF files of the release equal those of the committed manifest byte for byte. Its ``record``
check found the 17 figures of ``runs/signoff.csv`` within their bands.

The layout of the release build is the same, file for file, as that of signoff-3 (``7_eco.def``,
``.v``, ``.spef`` and ``.gds`` compared with ``cmp``), so the figures of signoff-3 are those of
release 1.0.

Excerpts
--------

Sign-off command, from ``make signoff``::

    PASS  rebuilt      8 of 8 items passed, 3 s
    PASS  slack        36 of 36 items passed, 173 s
    PASS  electrical   13 of 13 items passed, 167 s
    PASS  clocks       10 of 10 items passed, 438 s
    PASS  drc          3 of 3 items passed, 449 s
    PASS  lvs          7 of 7 items passed, 248 s
    PASS  ir           2 of 2 items passed, 486 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    setup/func/SS | 0.032857 ns (at least 0), die2_ready to queue[2].die_queue.head_record[25]$_DFFE_PP_/D
    hold/func/SS | 0.027318 ns (at least 0), edge_setup.es1_descriptor[176]$_DFF_P_/QN to tile_test.w2_mask[52]$_DFF_P_/SI
    hold/func/FF | 0.006876 ns (at least 0), range_stage.tr_descriptor[147]$_DFF_P_/QN to input_stage.in_fields[199]$_DFF_P_/SI
    slew/func/SS | 0 pins over; worst rebuffer6679/Y 0.05654 ns (at most 0.08)
    slew/func/TT | 27.049 ps (at most 50), range_stage.tr_descriptor[128]$_DFF_P_/CLK; 0 of 4991 pins over
    deck | ran 258 rules
    opens | 0 of 35864 nets open
    drop/VDD | 1.024 % (at most 2.5), 7.17 mV at queue[2].die_queue.high_half.macro (64.184, 19.104)
    total | 73.46 mW on the run test=workload, mode func, corner TT
    bench_max_first_flit_cycles | 13 (at most 13)
    bench_max_prim_interval_cycles | 3 (at most 3)
    die_aspect/min | 1.5994 (at least 1.592)
    die_area_um2/max | 12697 (at most 12900)

Own checks, from ``make signoff``::

    XCHECK PASS 60 packets, 786 cycles checked
    SCAN SHIFT PASS 16 chains, 688 shifts at 10 ns
    Insertion: 273.9 ps (limit 350.0)
    Skew:      67.8 ps (limit 80.0)
    Clock nets: 153 above the leaf level (0 of them also drive registers), 245 leaf nets
    Pin access: 6232 wire segments, patches and vias off M6-M7 on 153 nets, 23.08 um of wire
    CLOCK LAYERS PASS
    SLVT share 0.00%, within the limit of 25%
    PASS outline: die 142.506 x 89.100 um, 1.5994:1 west to east (1.6:1 within 0.5%), core 138.186 x 84.780 um
    PASS start_utilization: 51.99% of the core at the floorplan (52% within 0.5 point), cells 3843.9 um2, macros 2247.2 um2
    check_plan: all checks passed

Hand-off and model check::

    commit: 44afecaca2262be8438e015f29e71428f815d868 (tree clean)
    verdict: SIGNOFF PASS tile_router (every check run)
    layout judged: build/flow/results/asap7/tile_router/base/7_eco.gds equals the hand-off GDS
    Worst setup difference: -0.77 ps at die1_data[59]
    MODEL CHECK slow PASS: 1482 port checks within 2.0 ps
    Worst setup difference: -0.26 ps at die1_data[59]
    MODEL CHECK fast PASS: 1482 port checks within 2.0 ps

Not judged
----------

- The deck ran on 36 of the die's 135 windows, and 38,562 markers in 15 rules that stock blocks
  break too were not judged.
- Antennas: the kit has no antenna rules.
- The queue macros are black boxes: no layout, typical-only Liberty, and every figure through them is
  an estimate.
- The timing models are checked in functional mode only.
