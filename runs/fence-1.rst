Fence change in metal
=====================

fence-1 to fence-6 are the layout runs of the fence change (``make pnr-fence``, ``flow/fence_eco.tcl``
and ``flow/fence_finish.tcl``) on the release 1.2 ECO layout, which ``make`` rebuilt from a04d89a
file for file (``7_eco.gds`` and ``7_eco.v`` equal the release 1.2 manifest). Each run takes about
30 seconds on 4 threads. fence-6 is the layout of commit ea86a80 and of the sign-off runs
signoff-fence-1 and signoff-fence-2. Figures are at SS on the flow's own extraction unless a line
says otherwise; on the 1.2 layout that extraction gives +22.0 ps setup and +7.2 ps hold at FF, and
sign-off +26.2 and +5.4 ps.

Tree by place alone
-------------------

The first runs built the drain term as a tree of NAND2 and NOR2 spares by place: the nearest two
terms of equal polarity met at the spare nearest their midpoint (fence-1), or the term farthest from
the input stage met its nearest partner (fence-2). Both routed with every other wire held, fence-2
without a violation, but fence-2 ended at::

    slow  setup  -434.7 ps, tns   -434.7 ps, hold   27.9 ps, tns      0.0 ps, slew 82, cap 0, fanout 0

The worst path ran from ``die_split.send_descriptor[0]`` through the writer's logic to die 0's write
enable, which arrives 697 ps after the clock, and then through 17 spares, x1 gates driving up to
30 um each, to the AO32 of ``in_valid``. A tree by place puts the late write enables and read
issues at its leaves, as deep as the early register terms, and x1 outputs over their 16 um reach
gave transitions of 100 to 160 ps, on tapped nets too (162 ps on ``queue[3].read_pending``'s
output, tapped 23 um away). Part of the slew count was the session's: it read the layout from DEF
without the platform's layer resistances, and the extraction guessed them (17.3 ps on an untouched
walker path, against 22.0 ps in the flow). Both sessions now read the platform's RC settings, and
the untouched paths time as in release 1.2.

fence-3 added a spare buffer wherever an x1 net exceeded its reach. The groups hold one buffer each,
so groups that held two gates with long outputs ran out, and the search took buffers farther and
farther away; the run stopped with no free buffer.

Tree by arrival and group
-------------------------

From fence-4 the script takes its gates from a table: the four write enables and read issues meet
by die in NOR2s and reach the input stage through three gates and three buffers; the reads in flight
and head entries, register outputs that arrive at 280 to 340 ps, take the long way along the south
edge; each group sends one signal on through its buffer. The AO32's input is NAND2(in_take, hold_n)
with hold_n an OAI21 of the late and other busy terms and the fence, one gate less than an AO22 on
blocked. Taps come from the copy of each signal nearest its logic driver, which arrives first.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (ps)
     - Hold FF (ps)
     - Slew misses
     - Cause of the misses
   * - fence-2
     - tree by place
     - -434.7
     - 5.5
     - 82
     - late terms deep in the tree, x1 nets of 30 um
   * - fence-4
     - table, die 2 at ``spare_x091_y38``
     - +22.0
     - +7.2
     - 5
     - die 2's write enable tapped 17.3 um from its x1 driver (101 ps); a buffer hop routed over
       55 um (87 ps)
   * - fence-5
     - die 2 at ``spare_x075_y25``, die 3 by ``spare_x091_y38``
     - +22.0
     - +7.2
     - 3
     - ``queue[2].die_queue._0627_``, a 24 um run at y = 37.7 um, 80.8 ps from the coupling of
       the early term's wires around ``spare_x119_y38``
   * - fence-6
     - early terms meet at ``spare_x111_y06``, ``spare_x119_y38`` only a buffer
     - +22.0
     - +7.2
     - 0
     -

In fence-6 the drain path ends 70.3 ps early at ``in_valid``'s D; its transitions are 14 to 71 ps
on the new nets and at most 77 ps on the tapped ones (in_take). The router left no violation on the
81 nets it routed.

Sign-off of fence-6
-------------------

signoff-fence-1 (``signoff run signoff/tile_router_fence.toml`` on the working build of ea86a80,
before the hand-off views were listed) passed every check but record, which had no row yet::

    PASS  frozen       15 of 15 items passed, 87 s
    PASS  equiv        6 of 6 items passed, 89 s
    PASS  rtl          6 of 6 items passed, 101 s
    PASS  gatesim      20 of 20 items passed, 187 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tile_router-fence: run once with --record, and commit it

A first frozen run had listed the changed layers in ``layers``, which names the layers that must
stay, and failed on all six. With the kept layers listed, M1 failed: the 75 new V1 vias on cell
pins change M1 by their enclosures. The plan's list therefore holds M1, and the table keeps V4 to M9.

signoff-fence-2 is the same run with ``--record`` and the hand-off views of 1.3 listed under
``[[rebuilt]]``; it wrote the rows of ``tile_router-fence`` to ``runs/signoff.csv``::

    SIGNOFF PASS tile_router-fence: 30 passed; not applicable: antenna, levels, faults, record

with 0 cells added, removed, moved or resized, 81 nets rerouted, setup +26.2 ps at SS, hold +5.4 ps
at FF in both modes, standard-cell power 4.918 mW (release 1.2: 4.914 mW), clock transition 32.1 ps,
IR drop 1.02% and no DRC violation. The mutants drawn from the patched RTL include four in the fence
logic (numbers 10, 95, 99 and 108), all caught; the three survivors (13, 26 and 96) are those of
release 1.2.

Own checks on the 1.3 layout
----------------------------

Scan shift through the 16 chains passed (684 shifts at 10 ns), skew 65.9 ps and insertion 229.9 ps,
clock layers, no equal register bits among the 4,904 of the patched netlist, SLVT 0%, and the plan
check with ``spare_used`` naming the 39 spares. The timing models of 1.3 agree with the flat block
within 0.67 ps in both modes at both corners (model-6).

The four-state check of the netlist failed, on the 1.2 netlist as on 1.3::

    cycle 3: setup_ready x die_valid xxxx scan_out 0000
    XCHECK FAIL 1 cycles with an unknown control output, 60 packets sent

The bench leaves ``scan_en`` unknown until after the first reset edge. Every scan flip-flop then
captures an unknown at that edge, the first reset stage too, so ``setup_ready`` and ``dieN_valid``
are unknown for one cycle after edge r + 1. A scratch copy of the bench with ``scan_en`` at 0 from
the start passed on the 1.3 netlist (``XCHECK PASS 60 packets, 786 cycles checked``). The bench is
release 1.2's and is not changed; the miss stands in ``signoff/pending`` as ``xcheck_netlist``.

The change as built
-------------------

Until release 1.6 the plan described the change of the 1.3 layout as follows.

In the 1.2 netlist the next state of ``in_valid`` is an AO32, ~reset & in_valid & blocked | ~reset &
accept, where blocked is 1 while the range stage cannot take the buffer. The change moves the AO32's
input A2 from blocked to NAND2(in_take, hold_n), where in_take is the existing NOR2 of the inverted
``in_valid`` and blocked, and hold_n is 0 for a fence while the router holds something. With
``in_valid`` on A3 this gives blocked | hold. For a fence the range stage loads nothing whether it
takes the buffer or not, so no other register's next state changes. The send flags of dies 0 and 1
need no tap of their own, since they set the write enables of those dies; those of dies 2 and 3 come
with the walker term.

Taps. Each drain term is taken from the copy of its signal, through the repeaters that repair added,
nearest its logic driver whose wires lie on the change's layers, since a tapped net is routed again.
flow/fence_patch.tcl finds them by query from the register pins and the macros' enable pins.

.. list-table::
   :header-rows: 1

   * - Term
     - Net tapped
     - Branch (um)
     - Transition (ps)
   * - write enable, dies 0 to 3
     - ``queue[0].die_queue._0349_``, ``queue[1].die_queue._0348_``, ``queue[2].die_queue._0353_``,
       ``queue[3].die_queue._0348_``
     - 3.2, 2.4, 12.6, 9.2
     - 52, 47, 74, 53
   * - read issue, dies 0 to 3
     - ``_3589_``, ``_3468_``, ``_3620_``, ``_3034_``
     - 11.2, 6.8, 20.5, 6.5
     - 68, 27, 53, 46
   * - read in flight, dies 0 to 3
     - ``_2979_``, ``_2975_``, ``_3590_`` (the complement, after an inverter), ``_2961_``
     - 2.3, 8.8, 17.5, 7.7
     - 30, 66, 65, 62
   * - head valid, dies 0 to 3
     - ``_2978_``, ``_2974_``, ``_2982_``, ``_2960_``
     - 3.2, 5.9, 17.3, 5.5
     - 62, 36, 45, 37
   * - walker and pipeline empty
     - ``_3909_``, the AND of the inverted valids of ES1, ES2, W1 and W2, the walker phase and the
       send flags of dies 2 and 3
     - 15.3
     - 70
   * - range stage
     - ``_2972_`` (``tr_valid`` inverted)
     - 11.6
     - 62
   * - kind
     - ``range_stage._0134_`` (``in_kind[1]``), ``_2787_`` (``in_kind[0]`` inverted)
     - 9.0, 1.8
     - 52, 33
   * - take
     - ``range_stage._0133_`` (in_take)
     - 10.5
     - 77

Branches are Manhattan distances from the net's driver to the spare pin; transitions are the worst at
SS on the extracted wires of the 1.3 layout. The one net cut is ``_3796_`` (blocked), which leaves
the AO32's A2.

Spares. The gates take 39 spares in 20 groups. Write enables and read issues arrive late, 520 to
640 ps after the clock at SS, after the writers' and read sides' logic, so they meet first, by die,
and reach the input stage through three gates and three buffers. Reads in flight and head entries
are register outputs with time to spare and take the long way, along the south edge. Each group
sends one signal on through its one buffer.

.. list-table::
   :header-rows: 1

   * - Group
     - Spares used
     - Function
   * - ``spare_x107_y80``, ``spare_x077_y66``
     - buf
     - read issue of dies 0 and 1 on to the write enables
   * - ``spare_x105_y51``
     - nor2, buf
     - die 0 idle (write enable, read issue)
   * - ``spare_x075_y25``
     - nor2, buf
     - die 2 idle
   * - ``spare_x107_y25``
     - nor2, ao22 (as AND2), buf
     - die 3 idle, with its read in flight
   * - ``spare_x091_y38``
     - buf
     - die 3 on to the centre
   * - ``spare_x075_y51``
     - nor2, nand2, aoi21 (as NAND2), ao22 (as OR2), buf
     - die 1 idle, and the late busy term of all dies
   * - ``spare_x047_y51``
     - buf
     - late busy term on to the input stage
   * - ``spare_x137_y58``, ``spare_x135_y80``, ``spare_x111_y66``
     - buf; nand2, buf; nand2, nor2, buf
     - head entries and reads in flight of dies 0 and 1
   * - ``spare_x137_y28``, ``spare_x135_y21``, ``spare_x119_y38``
     - nand2, nor2; buf; buf
     - head entries of dies 2 and 3, read in flight of die 2
   * - ``spare_x111_y06``, ``spare_x077_y06``, ``spare_x055_y06``
     - nand2, buf; buf; buf
     - early busy term along the south edge
   * - ``spare_x045_y25``
     - inv, nor2, buf
     - with the walker term
   * - ``spare_x005_y36``
     - nand2, inv, buf
     - fence decode, kind[1] and kind[0] inverted
   * - ``spare_x031_y36``
     - nand2, oai21, aoi21 (as NAND2)
     - busy with the range stage, hold_n = OAI21(late, other, fence), and the new A2

Spares used as other gates keep their unused inputs on the group's tie net (an AOI21 with B low is a
NAND2, an AO22 with B1 and B2 low an AND2). The used spares lose their dont_touch mark and are listed
as ``used`` in the keep list beside the DEF.

Layers. The change alters M1, V1, M2, V2, M3, V3 and M4, seven masks, and no other layer. M2 and M3
carry the short wires, and V1 lands them on the cells' M1 pins; a V1 via there changes M1 by its
enclosure. M4 carries the horizontal runs of 25 to 50 um, and it changes in any case: five of the
taps (read issue of dies 0 and 2, read in flight of die 1, head valid of die 0 and ``in_kind[0]``)
have no copy within reach that is not routed partly on M4, and a tapped net is routed again. M5 to M9
and V4 to V8 do not change. The long run of the plan on M5 to M7 was not needed: wire delay is small
against the gates' at these lengths, and a buffer hop is set by its load, which M5 to M7 barely
lower (0.15 to 0.18 fF/um).

Reach. An x1 spare drives 16 um (``SPARE_REACH``) and a BUFx2 40 um, planned as in the spare cells
section above; every new net driven by an x1 gate is under 10 um, and the buffer hops are 17 to 52
um with transitions of 40 to 71 ps. The table places the hops at most 40 um apart, centre to
centre, and three came out longer as routed (43.7, 47.8 and 51.7 um, at 56, 68 and 52 ps). A tap is
allowed 22 um: its net is driven by a cell of x1 or more that already drives it, and the branch adds
at most about 4 fF. The session prints every branch and stops on one over its reach, and the timer
checks every transition on the extracted wires.

Timing. The worst path of the drain term, from die 0's write enable, meets setup at SS by 70 ps on
the flow's extraction. The layout's worst setup and hold stay those of 1.2 (+22.0 ps setup at SS and
+7.2 ps hold at FF on the flow's extraction, +26.2 and +5.4 ps in sign-off). The paths through each
tapped net, at SS, before and after:

.. list-table::
   :header-rows: 1

   * - Net
     - Setup before (ps)
     - Setup after (ps)
   * - ``_3796_`` (blocked, cut from the AO32)
     - 253.5
     - 235.7
   * - ``range_stage._0133_`` (in_take)
     - 253.5
     - 235.7
   * - ``queue[0].die_queue._0349_``, ``queue[1].die_queue._0348_``, ``queue[2].die_queue._0353_``,
       ``queue[3].die_queue._0348_``
     - 74.1, 152.4, 94.1, 138.3
     - 52.6, 134.8, 62.2, 111.0
   * - ``_3589_``, ``_3468_``, ``_3620_``, ``_3034_``
     - 158.0, 105.7, 104.2, 140.9
     - 70.3, 97.3, 84.1, 90.1
   * - ``_2979_``, ``_2975_``, ``_3590_``, ``_2961_``
     - 158.0, 148.9, 148.9, 212.4
     - 70.3, 117.8, 94.3, 135.6
   * - ``_2978_``, ``_2974_``, ``_2982_``, ``_2960_``
     - 238.9, 252.4, 259.7, 277.9
     - 133.5, 125.3, 247.9, 269.5
   * - ``_3909_``, ``_2972_``, ``range_stage._0134_``, ``_2787_``
     - 224.6, 307.1, 427.7, 469.5
     - 187.4, 269.5, 403.3, 464.5

An after figure is the worst path through the net, which for most tapped nets is now the drain path
itself. ``setup_ready``'s D input keeps its slack. The full lists are the session's reports
(``fence_before.rpt`` and ``fence_after.rpt`` beside the 1.3 layout).
