Tile router plan
================

The tile router is the binning stage of a four-die GPU. Each die has one router, which takes the
primitives of its own setup unit and splits each primitive's screen footprint across the tiles owned
by all four dies. Tiles are dealt out by a 2 x 2 checkerboard, so one primitive usually reaches every
die. The block is closed on ASAP7 at 1.0 GHz at the SS corner (0.63 V, 100 C) with the margins of a
15-year automotive grade. The ports, packet and record formats and the reset behaviour are specified
in the interface note (Tile router interface). This note gives the design behind them, its sizes and
margins, and the floorplan and clocking.

Data path
---------

A packet is accepted from the west port into a one-entry input buffer. Primitives then pass a short
valid/ready pipeline of tile range and edge setup, enter the walker, and are swept one window of
8 x 8 tiles per cycle. Each window's coverage is split into four die masks, and four queue writers
append the records to the per-die queues, which the east ports drain.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - IN
     - ``tr_input``
     - handshake, kind decode, admission, registered ``setup_ready``
   * - TR
     - ``tr_tile_range``
     - empty test in fixed point, box to tiles, clip to the screen, window count
   * - ES1
     - ``tr_edge_setup``
     - corner choice, origin products a (x0 T) and b (y0 T) in carry-save form
   * - ES2
     - ``tr_edge_setup``
     - E at the rectangle origin, column offsets, negated row offsets, window steps
   * - W0
     - ``tr_walker``
     - window origin, E at the window and row start, reachable dies, advance or hold
   * - W1
     - ``tr_walker``
     - 3 x 8 column sums of E
   * - W2
     - ``tr_tile_test``
     - 3 x 8 x 8 comparisons against the row offsets, rectangle limits, coverage mask
   * - SP
     - ``tr_die_split``
     - checkerboard hash and remap, four die masks, first touch per die, record formatting
   * - WR
     - ``tr_queue_writer`` (4)
     - three-entry staging, one macro write per cycle
   * - RD, OUT
     - ``tr_die_queue`` (4)
     - macro read of the head entry, three-entry output buffer on the port

The window is 8 columns by ``WIN_ROWS`` rows, and its height sets most of the logic. The first
full-size synthesis gave 19,100 cells at 4 rows and 22,500 at 8, against a plan of about 50,000, so we
took 8 rows (64 tiles), the setting nearest the plan and within the accepted 16 to 64 tiles. The
figures are in runs/sizing.rst.

Other units: ``tr_config`` (configuration registers and derived tile counts), ``tr_sram_2p_128x64``
(macro wrapper), ``tr_clock_gate`` (ICG wrapper) and ``tr_reset`` (two reset stages and the reset
fan-out).

Latency
~~~~~~~

A one-window primitive accepted at edge 0 loads IN at edge 0, TR at 1, ES1 at 2, ES2 at 3, W0 at 4,
W1 at 5, W2 at 6 and SP at 7. Its first descriptor record is written to the macro at 8, read at 9 and
loaded into the output buffer at 10, so it leaves at edge 11. The specification allows 13, so two
cycles are kept in reserve for a third edge-setup stage or a late fix.

The bound must also hold when work is queued ahead for other dies. The input therefore admits a
packet only when the walker work already committed ahead of it lets it reach W0 within six cycles.
``setup_ready`` is set for the next edge only when the input buffer is empty and not loading, no
configuration waits in TR, every enabled die's admission flag is set (see below), and the committed
work counted from registers is at most 8 cycles. That count is built from the walker outwards:

- the walker's own time is min(remaining windows, 7) + 2 while it walks, 2 in its first wait cycle
  and 1 when idle or in its second wait cycle
- ES2, ES1 and TR, at distances 1, 2 and 3 from W0, each give t = max(t, distance) + min(windows, 7) + 2

A packet accepted at the next edge then reaches W0 by acceptance + 6, and its first record leaves by
acceptance + 13. The admission logic never needs a larger input buffer, because ``setup_ready`` is
computed from the next state of the single entry. A side effect is that the west port takes at most
one packet every 3 cycles, which is the rate of the shortest primitive anyway.

Throughput
~~~~~~~~~~

W0 advances one window per cycle. After a primitive's last window it waits two cycles, which lets
every writer write the two descriptor records that a first touch adds. A one-window primitive that
reaches all four dies therefore takes three cycles at the walker and three records at each port, and
the input admits one every three cycles. The output buffer has three entries and issues a macro read
when its occupancy plus the read in flight is at most 2, so each port sends one record per cycle
although the read data arrive two edges after the read is issued.

Flow control
~~~~~~~~~~~~

After W0 there is no stall. Each writer registers a space flag, set when its queue (staging plus
macro entries) has room for every record that can already be in W1, W2, SP and WR plus the window
now being decided. W0 works out from its own registers which dies the current window can reach (the
tile parities in the clipped window, after the remap), and advances when the flag of every reachable
die is set. A stalled die so holds only the primitives that reach it.

A primitive already accepted could still be held at W0 behind one that waits for a stalled die, and
a one-window primitive for an idle die would then miss its bound. Each writer therefore also
registers an admission flag with a higher threshold, and ``setup_ready`` is asserted only while every
enabled die's admission flag is set.

Both flags compare the die's record count (staging, macro entries and the records for the die in the
SP register) against a limit:

- Walk flag, count at most 122 (128 - 6). Between the registered count and a window's issue there are
  four issue slots that the count does not see (W1, W2, the window issued at this edge and the one
  being decided). A first touch gives three records and each later window one, and two wait cycles
  separate primitives, so four slots hold at most six records for one die.
- Admission flag, count at most 112 (122 - 10). The flag is one cycle older than the ``setup_ready``
  decision, and up to the new packet's first window the walk flag must stay set over eight more
  slots, which hold at most ten records (n slots hold at most n + 2).
- 112 + 14 = 126, which is within the 128 entries.

Because the walk limit lies above the admission limit, a held W0 always means that some enabled die's
admission flag is clear, so a held W0 stops admission without logic of its own. The cost is that a
stalled die whose queue is nearly full stops the west port for every die. Until then other dies'
traffic passes.

Configuration
~~~~~~~~~~~~~

A configuration packet waits in TR until every stage from ES1 to SP is empty. Its derived values
(tile counts and the remap table) are computed while it waits and load into ``tr_config`` at the same
edge as its fields, and TR takes no packet at that edge. The primitive behind it is therefore tiled
with the new configuration. The tile size travels with each primitive into descriptor record 0,
because a queue can still hold records walked with the old size. A disabled die's flags are ignored,
and its queue still drains.

Edge arithmetic
~~~~~~~~~~~~~~~

a and b are 12-bit, c is 24-bit, and tile corners reach 4096 pixels. So \|a x\| and \|b y\| are at
most 2048 x 4096 = 2^23, and \|E\| is at most 3 x 2^23, which fits in 26 bits. Every tile corner is a
multiple of 16 pixels, so a x + b y is a multiple of 16 and E >= 0 exactly when
(a x + b y) / 16 + floor(c / 16) >= 0. The walker therefore carries E / 16, rounded down, in 24 bits,
which is the 28-bit value of E without its four constant low bits. Window tile coordinates are 9 bits,
so an origin of 255 plus 7 does not wrap.

Queues and ports
~~~~~~~~~~~~~~~~

- Each writer stages at most two mask records beside the SP register. The descriptor records, the tag
  and the low origin bits are read from SP's descriptor register when they are written, which the two
  wait cycles keep valid.
- The port register ``dieN_data`` is a plain enable register outside the clock gates, because a gate
  opened by reset would change the data output during reset. The other two output entries are gated.
- Reserved packets and empty primitives are dropped between IN and TR.

Memories
--------

Each die queue holds 128 records of 128 bits in two ``fakeregfile_128x64`` macros side by side in
width (bits 63:0 and 127:64, shared addresses). The macros have one write and one read port, both
clocked by ``clk``. An entry written at one edge is read at the next at the earliest, so a read and
a write never meet on one address. The kit's Liberty for this macro is typical only (read data
218 ps after the clock, 249.4 ps with the 1.144 derate that we apply), so every timing figure through
a macro is an estimate. The kit ships no usable simulation model, so we wrote our own from the LEF
and Liberty. The macro has no layout, so it stays a black box in the GDS.

Clocks, reset and test
----------------------

- One clock, ``clk``, 1.0 GHz in functional mode. In scan shift the chip's clock controller drives
  the same pin at 100 MHz (``scan_clk``), so the tree has one root and no multiplexer.
- There is no asynchronous input and no crossing.
- ``rst_n`` passes two register stages in ``tr_reset``. The second stage is the internal reset,
  which clears only control state. Every ``dieN_valid`` is cleared from the first stage.
  ``setup_ready`` is cleared by ``rst_n`` itself at the first edge at which it is sampled 0, so that
  the setup port takes nothing at the next edge, and from the first stage after that until the
  reset ends (interface note, Reset). Its register is the only one besides the first stage that
  ``rst_n`` reaches, with the 400 ps that the pin's budget leaves of the cycle. These flip-flops are
  on the ungated clock, so a closed clock gate cannot keep a port valid into reset.
- Register groups that load on a valid or an advance sit behind ``tr_clock_gate`` (the kit's ICG).
  Each gate's enable is ORed with the internal reset, so reset state loads in every group, and its
  test enable is ``scan_en``.
- Full scan: after the floorplan every flip-flop becomes an SDFH, and 16 chains are stitched by
  location after global placement. Once the clock tree is built they are stitched again leaf by
  leaf, so that a flop's scan input comes from a flop on its own leaf and shift paths need no hold
  pads. Leaves are sorted west to east and cut into 16 chains of equal length, and each chain runs
  north through its west half and back south, so both ends stay near their pins. SDFH has only an
  inverted output, so the chains invert. Each ``scan_out`` bit is ANDed with ``scan_en``, so it is 0
  in functional mode.

Grade change
------------

A script reads every SS Liberty file of the kit (25 files, compressed ones too) and applies the
long-life settings, never loosening a kit value. A file that cannot be read stops the session, and
synthesis, whose Tcl cannot decompress, is given the kit's figure by make:

- late derate 1.092 and early 0.95 on cell and net delay at every corner, because the 4% aging
  derate applies on top of 5% OCV and the two multiply (1.05 x 1.04)
- late 1.144 (1.10 x 1.04) and early 0.90 on the typical-only macros, whose OCV window is 10% wide
  because there is no slow view
- maximum transition 80 ps on data nets and 50 ps on clock nets
- clock nets above the leaf level on M6 and M7 only

Both modes' constraints and every flow stage use it. Uncertainty is 30 ps for setup and 8 ps for hold
in both modes.

Floorplan
---------

Data flows west to east, and so do the units:

- West: IN, TR and edge setup in a band along the ``setup_`` pins, which sit in bit order at the
  centre of the west edge.
- Centre: W0, W1 and the W2 comparator array. W0 sits at the array's east side, nearest the writers,
  because its advance decision starts at their space flags.
- East: SP at the centre line, then the writers, the eight macros and the output buffers. The macros
  stand in two rows, die 0 and die 1 at the north core edge, die 2 and die 3 flush with the south.
  A macro's pins lie on M4 tracks only when its origin is a multiple of the M4 pitch (0.048 um), so
  the north row stands up to one pitch below the core edge.
  Each die's two macros face one shared channel (one mirrored), which holds that die's writer and read
  logic. Their pins are all on one edge on M4. A strip along the east edge holds the output buffers in
  die order, north to south, beside their pins.
- Clock, reset and test pins sit on the south edge, the clock at its centre.

Power uses M8 and M9. The standard-cell rails are the platform's, and straps on M9 reach them and the
macros' M4 supply pins through via stacks, with at least one whole M9 VDD and one VSS strap over every
macro. The straps are 0.408 um wide at a 5.4 um pitch, because each via stack lands pads as wide as
its strap on M5 and M7, where the deck allows at most 0.64 um and no even multiple of the minimum
width. M8 carries only the via stacks. An M8 strap runs along the rails, so it covers rails of both
nets, and the grid builder then rejects the rails between the straps as unconnected. Signals route on
M1 to M7.

Spare cells
~~~~~~~~~~~

A change of function after tape-out is made in the metal layers alone, with gates that already stand
in the base layers. From release 1.2 the layout holds spare cells for it, in groups spread over every
row: the west band of input and edge setup, the walker and comparator array, the die split along the
centre line, the writer and read channels between the macros, the east strip of output buffers, and
the clock, reset and configuration logic along the south edge.

Kinds. Each group holds these cells, all RVT, which leaks least; a patch cannot change a cell's
threshold voltage, since that is a base-layer change. Each is the smallest drive that meets the
80 ps limit over the group's reach (below): x1 for the gates and the flip-flop, x2 for the buffer.
The kit's xp drives are barred by the platform and reach the limit at 3.3 fF or less (NAND2xp5).

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Per group
     - Reason
   * - ``inv``
     - INVx1
     - 2
     - the most frequent patch, a polarity fix; the second inverts the select of the multiplexer
   * - ``nand2``, ``nor2``
     - NAND2x1, NOR2x1
     - 1 each
     - any two-input function with the inverters: a qualified enable, an extra term, a mask
   * - ``aoi21``, ``oai21``
     - AOI21x1, OAI21x1
     - 1 each
     - an AND-OR or OR-AND term in one stage, such as a set or clear merged into a condition
   * - ``xor2``
     - XOR2x1
     - 1
     - a compare, a parity bit or an inversion under control
   * - ``ao22``
     - AO22x1
     - 1
     - a two-input multiplexer, A1 A2 + B1 B2 with the select on B2 and its inverse on A2; the kit
       has no multiplexer cell
   * - ``buf``
     - BUFx2
     - 1
     - carries a patch wire beyond an x1 gate's reach: it drives 10.5 fF within 80 ps at SS, 55 um
       of wire with one 1 fF load, across the area of one group into the next, whose buffer can
       take it on
   * - ``flop``
     - SDFHx1
     - 1
     - a register bit (a pipeline stage, a flag), as a scan flip-flop of the chains
   * - ``tie``
     - TIELOx1
     - 1
     - holds every input of the group's spares low

A group is 88 sites (4.75 um) of cells in two rows, 2.48 um wide, 1.28 um2 with its tie cell.

Reach. From the kit's SS RVT tables, with a 40 ps input transition, the x1 outputs of the spares reach
80 ps at 4.45 fF (SDFHx1) to 5.2 fF (INVx1); we take 4.0 fF. One x1 input of 1.0 fF (they
range from 0.35 to 1.4 fF) leaves 3.0 fF for wire, 17.3 um at the flow's 0.173 fF/um for signal
wires. We allow 16 um of Manhattan distance, centre to centre, and keep the rest for the pin
escapes: every standard cell has a spare of each kind within 16 um (``SPARE_REACH``), so that a
spare drives a patch to it, or takes a patch from a cell beside it, without a new buffer.

Places. A group's cells lie within 1.3 um of its centre, so a group centre serves the row area
within 14.7 um. Diamonds of that radius tile the plane when their centres form a square lattice
turned by 45 degrees, rows one radius apart and centres two radii apart along a row, every other row
offset by one radius. ``flow/spare_cells.tcl`` finds the rows and the cells already placed by query
(taps, the macros' mask ties), takes for each lattice point the nearest free place for a group, and
covers the row area that this leaves uncovered, at the core edges and in the channels, greedily:
the uncovered point that fewest places reach comes first, and of those places the one that covers
most of what is left. Groups that only cover what others cover too come out. The lattice is tried at
nine offsets of a third of a radius, and the cover with fewest groups is kept. On the frozen
floorplan that is 45 groups: 25 in the west band, 6 along the centre line, 8 in the two channels
and 6 in the east strip. They stand only on rows, so none is in a macro halo.

Area. 45 groups hold 450 spare cells and 45 tie cells, 57.7 um2, 1.35% of release 1.1's
standard-cell area (4,258.9 um2) and 1.33% of the 1.2 layout's (4,340.7 um2, run signoff-7).

Stage. The groups go in at the start of global placement, before the placement that stitches the
first chains (``PRE_GLOBAL_PLACE_SKIP_IO_TCL``), so that both global placements and every
legalisation take them as fixed, and the chains take the spare flip-flops in by location. Their
places are FIRM in the database (FIXED in a DEF).

Connection and marking. One TIELOx1 per group drives the net ``spare_xXXX_yYY_low``, which holds
every input of the group's gates and the flip-flop's D. Gate outputs are open. The spare cells, the
tie cells and the tie nets are dont_touch, which the router's repairs and removals respect, and our
own scripts pass over dont_touch cells by an explicit rule: the buffer, size and Vt recovery, and the
removal of unloaded buffers, inverters and delay cells in ``flow/scan_restitch.tcl``. The buffer
recovery also leaves in place a buffer that drives a dont_touch cell, since taking it out would
change that cell's connection.

Spare flip-flops. They are clocked by the tree and stitched into the chains, for two reasons:

- Test. A flip-flop that a metal-only change brings into use is already in a chain: the change
  touches only its D and adds loads to its QN, so its cone is covered by scan test at once, and the
  chains, their lengths and the shift test stay as they are. A spare outside the chains would become
  an unscanned register in an automotive part, or a change of the scan order in metal.
- Skew. Its clock pin is already a sink of a leaf, timed and routed with the tree and within the
  skew of the project's clock check. A clock wire brought to it by a metal change would load a leaf
  after sign-off.

The third consideration, clock power, decides which clock. On the ungated clock, in the first
layout with spares, the spare flip-flops drew the ungated tree into regions where no other register
uses it: 49 more leaves than release 1.1 and 88 uW more clock power on the workload, which took the
standard-cell power to 5.021 mW, over the 4.98 mW goal (run record *Sign-off run 7*). So the spare
flip-flops leave the clock net while the tree is built (``flow/cts_pre.tcl``), and each then joins
the leaf of the register nearest to it (``flow/cts_post.tcl``), whose buffer already reaches that
place. The tree is not drawn out, and a spare adds one clock pin of 0.45 fF and a short wire to an
existing leaf; the 45 spare flip-flops draw 18.1 uW on the workload (signoff-7). On a gated leaf a
spare is clocked while that gate is open, and always in shift,
since ``scan_en`` opens every gate; its D is tied low, so it changes nothing. A change that uses it
connects its clock pin to the leaf that its new function needs, one wire in metal, in the same
region.

A dont_touch cell keeps its connections, so a spare flip-flop takes its mark once the first chains
are stitched, gives it up while the tree is built and it joins its leaf, and takes it again once the
chains are stitched leaf by leaf. With the spares, 4,949 flip-flops form 16 chains of 309 or 310.

Names. A group is named by its centre in um, ``spare_xXXX_yYY``, and its cells by kind and number:
``spare_x045_y25_nand2_0``, ``spare_x045_y25_inv_1``, ``spare_x045_y25_tie``. A later ECO script finds
the spares of a kind by the pattern ``spare_*_KIND_*`` and the nearest one by the group's name or the
cell's place.

Check. The plan check (``scripts/check_plan.tcl``, in CI on the global placement and in
``make signoff`` on the final layout) holds the kinds and counts above in each group, the tie net
with no other load or driver, the open outputs (a spare flip-flop's QN feeds its chain only), the
clock of the spare flip-flops (through buffers and clock gates back to ``clk``) and their scan
enable, the marks (fixed place, and dont_touch from the list
of dont_touch cells and nets written beside each DEF, ``NAME.keep``), no spare in a halo, and the
reach: every standard cell on a row, and every um of every row, within 16 um of a spare of each kind.

Repair and recovery
-------------------

The 80 ps transition limit binds most of the added cells: an x1 gate at SS meets it up to about
4 fF, a dozen um of wire with a few loads. We let the flow's repairs add what the limit and the
clock ask for, and then take out what no path needs:

- Setup repair aims at 22 ps, so that the extracted layout keeps the 20 ps of release 1.0. Hold is
  repaired to 7 ps (``HOLD_REPAIR_MARGIN``) with the kit's delay cells, which give about twice the
  delay of a buffer for their area, after the clock tree on the endpoints that miss and on the
  routed layout. The margin is the 5 ps hold goal at FF plus the 2 ps by which sign-off read hold
  at FF below the ECO's own extraction on the same layout (run signoff-4: +3.4 ps against +5.4).
  At 7 ps, signoff-5 and signoff-6 read +6.2 and +6.8 ps.
- The scan enable's setup is timed in shift mode only, where it has 10 ns. Its hold paths stay
  timed in the flow.
- After setup repair on the clock tree and again on the global routes, each repair buffer comes
  out, and each cell steps down a drive, while the setup margin, the hold margin and 74 ps of
  transition (``RECOVERY_SLEW``) hold on the changed net and on the outputs of the cells behind
  it. The bound is judged on estimated wires, so it keeps 6 ps inside the 80 ps limit for the
  routed wires. Release 1.0 kept 8 ps (72 ps); from signoff-5 on the bound is 74 ps, which takes
  out more buffers, since the ECO repairs the routed layout against the limit itself and its
  second session gives any driver still over the limit on the extracted wires its LVT twin.
  signoff-5 and signoff-6 met the limit at every pin.
- On the routed layout the ECO takes LVT cells back to RVT where setup keeps 22 ps and transitions
  stay within 76 ps. LVT leaks about ten times as much as RVT, and the two share their footprints,
  so no wire changes.
- Each queue macro has one tie cell for its 64 write-mask pins, and the port buffers are the
  smallest RVT buffer.

RTL freeze
----------

The RTL is frozen at commit e7d7bc7, the last change to ``rtl/``. The first whole layouts and sign-off
runs called for no RTL change: setup and hold were met at every corner, and every failure was in the
flow. From the freeze on, an RTL change needs a reason from a report, a review finding or a failing
test, named in its commit.

Release 1.1 changes the RTL once after the freeze, in commit b440333, for a reason from the
synthesis report. A synthesis allowed to join registers joined 42 register bits of the release 1.0
RTL with a twin, and the equal-register check finds 87. The walker now stores only the bits of 3a,
5a, 7a, 3b, 5b and 7b that a, b, 3a, 3b and the sign do not already hold, and only bit 1 of columns 0
to 3 and bit 0 of columns 0 and 1 of the column sums. The edge setup leaves out the top bit of its
carry-save sum word, which repeats the bit below. Ports, flow control and cycles are unchanged, and
the new netlist is proved to act at the ports as the release 1.0 RTL (run record Equal register
bits).

The outline is fixed with the RTL. The die, ring included, is 1.6:1, and at the freeze the cells
(flip-flops at their scan size) and macros filled 52% of the core at the floorplan. The outline
script derives it from the areas of that netlist, which it keeps as figures, so that a later netlist
does not move it:

- The core area is the frozen cell and macro area, 3,844.0 and 2,247.2 um2, over 0.52.
- The core ring is 2.16 um on every side, which puts the core's corner on the M4 and M5 tracks.
- The core height is a whole number of rows (0.27 um). A step of eight rows, which would keep the
  north macro row flush with the core edge on the M4 pitch, admits no outline near both targets
  (84.24 um gives 53.1% and 86.40 um gives 50.5% at 1.6:1). We take single rows and offset the north
  macro row instead, and pick the row count whose die is closest to 1.6:1 once the width is rounded
  to whole sites for 52%.

The frozen outline (synthesis of e7d7bc7 with the grade above) is:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
     - Aspect
   * - die
     - 142.506
     - 89.100
     - 12,697
     - 1.5994:1
   * - core
     - 138.186
     - 84.780 (314 rows)
     - 11,715
     - 1.630:1

At the freeze the core held 3,844 um2 of cells and 2,247 um2 of macros at the floorplan, a
utilization of 52.0%. The netlist of release 1.1 holds 3,782 um2 of cells, so it starts at 51.5%,
half a point under the target. The die area limit of the specification (12,600 to 12,900 um2)
keeps the outline, and the miss stands in ``signoff/pending``.
The north macro row stands 0.012 um below the core edge. The macro rows leave 17.6 um between them
for the die split logic.

Fence change
------------

Release 1.3 added the fence of the interface note (Packets, Fence). Its RTL and bench changes are
the patches ``eco/fence_rtl.patch`` and ``eco/fence_bench.patch``, so that ``rtl/`` and ``tb/`` stay
as release 1.2 has them and ``make`` still rebuilds the 1.2 database. ``tests/cases/`` and
``model/`` keep release 1.2's cases unchanged; release 1.6.2 adds the ``row_hold`` cases beside
them.

Function. A fence waits in the input buffer while the router holds anything of an earlier packet. The
range stage does not take it meanwhile, so ``in_valid`` stays 1, and the admission term
``~in_valid`` keeps ``setup_ready`` at 0. The fence adds no register and leaves ``setup_ready``'s
register and output path alone. The drained term is the AND of:

- the range stage's valid inverted, and the pipeline's empty term (ES1, ES2, the walker phase, W1,
  W2 and the die split's send flags), as the configuration load already uses it;
- for each die, the writer's write enable, the read issue, the read in flight and the head entry's
  valid, all inverted. A writer asserts its write enable in any cycle in which it stages a record or
  its die split send flag is set, the output buffer fills from the head, and a read is issued
  whenever the macro holds a record and the buffer has room, so these cover every record of the die.

Every term is a register output or a net of the state after the same edge, with no register stage,
so the fence is taken at the edge after the drain edge and ``setup_ready`` rises after edge d + 2. It
cannot release early, because no term lags the state it stands for.

Release 1.3 made the change in metal alone on the 1.2 layout, with 39 of its spare gates and wires
on M2 to M4, and kept the 1.2 base layers, pins, pin order, outline and clock tree. Its scripts are
kept in ``eco/fence_layout/`` and run at commit 7d32ed9, and the taps, gates, layers and timing of
that change are in its run record (``runs/fence-1.rst``). From release 1.6 the function is laid out
anew (Release 1.6).

Release 1.6
-----------

Release 1.6 mends the reset of the setup port (design review, R1): ``rst_n`` clears
``setup_ready``'s register at the first edge at which it is sampled 0, so that the port takes no
packet at the edge after it (Clocks, reset and test). The RTL change is the patch
``eco/reset_rtl.patch`` on top of the fence, and ``eco/reset_bench.patch`` adds the bench's check
that ``setup_ready`` is 0 in the cycle after that edge. The 1.1 GHz grade and the derivative take
their sources from the same patched copy, so all three layouts carry the mend.

Each of the three is laid out anew from its RTL, with its own settings, outline and pins:

- the 1.0 GHz layout in ``build/g1000``, with the settings of release 1.2 on its outline and pins,
  and a slew margin of 5% in the ECO's repair (``flow/config_1000.mk``): sign-off's extraction read
  the first such layout's worst slews up to 4.6% above the ECO's;
- the 1.1 GHz grade and the derivative in ``build/g1100`` and ``build/deep``, with their settings
  unchanged.

A metal-only change on the three delivered layouts was not chosen. ``rst_n``'s pin is on the south
edge at the middle, and the input stage, which holds ``setup_ready``'s register, stands along the
west pins in the 1.2 layout (``runs/placement.png``), so the new net would have crossed about half
the die on spare buffers in the 400 ps that the pin's budget leaves, on each
layout with a frozen table of its own. A new layout times that path with the rest, places the
register for it, and leaves every spare cell free for a later change. The base layers of the 1.0 GHz
layout are therefore no longer those of release 1.2; its outline, pins and pin order are.

The 1.1 GHz grade
-----------------

Release 1.4 lays out the release 1.3 function a second time and closes it at 1.1 GHz (909 ps), under
the same long-life grade and in the same place of the chip floorplan. Outline, pins and their order,
the queue macros, the grid, the layer rules, the scan chains, the clock gates and the spare cells of
release 1.2 stay as they are. The grade has its own sources (``build/g1100/src``: the patched copy
of ``eco/``, from release 1.6 with the reset mend, and the patches of ``eco/1100/``), constraints (``constraints/func_1100.sdc``), layout settings
(``flow/config_1100.mk``, which reads ``flow/config.mk`` first), sign-off configuration
(``signoff/tile_router_1100.toml``) and build folder (``build/g1100``). ``make signoff-1100`` builds
and signs it off, and nothing of it reaches the other builds. Release 1.6 laid the grade out again
from the mended copy with the same settings (Release 1.6).

Budgets
~~~~~~~

The port budgets stay in picoseconds, because they are mostly wire across the die to the adapters,
which a faster clock does not shorten. The block therefore loses the whole 91 ps of the shorter
period on every path. With 30 ps of setup uncertainty, and budgets counted from the mean clock
arrival at the registers, the time left inside the block is:

.. list-table::
   :header-rows: 1

   * - Path
     - 1.0 GHz (ps)
     - 1.1 GHz (ps)
   * - register to register
     - 970
     - 879
   * - ``setup_valid``, ``setup_data`` in (400 ps outside)
     - 570
     - 479
   * - ``setup_ready`` out (450 ps outside)
     - 520
     - 429
   * - ``dieN_ready`` in, ``dieN_valid`` and ``dieN_data`` out (500 ps outside)
     - 470
     - 379

Each figure still includes the register's setup or clock-to-output time, and every delay inside it
carries the 1.092 late derate. Scan shift keeps its 10 ns clock.

Where the time came from
~~~~~~~~~~~~~~~~~~~~~~~~

We classed the endpoints of the release 1.3 layout with less than 120 ps of setup slack at SS by
the first and last unit of their worst path (``make slack-classes``, ``scripts/slack_classes.tcl``,
on the sign-off run's parasitics). At 909 ps every one of them loses 91 ps. The same report on the
grade's signed-off layout (g1100-2) gives the right-hand columns:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.3 at 1.0 GHz: endpoints, worst (ps)
     - 1.4 at 1.1 GHz: endpoints, worst (ps)
   * - ``dieN_ready`` into the head registers and read side
     - 840, +25.6
     - 929, +13.2
   * - admission, into ``setup_ready``'s D input
     - 1, +31.9
     - 1, +21.1
   * - inside the walker (advance-or-hold, edge adders)
     - 244, +28.2
     - 268, +18.1
   * - range stage into edge setup
     - 69, +37.3
     - 115, +18.7
   * - walker into the tile test
     - 56, +29.3
     - 56, +19.2
   * - inside edge setup, and edge setup into the walker
     - 39, +26.7
     - 61, +17.3
   * - die split into the queues
     - 29, +65.5
     - 30, +34.9
   * - input stage into the range stage
     - 8, +33.3
     - 0
   * - configuration registers into the range stage and queues
     - 0
     - 52, +16.3
   * - inside the queues
     - 0
     - 90, +20.8
   * - other
     - 6, +93.3
     - 2, +83.4 or more

An endpoint counts in the class of its worst path only. At 909 ps the range stage registers that
the input stage feeds have their worst path from the configuration registers, so they count there.
From the input stage's field registers the worst path into the range stage is +31.3 ps, into the
enable of the range stage's clock gate.

Closure
~~~~~~~

The first layout at 909 ps (g1100-a) was the release 1.2 flow with the grade's clock and nothing
else changed. It met every class, +24.5 ps setup at SS and +6.0 ps hold at FF, but drew 5.532 mW of
standard-cell power against the 5.48 mW goal. Its setup repair aims at 22 ps, where the grade's goal
is 10, and it took 972 flip-flops to SDFHx4, against 731 in release 1.3. An SDFHx4 draws nearly
twice the clock power of an SDFHx1, and the clock and sequential power rose 15% and 13% where the
clock rose 10%.

- Setup repair keeps 12 ps (``SETUP_SLACK_MARGIN``). Sign-off read g1100-a 3.7 ps better than the
  ECO's extraction (+24.5 against +20.8), so 12 ps leaves the 10 ps goal with that much in hand,
  and size recovery returns the rest of the drive. In g1100-1, 593 flip-flops stayed x4, the power
  fell to 5.406 mW and setup came out at +14.6 ps.
- g1100-1 had one pin over the transition limit in sign-off, 80.08 ps at the macro data input
  ``queue[3].die_queue.high_half.macro/wdata_in[16]``, which the ECO's extraction read at 79.53 ps.
  Its driver (AO21x2, already LVT) ends a long path from the die-enable register. The ECO's
  repair of slew and load now works 2% inside the limit (``ECO_SLEW_MARGIN``), and g1100-2 has no
  pin over 77.5 ps.

No class needed more. The plan's further steps for the ready fan-out (a tree planned from the east
pins, a restructure of its load in RTL), for the walker and edge setup (a logic restructure) and
for the west side (the window count and admission compare one stage earlier) were not needed and
were not built. The head registers already sit in each die's pin band, since placement keeps them
next to their output pins (``runs/placement-1.4.png``), and the ready nets are buffered by the
repair. ``eco/1100/`` therefore holds no RTL patch, only the design file at the grade's clock, and
the grade's RTL is that of release 1.3.

Vt
~~

Synthesis maps to RVT and LVT and takes LVT where its own estimate of a path needs it: 3,153 cells
of the grade's netlist, against 2,003 at 1.0 GHz. The clock tree is LVT, as in release 1.3
(``ASAP7_USE_VT``), and the flip-flops enter as RVT scan cells. Setup repair swaps further cells to LVT
only on paths that miss. On the routed layout the ECO takes every LVT cell back to RVT where setup
keeps its 12 ps and the output transition stays within 76 ps, which leaves 2,171. SLVT is not used:
no class needed it, and at SS and 100 C an SLVT cell leaks about 43 times as much as its RVT twin,
an LVT one about 7 times (BUFx2, INVx1 and NAND2x1 in the kit's SS libraries). ``make leakage``
(``scripts/leakage.tcl``) reads the leakage of each class from the kit's SS libraries at 0.63 V and
100 C, since sign-off's power is read at the typical corner and 25 C:

.. list-table::
   :header-rows: 1

   * - Vt
     - 1.3: cells, leakage (uW)
     - 1.4: cells, leakage (uW)
   * - LVT
     - 1,409 (4.8%), 13.19
     - 2,171 (7.5%), 24.60
   * - RVT
     - 28,035 (95.2%), 48.64
     - 26,864 (92.5%), 45.39
   * - SLVT
     - 0
     - 0
   * - queue macros (8)
     - 1,031.20
     - 1,031.20

Hold is repaired after the Vt choice: after the tree, after setup repair, and again in the ECO
after setup repair and before the Vt recovery, which only slows cells. The margin stays 7 ps.

Floorplan and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

Unchanged. The macro rows, the channels, the east strip for the head registers, the pins, the
grid and the clock tree scripts are those of release 1.2, and the plan check holds them on the
grade's floorplan and layout. The grade's netlist fills 51.78% of the core at the floorplan, inside
the 52% band, where the 1.0 GHz netlist fills 51.46%.

The 256-entry derivative
------------------------

A die port can stop for long stretches, while its adapter retrains the link or its die switches
context. In release 1.3 a stalled die stops the west port for every die once its queue holds 112
records (Flow control). Release 1.5 is a derivative of the part that doubles every die queue to 256
records of 128 bits in four ``fakeregfile_128x64`` macros, sixteen in all, so that a stalled die
holds up the other three only after about twice as many records. It is a new layout with its own
outline, pins and abstract, closed at 1.0 GHz under the same long-life grade.

The function is that of release 1.3 with only the queue depth changed. Records, their order, the
fence, the reset behaviour and the shape of the admission rule stay, and so do the 13 cycles to the
first flit and the 3.00 cycles per four-die primitive. The constraints, the grade change, the port
budgets, the layer rules, the scan chains, the clock gating and the spare cells are those of the
1.0 GHz grade. The derivative has its own sources (``build/deep/src``: the patched copy of ``eco/``,
from release 1.6 with the reset mend, and the patches of ``eco/deep/``), layout settings (``flow/config_deep.mk``, which reads ``flow/config.mk`` first),
sign-off configuration (``signoff/tile_router_deep.toml``) and build folder (``build/deep``).
``make signoff-deep`` builds and signs it off, and nothing of it reaches the other builds. Release
1.6 laid it out again from the mended copy with the same settings (Release 1.6).

Queue
~~~~~

Each die queue has two banks of 128 entries, and address bit 7 selects the bank. A bank is two
macros side by side in width (bits 63:0 and 127:64) with shared addresses. A write goes to the bank
of its address and a read to the bank of its own, and each macro keeps its own write and read port,
so a write and a read meet on one macro only at different addresses, as in release 1.3.

- The macros of a die are paired by half, not by bank. One pair holds bits 63:0 of both banks and
  faces one channel, the other holds bits 127:64 and faces a second channel. The write word splits
  by half as in release 1.3, each half reaches both banks inside its own channel, and only the
  write enables differ.
- The bank of a read is registered with the read issue (``read_bank``, the pointer's bit 7 one
  cycle later) and selects the read data in each channel with one 2:1 select per stored bit. Only
  the selected bits leave the channel, and no cycle is added.
- Each bank's write clock and read clock pass a clock gate (``tr_clock_gate``, test enable
  ``scan_en``) that opens for that bank's write or read, so the clock pins of an idle bank stay
  still. Four gates per die give sixteen. The macros' own enables are the same bank signals, so
  the gates save power and do not carry function.
- The pointers and the record count are 9 bits. The walk limit plus the six records of four issue
  slots is already 256, and the staging comes on top, so the 8-bit count of release 1.3 would wrap.

The flags keep the derivation of release 1.3 with a depth of 256:

- Walk flag, count at most 250 (256 - 6): four issue slots that the count does not see hold at most
  six records for one die.
- Admission flag, count at most 240 (250 - 10): eight more slots up to a new packet's first window
  hold at most ten records.
- 240 + 14 = 254, within the 256 entries, and 250 + 6 = 256.

Capacity
~~~~~~~~

The capacity of a stalled die is measured by the bench's stall run (``+test=stall``, figure
``stalled_die_records``). Die 0's ready is held low from reset while the other ports drain, and
one-window primitives that reach all four dies (three records per die) are offered back to back.
Once ``setup_ready`` has been low for 64 cycles in a row no further packet is offered, die 0's ready
is released, and the figure counts the records that die 0 then sends, each checked against its
expected stream. An acceptance sees only the packets accepted up to ten edges before it, so the run
gives 126 records (42 packets) on the release 1.3 RTL and 255 (85 packets) on the derivative. The
goal is at least 230. The 64-cycle stop rule holds only for primitives of fewer than 64 windows,
because a larger one keeps ``setup_ready`` low while it walks. ``make stall-128`` runs the
derivative's bench on the 128-entry RTL of the 1.0 GHz layout for the figure beside it (126 in
release 1.6 as in 1.3).

The full-queue case of release 1.3 (``full_queue``) expects the west port to stop after about 112
records of a stalled die, and its stop and hold checks fail on the derivative while every record
matches (``make full-queue-deep``). The derivative's bench runs ``full_queue_deep`` in its place,
which the case generator writes from the same function with every fill and limit derived from a
depth of 256. From release 1.5.1 the case also carries the limits and checks them by name. The
count of a stalled die is taken at the ports as the records of its accepted packets that it has not
taken, less the three of its port's output buffer. At the walk's hold it counts only the records of
windows already walked. With die 0 stalled, the west port must stop with that count above 240 and at
most 256, and behind a fill of 228 records a box of 64 windows that reach every die must hold the
walk with the count above 250 and at most 256. After each release,
``setup_ready`` must be back within two edges plus the fence bound of the edge at which die 0 is
down to the limit again, the walk within two edges plus the 13-cycle latency bound, and every held
record must arrive in order. The derivative gives 252 and 254, and the 128-entry RTL stops at 123
(``make full-queue-deep-128``). The same stop, hold and resumption checks hold for the 128-entry
build with 112, 122 and 128: ``make full-queue-128`` runs the case with every fill and limit derived
from a depth of 128 on the RTL of the 1.0 GHz layout, which stops at 123 and holds the walk at 126.

The bank clock gates carry no function, so no port shows one that opens too often. The
derivative's bench therefore watches them at the macros: its model of ``fakeregfile_128x64``
counts the edges at its ``wclk`` and ``rclk`` and judges each edge against its own ``wen_in`` and
``ren_in``, sampled a quarter period before it. Outside a reset span a bank clock must pulse
exactly at the edges at which its bank is written or read.

Outline
~~~~~~~

The outline follows from the die, which is 1.6:1 with its 2.16 um ring, so the core reads a little
below 1.6:1. The derivative's first netlist holds 3,873.7 um2 of cells at scan size (24,810 cells,
4,920 flip-flops) and 4,494.3 um2 of macros, so 52% starting utilization asks for 16,092 um2 of
core. The outline script takes these two frozen areas from the derivative's settings and gives:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Derivative
   * - die
     - 142.506 x 89.100 um (1.5994:1)
     - 165.888 x 103.950 um (1.5958:1, 17,244 um2)
   * - core
     - 138.186 x 84.780 um
     - 161.568 x 99.630 um (369 rows)
   * - queue macros
     - 8, 2,247.2 um2
     - 16, 4,494.3 um2

The locked limits hold the die aspect to 1.592 to 1.608 and the die area to 16,900 to 17,700 um2.
The outline was fixed at the derivative's RTL freeze, after the global routing of the first layout
had been read over the macros, and the plan check holds it from then on (``DEEP_OUTLINE`` in the
Makefile).

Macro rows, channels and strips
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sixteen macros of 8.36 x 33.6 um with their pins on one long edge cannot stand in more than two
rows of a 99.6 um core. The north row holds dies 1 and 0 from west to east, the south row dies 2
and 3, so the outer dies sit nearest their pins as in release 1.3. Each pair is one macro mirrored
(MY, bank 0) west of one unmirrored (R0, bank 1), with a channel of 13.44 um (280 M5 tracks)
between their pin edges, and pairs stand 4 um apart (their two halos). Each die's low pair lies
east of its high pair, because the high half's 51 stored bits then cross the low pair on their way
to the output buffers, not the low half's 64. A row is 132.6 um long.

.. list-table::
   :header-rows: 1

   * - Region
     - Extent
     - Holds
   * - north and south rows
     - 33.6 um each, flush with the core edges (north row 0.03 um below, on the M4 pitch)
     - macros, and in each channel the die queue's write word, read selects and read side
   * - band
     - 28.4 um between the rows' halos
     - edge setup in the west half, the four writers and the die split in the middle, walker and
       tile test in the east half
   * - east strip
     - 16.0 um from the east macros to the core edge
     - each die's output buffer beside its pins
   * - west strip
     - 12.9 um from the core edge to the west macros
     - input stage and range stage beside the ``setup_`` pins

The placement is the global placer's, with no fence (``runs/placement-1.5.png``). It keeps the data
flow west to east but puts the writers in the middle of the band, between the die split and the
walker's flags, rather than in the channels.

The pins follow the rules of release 1.2 on the new edges: the 258 ``setup_`` pins in bit order
over the middle 60% of the west edge (27.3 to 76.7 um), the four die bands of 130 pins each over
90% of a quarter of the east edge in die order from the north (die 0 at 80.0 to 98.6 um, die 3 at
5.3 to 23.9 um), and clock, reset, scan enable and the 32 scan pins on the south edge with the
clock at its centre. The pin report is ``handoff/1.6/deep/tile_router_pins.rpt``.

Wires over the macros
~~~~~~~~~~~~~~~~~~~~~

A macro blocks M1 to M4, and M5 and M7 run north to south, so every east-west wire crosses a macro
on M6, where the macros' supply via stacks leave about 240 of its 525 tracks. The read data of a
die leave its channels eastwards over every macro between them and the east strip:

- the east macro of a row is crossed by the read bits of the west die (115) and of its own die's
  high pair (51), 166 wires, with the few control nets of the channels on top;
- a macro of the west die is crossed by at most that die's high-half bits and the band's overflow.

The pairs by bank of the first plan would have put 460 read wires over the east macro of a row
(design review D1). ``make macro-crossings`` (``scripts/macro_crossings.py``) counts, for each macro,
the nets whose global-route guides on M6 cross it from edge to edge. On the first layout of the
derivative (deep-1) the most was 201 nets, over ``queue[3].die_queue.bank1_low.macro`` (the east
macro of the south row), against 205 over the east macro of release 1.2's layout, and the global
route left 39 overflowed gcell edges, none over a macro.

Power grid
~~~~~~~~~~

The grid is that of release 1.2: M1 and M2 rails and M9 straps 0.408 um wide at a 5.4 um pitch,
with at least one whole VDD and one VSS strap over every macro. The drop is counted with 3 mW for
every queue macro at full load, 48 mW for sixteen. Release 1.3 read 1.02% with 24 mW over a smaller
die. Scaled by the current per unit of die area (53 mW over 17,244 um2 against 29 mW over
12,697 um2), the derivative would read about 1.4%, within the 2.5% limit, so M8 straps or a denser
M9 pitch were kept for a drop above 2%. The first layout read 0.54% (deep-1), so the grid is
unchanged. Its limits are those of release 1.2: M8 carries only the
via stacks, because an M8 strap along the rails covers rails of both nets and the grid builder
then rejects the rails between the straps, and an M9 strap cannot be wider than 0.408 um because of
the pads that its via stacks land on M5 and M7.

Paths at risk
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Budget inside the block
     - Plan
   * - ``dieN_ready`` into the output buffer and the read issue (1.3: +26 ps)
     - 470 ps
     - ready reaches only the output buffer and the read-side registers beside the pins. The read
       issue comes from registered state, and only the registered read address, enable and bank
       bit travel to the macros, so no ready path runs to a far bank.
   * - ``dieN_valid`` and ``dieN_data`` out
     - 470 ps
     - driven from the head registers in the east strip
   * - read data from a far pair into the output buffer
     - 970 ps
     - about 130 um after 249.4 ps of derated macro access and the bank select
   * - walk flags into W0 (advance or hold, one cycle)
     - 970 ps
     - the flag registers stand between the writers and W0, not in the channels
   * - descriptor into the four writers
     - 970 ps
     - the die split formats it once and drives each writer's staging

Power
~~~~~

The standard-cell power goal is 5.7 mW on the workload: release 1.3's 4.92 mW, about 0.3 mW for a
clock tree over a die 36% larger, 0.3 mW for the write word at the second bank's data pins (460 bits
at about 7 fF, a third of them switching each write) and 0.15 mW for the read selects and the longer
buses. The bank clock gates keep the idle banks' clock pins still, so the eight more macros add no
clock pin load. ``make macro-power`` sets the macro power of the derivative's sign-off run beside
release 1.3's.
