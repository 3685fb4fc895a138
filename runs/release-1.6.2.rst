Release 1.6.2
=============

Release 1.6.2 is commit 9de1f2d. It adds the bench case ``row_hold`` and its derivative form
``row_hold_deep``, written by ``model/gen_cases.py``, and ``make row-hold-fault``. Up to 1.6.1 every
test of CI passed on the walker fault of ``tests/cases/row_hold_fault.patch``, ``(last_rows_m1 ==
'0)`` in place of ``(last_rows_m1 != '0)`` where ``tr_walker.sv`` sets the dies reached by the first
window of the last row of windows. The RTL, the other cases, the layouts and the hand-off views
are those of release 1.6.

The case
--------

Two dies of one column parity are held at ``dieN_ready`` 0, and a box of 256 columns (32 windows a
row) and two rows of windows is walked, the second row one tile high. That row lies on the row
parity of the second held die and of the watched die, so it cannot reach the first held die. The
second held die is filled with 76 records (at 128 entries), so that its count passes the walk
limit about half way along the second row and the walk must stop there or earlier. The first held
die is filled with 88 to 105 records, one value per pass, so that its count passes the walk limit
at each of the first row's last windows in turn. Wherever the walk stops, it may not stop in front
of the second row's first window, which cannot reach the first held die (``doc/interface.rst``,
Flow control); the bench's hold check fails when the watched die waits for its record of that
window. Each of the four dies is held first in turn, 72 passes. ``row_hold_deep`` takes every fill
from a depth of 256 (204, and 216 to 233) and replaces ``row_hold`` in the derivative's bench.

On the fault the walker takes the first held die into the reach of that window, and stops there
when that die's walk flag has just fallen. This happens at fill 95 on both 128-entry RTL copies and
at 223 on the derivative, once for each held die.

Release run
-----------

9de1f2d was cloned into a fresh folder with ``build`` linked to an empty one, and the lock was copied
in (no file changed). The synthesis of the four builds ran first (27 s). Then, with nothing on the
command line, ``make signoff-1000`` and ``make signoff-deep`` ran side by side with CI, and after
them ``make signoff-1100`` and ``make signoff`` side by side, with the ``--release`` runs, each with
its own ``--out``, on the finished builds.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff-1000``
     - SIGNOFF PASS tile_router_1000, 29 passed (14.4 min)
   * - ``make signoff-deep``
     - SIGNOFF PASS tile_router_deep, 29 passed; macro power 70.98 mW in 16 macros (16.3 min)
   * - ``make signoff-1100``
     - SIGNOFF PASS tile_router_1100, 29 passed (26 min)
   * - ``make signoff`` (release 1.2)
     - SIGNOFF PASS tile_router, 29 passed (25 min)
   * - bench, coverage and mutants in these runs
     - 10 bench runs for release 1.2, 11 with the fence run for the 1.0 and 1.1 GHz layouts, 12
       with the stall run for the derivative, ``row_hold`` (``row_hold_deep``) among them, all
       passed; lines and branches 100%; mutants 28 of 30 (29 of 30 for the derivative) and 19 of
       20 in control logic; the survivors are 13, 26 and 96 (26 and 96 for the derivative, and 95
       in place of 96 for release 1.2), each with its written argument in ``runs/checks.rst``
   * - ``signoff run ... --release`` for the three layouts, on the same builds
     - SIGNOFF PASS, 29 passed each
   * - ``make handoff-1000``, ``make handoff-1100``, ``make handoff-deep``, and ``sha256sum -c`` on
       the lines of each manifest
     - written; 13 files OK each, and the committed files of ``handoff/1.6/`` equal to the new ones
   * - ``make model-check`` on each hand-off
     - four verdicts PASS each; worst differences 0.61 ps (1.0 GHz), 0.43 ps (1.1 GHz) and
       0.89 ps (derivative)
   * - ``make stall-128``
     - 126 records
   * - ``make full-queue-deep-128``
     - fails by design first by its stop check: ``west port stopped with die 0 holding 123
       records, not past the admission limit 240``
   * - ``make full-queue-128``
     - BENCH PASS, as in release 1.6.1
   * - ``make row-hold-fault``
     - each of the three runs fails by its hold check four times, and by no other check
   * - ``signoff lock`` (in the working tree, where the lock is)
     - LOCK PASS
   * - ``git status`` of the clone after the run
     - clean

The sign-off figures of all three layouts equal those of release 1.6.1 and of run reset-1
(``runs/reset-1.rst``): for the 1.0 GHz layout setup +23.4 ps, hold +5.8 ps at FF, 4,317.9 um2
and 4.845 mW; for the 1.1 GHz grade +14.1 ps, +6.1 ps, 4,295.1 um2 and 5.396 mW; for the derivative
+26.4 ps, +5.2 ps, 4,642.1 um2 and 5.433 mW. Release 1.2 gives its own figures of before (+26.2 ps,
4,340.7 um2). The manifests of the hand-offs equal the committed ones in ``handoff/1.6/``, so every
hand-off file has the SHA-256 of release 1.6's. Each timing view of a hand-off is written in a
session of its own, one corner each.

CI
--

``.ci/run`` in a fresh clone of 9de1f2d with an empty ``HOME``, beside the first two sign-offs:
``ci: 16 passed, 0 failed`` in 710 s.

What was not run
----------------

No layout was run anew. The case shows the fault only at one fill of 18 for each held die; see the
README, Open in 1.6.2. The nine other runs of the bench were run on the fault only on the release
1.2 copy, where they pass.
