Release 1.2
===========

Release 1.2 of ``tile_router`` is commit daa1515 on main. It adds 45 groups of spare cells for
metal-only changes of function to the release 1.1 layout, on the same outline, pins and grid, with
every 1.1 goal kept. Releases are named by commit; no tag is in the repository. Release 1.0 is
commit 44afeca and release 1.1 commit 49b0443 (run records *Release 1.0* and *Release 1.1*).

The release was built from a clean clone of daa1515 into an empty build folder (``build`` a link to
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
     - 21.4 min
     - ``SIGNOFF PASS tile_router: 30 passed; not applicable: frozen, antenna, levels, faults``
   * - release bars
     - ``signoff run signoff/tile_router.toml --release``
     - 7.1 min
     - ``SIGNOFF PASS tile_router: 30 passed; not applicable: frozen, antenna, levels, faults`` (report ``release: true``, nothing open)
   * - hand-off
     - ``make handoff``
     - 2 s
     - provenance ``commit: daa1515696c7 (tree clean)``, ``verdict: SIGNOFF PASS tile_router
       (every check run)``, ``layout judged: ... 7_eco.gds equals the hand-off GDS``
   * - model check
     - ``make model-check``
     - 2.3 min
     - ``MODEL CHECK func slow PASS``, ``func fast PASS``, ``shift slow PASS``, ``shift fast
       PASS``

``make signoff`` synthesized the RTL, built the layout to GDS with the spare cells, the ECO stage and
the views, ran the four-state reset check, the own checks (scan shift, clock skew and insertion,
clock layers), the equal-register check, the SLVT share and the plan check on the floorplan and on
the ECO layout, wrote the hand-off views of both modes, and ran the whole sign-off command. The
plan check passed ``spare_kinds``, ``spare_keep`` and ``spare_reach`` on the ECO layout with the
lines of signoff-7. Its ``rebuilt`` check found the ten committed views in ``handoff/`` equal to
those just built, the manifest among them, so the GDS, netlist and both SPEF files equal those of
the committed manifest byte for byte. Its ``record`` check found the 16 figures of
``runs/signoff.csv`` (written by signoff-7) within their bands. The layout files of the release
build (``6_final.def`` and ``7_eco.def``, ``.v``, ``.spef``, ``.gds``) are equal to those of
signoff-7 (``sha256sum``), so the figures of signoff-7 and model-5 are those of release 1.2, and the
database that ``make`` rebuilds from daa1515 at the pinned thread counts (8, the ECO 4) is the one
that a later metal-only change starts from. In the hand-off folder, ``sha256sum -c`` on the
manifest passed for all 13 files.

After the four steps, ``signoff run signoff/tile_router.toml --record --out`` to a folder of its
own ran on the same build (7.6 min) and ended ``SIGNOFF PASS tile_router: 29 passed; not
applicable: frozen, antenna, levels, faults, record``. It wrote ``runs/signoff.csv`` in the clean
clone, and ``git status`` there showed the file unchanged, so the committed figures are those that
a passing run of the release writes.

The plan check printed one open item, ``start_utilization`` (51.46% against 52% within 0.5 point),
listed in ``signoff/pending`` as ``plan_start_utilization``; it is the project's own item and no
check of the sign-off command. All 1.1 goals hold with the spares in, so no goal stands in
``signoff/pending``. The sign-off configuration has no entry for the spare cells.

``make ci`` in a second fresh clone of daa1515 ended ``ci: 6 passed, 0 failed`` in 318 s, while the
release build ran beside it. ``.ci/run`` passed in a fresh clone of e507248, the commit that records
this release, with an empty HOME (304 s, ``ci: 6 passed, 0 failed``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (49b0443)
     - Release 1.2 (daa1515)
   * - cells after routing
     - 28,999
     - 29,444
   * - spare cells, tie cells, their area
     - none
     - 450 in 45 groups, 45 TIELOx1, 57.7 um2 (1.33% of the cell area)
   * - standard-cell area after routing, spares included (goal 4,345 um2)
     - 4,258.9 um2
     - 4,340.7 um2 (+1.9%)
   * - cells named ``rebuffer*``; hold cells, of them delay cells
     - 522; 529, 425
     - 511; 414, 402
   * - standard-cell power on the workload, ``power_mw - macro_power_mw`` (goal 4.98 mW)
     - 4.887 mW
     - 4.914 mW (+0.6%), 18.2 uW of it in the spares
   * - clock power (tree and clock pins)
     - 1.500 mW
     - 1.454 mW
   * - leakage at TT, standard cells
     - 0.006 mW
     - 0.006 mW
   * - setup at SS (goal +20 ps)
     - +26.8 ps
     - +26.2 ps
   * - hold at FF, functional and shift (goal +5 ps)
     - +6.8 ps
     - +5.4 ps
   * - clock skew, insertion (own check, SS)
     - 64.8 ps, 225.5 ps
     - 65.9 ps, 229.8 ps
   * - clock transition
     - 29.7 ps
     - 32.1 ps
   * - scan chains
     - 16 of 306 or 307, 4,904 flip-flops
     - 16 of 309 or 310, 4,949 flip-flops
   * - static IR drop, VDD
     - 1.02% (7.2 mV)
     - 1.02% (7.2 mV)
   * - wire length, vias
     - 179,442 um, 295,328
     - 177,628 um, 295,176
   * - DRC markers (judged rules), router violations, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - register bits equal to another, synthesized netlist
     - none of 4,904
     - none of 4,904
   * - pins: abstract and pin map
     - release 1.1
     - equal to 1.1 byte for byte (``handoff/tile_router.lef``, ``handoff/tile_router_pins.rpt``)
   * - timing models against flat timing (2 ps)
     - both modes, within 0.38 ps (model-4)
     - both modes, within 0.67 ps (model-5, and this run)

The 1.1 figures are those of its release run (run record *Release 1.1*). Cell counts by name and the
leakage split come from the layouts' DEF and the sign-off command's power by instance.

Open in 1.2
-----------

- Start utilization 51.46% on the frozen outline (``plan_start_utilization``), as in 1.1.
- The area and hold goals are met narrowly, 4.3 um2 and 0.4 ps from their bounds, because the size
  recovery after the tree held most flip-flops at their size when setup repair ended 0.55 ps under
  its margin (run record *Sign-off run 7*).
- Carried from 1.1: the scan enable tree built by slew repair, the port hold at the hand-off budgets
  (+4.0 ps at FF on ``setup_data[234]``, model-5), the LVT clock tree (1.454 mW), and the weaknesses
  carried from 1.0 that the README lists.
- A spare flip-flop sits on the leaf of its nearest register, which may be gated, so a change that
  needs another clock moves its clock pin in metal (``doc/integration.rst``, Spare cells).
- No metal-only change has been tried on this database: the 16 um reach rests on the kit's tables
  and the flow's wire estimate, and the procedure in the integration notes has not been exercised.
