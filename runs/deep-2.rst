The derivative's bench: bank clock watch and queue limits
=========================================================

deep-2 is the sign-off of the derivative with the bench change of commit e4a83e4, ``make
signoff-deep`` on the working build of that commit. The RTL, flow settings and constraints are those
of release 1.5, and the layout came out file for file as deep-1's: the GDS and the netlist have the
SHA-256 of ``handoff/1.5/tile_router_manifest.txt``, and ``rebuilt`` passed 10 of 10 against the
committed views. The run took 5.9 minutes.

Cause
-----

Two weaknesses stood in the release 1.5 records (design review D6 and D7). Mutant 12 of the
sign-off draw holds the test enable of the die 2 bank 1 read gate at 1. That bank's read clocks then
pulse at every edge while every port stays the same, so the mutant survived, and the power goal's
reliance on the bank gates had no test. And ``full_queue_deep`` failed on the release 1.3 RTL only
because its first hold fill was never accepted (``command 3464 not accepted for 20001 cycles``), not
through a check that named the admission limit, the walk limit or the depth.

Fix
---

The derivative's macro model counts the rising edges at its ``wclk`` and ``rclk``. Three quarters of
a period after each edge the bench moves a sample point in its package ``macro_clock_watch``, and
each model judges the edge just passed against the ``wen_in`` and ``ren_in`` that it sampled at the
point before. An idle pulse, a missed pulse or a second pulse fails the run at the first broken
edge. Edges before the first reset and those from r + 2 to h + 1 of each reset, where the reset
opens every gate, are not judged. Each run ends with one line per die::

    macro clocks die 0, pulses/broken edges: bank 0 write 1536/0 read 1536/0, bank 1 write 1502/0 read 1502/0, 6204 edges judged
    macro clocks die 1, pulses/broken edges: bank 0 write 1536/0 read 1536/0, bank 1 write 1485/0 read 1485/0, 6204 edges judged

``full_queue_deep`` now starts with the limits and checks them by name (``doc/plan.rst``, The
256-entry derivative, Capacity). Its full-queue run in the gate-level check of the final netlist
printed the same counts as on the RTL::

    full queue: west port stopped after edge 2080 with die 0 holding 252 records (admission limit 240, depth 256)
    full queue: die 0 back at the admission limit at edge 2838, setup_ready 1 after edge d + 3
    full queue: walk held with die 0 holding 254 records (walk limit 250, depth 256), die 1 took 29 of 66
    full queue: die 0 back at the walk limit at edge 3819, die 1 took the next record of the walk at edge d + 9
    full queue: die 0 took the 294 records it held in 294 edges after its release, 294 records in all, every one checked

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - deep-1 (release 1.5)
     - deep-2
   * - verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - mutants caught, all modules and control logic
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - survivors
     - 12, 26, 96
     - 26, 96
   * - ``full_queue_deep`` on the 1.3 RTL, first failure
     - ``command 3464 not accepted for 20001 cycles``
     - ``west port stopped with die 0 holding 123 records, not past the admission limit 240``
   * - count at the west port's stop and at the walk's hold
     - not checked
     - 252 and 254
   * - broken edges of the 16 bank clocks in the 11 runs
     - not checked
     - 0, on the RTL and both netlists from all four starts
   * - line and branch coverage
     - not recorded
     - 100%, 100% (313 lines, 134 branches)
   * - setup at SS, hold at FF, standard-cell power
     - +23.9 ps, +5.5 ps, 5.272 mW
     - the same
   * - bench figures (first flit, interval, stalled-die records)
     - 13, 3.00, 255
     - the same
   * - gate-level check, its time, and ``full_queue_deep`` per start on the final netlist
     - 177.6 s, 7.2 s
     - 202.5 s, 10.7 to 11.7 s

The record's 19 figures did not move, so ``--record`` was not run again. The mutants check caught
mutant 12 in the stall run, and the rest of the draw is unchanged. Mutants 26 and 96 keep their
written arguments (``runs/checks.rst``, Surviving mutants).

Not checked
-----------

- The watch judges each clock pin against the macro's own enables, which are the nets that open
  the gates. A fault ahead of that fork is left to the record checks.
- The last edge of a run is not judged, because the run ends at that edge before its sample point.
- The counts of ``full_queue_deep`` assume the three-record output buffer of a stalled port. The
  stop's upper bound is 4 above the 252 measured, the hold is judged once, and only die 0 is
  stalled in the named checks.
- The model writes its findings into the bench's package, while the sign-off command's rules speak
  of a model that reads one.
