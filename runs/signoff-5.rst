Sign-off run 5: hold margin and recovery bound
==============================================

signoff-5 is ``make signoff SIGNOFF_ARGS=--record`` on the working build after signoff-4
(``runs/signoff-4.rst``), with the hold repair margin at 7 ps and the recovery's slew bound at
74 ps (``flow/config.mk``). The whole layout was built again, with the 1.1 netlist, on 8 threads,
and the run took 16.6 minutes. It wrote ``runs/signoff.csv``.

Every own check passed (scan shift 16 chains, 678 shifts; four-state reset; skew 64.6 ps and
insertion 225.7 ps; clock layers; no equal register bits; SLVT 0%), and the plan check printed the
start utilization as open. The sign-off command ended::

    FAIL  goals        10 of 11 items passed, 0 s
    SIGNOFF FAIL tile_router (not signed off): 27 passed; failed: rebuilt, goals

``rebuilt`` failed because the committed hand-off views were still those of signoff-4's layout.
``make handoff-update`` then wrote them from this layout, and ``signoff run --only rebuilt`` passed
10 of 10 on the same build.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0
     - signoff-4
     - signoff-5
   * - cells after routing
     - 35,070
     - 28,998
     - 28,865
   * - standard-cell area
     - 4,827.4 um2
     - 4,298.4 um2
     - 4,290.5 um2
   * - standard-cell power (goal 4.98 mW)
     - 5.244 mW
     - 4.987 mW
     - 4.990 mW
   * - setup at SS (goal +20 ps)
     - +32.9 ps
     - +27.3 ps
     - +26.6 ps
   * - hold at FF (goal +5 ps)
     - +6.9 ps
     - +3.4 ps
     - +6.2 ps
   * - skew, insertion (own check)
     - 67.8, 273.9 ps
     - 64.8, 226.7 ps
     - 64.6, 225.7 ps

The power goal is missed by 0.010 mW, 0.2%. The looser recovery bound took out more buffers, but
the larger hold margin added delay cells, and the figure rose by 0.003 mW. The standard cells leak
0.006 mW at TT, so the Vt recovery has nothing left to gain there, and what remains is switching
and internal power of the cells on switching nets. The miss stands in ``signoff/pending``; no
further attempt was made in this session.
