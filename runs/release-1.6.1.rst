Release 1.6.1
=============

Release 1.6.1 is commit 5cf9ac2. It changes documents only: the interface note's reset rule for the
dies, the offer at the setup port, the condition of the latency bound, the queue limits of both
depths, the drain edge behind a packet that gives no record in a busy router and the vertex range
of primitive setup (design review I1 to I6). The design, the layouts and the hand-off views are
those of release 1.6. It adds ``make full-queue-128``, the derivative's full-queue case with every
fill and limit derived from a depth of 128, which backs the 128-entry bounds of the note.

Release run
-----------

5cf9ac2 was cloned into a fresh folder with ``build`` linked to an empty one, and the lock was
copied in (no file changed). The synthesis of the four builds ran first (55 s), then, with nothing on
the command line, ``make signoff-1000`` and ``make signoff-deep`` side by side with CI, and after
them ``make signoff-1100`` and ``make signoff`` side by side, with the ``--release`` runs, each with
its own ``--out``, on the finished builds.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff-1000``
     - SIGNOFF PASS tile_router_1000, 29 passed; rebuilt 10 of 10, record passed (28.6 min)
   * - ``make signoff-deep``
     - SIGNOFF PASS tile_router_deep, 29 passed; macro power 70.98 mW in 16 macros (33.5 min)
   * - ``make signoff-1100``
     - SIGNOFF PASS tile_router_1100, 29 passed (32.6 min)
   * - ``make signoff`` (release 1.2)
     - SIGNOFF PASS tile_router, 29 passed, with its committed views rebuilt unchanged (32.5 min)
   * - ``signoff run ... --release`` for the three layouts, on the same builds
     - SIGNOFF PASS, 29 passed each (14 to 17 minutes, the three side by side)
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
     - BENCH PASS: the west port stopped with die 0 holding 123 records (admission limit 112, depth
       128), the walk held with 126 (walk limit 122), ``setup_ready`` back at d + 3 and die 1's walk
       at d + 9, every held record checked
   * - ``signoff lock`` (in the working tree, where the lock is)
     - LOCK PASS
   * - ``git status`` of the clone after the run
     - clean

The sign-off figures of all three layouts equal those of run reset-1 (``runs/reset-1.rst``): for the
1.0 GHz layout setup +23.4 ps, hold +5.8 ps at FF, 4,317.9 um2 and 4.845 mW, for the derivative
+26.4 ps, +5.2 ps, 4,642.1 um2 and 5.433 mW. For the 1.1 GHz grade they are +14.1 ps, +6.1 ps,
4,295.1 um2 and 5.396 mW, and release 1.2 gives its own figures of before (+26.2 ps, 4,340.7 um2).
The manifests of the hand-offs equal the committed ones in ``handoff/1.6/``, so every hand-off file
has the SHA-256 of release 1.6's (GDS of the 1.0 GHz layout 03a5230021d193b1...).

CI
--

``.ci/run`` in a fresh clone of 5cf9ac2 with an empty ``HOME``, beside the first two sign-offs:
``ci: 16 passed, 0 failed`` in 1,233 s.

What was not run
----------------

No layout was run anew, and no new run checks I1, I2, I5 or I6: they are statements of the interface
note. ``test=fence`` checks only a looser bound than that of I5, which rests on this argument from
the plan (Data path, Flow control): the walk holds a packet at W0 only while a die that its window can
reach has a count above the walk limit, and nothing stalls after W0. The count that the walk flag
sees leaves out the die's output buffer, and the port delivers at most one record an edge, so once
the last record of the packets ahead has been taken, that count has been at or below the walk limit
for more than a hundred edges, and such a packet has already passed W0 or is free to. From that edge
it is at least as far along as a packet just accepted into an idle router, so it leaves no later
than the idle-router edges counted from it. This was argued, not run.
