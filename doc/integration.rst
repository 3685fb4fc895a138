Tile router integration notes
=============================

The router is handed to chip integration as a hard block, in three layouts of release 1.6: the
1.0 GHz layout, the 1.1 GHz grade and the 256-entry derivative. Each ``make handoff-*`` target writes
a layout's views from its signed-off ECO layout, and the small views are committed under
``handoff/1.6/1000``, ``handoff/1.6/1100`` and ``handoff/1.6/deep``. Every figure below names the
run that gave it. The sections up to Spare cells give the 1.0 GHz layout, ``make handoff-1000`` into
``build/g1000/handoff``, with the figures of its sign-off reset-1000 and the model check of its
views (run record *Reset of the setup port: three layouts anew*). The sections The 1.1 GHz grade
and The 256-entry derivative give the other two. Release 1.6 changes the reset behaviour of
``setup_ready`` and nothing else at the ports (section Release 1.6). Earlier releases are named by
commit in the README; release 1.2's views stay in ``handoff/`` and are still built by ``make
handoff``, and those of releases 1.3 to 1.5 are in their commits.

Hand-off files
--------------

.. list-table::
   :header-rows: 1

   * - File (``build/g1000/handoff/``)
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
stays valid. Each ``make handoff-*`` target stops unless the build holds a sign-off run of its
layout that ended in SIGNOFF PASS.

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
the pairs ``scan_in[i]``, ``scan_out[i]`` run west to east with chain 0 westmost. The pin map of each
of the three layouts is checked against release 1.2's below its first line, and the 1.0 and 1.1 GHz
layouts have release 1.2's outline, pins and order (``make pins-1000``, ``make pins-1100``).

Supplies
--------

``VDD`` and ``VSS`` are the block's only supply pins. Each is a set of vertical M9 straps 0.408 um
wide that span the core, 25 for ``VDD`` and 26 for ``VSS``. Straps of one net are 5.4 um apart and
the two nets alternate, 2.7 um apart. The chip's grid must reach every strap of both nets, because
the block's grid was judged for static drop with all of them fed (reset-1000, 1.02% drop).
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
     - 226.0 ps
     - reset-1000, ``make clock-tree``
   * - skew over every register and macro clock pin (4,965 sinks, the 45 spare flip-flops among
       them, no CRPR)
     - 70.9 ps
     - reset-1000, ``make clock-tree``
   * - clock nets above the leaf level, all on M6 and M7 but for pin access
     - 95
     - reset-1000, clock-layer report

The timing models carry the insertion delay in their arcs, counted from the ``clk`` pin. The
clock-layer report also lists, net by net, the wire that leaves M6 and M7 to reach the pins.

Reset
-----

``rst_n`` is synchronous and active low. It drives the first reset stage next to its pin and the
register of ``setup_ready`` in the input stage, and both paths are timed with it arriving up to
600 ps after the clock edge. What each port does around a reset is in the interface note.

Nothing at the die ports marks a reset, and the packets and records in flight are lost with it. The
chip must therefore tell the receiving logic of every die of a reset of the router by a path outside
the router's ports, and each die then drops the primitive that it has open.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers. The hand-off constraints express
this as a reference pin, the clock pin of ``queue[3].die_queue.second_record[49]$_DFF_P_`` in the
1.0 GHz layout. The mean clock arrival at the registers is 187.7 ps at SS and 109.4 ps at FF
(reset-1000). The constraints choose the register nearest to the mean arrival, so the pin moves
with the tree from layout to layout.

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
port setup slack at ``die1_ready`` (+36.0 ps at SS) and its worst port hold slack at ``scan_in[7]``
(+7.0 ps at FF; of the functional ports ``die0_ready``, +7.4 ps), from the flat side of the model
check of reset-1000. Sign-off's worst hold at FF, +5.8 ps, is taken under its own port budgets,
not under the hand-off constraints, so the two figures do not compare directly. A top whose inputs
arrive close to the 0 ps minimum at FF should time them flat.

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
within 0.61 ps (model check of reset-1000):

.. list-table::
   :header-rows: 1

   * - Model
     - Port checks
     - Worst setup difference
     - Worst hold difference
   * - functional, SS
     - 1,482
     - -0.61 ps (``die2_data[20]``)
     - -0.21 ps (``die2_data[57]``)
   * - functional, FF
     - 1,482
     - -0.34 ps (``die2_data[8]``)
     - -0.18 ps (``die2_data[106]``)
   * - shift, SS
     - 1,514
     - -0.61 ps (``die2_data[20]``)
     - -0.34 ps (``scan_out[8]``)
   * - shift, FF
     - 1,514
     - -0.34 ps (``die2_data[8]``)
     - -0.18 ps (``die2_data[106]``)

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
the same or a nearby leaf. Five chains have 310 flip-flops and the others 309, 4,949 in all with
the 45 spare flip-flops (reset-1000, ``make scan-shift``, which shifted every chain at 10 ns without
a mismatch). Every SDFH flip-flop inverts, so the chains of 309, of odd length, invert their
streams. ``scan_en`` is also the test enable of the clock
gates. Each ``scan_out`` bit is ANDed with ``scan_en``, so it is 0 in functional mode. Capture at
speed is not part of this block's sign-off.

In shift the chip times the chains with the shift models and the shift constraints, ``scan_clk`` at
10 ns on ``clk`` and ``scan_en`` held at 1. The budgets of ``scan_in`` and ``scan_out`` are 4 ns
each, counted from the same reference pin as in functional mode, and the functional ports keep
their functional budgets against ``scan_clk``. At these budgets the block alone has the following
worst port slacks in shift, from the flat side of the model check of reset-1000:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - ``scan_in``
     - +5,766.1 ps (``scan_in[5]``)
     - +34.3 ps (``scan_in[12]``)
     - +7.0 ps (``scan_in[7]``)
   * - ``scan_out``
     - +5,719.1 ps (``scan_out[7]``)
     - +127.2 ps (``scan_out[9]``)
     - +56.1 ps (``scan_out[9]``)
   * - every port
     - +5,719.1 ps (``scan_out[7]``)
     - +19.1 ps (``die0_ready``)
     - +7.0 ps (``scan_in[7]``)

Spare cells
-----------

The 1.0 GHz layout holds 45 groups of spare cells for changes of function made in the metal layers
alone (plan note *Tile router plan*, section Spare cells), all unused; the 1.1 GHz grade holds 45
groups and the derivative 49. The next such change starts from the database that ``make
signoff-1000`` (or the grade's or derivative's target) rebuilds from the release commit, at the
pinned thread counts. The groups below are those of the 1.0 GHz layout, by the same names as in
release 1.2.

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

Release 1.6
-----------

Release 1.6 mends the reset of the setup port (plan note, section Release 1.6). ``rst_n`` now clears
``setup_ready``'s register at edge r, the first edge at which it is sampled 0, so ``setup_ready`` is
0 after every edge from r to h and the setup port takes no packet at edges r + 1 to h + 1
(interface note, Reset). Until release 1.5 an idle router could still take a packet at edge r + 1
and lose it. Primitive setup needs no change to profit: a packet that it offers over a reset now
stays on the port until ``setup_ready`` is 1 again after edge h + 1. Nothing else changes at the
ports, and the fence of release 1.3 is kept.

- Layouts. Each of the three is laid out anew from the mended RTL; none is a metal change of its
  predecessor. The 1.0 GHz layout keeps release 1.2's outline, pins, pin order and macro places,
  and its base layers are new. Every spare cell is unused.
- Reset timing. ``rst_n`` reaches the first reset stage and ``setup_ready``'s register in the input
  stage, both within its 600 ps budget: the register's path has +172.1 ps at SS in the 1.0 GHz
  layout, +94.8 ps in the 1.1 GHz grade and +114.2 ps in the derivative (slack report by class,
  reset-1).
- Fence. ``setup_ready`` is 1 again at most 2 cycles after a fence's drain edge (113 fences, bench
  ``test=fence`` in reset-1000 on the RTL and both netlists); a fence still waiting at a reset is
  lost with the other packets.
- 1.0 GHz layout, against release 1.3: setup at SS +23.4 ps (+26.2), hold at FF +5.8 ps (+5.4),
  standard-cell power on the workload 4.845 mW (clock 1.438, sequential 2.112, combinational
  1.294; 1.3: 4.918), 68.22 mW for the eight queue macros at their typical view, standard-cell
  area 4,317.9 um2 (4,340.7), static IR drop 1.02% (7.2 mV), leakage at SS and 100 C 61.9 uW for
  the standard cells, clock insertion 226.0 ps and skew 70.9 ps over every register and macro
  clock pin at SS (own check).

The 1.1 GHz grade
-----------------

The grade is a second layout of the function of the 1.0 GHz layout for a faster speed grade of the
part: ``clk`` at 1.1 GHz (0.909 ns), under the same long-life grade and in the same place of the chip
floorplan (plan note, section The 1.1 GHz grade). The two behave the same at the ports cycle for
cycle, with the same latency and throughput in cycles.

``make signoff-1100`` builds the grade and signs it off with ``signoff/tile_router_1100.toml``, and
``make handoff-1100`` writes its hand-off to ``build/g1100/handoff`` with the file names of the
table above. Its small views are committed in ``handoff/1.6/1100``. The timing models are written at
0.909 ns, one session for each corner and mode, and the SDC views carry the grade's clock. The
figures are those of reset-1100 and its model check.

- Outline, pins and abstract. The die, the pins and their order and the supply pins are those of
  the 1.0 GHz layout: the grade's pin report equals release 1.2's below its first line (``make
  pins-1100``). The GDS, the netlist, the parasitics and the clock-layer report are the grade's own.
- Port budgets. The budgets stay in picoseconds (table Port budgets above), because they are wire
  across the die, and the block takes the whole 91 ps of the shorter period. The hand-off
  constraints name ``walker.w1_sum_high[75]$_DFF_P_/CLK`` as reference. At these budgets the
  block alone has its worst port setup slack at ``die0_ready`` (+25.3 ps at SS) and its worst port
  hold slack at ``setup_data[41]`` (+5.6 ps at FF).
- Clock. Insertion delay 211.4 ps and skew 57.6 ps over every register and macro clock pin at SS
  (own check); clock nets above the leaf level on M6 and M7 only.
- Power. 5.396 mW of standard-cell power on the workload at 0.909 ns (clock 1.712, sequential
  2.277, combinational 1.407 mW), and 74.9 mW for the eight queue macros at their typical view.
  Static IR drop is 1.12% with 3.3 mW counted per macro. Leakage at SS and 100 C is 69.3 uW for the
  standard cells.
- Timing models. They agree with the flat block within 0.43 ps for setup and 0.30 ps for hold, at
  both corners in both modes.

The 256-entry derivative
------------------------

The derivative is for its own place in the derivative chip's floorplan. Its function is that of the
1.0 GHz layout with every die queue doubled to 256 records, so that a stalled die holds up the
other three only after 240 records rather than 112 (plan note, section The 256-entry derivative).
Its ports, their budgets, the clocks, the modes and the long-life grade are those of the 1.0 GHz
layout.

``make signoff-deep`` builds the derivative and signs it off with ``signoff/tile_router_deep.toml``,
and ``make handoff-deep`` writes its hand-off to ``build/deep/handoff`` with the file names of the
table above. Its small views are committed in ``handoff/1.6/deep``. The figures below are those of
reset-deep and its model check.

- Outline and pins. The die is 165.888 x 103.950 um (1.5958:1), with the core 2.16 um inside. The
  pins keep their names, widths, sides and order, spread over the new edges by the rules of
  release 1.2: ``setup_`` at y 27.324 to 76.668 um on the west edge, the die bands from die 0 at the
  north (y 80.028 to 98.604 um) to die 3 (y 5.340 to 23.916 um) on the east edge, and clock, reset
  and test on the south edge from x 6.732 to 159.180 um (``handoff/1.6/deep/tile_router_pins.rpt``).
- Queue macros. Sixteen ``fakeregfile_128x64`` macros (``queue[0..3].die_queue.bank0_low``,
  ``bank1_low``, ``bank0_high`` and ``bank1_high``, each ``.macro``) in two rows, y 2.160 to
  35.760 um and 68.160 to 101.760 um. The GDS holds them as empty cells, which the chip's DRC and
  LVS must treat as black boxes.
- Port budgets. The hand-off constraints name ``walker.odd_a_multiples[16]$_DFF_P_/CLK`` as
  reference. At these budgets the block alone has its worst port setup slack at ``die2_ready``
  (+36.3 ps at SS) and its worst hold slack at ``die0_ready`` (+6.6 ps at FF; the scan inputs down
  to +7.8 ps at ``scan_in[10]``).
- Clock. Insertion delay 259.6 ps and skew 73.0 ps over every register and macro clock pin at SS
  (own check); clock nets above the leaf level on M6 and M7 only. The macro clock pins hang behind
  sixteen bank clock gates, which ``scan_en`` opens in scan shift.
- Power. 5.433 mW of standard-cell power on the workload (clock 1.411, sequential 2.202,
  combinational 1.821 mW), and 70.98 mW for the sixteen queue macros at their typical view,
  against 4.845 and 68.22 mW for the 1.0 GHz layout. Static IR drop is 0.54% with 3 mW counted per
  macro. Leakage at SS and 100 C is 72.2 uW for the standard cells.
- Timing models. They agree with the flat block within 0.89 ps for setup and 0.42 ps for hold,
  at both corners in both modes.

Queue macros
------------

The eight ``fakeregfile_128x64`` macros (``queue[0..3].die_queue.low_half.macro`` and
``high_half.macro``) are placed in two rows, y 2.160 to 35.760 um and 53.328 to 86.928 um. The north
row stands 0.012 um below the core edge, so that its M4 pins lie on track. The kit has no layout for
them, so the GDS holds them as eight instances of an empty cell of that name (reset-1000, as in
releases 1.0 to 1.3). The
chip's DRC and LVS must treat that cell as a black box.

Estimates
---------

The queue macro has a typical Liberty view only and no layout, so the following rest on that view
and are estimates:

- every timing figure through a macro, which the grade covers with a 1.144 late and 0.90 early
  derate,
- the clock arrival at the 16 macro clock pins, which were the latest sinks in release 1.1; in the
  1.0 GHz layout of 1.6 the latest sinks are flip-flops, ``queue[1].writer.staged_second[9]$_DFF_P_``
  and its neighbours (226.0 ps, reset-1000),
- the power of the macros, counted at the 3 mW of the specification each.

No port arc of the timing models passes through a macro: the worst path of every port starts or ends
at a flip-flop (model check of reset-1000).
