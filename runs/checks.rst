Own checks seen to fail
=======================

Every check that the project writes was run once on a bad input, and failed, before it was trusted.
The bad inputs were made in scratch folders and are not kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - model self-test
     - one mask-record expectation corrupted; a wrong remap order; the empty test after the shift
     - ``FAILED (failures=1)`` in ``test_records_bit_exact``, and failures in each of the others
   * - bench
     - a behavioural stand-in with planted faults: data changing while valid is 0, valid dropped
       before the transfer, ready cleared from the second reset stage, a lost record, late
       ``setup_ready`` after reset, a combinational valid, a first flit after 14 cycles
     - ``BENCH FAIL`` on each
   * - pace check (workload run)
     - mutants 4 and 27 of the sign-off draw
     - ``command 390 accepted 8 cycles after the one before, limit 5``
   * - hold check (full-queue run)
     - mutant 30; the clean design without the stall
     - ``die 1 waits for record 4365, of a window that the stalled die does not hold``
   * - four-state reset check
     - a copy of the RTL with the reset of one output-buffer valid removed
     - ``XCHECK FAIL 2605 cycles with an unknown control output``, exit 1
   * - SLVT share
     - a netlist with its RVT cells renamed to SLVT; an empty file; a missing file
     - exit 1 at 90.75% SLVT, exit 2 on the others
   * - equivalence job
     - a netlist with one gate changed
     - ``NOT-EQUIVALENT``, exit 1
   * - flow checks
     - a constraint naming a missing port; die output delays removed; a 1 um macro channel; the macro
       grid left out
     - the flow stopped at the first stage, after global placement (464 ports), at macro placement,
       and at the power grid
   * - plan check
     - a placed DEF with one macro orientation flipped; the floorplan of release-1 (ba9ff48)
     - fail on the die 1 orientation, exit 1; ``FAIL outline: die 141.048 x 90.720 um, 1.5548:1 west
       to east (1.6:1 within 0.5%)``, exit 1
   * - plan check, frozen outline and open items
     - the release 1.0 floorplan with its die set to that of release-1 (141.048 x 90.720 um); the
       release 1.0 floorplan, whose start utilization meets the band, with
       ``plan_start_utilization`` in ``signoff/pending``
     - ``FAIL frozen_outline: die 141.048 x 90.720 um, core 138.186 x 84.780 um (frozen: 142.506 x
       89.100, 138.186 x 84.780)``; ``FAIL start_utilization: 51.99% ... but signoff/pending still
       lists plan_start_utilization``, exit 1 on both
   * - plan check, spare cells
     - copies of the signoff-7 layout's DEF and keep list: group ``spare_x031_y36`` left out (its 11
       cells and tie net); ``spare_x031_y36_nand2_0`` dropped from the keep list; its pin A taken off
       the tie net; ``spare_x031_y36_inv_0/Y`` added to the net of ``_4448_/A``; no keep list
     - ``FAIL spare_reach: 1093 of 28333 standard cells on the rows and 995 of 30132 row points without
       a spare of each kind within 16.0 um`` (and ``FAIL scan_chains``, its flip-flop gone); ``FAIL spare_keep: 1 spare or tie cells or tie nets not
       fixed and dont_touch``; ``FAIL spare_kinds: ... spare_x031_y36_nand2_0/A is not on
       spare_x031_y36_low``; ``FAIL spare_kinds: ... spare_x031_y36_inv_0/Y drives _2994_``; ``FAIL
       spare_kinds: ... no keep list``, exit 1 on each
   * - grade script, kit Liberty
     - a kit folder with one compressed SS file cut to its first 5,000 bytes; the same file replaced
       by one line of text; the macro's Liberty cut to 3,000 bytes
     - ``ends before its library group closes`` for the cut files and ``cannot decompress`` for the
       text, each stopping the session
   * - timing model check
     - a model written from the hand-off constraints with every derate removed; the router's model
       before its clock-to-output arcs were scaled; a missing input file
     - ``MODEL CHECK slow FAIL: 1482 of 1482 port checks differ by more than 2.0 ps``; 932 of 1,482;
       ``MODEL CHECK slow FAIL: no file ...`` (runs/model-check.rst)
   * - timing model check, both modes
     - a shift model written without the clock-to-output scaling; the functional model under the
       shift constraints; a flat side on which the constant of ``scan_en`` reached the clock gates
     - ``MODEL CHECK shift slow FAIL: 962 of 1514 port checks differ by more than 2.0 ps``; 32 of
       1,514 (``scan_out``, no arc), each with both functional verdicts passing and ``model check
       failed: shift/slow shift/fast``; ``4351 register clock pins have no clock arrival`` (run record
       *Timing model check*, Shift models)
   * - hand-off provenance
     - a build with no sign-off run
     - ``handoff: no passing sign-off run of this layout in the build``, exit 1
   * - GDS date clearing
     - a GDS cut to its first 1,000 bytes
     - ``gds dates: ... has a record of length 44 at byte 962``, exit 1
   * - pictures
     - a size limit of 100,000 bytes; a DEF with ``walker.`` renamed; a DEF without halos and no
       fallback value
     - ``picture: ... exceeds 100000 bytes`` with the file deleted; ``no colour for units walkers``;
       ``... has no halo in the DEF and MACRO_HALO is unset``
   * - synthesis constraints
     - a grade script that could not reach the kit's Liberty from the synthesis Tcl
     - ``synth: constraints not applied`` with the SDC-002 lines, no netlist
   * - scan shift simulation
     - a netlist with one SI pin moved to the previous flop's net; one SE pin tied low; one SI left
       floating
     - ``SCAN TRACE FAIL: 1 scan flops on no chain``; 201 mismatches of 377 on chain 2; 377 unknowns
   * - clock skew and insertion
     - limits tightened to 60 ps skew and 250 ps insertion
     - skew 67.1 over 60, insertion 274.4 over 250
   * - clock layers
     - allowed range narrowed to M7; a database with ``clknet_0_clk`` rerouted on M4 and M5
     - 78 of 203 nets fail; ``clknet_0_clk ... FAIL M4 154.53, M5 27.00``
   * - view pin order
     - die 1 and die 2 pin blocks swapped
     - the view script stopped with an error
   * - cell classes
     - the synthesized netlist of an older build against the 1.0 layout; the 1.0 DEF with 50
       rebuffers and their pins removed; a build folder with no layout
     - ``FAIL cell classes: 919 added cells fit no class, first die_split.descriptor_gate._02_``;
       ``... differ: 35028 against 35078 cells, 50 netlist cells not in the DEF as named``;
       ``FAIL cell classes: no file .../7_eco.def``, each exit 2 from make
   * - equal registers
     - the synthesized netlist of release 1.0 (44afeca); a small netlist with the comma between two
       pin connections removed; a netlist without registers
     - ``EQUAL REGISTERS FAIL: 87 of 4991 register bits equal or complement another (pairs above, in
       45 classes)``, exit 1 (see Equal registers below); ``EQUAL REGISTERS FAIL: the check could
       not run (netlist: line 17: expected ,, found '.')``; ``... (netlist: no registers)``

   * - bench, fence run (release 1.3 patch)
     - scratch copies of the patched RTL: a fence never held; the output-buffer term of die 2 left
       out; the read-in-flight term of die 1 left out; the pipeline term left out; a die counted
       empty during a transfer; the fence released one cycle early; released after d + 5 and
       after d + 6; kind 3 held like a fence
     - ``setup_ready is 1 after edge 32, but die 0 still holds 9 records from before the fence of
       command 7, and command 8 is accepted``; ``... die 2 still holds 32 records ...``;
       ``setup_ready is 1 after edge 6642, the fence of command 368 was accepted at edge 6632 and
       drains at edge 6642``; ``... die 0 still holds 3 records ...``; ``... die 0 still holds 29
       records ...``; ``setup_ready is 1 after edge 42, ... drains at edge 42``; ``setup_ready still 0
       after edge 46, 4 cycles after the drain edge 42``; ``west port stopped for 210 cycles (at
       most 8 allowed)``, BENCH FAIL on each. Releases after d + 1 and d + 4 pass, as allowed, and
       so does a drain term without the write enables, which changes nothing at the ports (a write
       always follows one at the edge before, whose record is still in the queue)
   * - plan check, used spares (release 1.3)
     - copies of the 1.2 DEF and keep list with four spares of ``spare_x031_y36`` reconnected and
       listed as ``used``, then one edit each: a used NOR2 whose output drives nothing; a used spare
       still listed as ``cell``; ``used _5310_``; an unused XOR2 moved off the tie net with no
       ``used`` line; a used flip-flop whose QN drives only its chain; the group's tie cell listed as
       used; a used output on a net that another cell drives; a used input left open; the tie net
       removed while a spare of the group is unused
     - ``FAIL spare_used: ... {spare_x031_y36_nor2_0/Y drives nothing}``; ``... {spare_x031_y36_nand2_0 is
       still dont_touch}``; ``... {_5310_ is not a spare of the plan}``; ``FAIL spare_kinds: ...
       {spare_x031_y36_xor2_0/A is not on spare_x031_y36_low}``; ``... {spare_x031_y36_flop_0/QN drives
       nothing}``; ``... {spare_x031_y36_tie is not a spare of the plan}``; ``... {spare_x031_y36_nor2_0/Y
       shares _3857_ with another driver}``; ``... {spare_x031_y36_nand2_0/B is open}``; ``FAIL
       spare_kinds: ... {spare_x031_y36: no tie net spare_x031_y36_low}``, exit 1 on each; the 1.2
       layout's output is unchanged byte for byte
   * - fence change, reach of its nets
     - a tap limit of 20 um (``FENCE_TAP_UM``) on fence-5's table
     - ``fence change: nets beyond their driver's reach: _3620_ 20.5 um``, the session stopped
   * - fence pins (1.3 pin report against 1.2's)
     - a copy of the 1.3 pin report with the span of the die 1 band moved
     - ``/dev/fd/63 differ: byte 264, line 4``, exit 2 from make
   * - grade pins (1.4 pin report against 1.3's)
     - a copy of the grade's pin report with the south end of the die 0 band moved to y 67.500
     - ``- /dev/fd/63 differ: byte 194, line 3``, exit 2 from make
   * - model check, library lists
     - ``FLOW_HOME`` pointed at a folder that does not exist
     - ``MODEL CHECK func slow FAIL: no slow libraries from the flow``, exit 1 from make
   * - leakage by Vt (``make leakage``)
     - the 1.3 netlist with every SDFHx1 renamed to a Vt suffix that the kit does not have
     - ``FAIL leakage: 2998 cells of no known class or Liberty, such as SDFHx1_ASAP7_75t_Q``,
       exit 1 from make
   * - setup slack by class (``make slack-classes``)
     - the grade's constraints with every input and output delay removed
     - ``FAIL slack classes: no path in setup_data/valid``, exit 1 from make
   * - plan check, a grade's own pending rows
     - the grade's layout with a scratch pending file that lists ``plan_1100_start_utilization``
     - ``FAIL start_utilization: 51.78% of the core at the floorplan (...) but signoff/pending still
       lists plan_1100_start_utilization``
   * - four-state check on a netlist
     - the release 1.3 netlist with the bench as it stood at 3e6b2e6, which left ``scan_en`` unknown
       at the first reset edge (the 1.2 netlist failed the same way)
     - ``cycle 3: setup_ready x die_valid xxxx scan_out 0000`` and ``XCHECK FAIL 1 cycles with an
       unknown control output``, exit 1. From 17532cb the bench holds ``scan_en`` at 0 from time
       zero, and the check passes on the RTL and both netlists (run xcheck-1)
   * - plan check, frozen outline and macros per die (derivative)
     - the derivative's layout without ``PLAN_FROZEN_OUTLINE`` and ``PLAN_MACROS_PER_DIE``; the
       release 1.2 layout with ``PLAN_MACROS_PER_DIE=4``
     - ``FAIL frozen_outline: die 165.888 x 103.950 um, core 161.568 x 99.630 um (frozen: 142.506 x
       89.100, 138.186 x 84.780)`` and ``FAIL macro_count: 16 queue macros (8 wanted)``; ``FAIL
       macro_count: 8 queue macros (16 wanted)``, ``FAIL die 0 low pair: 0 macros`` and
       ``check_plan: 9 checks failed``
   * - nets over the macros (``make macro-crossings``)
     - deep-1's guides with a limit of 150 tracks; a guide file with a four-word line
     - ``FAIL macro crossings: at most 201 nets cross a macro on M6, 150 tracks free, 16 macros``;
       ``FAIL macro crossings: ...:3: line not read: 1 2 3 M6``, exit 1
   * - macro power (``make macro-power``)
     - the report of a sign-off run that failed (deep-1 before its record); a missing report
     - ``FAIL macro power: ...report.json: the run's verdict is FAIL, not PASS``; ``FAIL macro power:
       ...: No such file or directory``, exit 1
   * - stall run (derivative's bench)
     - scratch copies of the stall case with one bit of die 0's expected record 100 flipped, and
       with the case cut to 40 packets, on the 1.3 and derivative RTL
     - ``die 0 record 100 (command 35) is ..., expected ...`` and ``the case ran out of packets before
       setup_ready was 0 for 64 edges``, ``BENCH FAIL`` on each
   * - ``full_queue_deep`` (derivative's bench, release 1.5)
     - the release 1.3 RTL
     - ``command 3464 not accepted for 20001 cycles``, ``BENCH FAIL``: the first hold fill of 228
       records is never accepted by 128-entry queues
   * - queue-limit checks of ``full_queue_deep`` (derivative's bench, from e4a83e4)
     - the release 1.3 RTL (``make full-queue-deep-1.3`` at e4a83e4, ``full-queue-deep-128`` from
       release 1.6); copies of the derivative's RTL with the
       admission limit 26 below the walk limit, the admission limit equal to the walk limit, the
       walk limit at depth - 12, the walk limit at depth + 2, the admission flag one edge late and
       the walk flag one edge late; copies of the case without its limits command and without its
       last resume check
     - ``west port stopped with die 0 holding 123 records, not past the admission limit 240`` as the
       first ``BENCH FAIL`` on 1.3; on the copies ``... holding 234 records, not past the admission
       limit 240``, ``... holding 261 records, more than the queue depth 256``, ``walk held with
       die 0 holding 248 records, not past the walk limit 250``, ``walk went on until die 0 held 262
       records, more than the queue depth 256``, ``... but setup_ready still 0 after edge d + 6``
       and ``... but die 1 has no further record of the walk after edge d + 15``. The second and
       third of these are preceded by a latency failure of the same run. The damaged cases give
       ``stop check without the queue limits of the case`` and ``a queue limit check is still
       open at the end of the case``
   * - bank clock watch (derivative's bench and macro model, from e4a83e4)
     - copies of the derivative's RTL with the test enable of the die 2 bank 1 read gate tied to 1
       (as mutant 12), with the die 1 bank 0 write gate opened by every write to the die, and with
       the die 0 bank 1 write gate's enable tied to 0; the plain macro model of ``sim/``; the
       watching model on the release 1.3 RTL; ``+macro_clocks=of``
     - all 11 runs fail on each RTL copy. The first two fail by the watch alone, with ``macro clock
       of die 2 bank 1 read port (low half) at edge 8: idle pulse`` and ``macro clock of die 1 bank
       0 write port (low half) at edge 741: idle pulse`` (workload run), and pass every run with
       ``+macro_clocks=off``. The third gives ``... at edge 741: missed pulse`` two edges ahead of
       ``die 0 record 128 (command 47) is 000...0, expected ...``. The plain model gives ``16 of the
       16 macros never reported`` and ``32 of the 32 macro clock pins had no judged edge``, the 1.3
       RTL ``8 macro name faults, the first: macro name ...queue[0].die_queue.low_half.macro is
       not a bank macro of a die queue``, and the bad plusarg ``+macro_clocks=of, expected on or
       off``, ``BENCH FAIL`` on each
   * - ``setup_ready`` after the reset edge (bench, release 1.6)
     - the release 1.3 RTL, which clears the register from the first reset stage, with the bench
       of release 1.6; the ten runs of the 1.3 bench
     - ``test=reset cycle 26: setup_ready is not 0 in the cycle after the reset edge`` and
       ``test=fence cycle 20390: ...``, ``BENCH FAIL``; the other eight runs pass, and all ten pass
       on the RTL of release 1.6
   * - ``make full-queue-128`` (derivative's bench with the case derived from a depth of 128,
       release 1.6.1)
     - the derivative's RTL in place of the 128-entry RTL (``FULL_QUEUE_128_RTL`` and
       ``FULL_QUEUE_128_MODELS``); the case writer pointed at the unpatched ``model/``, whose
       ``full_queue`` takes no depth
     - ``west port never stopped for 200 cycles (longest 2)`` first, then the stop, walk-hold and
       resumption checks, ``BENCH FAIL``; ``FAIL full-queue case: model/gen_cases.py has no
       full_queue with a depth``, exit 1
   * - ``row_hold`` and ``row_hold_deep`` (bench, release 1.6.2)
     - copies of the RTL of release 1.2, of the patched copy and of the derivative's RTL with
       ``tests/cases/row_hold_fault.patch`` (``make row-hold-fault``); the same target with a patch
       that changes only a comment
     - ``die 3 waits for record 1200, of a window that the stalled die does not hold`` and three
       more, one for each held die, at fill 95 on both 128-entry copies; ``die 3 waits for record
       2192, ...`` and three more at fill 223 on the derivative, ``BENCH FAIL``; with the comment
       patch the first run passes and the target stops, exit 2. The nine other runs of the bench
       pass on the release 1.2 copy with the fault
   * - bench and four-state guards on an empty RTL folder
     - ``BENCH_RTL_DIR`` and ``XCHECK_RTL_DIR`` pointed at an empty folder
     - before the fix the guards passed and the simulator failed in elaboration; from 547767e:
       ``bench: no RTL in ...`` and
       ``xcheck: no RTL in ...``, exit 1 from make

Surviving mutants
-----------------

The mutants check of the sign-off command leaves three survivors on the tree at commit 245bb8a. We
ran it as ``signoff run signoff/tile_router.toml --only mutants --out build/signoff_mut_before -v``,
and the report gives them as::

    survivor 13 (all): rtl/tr_sram_2p_128x64.sv:12: queue[0].die_queue.high_half.clk inverted at pin wclk of queue[2].die_queue.low_half.macro
    survivor 25 (all): bit 0 of 'dies[remap_die(2'(home), enable)] = 1'b1' stuck at 0 in 'or', in the logic of walker.first_reach (Yosys's $or, pin B, bit 0 of 4)
    survivor 95 (control): rtl/tr_walker.sv:225: walker.remaining_windows[10] stuck at 0 in 'remaining_windows - 1'b1', in the logic of walker.remaining_windows (Yosys's $sub, pin A, bit 10 of 11)

For each one we traced the changed net in the check's mutated netlist to its readers, and then tried
to tell the mutant from the design at the ports. None of the three can be told apart in the check's
zero-delay simulation with our macro model, so we added no test and the bench is unchanged. The
reasons and the tries are given below.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Change
     - Verdict
   * - 13
     - general
     - write clock of the die 2 low-half queue macro inverted
     - no port can differ
   * - 25
     - general
     - die 0 lost from the walker's first-window reach, for home die 3
     - no port differs unless the admission limit is broken
   * - 95
     - control
     - bit 10 of the remaining window count read as 0 by its decrement
     - no port can differ

Port traces
~~~~~~~~~~~

All tries used the same comparison. In a scratch folder, which is not kept, we wrapped the testbench
in a top that writes ``setup_ready``, the four ``dieN_valid`` and ``dieN_data`` and ``scan_out`` at
each falling edge. We built it from the check's mutated netlist, macro model and clock-gate model
with the check's options, and ran each case with the check's plusargs (``+verilator+seed+1
+verilator+rand+reset+1``). Each survivor's trace was then compared with the trace for
``+signoff_mutant=150``, which turns no mutant on.

The comparison was first seen to fail on caught mutants. Mutants 4 and 27 on the workload run differ
from line 52 and line 3510 of the trace, and mutant 30 on the full-queue run from line 13967. These
match the bench's failures (``command 390 accepted 8 cycles after the one before, limit 5``,
``command 506 accepted 7 cycles after the one before, limit 6`` and ``die 1 waits for record 4365``).

The cases were the nine bench runs and the 14 extra case files described under mutant 25. For
mutants 13, 25 and 95 the traces equal the unmutated trace in all 23, and each run prints
``BENCH PASS``.

Mutant 13, macro write clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant drives ``wclk`` of one macro (die 2, bits 63:0) with the inverted clock, so that macro
writes at the falling edge. Nothing else reads the inverted net.

- The write pins (``wen_in``, ``waddr_in``, ``wdata_in``) come from the writer's registers and the
  write pointer, with no path from a port input. They keep their values for the whole cycle, so the
  falling-edge write stores the same word at the same address as the design's rising-edge write, half
  a cycle earlier.
- The read port samples only at rising edges. The only rising edge between the two write times is the
  edge of the design's write. A read of that address at that edge is a collision, for which the model
  returns unknown data in both cases, because its test reads ``wen_in`` and ``waddr_in`` and not the
  write clock. The design never issues that read, since equal addresses with unequal pointers would
  need 128 records held, above the 126 that the flag limits allow.
- A write at the falling edge before the first reset or before ``$finish`` stores a word that is never
  read. After a reset both pointers start at 0, and an address is always written before it is read.

So each read returns the same data in the mutant and the design, and no port can differ. The check's
proof cuts the macros out, so the clock pin is a cut point and the proof reports it different
(``SATISFIABLE``). It does not see that the read data are the same. The trace comparison above gives
identical traces on all 23 cases, and die 2 carries traffic in all of them.

Mutant 25, first-window reach
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stuck input is the one that adds the remapped target of home die 3 to ``first_reach``. Home 3
remaps to die 0 only when dies 1, 2 and 3 are disabled. The other homes then remap to die 0 as well,
so die 0 drops out of the reach only when the first window holds home 3 alone. That is a tile
rectangle of one tile, at an odd column and an odd row, under die enable 0001. Its first window then
has a reach of 0000 instead of 0001.

The reach is read only by the walker's advance term, which holds the window while a reached die's
walk flag is clear. The mutant can therefore differ only if die 0's walk flag is clear in the first
cycle of such a primitive's walk. The design would then hold the window and the mutant would issue it.

That never happens while the admission limit holds. The primitive is admitted only while die 0's
admission flag is set (count at most 112). Up to its first window, at most ten more records can reach
die 0 (Tile router plan, Flow control), so the count that the walk flag sees is at most 122 and the
flag is set. A single enabled die does not change this, because a window still gives each die at most
one mask record. A configuration that enables die 0 loads only with the pipeline empty, and the next
admission needs die 0's admission flag, so re-enabling a full die does not bypass the limit. A reset
clears the counts.

We tried to break this at the walk limit. Die enable was 0001, die 0 was held with ``die0_ready`` low
and released after 200 to 500 cycles, and a monitor in the scratch top read die 0's count at the
first window of each one-tile primitive at an odd column and row.

- A sweep (8 case files): fills of 102 to 115 records, then a box of 0 to 16 windows, then six of the
  one-tile primitives with gaps of 0 to 3 cycles.
- A random mix (6 case files of about 7,000 commands each): one-tile primitives, single-row boxes of
  up to 64 columns and boxes of up to 24 by 24 tiles, with gaps of 0 to 2 cycles.

.. list-table::
   :header-rows: 1

   * - Cases
     - One-tile first windows
     - Largest count seen by the walk flag
     - Windows at 122
     - Walk flag clear
   * - sweep
     - 29,796
     - 121
     - 0
     - 0
   * - random mix
     - 19,829
     - 122
     - 18
     - 0

The random mix holds die 0 at the walk limit itself, for example with a one-tile primitive right
behind a six-window box. The flag is set there, and the design and the mutant both advance. In these
cases and in the nine bench runs no first window of any primitive was ever held.

As a cross-check we raised the four admission limits from 112 to 118 in a scratch copy of the mutated
netlist. The first two random files then told the mutant apart. The first failed at cycle 997 with
``die 0 record 166 (command 46) is 0000000000000578d578d86f8f00004c, expected
00000000000007192717b0b39c000029``, because the unheld window overfilled die 0's queue, and the
second failed at cycle 2475. The unmutated copy passed both. The stimulus does reach the mutant's
condition once the margin is gone, so only the admission limit hides this mutant. The argument rests
on the plan's ten-record bound, which these runs confirm but do not prove for every input. The check's
proof stopped at its limit of 8 timeframes.

Mutant 95, window count
~~~~~~~~~~~~~~~~~~~~~~~

The window count is at most 32 by 32, so bit 10 of ``remaining_windows`` is set only at 1024, a whole
screen of 16-pixel tiles. After the first window the mutant holds 2047 (0 minus 1) instead of 1023.
At the second window it reads 2047 with bit 10 as 0 and gets 1022, which is the design's value, and
from then on the two agree. The walk ends on its column and row counters, which the mutant does
not touch.

The count is read only by the admission count of the input stage, through a saturation at 7 windows.
Both 1023 and 2047 give 7, so the walker's free time, ``setup_ready`` and all later state are the
same, and no port can differ.

We tried it on the latency run's two whole-screen walks, each with the next packet behind it. In a
scratch copy of that case we added a pace check of 1024 cycles, the n-window rule applied at
n = 1024. A monitor showed the mutant's count as 1024, 2047, 1022 and then the design's values. In both,
the first whole-screen primitive was accepted at cycle 1991 and the packet behind it at cycle 3015,
1024 cycles later, and the traces were identical. The check's proof stopped at 8 timeframes, far short of the 1,024 windows that it takes to
set bit 10.

Before and after
~~~~~~~~~~~~~~~~

No test changed, so the rerun (``--out build/signoff_mut``) gives the figures of the first run.

.. list-table::
   :header-rows: 1

   * - Figure
     - build/signoff_mut_before
     - build/signoff_mut
   * - general draw
     - 28 of 30 caught, 93.333% (2 proved equivalent)
     - 28 of 30 caught, 93.333% (2 proved equivalent)
   * - control draw
     - 19 of 20 caught, 95%
     - 19 of 20 caught, 95%
   * - survivors
     - 13, 25, 95
     - 13, 25, 95

On the same tree ``make bench`` passes all nine runs, ``make model-test`` passes its 29 tests, and
``signoff run signoff/tile_router.toml --only bench,coverage --out build/signoff_bench`` passes
(bench 12 of 12 items, coverage 3 of 3). Gate-level simulation was not rerun, because nothing that
it reads changed.

Equal registers
---------------

Synthesis keeps every register of the RTL by name, so a register bit that always holds the same
value as another, or its complement, stays in the netlist. ``make equal-registers`` runs
``scripts/equal_registers.py`` on the synthesized netlist (``EQUAL_REGISTERS_NETLIST`` names
another) with the Liberty of its cells, and fails on every such bit. It puts each net in a class:

- A gate's class is its Liberty function over the classes of its inputs, reduced to the inputs it
  depends on, with the inputs in a fixed order and the output in a fixed phase. A buffer or two
  inverters in a row give the class of their input, and an inverter gives its complement.
- A register's class is keyed by the class of its clock net and of its next-state function. Two
  registers whose next-state functions are complements are complementary.
- The classes start with every register apart and are recomputed until they stop changing, so two
  registers are joined only when their next-state logic is the same given the registers already
  joined. This holds from the first clock edge at which both load.
- Next-state functions of different structure are grouped by 256-bit random signatures, and the
  solver (z3) proves or refutes each pair in a group. A refuted pair's counterexample is added to
  the signatures and the grouping is repeated until every group is proved. A pair that the solver
  leaves undecided fails the check.

The check does not see:

- bits that are equal only on the states that the design reaches, because next-state functions are
  compared for every value of the bits they read,
- registers whose equality rests on their own past values, such as two counters reset together,
  because the classes start with every register apart,
- registers on clock nets of different classes, such as a gated register and a free-running one
  that holds its value through a multiplexer,
- registers with an asynchronous clear or preset whose next-state logic differs in structure (the
  design has none).

A netlist, a Liberty file or the solver that cannot be read or run, a statement of the netlist that
it cannot parse, a combinational loop and a netlist without registers each end in ``EQUAL
REGISTERS FAIL``. On the release 1.0 netlist the check took 18 s and settled in three rounds::

    equal registers: round 1: 4922 register classes; next-state pairs proved 3, refuted by a counterexample 59, undecided 0
    equal registers: round 2: 4904 register classes; next-state pairs proved 16, refuted by a counterexample 100, undecided 0
    equal registers: round 3: 4904 register classes; next-state pairs proved 16, refuted by a counterexample 97, undecided 0
    EQUAL REGISTERS FAIL: 87 of 4991 register bits equal or complement another (pairs above, in 45 classes)

We compared its list with a scratch synthesis of the same RTL (44afeca) in a work folder, with the
synthesis script changed to let registers be joined instead of kept by name. That synthesis joined
42 register bits with a twin and none with a complement. The check pairs all 42 with the same twin
or one of its class, and 45 more bits besides. The release 1.0 README counts 36, which are the low
bits of the odd multiples and of the column sums in the synthesis's list.

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits the check pairs
     - Bits the scratch synthesis joined
   * - odd multiples of a (``walker.odd_a_multiples``)
     - 27
     - 15
   * - odd multiples of b (``walker.odd_rows.odd_b_multiples``)
     - 27
     - 12
   * - column sums (``walker.w1_sums``)
     - 30
     - 12
   * - carry-save sum word (``edge_setup.es1_sum``)
     - 3
     - 3
   * - total
     - 87
     - 42

The synthesis missed bit 0 of 7a and 7b, the sign copies in bits 13 and 14 of the multiples except
bit 14 of 3a, and the column-sum bits that repeat those of columns 1, 2 and 3. Each of the 87 bits is
explained from the RTL in the record of the change (Equal register bits).

Surviving mutants of the derivative
-----------------------------------

The derivative's sign-off run of release 1.5 (deep-1) left three survivors::

    survivor 12 (all): .../deep/src/rtl/tr_clock_gate.sv:10: queue[0].die_queue.bank_gates[0].read_gate.test_enable stuck at 1 at pin SE of queue[2].die_queue.bank_gates[1].read_gate.gate
    survivor 26 (all): bit 0 of 'dies[remap_die(2'(home), enable)] = 1'b1' stuck at 0 in 'or', in the logic of walker.first_reach (Yosys's $or, pin B, bit 0 of 4)
    survivor 96 (control): .../deep/src/rtl/tr_walker.sv:244: walker.remaining_windows[10] stuck at 0 in 'remaining_windows - 1'b1', in the logic of walker.remaining_windows (Yosys's $sub, pin A, bit 10 of 11)

26 and 96 are release 1.0's mutants 25 and 95 in this draw, and the arguments above hold for the
derivative, whose walker is unchanged. The macro write clock of mutant 13 is no longer drawn,
because each macro clock now comes from a bank gate.

Mutant 12 holds the test enable of one bank read gate (die 2, bank 1) at 1, so the gate passes
every clock edge to the read clocks of ``bank1_low`` and ``bank1_high``. Both macros read only
while ``ren_in`` is 1, so no port can differ and only the macros' clock power changes. Release 1.5
left the bench unchanged for it. From e4a83e4 the derivative's macro model watches its own clock
pins against its own enables, and the bench fails the first edge at which a bank clock pulses
without an access or misses one (design review D6). The sign-off run deep-2 catches mutant 12 in
its stall run, and the draw is otherwise unchanged: 29 of 30 mutants caught over all modules (one
proved equivalent) and 19 of 20 in control logic, with 26 and 96 left.

Surviving mutants of release 1.6
--------------------------------

The sign-off runs of the three layouts of release 1.6 (reset-1) drew from the mended RTL and left
the same mutations as before, under the same numbers:

- the 1.0 GHz layout and the 1.1 GHz grade: 13 (a macro write clock inverted), 26 (die 0 lost from
  the first-window reach of home die 3) and 96 (bit 10 of the walker's window count stuck at 0);
  28 of 30 caught over all modules (one proved equivalent) and 19 of 20 in control logic;
- the derivative: 26 and 96; 29 of 30 and 19 of 20.

They are release 1.0's mutants 13, 25 and 95, and the arguments above hold: the write clock, the
walker and the window count are unchanged by the mend, which touches only the clear of
``setup_ready``'s register. No mutant of the draws sits on the new ``rst_n`` term, so the bench's
new check was not exercised by the mutants check; it was seen to fail on the release 1.3 RTL
(table above).
