Equal register bits
===================

Synthesis keeps every register of the RTL by name, so that the sign-off comparison can pair the
netlist's registers with the RTL's. A register bit that always holds the same value as another is
therefore kept twice. Release 1.0 listed 36 such bits as a known weakness. For release 1.1 we found
all of them, removed them in the RTL and synthesized again. The RTL change is commit b440333, the
only change after the freeze at e7d7bc7, and its reason is the synthesis report.

Runs
----

- free-1 (RTL of 44afeca, work folder): a scratch synthesis with the synthesis script changed so
  that registers may be joined instead of kept by name. Its register record lists 42 bits joined
  with a twin and none with a complement. The script copy was not kept.
- check-1 (``make equal-registers`` on the release 1.0 netlist): ``EQUAL REGISTERS FAIL: 87 of 4991
  register bits equal or complement another``. Every bit of free-1 is among them (Own checks seen
  to fail, Equal registers).
- syn-5 (b440333, work folder): synthesis of the new RTL with the project's script.
- check-2 (``make equal-registers`` on syn-5): ``EQUAL REGISTERS PASS: 4904 register bits, none
  equal to another``.
- free-2 (b440333, work folder): the scratch synthesis of free-1 on the new RTL. It joined no
  register, and all 4,904 stayed.
- equiv-5: the project's equivalence job on syn-5 against the RTL of b440333, ``EQUIVALENT (exit
  0)``.
- ports-1: the same job with the release 1.0 RTL (44afeca) as the reference and the syn-5 netlist
  as the candidate, registers not paired, without the synthesis stages as hints. It ended in
  ``EQUIVALENT (exit 0)`` after 14 s: from any power-up the new netlist acts at its ports as some
  power-up of the release 1.0 RTL, with ``scan_en`` held at 0.

The 87 bits
-----------

These registers have no reset. Each pair loads under the same clock gate at the same edge from the
same stage (``es2_descriptor`` for the multiples, the window values for the column sums, the tree
for the sum word), so the two bits are equal from their first load on. Before that load their values
are not used, because the valid bit of their stage is reset.

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits left out
     - Equal to
     - Why
     - Bits
   * - 3x for each of a and b, three edges (``walker.odd_a_multiples``,
       ``walker.odd_rows.odd_b_multiples``)
     - 0, 13, 14
     - x[0], x[11]
     - 3x = 2x + x, and \|3x\| < 2^13
     - 18
   * - 5x
     - 0, 1, 14
     - x[0], x[1], x[11]
     - 5x = 4x + x, and \|5x\| < 2^14
     - 18
   * - 7x
     - 0, 1, 14
     - x[0], bit 1 of 3x, x[11]
     - 7x = 3x + 4x, and \|7x\| < 2^14
     - 18
   * - column sums, three edges (``walker.w1_sums``)
     - bit 0 of columns 2 to 7, bit 1 of columns 4 to 7
     - the same bit of column i mod 2 (bit 0) or i mod 4 (bit 1)
     - the column multiples i a of columns two apart differ by 2a and of columns four apart by 4a,
       also when the tile size doubles them
     - 30
   * - carry-save sum word, three edges (``edge_setup.es1_sum``)
     - 23
     - bit 22
     - every operand of the tree is sign-extended, and bits 22 and 23 of its sum word leave the tree
       as copies of one bit
     - 3

x is a 12-bit signed value, so bit 11 is its sign. In the tree, the product of bit j of tx0 or ty0
holds copies of one bit from bit 11 + j up. Where the three inputs of a row of full adders hold
copies from bit L up, its sum word does too and its carry word from bit L + 1 up. After the six
levels the last sum word holds copies from bit 22 up and the carry word only in bit 23, so the carry
word has no such pair.

The fix reads each left-out bit from its twin. The walker stores bits 12:1 of 3x and bits 13:2 of 5x
and 7x, and two functions rebuild the 15-bit multiples from them and from x. The column sums are
stored as bits 23:2 of every column, bit 1 of columns 0 to 3 and bit 0 of columns 0 and 1, and the
walker's output ``w1_sums`` is put together from them, so the tile test is unchanged. The edge setup
stores bits 22:0 of the sum word and extends bit 22 where the word is read.

Synthesis before and after
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - syn-4 (release 1.0)
     - syn-5
   * - standard cells
     - 24,301
     - 24,100
   * - flip-flops
     - 4,991
     - 4,904
   * - cell area (um2)
     - 3,480.2
     - 3,424.7
   * - cell area with scan flip-flops (um2)
     - 3,844.0
     - 3,782.2
   * - worst slack, ideal clocks (ps)
     - +12.7
     - -29.1
   * - total negative slack, ideal clocks (ps)
     - 0
     - -63.9
   * - clock margin by the layout estimate (ps)
     - 25
     - 7

The worst paths of syn-5 run from ``configuration/tile_32`` into ``range_stage``, whose RTL did not
change::

    Endpoint range_stage/tr_window_columns_m1[4]$_DFF_P_/D, slack -29.1396, from configuration/tile_32$_DFFE_PP_/CLK
    Endpoint range_stage/tr_window_rows_m1[4]$_DFF_P_/D, slack -22.9841, from configuration/tile_32$_DFFE_PP_/CLK
    Endpoint input_stage/setup_ready$_DFF_P_/D, slack -11.7735, from range_stage/tr_window_rows_m1[0]$_DFF_P_/CLK

In syn-4 the same two range paths had +30.2 and +25.5 ps. The synthesis result moves with any change
of the RTL. Two more scratch runs, each with only half of the change, gave 24,322 standard cells and
-36.4 ps in the same range paths (walker alone) and 25,108 standard cells and -13.1 ps at the die 0
queue's write pointer (edge setup alone). The slack figures are before any repair.

Function
--------

On b440333, with the simulation folder in the work folder:

- ``make test`` passed: the model's 29 tests, all nine bench runs (first flit at most 13 cycles, 3.00
  cycles a primitive on the workload run) and ``XCHECK PASS 60 packets, 786 cycles checked``.
- ``signoff run signoff/tile_router.toml --only lock,design,bench,coverage,mutants`` passed all five
  checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - b440333
   * - bench
     - 12 of 12 items
     - 12 of 12 items
   * - line and branch coverage
     - 100%, 100%
     - 100% (311 of 311), 100% (134 of 134)
   * - mutants, general draw
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - mutants, control draw
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - survivors
     - 13, 25, 95
     - 13, 26, 95

The survivors are the same three mutations. The one that drops die 0 from the first-window reach
of home die 3 is number 26 in this draw, because the draw is taken from the RTL, and the window
count mutant now points at line 244 of ``tr_walker.sv``. Their arguments in Own checks seen to fail
(Surviving mutants) still hold, since none of them touches the changed registers.

Not done
--------

- The reverse port proof, with the new RTL as the reference and the release 1.0 netlist as the
  candidate, found no relation between the registers in 64 s and stopped at its budget of 775 s
  with the reset named. The 87 extra bits of the old netlist can power up unequal to their twins,
  which the new reference cannot show. The one-way proof ports-1 and the bench cover the ports.
- No layout was built from syn-5. Timing after repair, the floorplan that the outline script
  derives from the smaller cell area and the hand-off views are still to be made. The hand-off
  constraints of release 1.0 name the clock pin of ``walker.w1_sums[294]$_DFF_P_`` as their
  reference pin, and that register is now ``walker.w1_sum_high``.
