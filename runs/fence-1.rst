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
