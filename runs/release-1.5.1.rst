Release 1.5.1
=============

Release 1.5.1 is commit daa6af7. It is release 1.5, the 256-entry derivative, with two checks added
to the derivative's testbench (design review D6 and D7): the bank clock watch in the macro model
and the bench, and the named queue-limit checks of ``full_queue_deep``. The derivative's RTL, flow,
constraints, layout and hand-off are those of release 1.5.

Release run
-----------

We cloned daa6af7 into a fresh folder with ``build`` linked to an empty one, copied the lock in
(no file changed), and ran, with nothing on the command line:

- ``make signoff-deep``, which applied the fence patches and ``eco/deep/`` to their copies,
  synthesized the derivative's copy, laid it out to the ECO in ``build/deep``, ran the own checks
  and the hand-off views on it, signed it off, and wrote the slack report by class and the macro
  power beside release 1.3's (11.0 minutes)::

      PASS  bench        14 of 14 items passed
      PASS  coverage     3 of 3 items passed
      PASS  mutants      2 of 2 items passed
      PASS  gatesim      22 of 22 items passed
      PASS  rebuilt      10 of 10 items passed
      PASS  record       19 of 19 items passed
      SIGNOFF PASS tile_router_deep: 30 passed; not applicable: frozen, antenna, levels, faults

  The mutants check caught 29 of 30 over all modules (one proved equivalent) and 19 of 20 in
  control logic. Mutant 12 was caught in the stall run, and 26 and 96 survive as before.
- ``signoff run signoff/tile_router_deep.toml --release`` on the same build, with its own
  ``--out``: SIGNOFF PASS, 30 passed.
- ``make handoff-deep``: the provenance reads ``commit: daa6af7... (tree clean)`` and ``verdict:
  SIGNOFF PASS tile_router_deep (every check run)``, and ``sha256sum -c`` on the manifest passed for
  all 13 files. The manifest equals ``handoff/1.5/tile_router_manifest.txt`` byte for byte, so the
  hand-off is release 1.5's.
- ``make model-check MODEL_CHECK_VIEWS=build/deep/handoff``: four verdicts PASS, within 0.78 ps for
  setup and 0.46 ps for hold, as in model-8.
- ``make stall-1.3``, with the clock watch off on the 1.3 RTL::

      PASS test=stall,macro_clocks=off FIGURE first_flit_cycles 11 FIGURE stalled_die_records 126

- ``make full-queue-deep-1.3`` failed by design, first by the stop check::

      FAIL test=full_queue_deep,macro_clocks=off: BENCH FAIL test=full_queue_deep cycle 2272: west port stopped with die 0 holding 123 records, not past the admission limit 240

- ``make full-queue-deep``: the locked ``full_queue`` case on the derivative failed, as listed
  (design review D5), first with ``west port never stopped for 200 cycles (longest 2)``.
- ``make signoff`` (release 1.2's configuration) on the same build: SIGNOFF PASS tile_router, 30
  passed, with ``rebuilt`` 10 of 10 against ``handoff/`` and ``record`` 18 of 18 (9.8 minutes).
- ``make signoff-fence`` (release 1.3's) on the same build: SIGNOFF PASS tile_router-fence, 31
  passed, with ``rebuilt`` 10 of 10 against ``handoff/1.3`` (5.5 minutes).
- ``make signoff-1100`` (release 1.4's) on the same build: SIGNOFF PASS tile_router_1100, 30 passed,
  with ``rebuilt`` 10 of 10 against ``handoff/1.4`` and the grade's pin report equal to 1.3's
  (9.7 minutes).
- ``signoff lock``: LOCK PASS.

``.ci/run`` on a second clean clone of daa6af7 with an empty ``HOME`` printed ``ci: 13 passed, 0
failed`` in 405 s, while the release run used the same cores.

The release build's ``7_eco.def``, ``.v``, ``.spef`` and ``.gds`` of the derivative have the same
sha256 as those of the working build that deep-2 signed off and as the hand-off of release 1.5, so
the layout figures of deep-1 stand for this release. The full-queue run printed the counts of
deep-2 (252 at the west port's stop, 254 at the walk's hold). The 44 clock lines of the bench runs
and the 352 of the gate-level runs (both netlists, four starts) show no broken edge of a bank clock.

What was not run
----------------

- The bank clock watch was not run against faults ahead of the gates' enables, which it cannot
  see. The record checks cover those.
- The macro crossings were counted on the global routing guides only, not on the routed wires.
