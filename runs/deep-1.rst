The 256-entry derivative, first layout
======================================

deep-1 is the first layout of the derivative (doc/plan.rst, The 256-entry derivative), built with
the flow settings of commit 43ec816 (``make pnr-deep``: the 1.0 GHz grade's flow with the
derivative's frozen areas and macro placement) and signed off by ``signoff run
signoff/tile_router_deep.toml --record`` with the views of commit bbfe3db. A layout from the
netlist to the ECO took about six minutes on 8 threads (ECO on 4). Figures are sign-off's at SS and
FF unless a line says otherwise. No setting was changed after this run, so deep-1 is the layout of
release 1.5.

Synthesis
---------

The derivative's RTL synthesized to 24,810 cells (release 1.3: 24,296) with 4,920 flip-flops
(4,904), 3,515.1 um2 of cells and 3,873.7 um2 at scan size. The sixteen more flip-flops are the
pointers' and counts' ninth bits and the read bank registers, and the die queues grew by about 140
cells each for the read selects and bank enables.

Global routing over the macros
------------------------------

The congestion map was read on the global routes of deep-1 before the outline was frozen. After the
recovery on the global routes, 39 gcell edges were left over capacity by one track, 26 of them on
M6, all in the band between x 73 and 85 um and none over a macro::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M6              278182         98543           35.42%             1 /  0 / 26
    Total          1981454        407557           20.57%             3 /  1 / 39

Release 1.2's layout left 21 such edges, and both routed without a violation. ``make
macro-crossings`` counted the nets whose M6 guides cross each macro from edge to edge:

.. list-table::
   :header-rows: 1

   * - Row
     - die 1 high
     - die 1 low
     - die 0 high
     - die 0 low
   * - north (bank 0, bank 1)
     - 46, 111
     - 101, 77
     - 73, 137
     - 140, 178
   * - south, dies 2 and 3 (bank 0, bank 1)
     - 23, 156
     - 143, 114
     - 118, 171
     - 174, 201

The most is 201 over ``queue[3].die_queue.bank1_low.macro``, the east macro of the south row, within
the 240 free tracks and below release 1.2's 205 over its east macro. The plan's 166 read wires over
the east macro of a row are the floor of these counts, and the rest are control and band nets that
the router moved onto M6 over the macros.

Timing
------

The ECO's own extraction read::

    Before the ECO
      slow  setup    31.4 ps, tns      0.0 ps, hold   23.8 ps, tns      0.0 ps, slew 35, cap 0, fanout 0
      fast  setup   228.9 ps, tns      0.0 ps, hold    2.6 ps, tns      0.0 ps, slew 0, cap 0, fanout 0
    After the ECO
      slow  setup    20.4 ps, tns      0.0 ps, hold   31.9 ps, tns      0.0 ps, slew 0, cap 0, fanout 0
      fast  setup   222.3 ps, tns      0.0 ps, hold    7.2 ps, tns      0.0 ps, slew 0, cap 0, fanout 0

Sign-off read setup +23.9 ps at SS and hold +5.5 ps at FF in both modes. The class report
(``scripts/slack_classes.tcl`` on the sign-off run's SS parasitics) gives the worst path of each
class:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints under 120 ps
     - Worst (ps)
     - Path
   * - ready
     - 858
     - +23.9
     - ``die2_ready`` to ``queue[2].die_queue.head_record[8]``
   * - walker
     - 239
     - +32.0
     - ``walker.descriptor[76]`` to ``walker.row_value[66]``
   * - range and edge setup
     - 106
     - +26.2
     - ``range_stage.tr_descriptor[52]`` to ``edge_setup.es1_sum[43]``
   * - tile test
     - 56
     - +31.0
     - ``walker.descriptor[76]`` to ``tile_test.w2_mask[42]``
   * - die split
     - 56
     - +35.9
     - ``die_split.send_descriptor[0]`` to ``queue[0].die_queue.write_pointer[8]``
   * - queue
     - 30
     - +43.2
     - ``queue[0].die_queue.write_pointer[4]`` to ``queue[0].writer.held[8]``
   * - admission
     - 1
     - +34.2
     - ``range_stage.tr_window_columns_m1[1]`` to ``input_stage.setup_ready``

The ready class is release 1.3's worst too (+25.6 ps there). The read data from the macros are far
from it: a probe of the same netlist and parasitics with propagated clocks, not kept, gave at least
+384.2 ps on every path from a macro's ``rdata_out`` (die 0's high pair, into
``queue[0].die_queue.head_record[67]``), after 249.4 ps of derated macro access.

Clock tree, power and grid
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - deep-1
   * - insertion, skew over every register and macro clock pin (own check)
     - 229.9, 65.9 ps
     - 260.7, 67.8 ps
   * - standard-cell power on the workload
     - 4.918 mW
     - 5.272 mW (goal 5.7)
   * - clock, sequential, combinational power
     - 1.455, 2.152, 1.310 mW
     - 1.332, 2.095, 1.845 mW
   * - macro power on the workload
     - 68.22 mW (8 macros)
     - 70.98 mW (16 macros)
   * - leakage at SS and 100 C, standard cells (``make leakage``)
     - 61.8 uW
     - 74.6 uW (LVT 2,757 cells, 25.3 uW; RVT 30,551, 49.3 uW; SLVT 0)
   * - static IR drop
     - 1.02%
     - 0.54%
   * - cell area, utilization once placed
     - 4,340.7 um2, 56.9%
     - 4,608.3 um2, 57.2%

The clock power fell although the die grew by 36%. In release 1.3 each of the eight macros' two
clock buffers switched every cycle. In the derivative the sixteen gates open only for a bank's
write or read, so the 32 macro clock buffers switch only then. The combinational power rose by
0.54 mW for the read selects, the write word's fan-out to both banks and the longer buses, and the
total stayed 0.43 mW under the goal. The macro power rose by 4% for twice the macros, because a
macro's power on the workload follows its accesses and each access now reaches one bank.

Bench
-----

The derivative's bench (11 runs) passed in sign-off with 13 cycles to the first flit, 3.00 cycles
per primitive and ``stalled_die_records`` 255 (goal at least 230). ``make stall-1.3`` gave 126 on the
release 1.3 RTL. The locked ``full_queue`` case fails on the derivative by design (design review D5)
and ``full_queue_deep`` stands in for it.

The mutants check passed with three survivors: 26 and 96, which survive in every release since 1.0
(``runs/checks.rst``, Surviving mutants), and 12, ``scan_en`` stuck at 1 at the SE pin of die 2's
bank 1 read gate, which is argued there.
