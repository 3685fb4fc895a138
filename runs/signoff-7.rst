Sign-off run 7: spare cells
===========================

signoff-7 is ``make signoff SIGNOFF_ARGS=--record`` on the working build at commit 90cbfee, with
uncommitted only documents and the hand-off views of the same layout, which ``make
handoff-update`` had copied into ``handoff/``. It is the first whole sign-off of a layout with spare
cells (``doc/plan.rst``, Floorplan, Spare cells). Comment changes to ``flow/spare_cells.tcl`` and
``flow/cts_post.tcl`` made it build the layout again from global placement, on 8 threads (the ECO
on 4); its ``7_eco.def``, ``.v``, ``.spef`` and ``.gds`` and its ``6_final.def`` equal those of
spares-3, the layout run before it from the same scripts (``sha256sum``). The run took 19.8
minutes and wrote ``runs/signoff.csv``.

The sign-off command ended::

    PASS  rebuilt      10 of 10 items passed, 8 s
    PASS  structure    7 of 7 items passed, 69 s
    PASS  equiv        6 of 6 items passed, 197 s
    PASS  rtl          6 of 6 items passed, 276 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tile_router: 29 passed; not applicable: frozen, antenna, levels, faults, record

The spare cells needed no entry in ``signoff/tile_router.toml``: the structure check found no
unread input, constant output or undriven net beyond those listed for release 1.1, and equivalence
and the RTL comparison passed with the 45 spare flip-flops in the netlist. ``make equivalence`` on
the netlist after global placement, with the spares and the chains, ended ``EQUIVALENT (exit 0)``.

Every own check passed: scan shift on 16 chains of 309 or 310 (684 shifts at 10 ns), the four-state
reset check, skew 65.9 ps and insertion 229.8 ps over 4,965 sinks, clock layers (113 nets above the
leaf level), no equal register bits of 4,904 in the synthesized netlist, SLVT 0%. The plan check
printed the start utilization as open (``plan_start_utilization``), and on the final layout::

    PASS spare_kinds: 45 groups (inv 90, nand2 45, nor2 45, aoi21 45, oai21 45, xor2 45, ao22 45, buf 45, flop 45), 57.7 um2 with the ties, 1.34% of the standard-cell area; faults:
    PASS spare_keep: 0 spare or tie cells or tie nets not fixed and dont_touch, 0 in a macro halo
    PASS spare_reach: 0 of 28333 standard cells on the rows and 0 of 30132 row points without a spare of each kind within 16.0 um; farthest nearest spare, um: inv 15.6, nand2 15.8, nor2 15.6, aoi21 15.0, oai21 15.2, xor2 15.6, ao22 15.1, buf 15.3, flop 15.5; 0 cells off the rows not judged (not yet legal)

The check's share counts only core cells; against the sign-off command's cell area the spares are
1.33%.

Runs before it
--------------

Three layouts led to this one, all on the working build (``tools/logs/spares.txt`` has their
lines):

- spares-1. The spare flip-flops carried their dont_touch mark through the tree step. The step
  stopped in the buffer recovery: a buffer in front of a spare flip-flop could not be put back
  (RSZ-3006). The buffer recovery now keeps every buffer that drives a dont_touch cell.
- spares-2. The spare flip-flops were on the ungated clock, a sink of the tree like any other. The
  tree reached over the whole die for them, 235 leaves against 186 in release 1.1, and the sign-off
  command's power, electrical and slack groups read 5.021 mW of standard-cell power against the
  4.98 mW goal: clock power +88 uW and flip-flops +52 uW over signoff-6, setup +28.1 ps and hold
  +5.5 ps at FF. Its first ECO stopped at the clock access repair after three rounds: a leaf buffer
  between two via stacks of the M9 straps kept a 1.5 um access jog in every row it was moved to.
  The repair now also moves a cell by 1.35 um along its row, and the second ECO passed after moving
  that buffer so.
- spares-3. The spare flip-flops leave the clock net while the tree is built and then join the leaf
  of their nearest register, at most 15.4 um away. The tree has 216 leaves and 9,001 um of wire
  (release 1.1: 9,209 um), and the power came to 4.914 mW. signoff-7 rebuilt this layout.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-6 (release 1.1)
     - spares-2
     - signoff-7
   * - cells after routing; spare and tie cells
     - 28,999; none
     - n/a
     - 29,444; 450 and 45
   * - standard-cell area (goal 4,345 um2); of it spares and ties
     - 4,258.9 um2
     - n/a
     - 4,340.7 um2; 57.7 um2
   * - standard-cell power on the workload (goal 4.98 mW)
     - 4.887 mW
     - 5.021 mW
     - 4.914 mW
   * - of it in flip-flops (sequential), clock tree, other logic
     - 2.077, 1.500, 1.311 mW
     - 2.129, 1.588, 1.304 mW
     - 2.152, 1.454, 1.308 mW
   * - setup at SS (goal +20 ps)
     - +26.8 ps
     - +28.1 ps
     - +26.2 ps
   * - hold at FF, both modes (goal +5 ps)
     - +6.8 ps
     - +5.5 ps
     - +5.4 ps
   * - skew, insertion (own check)
     - 64.8, 225.5 ps
     - n/a
     - 65.9, 229.8 ps
   * - clock transition
     - 29.7 ps
     - n/a
     - 32.1 ps
   * - IR drop, wire length, DRC
     - 1.02%, 179,442 um, 0
     - n/a
     - 1.02%, 177,628 um, 0

The sign-off command's power by instance gives the spares 18.2 uW on the workload: 18.1 uW in the
45 spare flip-flops, which are clocked on their leaves, and 0.05 uW of leakage in the other 405
spare cells and ties.

The standard-cell area grew by 81.8 um2, of which 57.7 um2 are the spares. Of the rest, 28.1 um2
are flip-flops that stayed larger. The size recovery after the tree took 648 flip-flops a drive down,
against 2,212 in signoff-6. In a scratch copy of the layout, the recovery counted why it took steps
back: 490 on the flip-flops' own output margins or slew, 56 on the margins at their pins, 1,055 on
the design's worst setup slack, and none on the worst hold. Setup repair on the tree had ended at
21.45 ps, under its 22 ps margin, and the recovery holds the design's worst setup at the lower of
the two, so a flip-flop whose size moved that one path by any amount stayed as it was. signoff-6
was not counted so. The area goal is met with 4.3 um2 to spare, and hold at FF with 0.4 ps; both
stand as weaknesses in the README.
