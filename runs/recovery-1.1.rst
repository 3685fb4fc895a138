Area and power recovery for release 1.1
=======================================

Release 1.0 carried 983 um2 of cells that the layout added to the synthesized netlist, a quarter of
its standard-cell area. The classes and their causes are in the classification of release 1.0
(run classes-1.0, ``runs/cells-1.0.rst``). This record gives the fix for each class, the runs that
decided them and the figures before and after. The runs flow-5 to flow-11 were made on 4 threads
with the release 1.0 netlist, for comparison among themselves; flow-12 to flow-15 are the real
flow on 8 threads with the 1.1 netlist (equal register bits removed, ``runs/equal-registers.rst``).
Areas are standard cells after routing, without fill and taps. Setup and hold are the ECO's own
report on its extraction (SS and FF), not sign-off's.

Fixes by class
--------------

.. list-table::
   :header-rows: 1

   * - Class in release 1.0
     - Cause
     - Fix
   * - hold buffers on scan inputs, 946 cells, 72.7 um2
     - the chains were stitched by place before the tree, and 882 of the 897 padded links joined
       flops on different leaves
     - ``flow/scan_restitch.tcl`` stitches the chains again after the tree, leaf by leaf: 16
       chains of equal length, 185 links between leaves
   * - hold buffers on D and macro pins, 1,157 cells, 103 um2
     - BUFx2 and BUFx4 as pads, and padding of endpoints that met the margin
     - ``flow/hold_repair.tcl`` frees the kit's delay cells HB1 to HB4 for hold repair alone;
       after the tree only missed endpoints are repaired, global routing pads nothing that meets
       hold, and the ECO pads to the 7 ps margin (``HOLD_REPAIR_MARGIN``)
   * - rebuffer chains, 7,156 cells, 610 um2, 663 of them on ``scan_en``
     - timing-driven placement buffered a spread that was not final; slew repair buffered nets
       that met the limit narrowly; then setup repair sized most drivers up, so that many
       buffers served nothing. One path from ``scan_en`` at 1 GHz, 195 ps short, made setup repair
       size the whole design (10,300 cells)
     - placement by net weights only (``GPL_KEEP_OVERFLOW = 0``); the enable's setup is left to
       shift mode in the flow's constraints; after setup repair on the tree and again on the
       global routes, ``flow/buffer_recovery.tcl`` takes out each repair buffer whose removal keeps
       the setup margin, the hold margin and 74 ps on the net and one stage behind it
   * - synthesis cells sized up, +29.5 um2, and 817 moved to LVT
     - the same sizing of the whole design
     - ``flow/size_recovery.tcl`` steps each cell down while its outputs keep the margin and the
       slew; ``flow/vt_recovery.tcl`` in the ECO takes LVT cells back to RVT where setup keeps
       22 ps and the slew stays within 76 ps, with no change to the wires
   * - flip-flops sized up, 909 SDFHx4 and 1,156 SDFHx2 in the signoff-5 layout (synthesis gave
       8 above x2), 1.14 of its 4.99 mW
     - setup repair on the tree sizes launching flip-flops up, and size recovery left every
       clocked cell alone; an SDFHx4 draws 0.65 uW on the workload, an SDFHx1 0.35 uW, and its
       clock pin loads 0.63 fF against 0.48
     - ``flow/size_recovery.tcl`` sizes flip-flops down too, holding the setup margin at their
       data pins and outputs, the hold margin at all their pins, and the design's worst setup and
       hold slack (flow-15)
   * - ties, 616 cells, 26.9 um2
     - one tie cell for each of the 512 write-mask pins
     - ``flow/macros.tcl`` gives each macro one tie cell for its 64 mask pins
   * - port buffers, 757 cells, 58.6 um2, LVT
     - the placer's default buffer, BUFx3 LVT
     - BUFx2 RVT (``BUFFER_PORTS_ARGS``), which drives the 5 fF of a port within the limit
   * - equal register bits, 36 listed in 1.0, 87 found
     - the RTL stored bits that equal another
     - removed in the RTL (``runs/equal-registers.rst``)

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change against the run before
     - Area
     - Hold cells
     - Setup SS
     - Hold FF
   * - release 1.0
     -
     - 4,827.4
     - 194.1
     - +29.7
     - +6.9
   * - flow-5
     - chains stitched by leaf after the tree
     - 4,789.2
     - 138.8
     - +25.6
     - +11.3
   * - flow-6
     - placement by weights only
     - 4,721.4
     - 102.8
     - +15.0
     - +9.6
   * - flow-7
     - delay cells for hold, RVT first, 22 ps setup margin, one tie for each macro, RVT port buffers
     - 4,618.0
     - 29.6
     - +41.7
     - +5.2
   * - flow-8
     - LVT first again, the enable's setup left to shift mode, Vt recovery in the ECO
     - 4,649.2
     - 32.0
     - +21.2
     - +5.3
   * - flow-9
     - buffer and size recovery after setup repair on the tree, then a second setup repair
     - 4,567.8
     - 33.0
     - +21.0
     - +5.2
   * - flow-10
     - flow-9 with placement buffering on
     - 4,630.3
     - 39.5
     - +20.6
     - +5.1
   * - flow-11
     - flow-9 without the second setup repair
     - 4,498.7
     - 39.3
     - +21.7
     - +5.8
   * - flow-12
     - 1.1 netlist, recovery on the global routes too, frozen outline, 8 threads
     - 4,298.4
     - 37.8
     - +21.2
     - +5.4
   * - flow-13
     - Vt recovery held to the slew limit on the stage behind and on the ``scan_en`` tree
     - 4,298.4
     - 37.8
     - +21.1
     - +5.4
   * - flow-14 (signoff-5)
     - hold margin 7 ps, recovery bound 74 ps
     - 4,290.5
     - n/a
     - +21.7
     - +7.1
   * - flow-15 (experiment f1, then signoff-6)
     - flip-flops in the size recovery; the ECO's slew session
     - 4,258.9
     - 45.3
     - +21.2
     - +7.2

flow-7 put RVT first in the platform's list, which made the tie cells RVT; the 52 tied die outputs
then rose at 141 ps into their 5 fF, and the RVT clock tree missed the 50 ps clock slew at one
macro by 1 ps, so flow-8 went back to LVT first and names RVT where it is wanted. flow-9 showed
that a second setup repair after the recovery sized 12,500 cells again and gave back most of what
the recovery took; flow-11 leaves it out. flow-12 left 57 pins from 80 to 85 ps after the ECO:
the Vt recovery judged only the swapped cell's own output, and ``scan_en`` under case analysis
had no slew in the timer. flow-13 holds the net and the stage behind it to the limit and lifts the
case analysis for the recovery, and ends with no pin over.

flow-15 took 2,212 steps down on flip-flops after setup repair on the tree, which left 478
SDFHx4 and 733 SDFHx2, and none on the global routes, where the rest stand on paths under the
setup margin. Standard-cell power on the workload fell from 4.990 to 4.887 mW (the sign-off
command's power group on the layout of f1). The downsized flip-flops needed more hold padding,
45.3 um2 against 37.8 in flow-13. Its ECO left one pin at 84 ps, over the 80 ps limit: detailed
routing had given a net beside the rerouted ones a longer path (5.2 fF of wire, 3.5 before) after
the Vt recovery had made its driver RVT on the old wires. The ECO now ends in a session of its own
(``flow/eco_slew.tcl``) that reads the routed database with its extraction, gives each driver of
a net over the limit its LVT twin, which keeps footprint and wires, and stops the flow if a driver
has none or a pin stays over after three rounds. On flow-15 it swapped that one driver; with the
limit set to 30 ps it stopped, as it should.

The first ``make signoff`` of flow-15 stopped at the project's clock layer check: on one clock net
above the leaf level the router changed M6 tracks through M5 and M4 1.31 um before the pin of a
clock gate, where the check counts 1.0 um as pin access. The flow's own routed check, which
allows 0.6 um of wire below M6 for each pin and judges length, not distance, had passed it. The
ECO now finds such shapes on the routed wires (``flow/clock_access.tcl``), moves the cell whose
pin is nearest by one row and routes its nets again, for at most three rounds before it stops the
flow. Rerouting the net alone had left the jog 1.03 um from the pin; moving the clock gate by a row
left it 0.07 um away, and the check passed.

A guide below M6 on one clock net of 1.7 um after global routing stopped flow-7 at the flow's own
clock layer check, which allowed 1.2 um there. That check now reports guides and fails only on the
routed wires, which are what the specification's clock layer rule judges; the routed check and
the hand-off report passed on every later run.

Before and after
----------------

The sign-off figures of the 1.1 layout are in the release record (``runs/release-1.1.rst``).

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0 (classes-1.0)
     - flow-13
     - flow-15 (signoff-6)
   * - cells after routing
     - 35,070
     - 28,998
     - 28,999
   * - standard-cell area
     - 4,827.4 um2
     - 4,298.4 um2
     - 4,258.9 um2
   * - repair buffers (rebuffer and slew)
     - 7,225, 617.0 um2
     - 3,061, 260.5 um2
     - 2,943, 254.0 um2
   * - hold cells
     - 2,312, 194.1 um2
     - 425, 37.8 um2 (406 delay cells)
     - 529, 45.3 um2 (435 delay cells)
   * - clock tree buffers
     - 355, 81.3 um2
     - 275, 54.5 um2
     - 275, 54.5 um2
   * - port buffers
     - 757, 58.6 um2
     - 758, 58.4 um2
     - 758, 58.5 um2
   * - flip-flops SDFHx1, x2, x3, x4
     - n/a
     - n/a
     - 3,620, 733, 73, 478
   * - LVT cells
     - 3,393
     - 1,413
     - 1,549

Not done
--------

- The scan enable still takes the router's slew repair, about 60 um2 of buffers; a tree planned
  from the floorplan was not built.
- The recoveries judge slew on placement and global-route estimates and one stage behind each
  change; the ECO's slew session on the extracted wires and sign-off are the final word.
- Each experiment was one run on one placement seed; no run was repeated on other seeds.
- The clock tree's buffers are LVT and draw 1.5 mW on the workload, the largest share after the
  flip-flops; an RVT tree was tried only in flow-7 (one macro missed the clock slew by 1 ps).
