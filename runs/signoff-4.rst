Sign-off run 4: the 1.1 layout
==============================

signoff-4 is ``make signoff SIGNOFF_ARGS=--record`` on the working build of commit 456245a, whose
layout is that of flow-13 (``runs/recovery-1.1.rst``): the 1.1 netlist with the equal register bits
removed, the chains stitched by clock leaf, delay cells for hold and the three recoveries. It ran
the own checks and the whole sign-off command in 9.5 minutes.

The first try stopped in the own checks: the scan shift trace could not follow a chain through a
delay cell (``SCAN TRACE FAIL: chain 0: cannot trace past hold38277 (HB4xp67_ASAP7_75t_R)``). The
trace and the plan check now follow delay cells as they follow buffers (6b8fd88). On the second try
every own check passed, and so did every check of the sign-off command but the goals::

    SCAN SHIFT PASS 16 chains, 678 shifts at 10 ns
    Insertion: 226.7 ps (limit 350.0)
    Skew:      64.8 ps (limit 80.0)
    CLOCK LAYERS PASS
    EQUAL REGISTERS PASS: 4904 register bits, none equal to another
    OPEN start_utilization: 51.46% of the core at the floorplan (52% within 0.5 point), cells 3782.1 um2
    check_plan: all checks passed but 1 open in signoff/pending
    FAIL  goals        8 of 11 items passed, 0 s
    SIGNOFF FAIL tile_router (not signed off): 28 passed; failed: goals

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - signoff-4
   * - standard-cell area after routing
     - at most 4,345 um2
     - 4,298.4 um2
   * - standard-cell power on the workload
     - at most 4.98 mW
     - 4.987 mW (73.217 - 68.231), missed by 0.007 mW
   * - setup at SS
     - at least +20 ps
     - +27.3 ps
   * - hold at FF, both modes
     - at least +5 ps
     - +3.4 ps, missed by 1.6 ps

Hold: the ECO repaired hold to 5 ps on its own extraction, and sign-off read 2 ps less at FF, where
release 1.0's layout had agreed within 0.1 ps. The hold margin of the repairs goes to 7 ps.

Power: leakage of the standard cells at TT is 0.006 mW; the 1.037 mW of leakage in the report is
the macros'. The LVT cells (1,413 of them, most in the clock tree) take 1.23 mW and the RVT cells
3.76 mW, nearly all switching and internal power. Taking cells back to RVT lowers their leakage,
which this figure at TT hardly counts; what lowers it is fewer and smaller cells on switching nets,
so the recovery's slew bound goes from 72 to 74 ps, 6 ps inside the limit.

Other figures of signoff-4: 28,998 cells after routing, utilization 56.5%, wire 179,423 um, clock
slew 30.0 ps at TT, skew 23.5 ps and latency 197.1 ps as sign-off counts them, IR drop 1.02% (7.2 mV)
on VDD, 0 deck markers, LVS clean, mutants 28 of 30 and 19 of 20, first flit 13 cycles, 3.0 cycles
per one-window primitive.
