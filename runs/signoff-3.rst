Sign-off on the 1.6:1 outline
=============================

Release-1 had a die of 141.048 x 90.720 um, 1.555:1, because the outline script set the aspect on
the core and rounded the core height to eight rows. The grade also added aging to OCV instead of
multiplying them, and read the kit's transition limits from only 13 of its 25 SS Liberty files
(doc/design_review.rst, I1 to I3). The RTL stayed frozen at e7d7bc7. We changed the grade, the
outline and the clock tree options, synthesized again and rebuilt the layout.

Runs
----

- syn-4 (245bb8a): synthesis with the product grade, 24,301 cells, 3,844 um2 at scan size. The
  netlist differs from syn-3 because synthesis sizes against the new derates.
- flow-3 (10a8344): the first layout on the new outline, to GDS and the ECO stage in about 8 minutes
  on 8 threads. The floorplan gave a die of 142.506 x 89.100 um (314 rows), 1.5994:1, at 52.0%.
  Global placement read -41.7 ps and global routing +12.7 ps after repair, with 7 gcell edges over
  the adjusted capacity and no edge short of tracks. Detailed routing left no violation.
- signoff-3a (on the layout of flow-3): the whole sign-off command passed every check but
  ``record``, whose figures had moved, and the own clock-tree check failed at 87.3 ps of skew.
- flow-4 (3c36b26): the same layout from the clock tree on, with the tree builder held to 40 ps.
- signoff-3 (7917ef5, on the layout of flow-4): ``make signoff SIGNOFF_ARGS=--record`` passed with
  every own check and wrote ``runs/signoff.csv``.

Clock skew
----------

Our skew figure is the latest late arrival minus the earliest early one over 5,007 sinks, so the
late 1.092 and early 0.95 derates widen it by about 35 ps at 250 ps of insertion. The tree builder
was bounded at 80 ps of its own skew, and on flow-3 the spread ran from the walker's gated rows
(188.1 ps early) to the die 2 and die 3 macro read clocks and the die 2 writer (275.3 and 271.6 ps
late). Each macro pin hangs behind a buffer of its own and two inverters that the builder adds on
that net, so it lands about 45 ps after the balanced buffer input. We bounded the builder at 40 ps,
which leaves the 35 ps of the derates within the specification's 80 ps. The clock tree stage was
redone with no other change.

.. list-table::
   :header-rows: 1

   * - Figure
     - flow-3, signoff-3a
     - flow-4, signoff-3
   * - skew, own check (limit 80 ps)
     - 87.3 ps, FAIL
     - 67.8 ps
   * - insertion, own check (limit 350 ps)
     - 275.3 ps
     - 273.9 ps
   * - earliest sink
     - 188.1 ps, ``walker.row_value[14]``
     - 206.1 ps, ``edge_setup.es1_carry[47]``
   * - setup slack, SS, sign-off
     - +24.6 ps
     - +32.9 ps
   * - hold slack, FF, sign-off
     - +6.4 ps
     - +6.9 ps
   * - clock nets above the leaf level
     - 127 (flow's count at global route)
     - 153 (own check)

Figures of signoff-3
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1 (141.0 x 90.7 um)
     - signoff-3 (142.5 x 89.1 um)
   * - die aspect
     - 1.5548
     - 1.5994
   * - die area
     - 12,796 um2
     - 12,697 um2
   * - starting utilization
     - 52.0%
     - 52.0% (51.99%)
   * - placed cells, utilization after routing
     - 35,702, 60.8%
     - 35,070, 61.0%
   * - setup slack, SS / TT / FF
     - +26.8 ps at SS
     - +32.9 / +167.1 / +238.9 ps
   * - hold slack, SS / TT / FF
     - +28.7 ps / n/a / +6.3 ps
     - +27.3 / +16.0 / +6.9 ps
   * - worst data transition at SS
     - 65 ps
     - 56.5 ps
   * - clock transition at TT
     - 28 ps
     - 27.0 ps
   * - IR drop, worst rail
     - 0.97%
     - 1.02% (7.2 mV, VDD)
   * - power on the workload, TT
     - 73.4 mW
     - 73.5 mW
   * - DRC markers judged, LVS
     - 0, clean
     - 0, clean
   * - own checks: scan shift, skew, insertion, clock layers, SLVT
     - pass, 65.9 ps, 256.4 ps, 122 nets, 0%
     - pass, 67.8 ps, 273.9 ps, 153 nets, 0%

Lines from the report::

    PASS  goals        6 of 6 items passed, 0 s
    setup/func/SS | 0.032857 ns (at least 0), die2_ready to queue[2].die_queue.head_record[25]$_DFFE_PP_/D
    hold/func/FF | 0.006876 ns (at least 0), range_stage.tr_descriptor[147]$_DFF_P_/QN to input_stage.in_fields[199]$_DFF_P_/SI
    die_aspect/min | 1.5994 (at least 1.592)
    die_area_um2/max | 12697 (at most 12900)
    drop/VDD | 1.024 % (at most 2.5), 7.17 mV at queue[2].die_queue.high_half.macro (64.184, 19.104)
    SIGNOFF PASS tile_router: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Not judged here: ``rebuilt`` had no entry yet (the hand-off views came in abd280a), and the deck
checks 36 of the die's 135 windows.
