Release 1.4
===========

Release 1.4 is commit 8b40cf9, the 1.1 GHz grade: the release 1.3 function laid out a second time
and closed at 909 ps under the same long-life grade, on the same outline and pins (``doc/plan.rst``,
The 1.1 GHz grade). ``eco/1100/`` holds no RTL change, so the grade's RTL and bench are those of
release 1.3, with the bench and workload run at 0.909 ns.

Release run
-----------

We cloned 8b40cf9 into a fresh folder with ``build`` linked to an empty one, and ran, with nothing
on the command line:

- ``make signoff-1100``, which applied the fence patches and ``eco/1100/`` to their copies,
  synthesized the grade's copy, laid it out to the ECO in ``build/g1100``, ran the own checks and
  the hand-off views on it, signed it off and wrote the slack report by class (9.1 minutes)::

      PASS  rebuilt      10 of 10 items passed
      PASS  slack        36 of 36 items passed
      PASS  power        3 of 3 items passed
      PASS  goals        10 of 10 items passed
      PASS  record       18 of 18 items passed
      SIGNOFF PASS tile_router_1100: 30 passed; not applicable: frozen, antenna, levels, faults

- ``signoff run signoff/tile_router_1100.toml --release`` on the same build, with its own
  ``--out``: SIGNOFF PASS, 30 passed.
- ``make handoff-1100``: the provenance reads ``commit: 8b40cf9... (tree clean)`` and ``verdict:
  SIGNOFF PASS tile_router_1100 (every check run)``, and ``sha256sum -c`` on the manifest passed for
  all 13 files of ``build/g1100/handoff``.
- ``make model-check MODEL_CHECK_VIEWS=build/g1100/handoff``: the first call stopped with four
  ``FAIL: the timer stopped without a verdict`` lines and ``No liberty libraries found``. The check
  asks the flow's make for the library lists in ``build/flow``, which a build of the grade alone
  does not have yet. Run again on the same build after ``make signoff``, it passed its four
  verdicts (1,482 functional and 1,514 shift port checks), within 0.70 ps for setup and 0.36 ps for
  hold. Commit 2cdb203 makes that folder first and fails at once on an empty list.
- ``make signoff`` (release 1.2's configuration) on the same build: SIGNOFF PASS tile_router, 30
  passed, with ``rebuilt`` 10 of 10 against ``handoff/``, ``record`` 18 of 18, and the four-state
  check passing on the RTL and the 1.2 netlist (8.5 minutes).
- ``make signoff-fence`` (release 1.3's) on the same build: SIGNOFF PASS tile_router-fence, 31
  passed, with ``rebuilt`` 10 of 10 against ``handoff/1.3``, ``record`` 18 of 18, the four-state
  check passing on the patched RTL and both netlists, and the 1.3 pin report equal to 1.2's
  (5.5 minutes). The grade's patches reached neither build.

The release build's ``7_eco.def``, ``.v``, ``.spef`` and ``.gds`` of the grade have the same sha256
as those of the working build that signoff-1100-1 signed off, so the figures of that run are the
release's. The own checks printed::

    SCAN SHIFT PASS 16 chains, 684 shifts at 10 ns
    Insertion: 213.0 ps (limit 350.0)
    Skew:      64.8 ps (limit 80.0)
    CLOCK LAYERS PASS
    XCHECK PASS 60 packets, 786 cycles checked        (grade RTL, then the grade's netlist)
    EQUAL REGISTERS PASS: 4904 register bits, none equal to another
    SLVT share 0.00%, within the limit of 25%
    check_plan: all checks passed                      (floorplan, then layout)
    pins: the 1.1 GHz grade's pin report equals the 1.3 one

1.3 against 1.4
---------------

Sign-off figures are those of the release runs (1.3: release-1.3; 1.4: this run). Class and port
slacks come from ``make slack-classes`` on each sign-off run's SS parasitics, leakage from
``make leakage``, skew and insertion from the own clock check, and the worst data transition from
the same timer session at SS.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.3 (7d32ed9)
     - 1.4 (8b40cf9)
   * - ``clk`` period
     - 1.000 ns
     - 0.909 ns
   * - setup at SS, func
     - +26.2 ps
     - +14.0 ps
   * - setup at FF, func
     - +238.2 ps
     - +182.7 ps
   * - setup at SS and FF, shift
     - +5,712 and +5,850 ps
     - +5,732 and +5,859 ps
   * - hold at SS, func and shift
     - +27.9 ps
     - +28.7 ps
   * - hold at FF, func and shift
     - +5.4 ps
     - +5.6 ps
   * - ``dieN_ready`` into the head registers and read side: endpoints under 120 ps, worst
     - 840, +25.6 ps
     - 929, +13.2 ps
   * - inside the walker
     - 244, +28.2 ps
     - 268, +18.1 ps
   * - range stage into edge setup
     - 69, +37.3 ps
     - 115, +18.7 ps
   * - walker into the tile test
     - 56, +29.3 ps
     - 56, +19.2 ps
   * - inside edge setup, and into the walker
     - 39, +26.7 ps
     - 61, +17.3 ps
   * - die split into the queues
     - 29, +65.5 ps
     - 30, +34.9 ps
   * - input stage into the range stage
     - 8, +33.3 ps
     - none under 120 ps as worst path; +31.3 ps into the range gate's enable
   * - admission into ``setup_ready``'s D input
     - +31.9 ps
     - +21.1 ps
   * - configuration registers into the range stage and queues
     - none under 120 ps
     - 52, +16.3 ps
   * - port slack at SS: ``setup_*`` in, ``setup_ready`` out, ``dieN_ready`` in, ``dieN_*`` out
     - +279.9, +230.9, +25.6, +220.9 ps
     - +89.6, +159.8, +13.2, +124.4 ps
   * - Vt mix (cells)
     - RVT 28,035 (95.2%), LVT 1,409 (4.8%), SLVT 0
     - RVT 26,864 (92.5%), LVT 2,171 (7.5%), SLVT 0
   * - leakage at SS and 100 C, standard cells
     - 61.8 uW (RVT 48.6, LVT 13.2)
     - 70.0 uW (RVT 45.4, LVT 24.6)
   * - standard-cell area, utilization
     - 4,340.7 um2, 56.9%
     - 4,286.0 um2, 56.4%
   * - standard-cell power (clock, sequential, combinational)
     - 4.918 mW (1.455, 2.152, 1.310)
     - 5.406 mW (1.675, 2.346, 1.384)
   * - energy per cycle of standard cells
     - 4.918 pJ
     - 4.914 pJ
   * - queue macro power (typical view)
     - 68.2 mW
     - 74.9 mW
   * - static IR drop
     - 1.02% (3 mW per macro)
     - 1.12% (3.3 mW per macro)
   * - clock skew, insertion delay
     - 65.9 ps, 229.9 ps
     - 64.8 ps, 213.0 ps
   * - worst data transition, clock transition
     - 77.9 ps, 32.1 ps
     - 77.4 ps, 31.7 ps
   * - wire length, vias
     - 178,402 um, 295,565
     - 178,315 um, 291,674
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - bench: first flit, four-die interval
     - 13 cycles, 3.00
     - 13 cycles, 3.00, at 0.909 ns
   * - cells: synthesized, placed
     - 24,288, 29,444
     - 24,149, 29,035

Not checked, or open
--------------------

- The grade closed with the flow's repair, LVT and two margins; the plan's planned tree for the
  ready fan-out, the logic restructures, the earlier admission compare and SLVT were not built.
  Each layout was one run on one seed.
- Setup (+14.0 against +10 ps), hold (+5.6 against +5 ps) and power (5.406 against 5.48 mW) are
  met with narrow margins.
- The class report counts an endpoint in the class of its worst path only, and reads the worst
  setup 0.8 ps below sign-off.
- ``.ci/run`` with an empty HOME passed on 5bb28af, with the grade's design, bench and global
  placement, in 275 seconds, and on the record commit 12a279b in 255 seconds (``ci: 10 passed, 0
  failed``).
