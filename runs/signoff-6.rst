Sign-off run 6: flip-flop sizing and the ECO's routed checks
============================================================

signoff-6 is ``make signoff SIGNOFF_ARGS=--record`` on the working build at commit b2ab986, with
uncommitted only the removal of the power row from ``signoff/pending``. Its layout is flow-15
(``runs/recovery-1.1.rst``): size recovery now takes flip-flops down after setup repair on the
clock tree, and the ECO checks slew on its extracted wires and clock wires against pin access. The
whole layout was built again on 8 threads (the ECO on 4), and the run, from the ECO to the verdict,
took 12.3 minutes. It wrote ``runs/signoff.csv``.

The first attempt, at commit 2ce233d, stopped at the project's clock layer check (one clock gate
pin, 1.31 um; ``runs/recovery-1.1.rst``) before the sign-off command ran. adde9df added the ECO's
clock access repair, and the second attempt is the run recorded here.

Every own check passed: scan shift on 16 chains (678 shifts at 10 ns), the four-state reset check,
skew 64.8 ps and insertion 225.5 ps, clock layers (116 nets above the leaf level), no equal
register bits of 4,904, SLVT 0%. The plan check printed the start utilization as open
(``plan_start_utilization``). The sign-off command ended::

    FAIL  rebuilt      2 of 10 items passed, 4 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL tile_router (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` failed because the committed hand-off views were still those of signoff-5's layout.
``make handoff-update`` wrote them from this layout, and ``signoff run signoff/tile_router.toml
--only rebuilt`` then passed 10 of 10 on the same build. The ECO's slew session gave one driver its
LVT twin (``queue[1].die_queue.high_half._162_``, AO21x2), and its clock access repair moved one
clock gate (``queue[1].writer.first_gate.gate``) by a row.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0
     - signoff-5
     - signoff-6
   * - cells after routing
     - 35,070
     - 28,865
     - 28,999
   * - standard-cell area (goal 4,345 um2)
     - 4,827.4 um2
     - 4,290.5 um2
     - 4,258.9 um2
   * - standard-cell power on the workload (goal 4.98 mW)
     - 5.244 mW
     - 4.990 mW
     - 4.887 mW
   * - of it in flip-flops (sequential), clock tree, other logic
     - n/a
     - 2.179, 1.510, 1.301 mW
     - 2.077, 1.500, 1.311 mW
   * - setup at SS (goal +20 ps)
     - +32.9 ps
     - +26.6 ps
     - +26.8 ps
   * - hold at FF, both modes (goal +5 ps)
     - +6.9 ps
     - +6.2 ps
     - +6.8 ps
   * - skew, insertion (own check)
     - 67.8, 273.9 ps
     - 64.6, 225.7 ps
     - 64.8, 225.5 ps
   * - IR drop, DRC
     - 1.02%, 0
     - 1.02%, 0
     - 1.02%, 0

Every 1.1 goal is met, so the power row is no longer in ``signoff/pending``.
