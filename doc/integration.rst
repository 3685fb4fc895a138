Tile router integration notes
=============================

The router is handed to chip integration as a hard block. ``make handoff`` writes its views from the
signed-off layout after the ECO stage into ``build/handoff``, and the small views are committed
under ``handoff/``. Every figure below names the run that gave it. The figures are those of the
release 1.2 layout, which adds spare cells to that of release 1.1: signoff-7 is the sign-off run
that made it (run record *Sign-off run 7*), and model-5 the timing model check of both modes on it
(run record *Timing model check*). The release run of 1.2 (commit daa1515) rebuilt that layout file
for file (run record *Release 1.2*). Releases 1.0 (commit 44afeca) and 1.1 (commit 49b0443) had the
same outline, pins and grid; their figures are in the run records *Release 1.0* and *Release 1.1*.
The abstract and the pin map of 1.2 are those of 1.1 byte for byte. Release 1.3 (commit 7d32ed9,
run record *Release 1.3*) adds the fence in metal on the 1.2 layout; its views and figures are in the
section Release 1.3 below. Release 1.4 is the 1.1 GHz grade, a layout of its own with the 1.3
function; its views and figures are in the section Release 1.4 below. Release 1.5 is the derivative
with 256-entry die queues, a block of its own outline and pins; its views and figures are in the
section Release 1.5 below.

Hand-off files
--------------

.. list-table::
   :header-rows: 1

   * - File (``build/handoff/``)
     - Committed
     - Content
   * - ``tile_router.gds``
     - no
     - layout, standard cells merged; the eight queue macros are empty cells
   * - ``tile_router.lef``
     - yes
     - abstract, pins in the order of the interface note
   * - ``tile_router_pins.rpt``
     - yes
     - pin map: edge, count, first and last pin and span of each pin group
   * - ``tile_router_slow.lib``, ``tile_router_fast.lib``
     - yes
     - timing models of functional mode at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) with the
       long-life derates
   * - ``tile_router_shift_slow.lib``, ``tile_router_shift_fast.lib``
     - yes
     - timing models of scan shift at SS and FF, with the same derates
   * - ``tile_router.v``
     - no
     - final netlist with scan
   * - ``tile_router_slow.spef``, ``tile_router_fast.spef``
     - no
     - extracted parasitics (the kit has one set of RC rules, so both are the same)
   * - ``tile_router_func.sdc``, ``tile_router_shift.sdc``
     - yes
     - the block's constraints for functional mode and scan shift
   * - ``tile_router_clock_layers.rpt``
     - yes
     - layers of every clock net above the leaf level
   * - ``tile_router_manifest.txt``
     - yes
     - SHA-256 of every file above
   * - ``tile_router_provenance.txt``
     - no
     - commit and tree state of the build, the sign-off run and its verdict, and the checksum of
       the manifest

The manifest is in the format of ``sha256sum``, so ``grep -v '^#' tile_router_manifest.txt |
sha256sum -c`` in the hand-off folder checks every file, the large ones too. The commit and the
sign-off run change with every build, so they are kept out of the manifest and the committed copy
stays valid. ``make handoff`` stops unless the build holds a sign-off run of this layout that ended
in SIGNOFF PASS.

Outline and pins
----------------

The die is 142.506 x 89.100 um (1.5994:1), long from west to east, and the core runs from (2.160,
2.160) to (140.346, 86.940) um, which is 138.186 x 84.780 um. Signal pins are on M4 on the west and
east edges and on M5 on the south edge. The abstract obstructs M1 to M9 over the whole block, so the
chip routes no signal across it.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Pins
     - First to last
     - Span (um)
   * - setup port
     - west
     - 258
     - ``setup_data[0]`` to ``[255]``, ``setup_valid``, ``setup_ready``
     - y 19.884 to 69.228
   * - die 0
     - east
     - 130
     - ``die0_data[0]`` to ``[127]``, ``die0_ready``, ``die0_valid``
     - y 67.068 to 85.644
   * - die 1
     - east
     - 130
     - as die 0
     - y 45.852 to 64.428
   * - die 2
     - east
     - 130
     - as die 0
     - y 24.684 to 43.260
   * - die 3
     - east
     - 130
     - as die 0
     - y 3.468 to 22.044
   * - clock, reset, test
     - south
     - 35
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[i]`` and ``scan_out[i]``
     - x 5.964 to 136.524

On the west and east edges the pins of each group run south to north in the order given, and die 0
is northmost. On the south edge ``clk`` is at x 71.244 um, between ``rst_n`` and ``scan_en``, and
the pairs ``scan_in[i]``, ``scan_out[i]`` run west to east with chain 0 westmost (signoff-7, from
the abstract and the pin map, which are those of releases 1.0 and 1.1).

Supplies
--------

``VDD`` and ``VSS`` are the block's only supply pins. Each is a set of vertical M9 straps 0.408 um
wide that span the core, 25 for ``VDD`` and 26 for ``VSS``. Straps of one net are 5.4 um apart and
the two nets alternate, 2.7 um apart. The chip's grid must reach every strap of both nets, because
the block's grid was judged for static drop with all of them fed (signoff-7, 1.02% drop on VDD).
The drops of the block's grid and of the chip's add, so the chip's grid must keep its share within
the remaining part of the 2.5% limit.

Clock
-----

``clk`` is the only clock pin. It carries 1.0 GHz in functional mode and the 100 MHz shift clock
(``scan_clk``) in scan shift, so the chip's clock controller switches between them outside the
block.

.. list-table::
   :header-rows: 1

   * - Figure, SS with the derates
     - Value
     - Run
   * - insertion delay, ``clk`` to the latest sink
     - 229.8 ps
     - signoff-7, ``make clock-tree``
   * - skew over every register and macro clock pin (4,965 sinks, the 45 spare flip-flops among
       them, no CRPR)
     - 65.9 ps
     - signoff-7, ``make clock-tree``
   * - clock nets above the leaf level, all on M6 and M7 but for pin access
     - 113
     - signoff-7, clock-layer report

The timing models carry the insertion delay in their arcs, counted from the ``clk`` pin. The
clock-layer report also lists, net by net, the wire that leaves M6 and M7 to reach the pins.

Reset
-----

``rst_n`` is synchronous and active low. It drives the first reset stage next to its pin and the
register of ``setup_ready`` in the input stage, and both paths are timed with it arriving up to
600 ps after the clock edge. What each port does around a reset is in the interface note.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers. The hand-off constraints express
this as a reference pin, the clock pin of ``queue[3].die_queue.second_record[27]$_DFF_P_``, whose
clock arrives at 196.0 ps late and 159.3 ps early at SS, and 116.3 and 95.8 ps at FF (model-5). In
release 1.0 it was ``walker.w1_sums[294]$_DFF_P_`` and in 1.1 ``queue[2].die_queue.third_record[96]$_DFF_P_``;
the constraints choose the register nearest to the mean arrival, so the pin moves with the tree.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (max)
     - Output delay (max)
   * - ``setup_valid``, ``setup_data``
     - 400 ps
     -
   * - ``setup_ready``
     -
     - 450 ps
   * - ``dieN_ready``
     - 500 ps
     -
   * - ``dieN_valid``, ``dieN_data``
     -
     - 500 ps
   * - ``rst_n``
     - 600 ps
     -
   * - ``scan_in``, ``scan_out``
     - 500 ps (4 ns in scan shift)
     - 500 ps (4 ns in scan shift)

Minimum delays are 0, and every port is registered inside the block. The constraints assume a
``BUFx4`` driving each input and 5 fF on each output. At these budgets the block alone has its worst
port setup slack at ``die3_ready`` (+37.6 ps at SS) and its worst port hold slack at
``setup_data[234]`` (+4.0 ps at FF), from the flat analysis of model-5. The hold figure is below the
+10.0 ps of release 1.0 (1.1: +3.5 ps). Sign-off's worst hold at FF, +5.4 ps, is taken under its own port budgets,
not under the hand-off constraints, so the two figures do not compare directly. A top whose
``setup_data`` arrives close to the 0 ps minimum at FF should time those inputs flat.

Timing models
-------------

There is one model for each mode and corner. Each was written in a session that loaded only its own
corner, from the hand-off constraints of its mode without the port driving cells, which belong to
the top.

.. list-table::
   :header-rows: 1

   * - File
     - Library
     - Mode and clock
     - Corner
   * - ``tile_router_slow.lib``
     - ``tile_router_slow``
     - functional, ``clk`` at 1.0 GHz
     - SS
   * - ``tile_router_fast.lib``
     - ``tile_router_fast``
     - functional, ``clk`` at 1.0 GHz
     - FF
   * - ``tile_router_shift_slow.lib``
     - ``tile_router_shift_slow``
     - scan shift, ``scan_clk`` at 100 MHz on ``clk``
     - SS
   * - ``tile_router_shift_fast.lib``
     - ``tile_router_shift_fast``
     - scan shift, ``scan_clk`` at 100 MHz on ``clk``
     - FF

Every model names its cell ``tile_router``, so the block's instance in the chip netlist links to any
of them. The library names differ, so that one session can read the models of both modes and time
each mode with its own. The functional models keep their names from release 1.0. A top that reads
the models must allow for these points:

- The models carry the block's derates (1.092 late and 0.95 early on cells and nets, 1.144 and 0.90
  on the queue macros). The top must set the block instance's own cell derates to 1.0, or its global
  derates apply a second time.
- Clock uncertainty is not in the models. The top applies its own.
- A shift model holds only with ``scan_en`` at 1, and a functional model only with ``scan_en`` at 0.
  Neither has an arc on ``scan_en`` itself.
- ``scan_out`` has arcs in the shift models only. In functional mode it is held at 0 and has none.
- The shift models keep the setup and hold arcs of the functional inputs and the clock-to-output
  arcs of the functional outputs, with the values of the functional models. The scan flip-flops'
  Liberty has a check on D that holds whatever ``scan_en`` is, so flat timing keeps those checks in
  shift as well. Apart from ``scan_out``, the shift models differ from the functional ones only in
  the clock pin's pulse width and early clock tree delay, by less than 1.2 ps.

Against flat timing of the routed block under the same constraints, every port of every model agrees
within 0.67 ps (model-5):

.. list-table::
   :header-rows: 1

   * - Model
     - Port checks
     - Worst setup difference
     - Worst hold difference
   * - functional, SS
     - 1,482
     - -0.67 ps (``die1_data[69]``)
     - -0.19 ps (``die2_valid``)
   * - functional, FF
     - 1,482
     - -0.36 ps (``die1_data[61]``)
     - -0.17 ps (``die1_data[28]``)
   * - shift, SS
     - 1,514
     - -0.67 ps (``die1_data[69]``)
     - -0.32 ps (``scan_out[2]``)
   * - shift, FF
     - 1,514
     - -0.36 ps (``die1_data[61]``)
     - -0.17 ps (``die1_data[28]``)

A difference is the model's slack minus the flat slack. The shift models have 32 checks more than
the functional ones, the setup and hold checks of the 16 ``scan_out`` bits.

The check compares the worst setup and hold slack of each port, and nothing else. It does not compare
the models' transition, capacitance, pulse width and minimum period limits or the clock tree delays
of ``clk``. The flat side reads the hand-off parasitics, not sign-off's own extraction. In shift it
leaves the enables of the 26 clock gates free, because its timer passes no clock through a gate whose
enable is held at 1 (run record *Timing model check*). The gates are open in shift either way, but
their enable checks, which do not apply while ``scan_en`` is high, are then timed on the flat side
too. Only ``setup_valid`` has its worst path at such a check, the setup check of the input gate's
enable, in both modes, and the shift models carry that arc as well.

Scan
----

There are 16 chains, chain i from ``scan_in[i]`` to ``scan_out[i]``. They are stitched after the
clock tree, leaf by leaf, with the leaves taken west to east, so that each link joins flip-flops on
the same or a nearby leaf. Chains 3, 6, 9, 12 and 15 have 310 flip-flops and the others 309, 4,949
in all with the 45 spare flip-flops (signoff-7, ``make scan-shift``, which shifted every chain at
10 ns without a mismatch). Every
SDFH flip-flop inverts, so the chains of 309, of odd length, invert their streams. ``scan_en`` is also the test enable of the clock
gates. Each ``scan_out`` bit is ANDed with ``scan_en``, so it is 0 in functional mode. Capture at
speed is not part of this block's sign-off.

In shift the chip times the chains with the shift models and the shift constraints, ``scan_clk`` at
10 ns on ``clk`` and ``scan_en`` held at 1. The budgets of ``scan_in`` and ``scan_out`` are 4 ns
each, counted from the same reference pin as in functional mode, and the functional ports keep
their functional budgets against ``scan_clk``. At these budgets the block alone has the following
worst port slacks in shift, from the flat analysis of model-5:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - ``scan_in``
     - +5,766.7 ps (``scan_in[13]``)
     - +29.8 ps (``scan_in[7]``)
     - +5.5 ps (``scan_in[7]``)
   * - ``scan_out``
     - +5,712.2 ps (``scan_out[7]``)
     - +134.3 ps (``scan_out[15]``)
     - +59.6 ps (``scan_out[15]``)
   * - every port
     - +5,712.2 ps (``scan_out[7]``)
     - +27.0 ps (``die3_ready``)
     - +4.0 ps (``setup_data[234]``)

Spare cells
-----------

From release 1.2 the layout holds 45 groups of spare cells for changes of function made in the metal
layers alone (plan note *Tile router plan*, section Spare cells). The next such change starts from the
database that ``make`` rebuilds from the release commit, at the pinned thread counts.

Kinds. Each group holds ``inv`` (two INVx1), ``nand2`` (NAND2x1), ``nor2`` (NOR2x1), ``aoi21``
(AOI21x1), ``oai21`` (OAI21x1), ``xor2`` (XOR2x1), ``ao22`` (AO22x1, a multiplexer with an inverter
on the select), ``buf`` (BUFx2, to carry a patch wire about 55 um with one load) and ``flop``
(SDFHx1), all RVT, and one TIELOx1: 450 spare cells and 45 tie cells, 57.7 um2 in all.

Places. Every standard cell has a spare of each kind within 16 um, centre to centre, which an x1
output drives within the 80 ps limit at SS with one load (the plan check, ``spare_reach``, judges it
on every cell and every um of the rows). No spare stands in a macro halo. The groups, named by their
centre in um:

- west of the macros (input, edge setup, walker and comparator array), 25: ``spare_x005_y13``,
  ``spare_x005_y36``, ``spare_x005_y42``, ``spare_x005_y66``, ``spare_x005_y70``,
  ``spare_x007_y02``, ``spare_x015_y84``, ``spare_x017_y21``, ``spare_x017_y51``,
  ``spare_x017_y80``, ``spare_x031_y06``, ``spare_x031_y09``, ``spare_x031_y36``,
  ``spare_x031_y66``, ``spare_x031_y74``, ``spare_x039_y11``, ``spare_x043_y48``,
  ``spare_x043_y56``, ``spare_x045_y25``, ``spare_x045_y84``, ``spare_x047_y21``,
  ``spare_x047_y51``, ``spare_x047_y80``, ``spare_x055_y06``, ``spare_x055_y66``
- the centre line between the macro rows (die split, writers), 6: ``spare_x061_y38``,
  ``spare_x075_y51``, ``spare_x091_y38``, ``spare_x105_y51``, ``spare_x119_y38``,
  ``spare_x135_y51``
- the channels between the macros of a die (writers, read logic), 8: ``spare_x075_y25``,
  ``spare_x075_y80``, ``spare_x077_y06``, ``spare_x077_y66``, ``spare_x107_y25``,
  ``spare_x107_y80``, ``spare_x111_y06``, ``spare_x111_y66``
- the east strip of output buffers, 6: ``spare_x129_y74``, ``spare_x131_y05``,
  ``spare_x135_y21``, ``spare_x135_y80``, ``spare_x137_y28``, ``spare_x137_y58``

Names. A cell is ``GROUP_KIND_N``, for example ``spare_x045_y25_nand2_0`` or
``spare_x045_y25_inv_1``; the tie cell is ``GROUP_tie`` and its net ``GROUP_low``. The spares of a
kind match ``spare_*_KIND_*``.

Ties and marks. Every input of a group's gates and its flip-flop's D are on ``GROUP_low``; gate
outputs are open. The cells are FIRM in the database (FIXED in a DEF) and dont_touch, and so are the
tie nets. A change takes the mark off the cells that it uses, moves their inputs from the tie net to
the patch nets, connects their outputs, and routes only the nets that it touched; fill and the base
layers stay as they are.

Spare flip-flops. Each is in a scan chain (the 16 chains hold 4,949 flip-flops, 309 or 310 each) and
on a leaf of the clock tree: the leaf of the register nearest to it, which may be a gated leaf. Its
QN already drives the next flip-flop's scan input, which stays; a change adds its functional loads
to QN, drives D, and, where the function needs another clock than that leaf's, moves the clock pin
to a leaf in the same region. ``scan_en`` opens every clock gate in shift, so the chains shift
through the spares as they are.

Release 1.3: fence
------------------

Release 1.3 adds the fence packet (interface note, Packets, Fence): a packet of kind 2 holds
``setup_ready`` at 0 until every record of the packets sent before it has left the router, and
``setup_ready`` is 1 again at most 4 cycles after that drain edge (2 in this layout). Primitive setup
sends one before it reprograms a die's adapter, switches context or powers a die down. Nothing else
changes at the ports, so a stream without fences keeps the latency and throughput of release 1.2.

The change is made in metal on the release 1.2 layout (plan note, section Fence change), and signed
off with ``signoff/tile_router_fence.toml``; ``make signoff-fence`` builds the 1.2 layout from the
release commit, applies it and runs that configuration. Its hand-off goes to
``build/handoff_fence`` (``make handoff-fence``) with the file names of the table above, and its
small views are committed in ``handoff/1.3``; those of release 1.2 stay in ``handoff/``.

- Masks. M1, V1, M2, V2, M3, V3 and M4 change; M1 only where new V1 vias land on cell pins. The base
  layers, V4 to V8 and M5 to M9 are those of release 1.2, as the sign-off's frozen check holds, with
  the pins, their order, the outline and the clock tree.
- Cells. No cell is added, removed, moved or resized (frozen check of release-1.3). 39 spares in 20
  groups take a function, listed in the plan note with their nets and named ``used`` in
  ``8_fence.keep``; the other 411 spares and all 45 tie cells are held as in release 1.2.
- Nets. 81 nets are routed again: 39 new nets (``fence_*``), the 21 nets that the drain term taps,
  the one net (``_3796_``) that leaves the AO32 of ``in_valid``, and the tie nets of the 20 groups.
  Wire length grows by 774 um to 178,402 um, and vias by 389 to 295,565.
- Pins and abstract. The LEF, the pin report, the SDCs and the clock-layer report equal release
  1.2's below their first line, which names the layout they were written from. The Liberty models
  are written again from the 1.3 layout; their port timing agrees with the flat block within
  0.67 ps in both modes at both corners (model check of release-1.3).
- Timing. The drain path from die 0's write enable and read issue to ``in_valid`` meets setup at SS
  by 70 ps on the flow's extraction, and ``setup_ready``'s paths are untouched. Sign-off gives the
  layout +26.2 ps setup at SS and +5.4 ps hold at FF in both modes, as release 1.2. The paths through
  every changed net are listed in the plan note, before and after.

Spare cells that remain. The 411 unused spares still give every cell a spare of each kind within
16 um as placed, but counting only unused ones, some cells now have the nearest spare of a kind
farther away: for ``buf`` 6,280 cells up to 47.9 um, for ``nor2`` 3,177 up to 29.2 um, ``nand2``
2,002 up to 26.5 um, ``aoi21`` 1,688, ``ao22`` 1,338 and ``oai21`` 935 up to 25.9 um (plan check,
``spare_reach_left``, on the 1.3 DEF). ``inv``, ``xor2`` and ``flop`` are in reach everywhere. A
later change starts from the 1.3 database of the release commit.

Release 1.4: the 1.1 GHz grade
-------------------------------

Release 1.4 is a second layout of the release 1.3 function for a faster speed grade of the part:
``clk`` at 1.1 GHz (0.909 ns), under the same long-life grade and in the same place of the chip
floorplan (plan note, section The 1.1 GHz grade). The 1.0 GHz grade stays release 1.3. The two
grades behave the same at the ports cycle for cycle, with the same latency and throughput in cycles,
and the 1.1 GHz grade has the fence of release 1.3.

``make signoff-1100`` builds the grade and signs it off with ``signoff/tile_router_1100.toml``, and
``make handoff-1100`` writes its hand-off to ``build/g1100/handoff`` with the file names of the
table above. Its small views are committed in ``handoff/1.4``. The timing models are written at
0.909 ns, one session for each corner and mode, and the SDC views carry the grade's clock.

- Outline, pins and abstract. The die, the pins and their order and the supply pins are those of
  release 1.3: the grade's pin report equals 1.3's below its first line (``make pins-1100``), and
  so does its LEF abstract. The layout is new, so the GDS, the netlist, the parasitics and the
  clock-layer report are not those of 1.3.
- Port budgets. The budgets stay in picoseconds (table Port budgets above), because they are wire
  across the die, and the block takes the whole 91 ps of the shorter period. The hand-off
  constraints name ``walker.descriptor[195]$_DFF_P_/CLK`` as reference, with a clock arrival of
  180.7 ps late and 146.6 ps early at SS, and 108.2 and 89.0 ps at FF (model check of
  signoff-1100-1). At these budgets the block alone has its worst port setup slack at
  ``die3_ready`` (+24.8 ps at SS) and its worst port hold slack at ``setup_data[40]`` (+5.2 ps at
  FF).
- Clock. Insertion delay 213.0 ps and skew 64.8 ps over every register and macro clock pin at SS
  (own check); clock nets above the leaf level on M6 and M7 only.
- Power. 5.406 mW of standard-cell power on the workload at 0.909 ns (clock 1.675, sequential
  2.346, combinational 1.384 mW), and 74.9 mW for the eight queue macros at their typical view,
  against 4.918 and 68.2 mW for 1.3 at 1.0 GHz. Static IR drop is 1.12% with 3.3 mW counted per
  macro. Leakage at SS and 100 C is 70.0 uW for the standard cells (1.3: 61.8 uW).
- Timing models. They agree with the flat block within 0.70 ps for setup and 0.36 ps for hold,
  at both corners in both modes (model check of signoff-1100-1).

Release 1.5: the 256-entry derivative
-------------------------------------

Release 1.5 is a derivative of the part for its own place in the derivative chip's floorplan. Its
function is that of release 1.3 with every die queue doubled to 256 records, so that a stalled die
holds up the other three only after 240 records rather than 112 (plan note, section The 256-entry
derivative). Its ports, their budgets, the clocks, the modes and the long-life grade are those of
release 1.3 at 1.0 GHz.

``make signoff-deep`` builds the derivative and signs it off with ``signoff/tile_router_deep.toml``,
and ``make handoff-deep`` writes its hand-off to ``build/deep/handoff`` with the file names of the
table above. Its small views are committed in ``handoff/1.5``. The figures below are those of run
deep-1 and its model check model-8 (run record *The 256-entry derivative, first layout*).
Release 1.5.1 adds two checks to the derivative's testbench and changes no file of the hand-off,
so the views of ``handoff/1.5`` and the figures below stand for it as well.

- Outline and pins. The die is 165.888 x 103.950 um (1.5958:1), with the core 2.16 um inside. The
  pins keep their names, widths, sides and order, spread over the new edges by the rules of
  release 1.2: ``setup_`` at y 27.324 to 76.668 um on the west edge, the die bands from die 0 at the
  north (y 80.028 to 98.604 um) to die 3 (y 5.340 to 23.916 um) on the east edge, and clock, reset
  and test on the south edge from x 6.732 to 159.180 um (``handoff/1.5/tile_router_pins.rpt``).
  The LEF abstract is new.
- Queue macros. Sixteen ``fakeregfile_128x64`` macros (``queue[0..3].die_queue.bank0_low``,
  ``bank1_low``, ``bank0_high`` and ``bank1_high``, each ``.macro``) in two rows, y 2.160 to
  35.760 um and 68.160 to 101.760 um. As in release 1.3 the GDS holds them as empty cells, which
  the chip's DRC and LVS must treat as black boxes.
- Port budgets. The hand-off constraints name ``walker.w1_sum_high[277]$_DFF_P_/CLK`` as reference.
  At these budgets the block alone has its worst port setup slack at ``die0_ready`` (+35.5 ps at SS)
  and its worst hold slack of a functional port at ``setup_data[255]`` (+8.1 ps at FF; the scan
  inputs down to +6.6 ps at ``scan_in[9]``).
- Clock. Insertion delay 260.7 ps and skew 67.8 ps over every register and macro clock pin at SS
  (own check); clock nets above the leaf level on M6 and M7 only. The macro clock pins hang behind
  sixteen bank clock gates, which ``scan_en`` opens in scan shift.
- Power. 5.272 mW of standard-cell power on the workload (clock 1.332, sequential 2.095,
  combinational 1.845 mW), and 70.98 mW for the sixteen queue macros at their typical view,
  against 4.918 and 68.22 mW for release 1.3. Static IR drop is 0.54% with 3 mW counted per macro.
  Leakage at SS and 100 C is 74.6 uW for the standard cells.
- Timing models. They agree with the flat block within 0.78 ps for setup and 0.46 ps for hold,
  at both corners in both modes (model-8).

Queue macros
------------

The eight ``fakeregfile_128x64`` macros (``queue[0..3].die_queue.low_half.macro`` and
``high_half.macro``) are placed in two rows, y 2.160 to 35.760 um and 53.328 to 86.928 um. The north
row stands 0.012 um below the core edge, so that its M4 pins lie on track. The kit has no layout for
them, so the GDS holds them as eight instances of an empty cell of that name (signoff-7, as in
releases 1.0 and 1.1). The
chip's DRC and LVS must treat that cell as a black box.

Estimates
---------

The queue macro has a typical Liberty view only and no layout, so the following rest on that view
and are estimates:

- every timing figure through a macro, which the grade covers with a 1.144 late and 0.90 early
  derate,
- the clock arrival at the 16 macro clock pins, which were the latest sinks in release 1.1; in 1.2
  the latest sink is a flip-flop, ``queue[2].writer.staged_first[21]$_DFF_P_`` (229.8 ps,
  signoff-7),
- the power of the macros, counted at the 3 mW of the specification each.

No port arc of the timing models passes through a macro: the worst path of every port starts or ends
at a flip-flop (model-5).
