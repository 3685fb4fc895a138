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
  which clears only control state. ``setup_ready`` and every ``dieN_valid`` are cleared from the
  first stage, and their flip-flops are on the ungated clock, so a closed clock gate cannot keep a
  port valid into reset.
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

Repair and recovery
-------------------

The 80 ps transition limit binds most of the added cells: an x1 gate at SS meets it up to about
4 fF, a dozen um of wire with a few loads. We let the flow's repairs add what the limit and the
clock ask for, and then take out what no path needs:

- Setup repair aims at 22 ps, so that the extracted layout keeps the 20 ps of release 1.0. Hold is
  repaired to 5 ps with the kit's delay cells, which give about twice the delay of a buffer for
  their area, after the clock tree on the endpoints that miss and on the routed layout.
- The scan enable's setup is timed in shift mode only, where it has 10 ns. Its hold paths stay
  timed in the flow.
- After setup repair on the clock tree and again on the global routes, each repair buffer comes
  out, and each cell steps down a drive, while the setup margin, the hold margin and 72 ps of
  transition (8 ps inside the limit, on estimated wires) hold on the changed net and on the outputs
  of the cells behind it.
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
