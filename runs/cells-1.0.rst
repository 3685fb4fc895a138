Cells added by the layout of release 1.0
========================================

Release 1.0 synthesizes to 24,301 standard cells and places 35,070, so the layout adds a quarter to
the area of the netlist that synthesis gives it. To choose what release 1.1 recovers, we classed
every standard cell of the 1.0 ECO layout that is not in the synthesized netlist by its cause. The
layout is that of the release-1.0 build (``7_eco.def``, which is byte for byte the same as
``6_final.def``, so the ECO stage added nothing), and the netlist is the synthesis result of the
same build.

Run
---

classes-1.0 ran ``scripts/cell_classes.tcl`` in openroad on 4 threads, in about a minute::

    make cell-classes CELL_CLASSES_BUILD=RELEASE_BUILD CELL_CLASSES_DIR=RUN_FOLDER

with ``RELEASE_BUILD`` the build folder of the release-1.0 clone and ``RUN_FOLDER`` an empty folder
outside it.

The script reads the routed DEF and checks it against the ECO netlist cell for cell. It compares
instance names with the synthesized netlist, times the hold paths with the sign-off constraints
(``constraints/func.sdc`` after the tree) and the routed parasitics at the fast corner, and writes
``cell_classes.rpt``. It stops with a line starting ``FAIL`` when an input is missing, when the DEF
and the netlist differ, when an added cell fits no class, when a hold endpoint has no path, or when
the classes do not add up to the routed area minus the synthesized area. On the 1.0 layout it ended
in ``PASS cell classes: 11608 added cells in 11 classes, 983.4 um2 of growth accounted for``.

Areas are LEF footprints. The synthesized area counts each flip-flop at the size of its scan twin,
as the floorplan swaps it. Fillers, decaps and taps are not counted.

Balance
-------

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - um2
     - Share of the growth
   * - rebuffer chains (``rebuffer*``)
     - 7,156
     - 610.4
     - 62.1%
   * - hold buffers (``hold*``)
     - 2,312
     - 194.1
     - 19.7%
   * - clock tree builder (``clkbuf_*``)
     - 355
     - 81.3
     - 8.3%
   * - remapped cones (``remap*``)
     - 311
     - 39.4
     - 4.0%
   * - output port buffers (``output*``)
     - 480
     - 37.3
     - 3.8%
   * - tie cells
     - 616
     - 26.9
     - 2.7%
   * - input port buffers (``input*``)
     - 277
     - 21.3
     - 2.2%
   * - load buffers (``load_slew*``)
     - 69
     - 6.6
     - 0.7%
   * - macro clock buffers (``*_wclk_buffer``, ``*_rclk_buffer``)
     - 16
     - 5.1
     - 0.5%
   * - scan output gates
     - 16
     - 1.7
     - 0.2%
   * - synthesis cells resized (area change)
     -
     - 29.5
     - 3.0%
   * - synthesis cells removed
     - -839
     - -70.3
     - -7.1%
   * - total: 35,070 routed (4,827.4 um2) against 24,301 synthesized (3,844.0 um2)
     - 10,769
     - 983.4
     - 100%

No clock gate was added, and no cell was left unclassed. Of the 23,462 synthesis cells that the
layout keeps, 4,305 are on another master than their scan-size one: 2,525 changed size or
function, 1,588 moved from LVT to RVT and 817 from RVT to LVT. The routed Vt mix is 90.3% RVT,
9.7% LVT and no SLVT. The 839 removed cells are mostly inverters (371), OR and OA gates (210) and
the 68 top-level ``BUFx2`` of synthesis, which repair removed or replaced (the report does not tell
which), and the two tie cells of synthesis, which were split into one tie per pin.

Rebuffer chains
---------------

Each ``rebuffer*`` cell was followed up through the rebuffers above it to its root net, the net
that a synthesis cell, a port buffer or another added cell drives. There are 3,742 root nets.
3,227 rebuffers are driven by another rebuffer and 3,688 by a synthesis cell, and the rest by
remapped, hold and load cells (131, 62 and 45) and 3 by input port buffers.

.. list-table::
   :header-rows: 1

   * - Unit at the root
     - Cells
     - um2
   * - walker
     - 1,767
     - 144.9
   * - die_split
     - 782
     - 68.2
   * - top-level glue
     - 778
     - 62.3
   * - edge_setup
     - 707
     - 51.8
   * - ports (through an input port buffer)
     - 478
     - 60.2
   * - tile_test
     - 417
     - 27.1
   * - queue[0..3].die_queue
     - 1,127
     - 96.4
   * - range_stage
     - 263
     - 22.8
   * - hold, load and remapped cells
     - 556
     - 55.7
   * - input_stage, reset_stages, queue[0..3].writer, configuration
     - 281
     - 21.0

The largest root nets::

    root net                    cells     um2 unit                sinks other depth  sink pins, driver
    net638                        475    60.0 ports                3396    28    15  SE 3396; input638/Y
    net10343                       85    11.0 load cells            700     0     8  SE 700; load_slew10359/Y
    net11117                       82    10.8 hold cells            692     0     8  SE 692; hold11388/Y
    _0519_                         77     7.7 walker                367   158     7  A1 153, B1 103; walker.descriptor[76]$_DFF_P_/QN
    _3021_                         47     3.2 reset_stages          196     3    19  B 62, C 52; reset_stages.second_stage_n$_DFF_P_/QN
    queue[1].die_queue._0378_      22     1.5 queue[1].die_queue    148     1     6  B2 73, A1 51; queue[1].die_queue._1038_/Y
    walker._00626_                 17     2.1 walker                125     1     5  B1 24, A1 24; walker._04222_/Y

The first three and ``net10361`` (13 cells) are one tree, that of ``scan_en``: 663 rebuffers, 8 load
buffers, 6 hold buffers and the port buffer, 678 cells and 86.2 um2 in all, up to 15 rebuffers deep
to 4,875 SE pins below these four root nets. The flow leaves ``scan_en`` free so that it gets a
tree, and gives it a 200 ps budget, and the tree is built to the data slew limit on a net of nearly
5,000 loads spread over the whole die. Sign-off holds the net at 0 in both modes, so none of these
cells is on a timed path in functional mode. The remaining 6,493 rebuffers sit on about 3,700
ordinary nets, 1.7 a net on average. The flow's logs of the build put most of them at global
placement, where the timing-driven repair added 517 um2 (13%), but the report cannot tell them from
later repair. The walker's ``descriptor[76]`` (``_0519_``, 525 sinks) and the second reset stage
(``_3021_``, 19 deep) are the only other large trees. Of the rebuffers, 1,636 are ``BUFx2``, 1,396
``BUFx3``, 1,212 ``INVx1`` and 496 ``BUFx6f``, and 11% are LVT.

Hold buffers
------------

Each ``hold*`` cell was followed down through the hold buffers below it to the pins it pads.

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - Cells
     - um2
     - Endpoints
     - Masters
   * - scan SI pin
     - 946
     - 72.7
     - 897
     - 818 BUFx2, 128 BUFx4
   * - functional D pin
     - 949
     - 86.6
     - 410
     - 596 BUFx4, 353 BUFx2
   * - macro pin
     - 208
     - 16.5
     - 148
     - 163 BUFx2, 45 BUFx4
   * - other (inputs of buffers and inverters)
     - 174
     - 15.7
     - 127
     - 102 BUFx4, 72 BUFx2
   * - scan SE pin
     - 4
     - 0.3
     - 7
     - 2 BUFx4, 2 BUFx2
   * - several classes at once
     - 31
     - 2.3
     -
     - 29 BUFx2, 2 BUFx4

All are RVT, 1,437 ``BUFx2`` and 875 ``BUFx4``. No output port is padded. For each padded endpoint
the script takes the worst hold path at FF and subtracts the launch clock arrival at the start
point's clock pin (early) from the capture clock arrival at the endpoint's clock pin (late), both
with the derates and before the reconvergence pessimism is removed:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - 10-20 ps
     - 20-30 ps
     - 30-40 ps
     - untimed
   * - scan SI pin
     - 17
     - 660
     - 220
     -
   * - functional D pin
     - 9
     - 121
     - 280
     -
   * - macro pin
     -
     - 39
     - 109
     -
   * - other
     -
     - 24
     - 101
     - 2
   * - scan SE pin
     -
     -
     -
     - 7
   * - hold buffers (by their widest endpoint)
     - 26
     - 935
     - 1,345
     - 6

No endpoint has a difference below 10 ps or above 40 ps. The late 1.092 and early 0.95 derates on
about 150 ps of FF insertion alone make some 20 ps, and the removed pessimism gives part of that
back on the common part of the tree (11.5 ps on the worst SI path).

The shift paths are the clearest case. Of the 897 padded SI pins, 882 are fed by a flop on another
clock tree leaf net, and 15 are chain heads fed from ``scan_in``. None is fed from the same leaf,
while of the 4,975 flop-to-flop scan links of the layout 2,629 share a leaf and 2,346 do not. The
stitching orders the flops by location before the tree exists, so a link crosses leaves
wherever the tree cuts a strip, and every such link with a short wire needs padding. Ordering each
chain by leaf after the tree would leave only the links between leaves to pad. The D pins take
2.3 buffers per endpoint, mostly ``BUFx4``, against 1.05 at an SI pin. We have not traced which
leaves their paths join.

Port buffers, ties and the clock tree
-------------------------------------

- Input port buffers: 277 cells, 21.3 um2 (243 ``BUFx2``, 31 ``BUFx4``, 3 ``BUFx6f``). Output port
  buffers: 480 cells, 37.3 um2 (345 ``BUFx2``, 120 ``BUFx3``, the rest ``BUFx6f`` and LVT). They
  cost 58.6 um2, 6.0% of the growth, one buffer on nearly every pin.
- Tie cells: 616 cells, 26.9 um2. 512 ``TIEHIx1`` and 52 ``TIELOx1`` drive the queue macros'
  pins, one a pin, and 52 ``TIELOx1`` drive other pins. Synthesis had one of each. All are LVT.
- Clock tree builder: 355 cells, 81.3 um2, mostly ``BUFx12f`` (132), ``BUFx10`` (48) and ``BUFx6f``
  (46), with 31 ``CKINVDC`` inverters of which 16 are ``CKINVDCx20`` in pairs on the macro clock
  nets. The 16 macro clock buffers (``BUFx16f``) add 5.1 um2.
- Remapped cones: 311 cells, 39.4 um2, mostly ``OA22x2`` (109). Load buffers: 69 cells, 6.6 um2.
  Scan output gates: 16 cells, 1.7 um2.

Not computed
------------

- The stage at which each cell came in. The report reads the ECO layout alone, and no stage view
  was written from the router's databases for this run. The flow's logs count 1,856 hold buffers
  after the clock tree and 456 more after global routing.
- The cause of each removed synthesis cell (buffer removal, remapping or the tie split). They are
  given by master only.
- The seven SE pins and two buffer inputs on the ``scan_en`` tree that hold buffers pad have no
  hold path under the sign-off constraints, which hold ``scan_en`` at 0. They are listed as untimed.
- The slow corner, and hold in shift mode. The clock arrivals are those of the FF corner in
  functional mode.
- Sinks and depth of a root net are counted through rebuffers only. A hold or load buffer below a
  chain counts as a sink of another added cell.
