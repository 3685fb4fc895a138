Design review
=============

The plan was reviewed before design work by readers who had no part in it and had only the
requirements and the plan. Each finding below came with a failing case, was checked against the plan,
and is fixed in the plan (Tile router plan) and the interface note. A second set of cases was found
later by reading the plan and the requirements. No requirement was eased for any of them. The last
column names the bench run (``test=NAME``) or the flow run that covers the finding.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A rotating stream of one-die primitives fills the stages ahead of the walker, and the latency
       at an idle port grows to 21 cycles; a small primitive behind a 40-window one leaves after 53.
     - serious
     - Admission at the west port: a packet enters only when the committed work ahead lets it reach
       W0 within six cycles.
     - ``test=latency``, figure ``first_flit_cycles``
   * - R2
     - A primitive right behind a configuration is tiled with the old tile size and lost.
     - serious
     - Derived values are computed while the configuration waits and load with its fields; TR takes
       no packet at that edge.
     - ``test=config``
   * - R3
     - Two output-buffer entries give two records in three cycles, 4.5 cycles per four-die primitive.
     - serious
     - Three entries, read issued when occupancy plus the read in flight is at most 2.
     - ``test=workload`` (``prim_interval_cycles``), ``test=toggle``
   * - R4
     - Records do not say their tile size, so a die cannot read masks queued before a change.
     - serious
     - Tile size in descriptor record 0; a mask takes the size of the descriptor before it.
     - ``test=config`` (size change behind a stalled die)
   * - R5
     - Ports complete transfers in the first cycle of internal reset.
     - serious
     - ``setup_ready`` and ``dieN_valid`` cleared from the first reset stage.
     - ``test=reset``
   * - R6
     - A closed clock gate keeps a group's valids and counters through reset.
     - serious
     - Every gate's enable is ORed with the internal reset.
     - ``test=reset`` (stalled full buffer, held walk), four-state reset run
   * - R7
     - A 24-bit c cannot hold legal edges near the far corner.
     - serious
     - Setup normalizes each edge to \|a\| + \|b\| at most 2047, stated in the interface.
     - ``test=edges``, model self-test
   * - R8
     - Six 12 x 9 products in one edge-setup stage miss the cycle by 160 to 260 ps.
     - serious
     - Products kept in carry-save form and resolved in the second stage.
     - placed timing at SS (runs/)
   * - R9
     - A stalled die holds primitives that reach only other dies.
     - minor
     - W0 waits only for the dies that the current window can reach. The admission flag of the
       second review narrows this: a nearly full stalled queue stops the west port.
     - ``test=full_queue``
   * - R10
     - ``scan_out`` differs between RTL and netlist in functional mode.
     - minor
     - Each ``scan_out`` bit is ANDed with ``scan_en``.
     - equivalence with ``scan_en`` at 0
   * - R11
     - An inverted box inside one tile passes the empty test after the shift.
     - minor
     - Minimum and maximum compared in fixed point before the shift.
     - ``test=edges``, model self-test
   * - R12
     - The outline figures were off, and xp cells miss 80 ps.
     - minor
     - Outline computed from a synthesis without xp cells.
     - floorplan script prints the outline
   * - R13
     - The platform's 10 um halo leaves no room for the writers beside their macros.
     - minor
     - 2 um halo, each die's macros facing one shared channel.
     - plan check in CI
   * - R14
     - The macro read figure was not derated.
     - minor
     - 248.5 ps with the 1.14 derate, every macro figure marked as an estimate.
     - plan, timing reports
   * - R15
     - The platform's don't-use list bars SDF and ICG cells.
     - minor
     - The flow overrides the list.
     - netlists contain ICG and SDFH cells (plan check)
   * - R16
     - An origin at tile 255 plus 7 wraps in 8 bits.
     - minor
     - 9-bit window coordinates.
     - ``test=edges`` (far corner)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Rounding c up after rounding a and b can drop a visible tile, for example the edge from
       (0, 12.5) to (4000, 15.5) loses tile (249, 0) at T = 16.
     - serious
     - The interface states the setup rule: round a and b first, then take the smallest integer c
       that puts all three vertices inside. The router itself is unchanged.
     - model self-test, ``test=edges``
   * - S2
     - A one-window primitive for an idle die is trapped behind an accepted primitive that waits at
       W0 for a stalled die.
     - serious
     - A second space flag per die with a higher threshold gates ``setup_ready``.
     - ``test=full_queue``
   * - S3
     - A closed output-buffer clock gate keeps ``dieN_valid`` high in the first reset cycle.
     - serious
     - The valid flip-flops are on the ungated clock and clear from the first reset stage.
     - ``test=reset`` (stalled full buffer)

Implementation findings
-----------------------

These were found after the first sign-off, by comparing the layout and its scripts with the
requirements. Each check named in the last column was seen to fail on the earlier state.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The outline script set 1.6:1 on the core and rounded the core height to eight rows, so the die
       came out 141.048 x 90.720 um (1.555:1), and the plan check allowed 2% on the core only.
     - serious
     - The die takes the aspect, in single-row steps, with the north macro row on the M4 pitch.
     - plan check (die aspect within 0.5%, starting utilization within 0.5 point), sign-off goals
       ``die_aspect`` and ``die_area_um2``
   * - I2
     - The grade added aging to OCV (late 1.09) where the requirement puts it on top (1.05 x 1.04 =
       1.092), and likewise 1.14 for 1.144 on the macro.
     - serious
     - The derates are the products.
     - the grade script's derate lines, read by every mode and stage
   * - I3
     - The grade read the kit's transition limits from 13 of the 25 SS Liberty files and skipped the
       12 compressed ones where the Tcl had no zlib, so "only tightening" held over half the library.
     - minor
     - Every file is read through zlib or gzip, a file that cannot be read stops the session, and
       synthesis gets the figure from make and refuses an SDC line that fails.
     - the grade script on a truncated copy of one file (runs/checks.rst)

Review of the fence change (release 1.3)
----------------------------------------

One reader who had no part in the change read the requirements, the plan's fence section and the
release 1.2 RTL and documents. The drain terms were found complete when nothing is registered, and a
fence behind a configuration, back-to-back fences and a fence in the first cycle after reset were
traced and found correct.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - With every die disabled, a one-window primitive accepted at edge X and a fence at X + 3
       drain when the primitive leaves the die split, and ``setup_ready`` returns at X + 9, six
       cycles after the fence (nine for five windows), so a bound counted from the fence fails.
     - serious
     - The bound counts from the drain edge, which the interface note defines, not from the fence
       or the last transfer.
     - ``test=fence``: fences behind record-less primitives of 1, 20 and 1024 windows, every die
       disabled and no tile covered, on RTL and both netlists
   * - F2
     - With ``die0_ready`` low, a ten-window primitive's last record (write at c, read issue at
       c + 1, read in flight at c + 2, head valid from c + 3) is in the buffer when a registered
       head valid still reads 0, and the fence is released early.
     - serious
     - At most one register stage on the drain term, and only on a whole per-die term or on the
       combined east term. The layout has none.
     - ``test=fence``: last records after empty windows into a stalled die, and the check that no
       packet behind a fence is accepted while an earlier record is in the router
   * - F3
     - A gate on ``setup_ready``'s D input lands on the admission path, the worst in every
       synthesis, and a metal change can neither resize nor change Vt.
     - serious
     - ``setup_ready``'s D input and output path are left alone; the fence waits in the input
       buffer through ``in_valid``'s next state.
     - runs/fence-1.rst: setup slack at SS of every path through a changed net, before and after
   * - F4
     - A spare flip-flop moved to an ungated leaf breaks hold on its scan links, which are stitched by
       leaf and hold at +5.4 ps at FF, with no delay cell among the spares.
     - serious
     - No flip-flop is added or used, so the clock tree and chains stay frozen.
     - sign-off ``frozen`` with ``clock_tree`` kept, shift-mode hold at FF in the 1.3 sign-off
       (runs/release-1.3.rst)

Review of the 1.1 GHz grade (release 1.4)
-----------------------------------------

One reviewer read the requirements, the whole plan with the grade's section and its first limits,
and the release 1.3 project with a fresh sign-off run of it. The period, the macro power for IR, the
outline goals, the endpoint and cell counts quoted in the plan, and the margins of the reset, scan
and output paths after the loss of 91 ps were found sound.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The first limits scaled the port budgets with the period (364, 409 and 455 ps). The
       budgets are mostly wire across the die, which a faster clock does not shorten:
       ``die2_ready`` into ``head_record[33]`` has 382 ps of logic, so at 455 ps outside it closes
       in the block and leaves the top 45 ps short of the 500 ps that the requirement gives it.
     - serious
     - The grade keeps 400, 450 and 500 ps, and the block takes all 91 ps (plan note, The 1.1 GHz
       grade, Budgets).
     - sign-off of the grade at SS with the locked budgets (``sdc`` and ``slack``); port slack of
       each group in runs/release-1.4.rst: ``dieN_ready`` +13.2 ps
   * - G2
     - The Makefile applied every ``eco/*.patch`` to the one copy that the 1.3 configuration reads,
       so a grade patch named after the fence patch would be synthesized and benched against the
       1.3 metal layout.
     - serious
     - Grade patches go in ``eco/1100/`` with their own copy, design file, synthesis and layout
       folders, and the 1.3 build names its two fence patches.
     - ``make signoff`` and ``make signoff-fence`` on the release build of 1.4, with their committed
       views rebuilt unchanged (runs/release-1.4.rst)
   * - G3
     - Sign-off reads power at the typical corner and 25 C, where the 1.3 layout leaks about 6 uW,
       and runs the workload at the design file's period. At 1.0 ns the grade would read about
       4.92 mW while it draws about 5.41 mW at 1.1 GHz, and a goal meant to limit leakage could
       not see SLVT.
     - serious
     - The grade's design file runs the bench and workload at 0.909 ns, the goal is 5.48 mW (the
       1.0 GHz grade's 4.98 pJ a cycle), and ``make leakage`` reports leakage at SS and 100 C by
       Vt class.
     - the power goal in the grade's sign-off (5.406 mW); the leakage table in the plan note and
       runs/release-1.4.rst
   * - G4
     - The input stage into the range stage (+33.3 ps) and admission into ``setup_ready``'s D
       input (+31.9 ps) become about -58 ps at 1.1 GHz, and the 13-cycle bound leaves no stage
       to add.
     - serious
     - Vt first, then the window count and the admission compare worked out one stage earlier in
       the same cycles; no stage between the input buffer and the die ports. Vt and repair were
       enough (admission +21.1 ps, the input stage's worst path +31.3 ps), so no RTL was changed.
     - the locked bench's 13 cycles and 3.00 cycles at 0.909 ns; the slack of both classes in
       runs/release-1.4.rst

Review of the 256-entry derivative (release 1.5)
------------------------------------------------

The derivative's plan was reviewed against the requirements, the whole plan and the built release
1.3 design (its plan, queue RTL and macro abstract). The walk and admission limits for 256 entries,
the 9-bit pointers and count, the read data's timing from a far pair, the ready path, the bank
select and the fence's drain term were found sound. The requirement's 128-entry queues and eight
macros are changed for the derivative alone, and every other requirement holds for it. D5 was
found when the locked bench first ran on the derivative's RTL. D6 and D7 were found in the
release 1.5 records, in its surviving mutant and in the failure of ``full_queue_deep`` on the 1.3
RTL, and were fixed in the derivative's bench for release 1.5.1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - With the pairs of a die formed by bank and the select ahead of the output buffer, 460 read
       wires cross the east macro of a row on M6, where the macros' supply via stacks leave about
       240 of 525 tracks. With the select in the near channel still 345, so 105 to 220 wires fall
       into the 28 um band that holds the walker.
     - serious
     - The pairs are formed by half (bits 63:0 of both banks in one channel, bits 127:64 in the
       other), each channel selects its own bits, and each die's 51-bit high pair stands west of
       its 64-bit low pair.
     - ``make macro-crossings`` on the global routes before the RTL freeze: at most 201 nets over a
       macro (205 in release 1.2), 39 overflowed gcell edges, none over a macro (plan note, The
       256-entry derivative, Wires over the macros)
   * - D2
     - The first power goal of 5.4 mW left 0.48 mW over release 1.3. Sixteen more macro clock pins
       at 25 fF switched every cycle take 0.2 mW, and the write word at the second bank's 460 data
       pins with the wire between two channels 1.2 mW times its toggle rate, 0.3 to 0.5 on the
       workload, so the design would read 5.5 to 5.7 mW.
     - serious
     - Pairing by half keeps the word's second bank inside one channel, each bank's clocks pass a
       clock gate opened by its write or read, and the goal of 5.7 mW is built from named terms.
     - the power goal in the derivative's sign-off (5.272 mW) and ``make macro-power`` beside
       release 1.3's
   * - D3
     - The outline of the first plan made the core 160 x 100 um, which with its 4.32 um of ring
       gives a 164.5 x 104.4 um die, 1.576:1, outside the locked aspect of 1.592 to 1.608.
     - serious
     - The outline is derived from the die (1.6:1 with its ring) at 52% starting utilization:
       165.888 x 103.950 um, 17,244 um2, core 161.568 x 99.630 um.
     - the plan check's outline, frozen outline and start utilization (52.27%) on the derivative's
       floorplan, and the die aspect and area goals of its sign-off
   * - D4
     - With no primitive fixed, the capacity run could offer one primitive of 256 windows that
       reach all four dies, 258 records per die. The 1.3 RTL holds the walk once die 0's count
       passes 122, ``setup_ready`` stays 0, and die 0 then sends all 258, which passes a goal of
       230 on the design that the derivative is meant to improve.
     - serious
     - The run offers one-window four-die primitives back to back, and the 64-cycle stop rule is
       stated for primitives of fewer than 64 windows.
     - the stall run on the derivative (255) in its sign-off, and on the 128-entry RTL (126,
       ``make stall-128``)
   * - D5
     - The locked ``full_queue`` case fills a stalled die's queue to about 112 records and checks
       that the west port and the walk stop. On the derivative the queue never fills: two stop
       checks and six hold checks fail, while every record matches.
     - serious
     - The derivative's bench runs ``full_queue_deep``, written by the same generator function
       with every fill and limit derived from a depth of 256. The locked case stays as it is and
       still runs on releases 1.2 to 1.4.
     - ``full_queue_deep`` in the derivative's sign-off bench; ``make full-queue-deep`` shows the
       locked case's eight failures on the derivative, and ``full_queue_deep`` fails on the 1.3
       RTL (its first hold fill is never accepted)
   * - D6
     - The power goal rests on the bank clock gates, but no test saw them. With the test enable
       of the die 2 bank 1 read gate stuck at 1 (sign-off mutant 12), that bank's read clocks
       pulse at every edge, every port is unchanged, and the mutant survived release 1.5.
     - moderate
     - The derivative's macro model counts the edges at its clock pins and judges each edge
       against its own ``wen_in`` and ``ren_in``, sampled by the bench's package once a cycle. The
       bench fails the first idle, missed or repeated pulse of the 16 bank clocks, outside the
       reset span, and reports each clock's pulses per die.
     - the bank clock watch in every run of the derivative's sign-off bench and in its runs on
       both netlists; mutant 12 caught (deep-2); RTL copies with a read gate's test enable at 1
       and a write gate opened by every write to the die fail by it alone (``runs/checks.rst``)
   * - D7
     - ``full_queue_deep`` told 256 entries from 128 only by a side effect: on the 1.3 RTL its
       first hold fill of 228 records is never accepted, and no check named the admission limit,
       the walk limit or the depth.
     - moderate
     - The case carries the limits (240, 250, 256). With die 0 stalled the west port must stop
       with die 0's count above the admission limit and within the depth, a 64-window box must
       hold the walk with the count above the walk limit and within the depth, and the port, the
       walk and every held record must come back after the release within set bounds.
     - the named checks of ``full_queue_deep`` (stop at 252, walk hold at 254 on the
       derivative); ``make full-queue-deep-128`` fails first by the stop check at 123

Review of the reset of the setup port (release 1.6)
---------------------------------------------------

R1 was found against the requirement that no port accepts a transfer while the logic behind it is in
reset, in a run that reset an idle router with a packet offered for the edge after the reset edge.
It was fixed in the RTL of every layout for release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Let edge r be the first edge at which ``rst_n`` is sampled 0. ``setup_ready``'s register was
       cleared from the first reset stage, which still holds 1 at edge r, so an idle router kept
       ``setup_ready`` at 1 after edge r, took a packet offered for edge r + 1 and lost it in the
       reset: primitive setup saw a completed handshake for a packet that never left a die port.
       The bench checked ready and valid only from edge r + 2.
     - serious
     - ``rst_n`` clears the register at edge r, and the first stage keeps it clear to edge h
       (interface note, Reset). The path from the pin to the register is timed with the pin's
       600 ps budget. The dies' valid flags keep their clear from the first stage: a record taken
       at edge r + 1 reaches a die whose own logic is not in reset.
     - the bench's check that ``setup_ready`` is 0 in the cycle after edge r, at every reset of
       every run; the reset and fence cases fail by it on the release 1.3 RTL
       (``runs/checks.rst``); the timing of the three layouts of release 1.6 in their sign-off

Review of the interface note (release 1.6.1)
--------------------------------------------

These were found by reading the interface note against the plan and against what a die and
primitive setup can see at the ports. The design is unchanged; each fix is in the interface note,
and I1 also in the integration notes (Reset) and I4 in the plan (The 256-entry derivative,
Capacity).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The note told a die to drop a primitive left incomplete by a reset, which a die cannot see:
       records carry no count or end mark, and a reset can cut die 1's stream of a two-window
       primitive after its first mask so that it looks like a whole one.
     - serious
     - The chip tells every die's receiving logic of a router reset outside these ports, and the
       die drops the primitive it has open (Reset).
     - document only
   * - I2
     - Whether setup may drop ``setup_valid`` or change ``setup_data`` before the transfer was not
       stated.
     - minor
     - It may; the router takes what is on the port at the transfer edge (Ports).
     - document only
   * - I3
     - The latency bound's condition "the port holds no earlier record" named no edge.
     - minor
     - Every earlier record for the die taken by the accepting edge, ready 1 from then on (Flow
       control).
     - the bench's bound in every run at a port that is empty when the record arrives and whose
       ready stayed 1 from the acceptance, which includes this case
   * - I4
     - "About 112 records" could not be checked, the 128-entry build had no bounds, the count at
       the walk's hold could include windows not yet walked, and "room for one more primitive" is
       false for a 64-window box.
     - moderate
     - The count and its bounds: stop above 112 and at most 128, walk hold above 122 and at most
       128 (240, 250 and 256 in the derivative), counting only walked windows at the hold; room
       for the first window of one more primitive (Flow control; plan, Capacity).
     - ``make full-queue-128``: stop at 123, walk hold at 126
   * - I5
     - A packet that gives no record had a drain edge only in an idle router.
     - minor
     - In a busy router it leaves no earlier than those edges, and no later than them counted
       from the edge after which nothing of the packets ahead remains (Fence).
     - ``test=fence`` checks only a looser bound behind such a packet (8 cycles, and 8 more plus
       the windows for each packet after the last record)
   * - I6
     - Nothing bounded the vertices, and clamping the box or c of a guard-band triangle would move
       an edge inward and lose covered tiles.
     - moderate
     - Rule 5: every vertex within -4096 to 4095.875 pixels, setup clips a primitive that reaches
       further (Rules for primitive setup).
     - document only
