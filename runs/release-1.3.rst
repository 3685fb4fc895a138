Release 1.3
===========

Release 1.3 is commit 7d32ed9. It adds the fence packet to the release 1.2 layout in metal alone,
with 39 of its spare cells (``doc/plan.rst``, Fence change), and leaves ``rtl/``, ``tb/``,
``tests/cases/`` and ``model/`` as release 1.2 has them.

Release run
-----------

We cloned 7d32ed9 into a fresh folder with ``build`` linked to an empty one, and ran, with nothing
on the command line:

- ``make signoff-fence``, which synthesized the RTL, built the 1.2 layout with its ECO, applied the
  patches of ``eco/`` to a copy, synthesized it, made the fence change and its views, ran the own
  checks on the 1.3 layout and the sign-off run (10.1 minutes in all)::

      PASS  rebuilt      10 of 10 items passed, 3 s
      PASS  frozen       15 of 15 items passed, 92 s
      PASS  equiv        6 of 6 items passed, 89 s
      PASS  rtl          6 of 6 items passed, 142 s
      PASS  gatesim      20 of 20 items passed, 191 s
      PASS  record       18 of 18 items passed, 0 s
      SIGNOFF PASS tile_router-fence: 31 passed; not applicable: antenna, levels, faults

- ``signoff run signoff/tile_router_fence.toml --release`` on the same build, with its own
  ``--out``: SIGNOFF PASS, 31 passed.
- ``make handoff-fence``: the provenance reads ``commit: 7d32ed9... (tree clean)`` and ``verdict:
  SIGNOFF PASS tile_router-fence (every check run)``, and ``sha256sum -c`` on the manifest passed for
  all 13 files of ``build/handoff_fence``.
- ``make model-check MODEL_CHECK_VIEWS=build/handoff_fence``: the four verdicts passed (1,482
  functional and 1,514 shift port checks), within 0.67 ps for setup and 0.17 ps for hold.
- ``make signoff``, the release 1.2 configuration on the same build (5.4 minutes): SIGNOFF PASS
  tile_router, 30 passed, with ``rebuilt`` 10 of 10 against ``handoff/``, the four-state check of
  the RTL (``XCHECK PASS 60 packets, 786 cycles checked``) and every own check passed. The view
  scripts now take their layout from ``VIEW_LAYOUT``, and the 1.2 views came out byte for byte as
  committed.

``rebuilt`` passing means that the small views equal those committed in ``handoff/1.3`` and that the
GDS, netlist and SPEF have the checksums of the manifest there. The release build's ``8_fence.def``,
``.v``, ``.spef`` and ``.gds`` have the same sha256 as those of the working build (fence-6 and
signoff-fence-2), and its ``7_eco.gds`` that of release 1.2. The own checks printed::

    SCAN SHIFT PASS 16 chains, 684 shifts at 10 ns
    Insertion: 229.9 ps (limit 350.0)
    Skew:      65.9 ps (limit 80.0)
    CLOCK LAYERS PASS
    EQUAL REGISTERS PASS: 4904 register bits, none equal to another
    SLVT share 0.00%, within the limit of 25%
    PASS spare_used: 39 spares used by a metal-only change (...)
    check_plan: all checks passed but 1 open in signoff/pending
    fence pins: the 1.3 pin report equals the 1.2 one
    OPEN xcheck_netlist: four-state check on the 1.3 netlist (and on the 1.2 one alike): ...

1.2 against 1.3
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - 1.2 (daa1515, signoff-7)
     - 1.3 (7d32ed9, this run)
   * - spares used
     - none
     - 39 in 20 groups: 18 BUFx2, 7 NAND2, 7 NOR2, 2 AOI21, 1 OAI21, 2 AO22, 2 INVx1
   * - cells changed
     -
     - none added, removed, moved or resized (frozen)
   * - nets changed
     -
     - 81 routed again: 39 new, 21 tapped, the tie nets of 20 groups, and ``_3796_``, which left the
       AO32 of ``in_valid``
   * - layers changed
     -
     - M1 (V1 landings), V1, M2, V2, M3, V3, M4; V4 to M9 and the base layers unchanged
   * - setup at SS
     - +26.2 ps
     - +26.2 ps
   * - hold at FF, func and shift
     - +5.4 ps, +5.4 ps
     - +5.4 ps, +5.4 ps
   * - hold at SS
     - +28.0 ps
     - +27.9 ps
   * - slack of the changed paths at SS (flow's extraction)
     - tapped nets 74.1 to 469.5 ps
     - drain path +70.3 ps; tapped nets 52.6 to 464.5 ps
   * - standard-cell power
     - 4.914 mW
     - 4.918 mW
   * - clock power
     - 1.454 mW
     - 1.455 mW
   * - data transition
     - no pin over 80 ps
     - no pin over 80 ps; new nets at most 71 ps
   * - clock transition
     - 32.1 ps
     - 32.1 ps
   * - IR drop
     - 1.02%
     - 1.02%
   * - wire length, vias
     - 177,628 um, 295,176
     - 178,402 um, 295,565
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - bench figures
     - ``first_flit_cycles`` 13, ``prim_interval_cycles`` 3.00
     - 13, 3.00; fence run: ``setup_ready`` at most 2 cycles after the drain edge (limit 4)
   * - timing models against flat timing
     - within 0.67 ps (model-5)
     - within 0.67 ps

Not checked, or open
--------------------

- In this run the four-state check of the netlist failed for one cycle after edge r + 1 on the 1.3
  and 1.2 netlists alike, because the bench left ``scan_en`` unknown at the first reset edge. The
  interface requires ``scan_en`` at 0 through a functional reset, and from commit 17532cb the bench
  drives it so from time zero. Run xcheck-1, a clean checkout of 17532cb, then passed the check on
  the patched RTL and on the 1.2 and 1.3 netlists in ``make signoff-fence`` (SIGNOFF PASS, 31
  passed), and on the RTL and the 1.2 netlist in ``make signoff`` (SIGNOFF PASS, 30 passed). The
  1.3 layout, its views and its hand-off are those of this run; the check reads them and changes
  none. ``.ci/run`` with an empty HOME passed on the record commit b070254 in 185 seconds
  (``ci: 7 passed, 0 failed``).
- The 1.3 layout is one run on one seed, and the gate table was placed by hand.
- The mutants drawn include four in the fence logic, all caught; the three survivors are those of
  release 1.2.
- CI (``make ci``, with the fence bench on the patched RTL) passed through ``.ci/run`` with an empty
  HOME in fresh clones of fb1005e (3 minutes 20 seconds) and of the record commit 5bc026e (3 minutes
  30 seconds), ending ``ci: 7 passed, 0 failed``.
