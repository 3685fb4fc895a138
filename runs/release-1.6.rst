Release 1.6
===========

Release 1.6 is commit 7f7fa0b. It mends the reset of the setup port (design review R1): ``rst_n``
clears ``setup_ready``'s register at the first edge at which it is sampled 0. The 1.0 GHz layout,
the 1.1 GHz grade and the 256-entry derivative are laid out anew from the mended RTL (run record
``runs/reset-1.rst``).

Release run
-----------

We cloned 7f7fa0b into a fresh folder with ``build`` linked to an empty one, copied the lock in (no
file changed), and ran, with nothing on the command line, the synthesis of the three copies first
and then ``make signoff-1000``, ``make signoff-1100``, ``make signoff-deep`` and ``make signoff``
side by side (41 to 44 minutes each, with a CI run on the same machine):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff-1000``
     - SIGNOFF PASS tile_router_1000, 29 passed; rebuilt 10 of 10, record passed
   * - ``make signoff-1100``
     - SIGNOFF FAIL, 28 passed: the ``routing`` check stopped with ``openroad exited with -9`` in
       one of its tiles, on a machine running five sign-offs and CI at once. Rerun alone on the same
       build: see below
   * - ``make signoff-deep``
     - SIGNOFF PASS tile_router_deep, 29 passed
   * - ``make signoff`` (release 1.2)
     - SIGNOFF PASS tile_router, 29 passed, with its committed views rebuilt unchanged
   * - ``signoff run ... --release`` for each of the three, on the same build
     - SIGNOFF PASS, 29 passed each, the 1.1 GHz grade's ``routing`` included
   * - ``signoff run signoff/tile_router_1100.toml`` alone on the same build, after the others
     - SIGNOFF PASS tile_router_1100, 29 passed, ``routing`` included (9 minutes)
   * - ``make handoff-1000``, ``make handoff-1100`` (after the rerun), ``make handoff-deep``, and
       ``sha256sum -c`` on each manifest
     - written; 13 files OK each
   * - ``make model-check`` on each hand-off
     - four verdicts PASS each
   * - ``make stall-128``
     - 126 records
   * - ``make full-queue-deep-128``
     - fails by design first by its stop check: ``west port stopped with die 0 holding 123
       records, not past the admission limit 240``
   * - ``signoff lock`` (in the working tree, where the lock is)
     - LOCK PASS
   * - ``git status`` of the clone after the run
     - clean

The mutants checks gave the figures of reset-1 (28 of 30 and 19 of 20 for the 1.0 and 1.1 GHz
layouts, 29 of 30 and 19 of 20 for the derivative). The GDS of the 1.0 GHz layout has the SHA-256 of
the working build's (03a5230021d193b1...), and the committed views of all three were rebuilt
unchanged, so the figures of ``runs/reset-1.rst`` are release 1.6's.

CI
--

``.ci/run`` in a fresh clone of 7f7fa0b with an empty ``HOME``, alongside the release run:
``ci: 16 passed, 0 failed`` in 1,442 s.
