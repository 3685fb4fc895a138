Release 1.5
===========

Release 1.5 is commit b475a60, the 256-entry derivative: the release 1.3 function with every die
queue doubled to 256 records in four macros, sixteen in all, on an outline and pins of its own at
1.0 GHz under the same long-life grade (``doc/plan.rst``, The 256-entry derivative). Its RTL, bench
and design-file changes are the patches of ``eco/deep/``.

Release run
-----------

We cloned b475a60 into a fresh folder with ``build`` linked to an empty one, copied the lock in
(no file changed), and ran, with nothing on the command line:

- ``make signoff-deep``, which applied the fence patches and ``eco/deep/`` to their copies,
  synthesized the derivative's copy, laid it out to the ECO in ``build/deep``, ran the own checks
  and the hand-off views on it, signed it off, and wrote the slack report by class and the macro
  power beside release 1.3's (11.9 minutes)::

      PASS  bench        14 of 14 items passed
      PASS  rebuilt      10 of 10 items passed
      PASS  slack        36 of 36 items passed
      PASS  ir           2 of 2 items passed
      PASS  goals        11 of 11 items passed
      PASS  record       19 of 19 items passed
      SIGNOFF PASS tile_router_deep: 30 passed; not applicable: frozen, antenna, levels, faults

- ``signoff run signoff/tile_router_deep.toml --release`` on the same build, with its own
  ``--out``: SIGNOFF PASS, 30 passed.
- ``make handoff-deep``: the provenance reads ``commit: b475a60... (tree clean)`` and ``verdict:
  SIGNOFF PASS tile_router_deep (every check run)``, and ``sha256sum -c`` on the manifest passed for
  all 13 files of ``build/deep/handoff``.
- ``make model-check MODEL_CHECK_VIEWS=build/deep/handoff``: four verdicts PASS (1,482 functional
  and 1,514 shift port checks), within 0.78 ps for setup and 0.46 ps for hold.
- ``make stall-1.3``: the derivative's bench, stall run, on the release 1.3 RTL::

      PASS test=stall FIGURE first_flit_cycles 11 FIGURE stalled_die_records 126

- ``make full-queue-deep``: the locked ``full_queue`` case on the derivative failed, as listed in
  the README and in design review D5, with eight failures, all stop or hold checks, and no record
  mismatch::

      BENCH FAIL test=full_queue cycle 499: west port never stopped for 200 cycles (longest 2)
      BENCH FAIL test=full_queue cycle 1094: west port never stopped for 100 cycles (longest 2)
      BENCH FAIL test=full_queue cycle 11532: die 1 received every record, so the walk never stopped

- ``make signoff`` (release 1.2's configuration) on the same build: SIGNOFF PASS tile_router, 30
  passed, with ``rebuilt`` 10 of 10 against ``handoff/`` and ``record`` 18 of 18 (10.3 minutes). Its
  layout was rebuilt from the floorplan with the shared outline and macro scripts of this release.
- ``make signoff-fence`` (release 1.3's) on the same build: SIGNOFF PASS tile_router-fence, 31
  passed, with ``rebuilt`` 10 of 10 against ``handoff/1.3``, and the 1.3 pin report equal to 1.2's
  (6.5 minutes). This run read 68.22 mW of macro power and 4.918 mW of standard-cell power, the
  release 1.3 figures that ``make macro-power`` sets beside the derivative's.
- ``make signoff-1100`` (release 1.4's) on the same build: SIGNOFF PASS tile_router_1100, 30 passed,
  with ``rebuilt`` 10 of 10 against ``handoff/1.4`` and the grade's pin report equal to 1.3's
  (10.2 minutes).
- ``signoff lock``: LOCK PASS.

The derivative's patches reached none of the 1.2, 1.3 and 1.4 builds. ``.ci/run`` on a second clean
clone of b475a60 with an empty ``HOME`` printed ``ci: 13 passed, 0 failed`` in 531 s, while the
release run used the same cores. On a clean clone of the record commit b6e2776, with the machine
otherwise idle, it printed the same in 370 s.

The release build's ``7_eco.def``, ``.v``, ``.spef`` and ``.gds`` of the derivative, and every file
of its hand-off folder, have the same sha256 as those of the working build that deep-1 signed off,
so the figures of deep-1 are the release's. The own checks printed::

    SCAN SHIFT PASS 16 chains, 686 shifts at 10 ns
    Insertion: 260.7 ps (limit 350.0)
    Skew:      67.8 ps (limit 80.0)
    CLOCK LAYERS PASS
    XCHECK PASS 60 packets, 786 cycles checked        (derivative's RTL, then its netlist)
    EQUAL REGISTERS PASS: 4920 register bits, none equal to another
    SLVT share 0.00%, within the limit of 25%
    check_plan: all checks passed                      (floorplan, then layout)
    PASS macro crossings: at most 201 nets cross a macro on M6, 240 tracks free, 16 macros
    PASS leakage: SS, 0.63 V, 100 C
    PASS slack classes
    PASS macro power: 70.98 mW in 16 macros against 68.22 mW in 8 (1.04 times)

1.3 against the derivative
--------------------------

Sign-off figures are those of the release runs (1.3: release-1.3, repeated in this run's ``make
signoff-fence``; the derivative: this run). Skew and insertion come from the own clock check over
every register and macro clock pin, the capacity from the stall run, leakage from ``make leakage``.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.3 (7d32ed9)
     - Derivative (b475a60)
   * - queue per die, macros
     - 128 records, 8 macros
     - 256 records, 16 macros
   * - die outline
     - 142.506 x 89.100 um (1.5994:1), 12,697 um2
     - 165.888 x 103.950 um (1.5958:1), 17,244 um2
   * - cells: synthesized, placed
     - 24,100 (24,296 in the patched reference netlist), 29,444
     - 24,810, 33,308
   * - standard-cell area
     - 4,340.7 um2
     - 4,608.3 um2
   * - setup at SS, func
     - +26.2 ps
     - +23.9 ps
   * - hold at FF, func and shift
     - +5.4 ps
     - +5.5 ps
   * - standard-cell power on the workload
     - 4.918 mW
     - 5.272 mW (goal 5.7)
   * - macro power on the workload
     - 68.22 mW
     - 70.98 mW
   * - leakage at SS and 100 C, standard cells
     - 61.8 uW
     - 74.6 uW
   * - static IR drop
     - 1.02%
     - 0.54%
   * - clock skew, insertion
     - 65.9 ps, 229.9 ps
     - 67.8 ps, 260.7 ps
   * - records a stalled die takes (stall run)
     - 126
     - 255 (goal at least 230)
   * - first flit, four-die interval
     - 13 cycles, 3.00 cycles
     - 13 cycles, 3.00 cycles
   * - worst class, ``dieN_ready`` into the head registers
     - +25.6 ps
     - +23.9 ps
   * - nets over a queue macro on M6 (global routes)
     - 205 (release 1.2's layout)
     - 201

What was not run
----------------

- The port-trace comparison of ``runs/checks.rst`` was not run for the derivative's new surviving
  mutant, which is argued there.
- The macro crossings were counted on the global routing guides only, not on the routed wires.
- The layout was built on one seed, and no second run was needed or made.
