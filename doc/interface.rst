Tile router interface
=====================

The tile router takes primitives and configuration packets from primitive setup on one 256-bit
valid/ready port, and writes tile records for four GPU dies to four 128-bit valid/ready ports. This
note gives everything that can be seen at the ports, bit by bit, and the outcome wherever two
requests meet on one resource. Every port is synchronous to ``clk``. Times are in cycles of ``clk``
and an "edge" is a rising edge of ``clk``.

The part comes in two speed grades with the same function, cycle for cycle. ``clk`` runs at
1.0 GHz (1.000 ns) in the 1.0 GHz grade, releases 1.0 to 1.3, and at 1.1 GHz (0.909 ns) in the
1.1 GHz grade, release 1.4. The port budgets are the same number of picoseconds in both grades.

Release 1.5 is a derivative with 256-entry die queues, at 1.0 GHz. Its ports, timing and function
are those of release 1.3, except the queue depth and the capacity for a stalled die that follows
from it (Flow control and performance).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - south
     - functional clock of 1.0 GHz, or 1.1 GHz in the 1.1 GHz grade; 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable and test enable of the clock gates, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - south
     - scan chain inputs, not read in functional mode
   * - ``scan_out``
     - out
     - 16
     - south
     - scan chain outputs, each ANDed with ``scan_en``, so 0 in functional mode
   * - ``setup_valid``
     - in
     - 1
     - west
     - a packet is offered
   * - ``setup_ready``
     - out
     - 1
     - west
     - the router accepts a packet, driven from a flip-flop
   * - ``setup_data``
     - in
     - 256
     - west
     - primitive or configuration packet
   * - ``dieN_valid``
     - out
     - 1
     - east
     - a record is offered to die N (N = 0 to 3), driven from a flip-flop
   * - ``dieN_ready``
     - in
     - 1
     - east
     - die N takes the record
   * - ``dieN_data``
     - out
     - 128
     - east
     - record for die N

A transfer takes place at an edge where valid and ready are both 1. ``setup_ready`` may rise and fall
whether or not ``setup_valid`` is 1, and the sender may raise ``setup_valid`` without waiting for
``setup_ready``. The sender may also drop ``setup_valid`` or change ``setup_data`` before the
transfer; the router takes the packet on the port at the transfer edge. Once ``dieN_valid`` is 1 it
stays 1, and ``dieN_data`` stays unchanged, until the transfer. ``dieN_data`` also keeps its value
while ``dieN_valid`` is 0, so it changes only at the edge that presents the next record.

Packets
-------

Bits 255:254 of ``setup_data`` give the kind of packet.

.. list-table::
   :header-rows: 1

   * - Kind
     - Packet
     - Effect
   * - 0
     - primitive
     - binned into tile records
   * - 1
     - configuration
     - loads the configuration for every later packet
   * - 2
     - fence (from release 1.3; reserved and dropped before)
     - holds ``setup_ready`` at 0 until every earlier packet has left the router
   * - 3
     - reserved
     - accepted and dropped

Primitive
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 15:0
     - ``x_min``
     - signed, 1/8 pixel
   * - 31:16
     - ``y_min``
     - signed, 1/8 pixel
   * - 47:32
     - ``x_max``
     - signed, 1/8 pixel
   * - 63:48
     - ``y_max``
     - signed, 1/8 pixel
   * - 64 + 48k + 11 : 64 + 48k
     - ``a[k]``, edge k = 0, 1, 2
     - signed 12 bits, per pixel
   * - 64 + 48k + 23 : 64 + 48k + 12
     - ``b[k]``
     - signed 12 bits, per pixel
   * - 64 + 48k + 47 : 64 + 48k + 24
     - ``c[k]``
     - signed 24 bits
   * - 231:208
     - ``prim_id``
     - 24 bits
   * - 251:232
     - ``handle``
     - attribute handle, 20 bits
   * - 253:252
     - reserved
     - ignored

The box is inclusive. Its tile rectangle runs from the tile that holds (``x_min``, ``y_min``) to the
tile that holds (``x_max``, ``y_max``), clipped to the screen. The tile that holds a coordinate v
(1/8 pixel) is v >> (3 + log2 T), an arithmetic shift, where T is the tile size in pixels. The
primitive is empty, and gives no record, when ``x_min`` > ``x_max`` or ``y_min`` > ``y_max``
(compared as signed 16-bit values before any shift), or when the clipped rectangle is empty.

Edge k is E_k(x, y) = a[k] x + b[k] y + c[k], with x and y in whole pixels. The router evaluates each
edge exactly, in at least 28 bits, so any values in the fields give a defined result.

Rules for primitive setup
~~~~~~~~~~~~~~~~~~~~~~~~~

The router's test is conservative only if setup follows these rules. The router does not check them.

1. The interior of the primitive is where every E_k is at least 0.
2. Setup scales each edge so that \|a\| + \|b\| is at most 2047, and rounds a and b to integers first.
3. Setup then takes c as the smallest integer for which E_k is at least 0 at all three vertices
   (exact arithmetic). Rounding the original c upwards is not enough, because rounding a and b moves
   the edge. With \|a\| + \|b\| at most 2047, c fits in 24 bits for vertices in the range of rule 5.
4. Setup writes the box as the bounding box of the three vertices, rounded outwards to 1/8 pixel.
5. Every vertex lies within -4096 to 4095.875 pixels. Setup clips a primitive that reaches further
   before it sends it.

Configuration
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
     - Reset value
   * - 11:0
     - ``width_m1``
     - screen width in pixels, minus 1 (1 to 4096 pixels)
     - 4095
   * - 27:16
     - ``height_m1``
     - screen height in pixels, minus 1
     - 4095
   * - 32
     - ``tile_32``
     - tile size T: 0 for 16 pixels, 1 for 32 pixels
     - 0
   * - 43:40
     - ``die_enable``
     - bit N enables die N
     - 1111

The other bits are ignored. The screen holds ceil(width / T) by ceil(height / T) tiles, numbered from
(0, 0) at the top left. A configuration applies to every packet accepted after it, and to none accepted
before it.

Fence
~~~~~

From release 1.3, a fence (kind 2) gives primitive setup a drain point. Setup sends one before it
reprograms a die's adapter, switches context or powers a die down, and waits for ``setup_ready``. The
other bits of a fence are ignored. A fence is accepted like any other packet, gives no record and
changes no configuration.

Let edge a be the edge that accepts a fence. The router has drained at an edge when, after it, the
router holds nothing of the packets accepted before edge a: no such packet in any stage from the input
buffer to the die split, and no record of one in a writer's staging, a queue or an output buffer. The
drain edge d is the first edge at or after edge a at which the router has drained. An idle router below
holds no packet and no record, a fence included.

- Edge d is never before the edge that transfers the last record of an earlier packet at its die port.
  When the last earlier packet ends with a window that gives a record, edge d is that transfer.
- A primitive that gives no record (every die disabled, or no tile covered) still passes through the
  router. Accepted at edge e into an idle router, with n windows (n at least 1) walked one a cycle, it
  leaves the die split at edge e + 6 + n. A primitive whose tile rectangle is empty has no window and
  leaves when the range stage takes it from the input buffer, at edge e + 1 in an idle router. A
  configuration accepted at edge e into an idle router takes effect, and leaves, at edge e + 2.
  In a router that is not idle, such a packet leaves no earlier than these edges, and no later than
  them counted from the edge after which the router holds nothing of the packets ahead of it.
- With nothing outstanding, edge d is edge a.

``setup_ready`` is 0 after every edge from edge a to edge d, so no packet behind the fence is accepted
at an edge before d + 1, and it is 1 again no more than 4 cycles after edge d (after edge d + 4 at the
latest), unless a reset comes between. The release 1.3 router raises it after edge d + 2. A reset
clears a pending fence, and ``setup_ready`` then behaves as after any reset. Records, their order and
the admission of other packets are unchanged, so the latency and throughput figures below hold for a
stream without fences.

Tile test and die assignment
----------------------------

A tile (tx, ty) is covered when it lies in the clipped tile rectangle and, for each edge k,
E_k(cx, cy) >= 0 at the corner where E_k is largest::

    cx = tx * T + (a[k] > 0 ? T : 0)
    cy = ty * T + (b[k] > 0 ? T : 0)

The tile's home die is h = 2 * ty[0] + tx[0], a 2 x 2 checkerboard. If die h is disabled, the tile goes
to the first enabled die among h ^ 1, h ^ 2 and h ^ 3. With no die enabled, primitives are accepted and
give no records.

Windows
~~~~~~~

The router walks the tile rectangle (tx0, ty0) to (tx1, ty1) in windows of 8 columns by ``WIN_ROWS``
rows. The windows start at (tx0 + 8i, ty0 + ``WIN_ROWS`` j). They are walked row of windows by row of
windows, from the top, and left to right in each row. Tile (wx + c, wy + r) of the window at (wx, wy)
is bit 8r + c of its mask. ``WIN_ROWS`` is 8, so a window holds 64 tiles and a mask has 64 bits.

Records
-------

Every record is 128 bits. Bits 127:126 give its type. Fields not listed are 0.

Descriptor, first record (type 0):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - ``prim_id``
   * - 43:24
     - ``handle``
   * - 51:44
     - tx0, the clipped rectangle's first column
   * - 59:52
     - ty0
   * - 67:60
     - tx1, the last column
   * - 75:68
     - ty1
   * - 76
     - ``tile_32`` of the configuration that tiled the primitive
   * - 88:77
     - ``a[0]``
   * - 100:89
     - ``a[1]``
   * - 112:101
     - ``a[2]``

Descriptor, second record (type 1):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - ``b[0]``
   * - 23:12
     - ``b[1]``
   * - 35:24
     - ``b[2]``
   * - 59:36
     - ``c[0]``
   * - 83:60
     - ``c[1]``
   * - 107:84
     - ``c[2]``

Mask record (type 2):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - wx, the window's first column
   * - 17:9
     - wy, the window's first row
   * - 33:18
     - tag, ``prim_id`` bits 15:0
   * - 97:34
     - mask, the window's tiles for this die (bit 8r + c as above)

Type 3 is never sent.

Order of records
~~~~~~~~~~~~~~~~

For each window, in walk order, each die whose mask is not zero receives one mask record. A die
receives the two descriptor records of a primitive just before its first mask record of that
primitive, and never otherwise. So a die that none of the primitive's tiles reach receives nothing of
it, and a covered window gives each die at most three records. Per die, records keep the order in
which primitives were accepted at the west port. Between dies there is no order.

A die reads each mask record with the tile size of the descriptor before it, because the queue can
still hold records tiled with an older configuration.

Flow control and performance
----------------------------

- Records wait in a queue of 128 entries per die (256 in the derivative), so a die that holds
  ``dieN_ready`` low stops only primitives that reach it, until its queue is nearly full.
- The count of a die is the records of its accepted packets that it has not taken, less the three of
  its output buffer. The west port stops with a stalled die's count above 112 and at most 128 (above
  240 and at most 256 in the derivative).
  With one-window primitives that reach all four dies offered back to back, and the stalled die
  released once ``setup_ready`` has been 0 for 64 cycles in a row, that die then receives 126
  records (255 in the derivative, at least 230 required).
- The router accepts a packet only when every enabled die's queue has room for all the work already
  accepted and the first window of one more primitive. A die that is stalled with a nearly full queue
  therefore stops the west port for every die. This keeps the latency bound below at every idle port.
- A primitive of one window reaches its first die port record no more than 13 cycles after the edge at
  which the west port accepted it, when every earlier record for that die has been taken by the
  accepting edge, and ``dieN_ready`` is 1 from then on. This holds whatever work is queued ahead of it
  for other dies.
- A stream of one-window primitives that each reach all four dies, with every ``dieN_ready`` at 1, is
  accepted and delivered at one primitive every 3 cycles (three records on each die port).
- More generally, let primitives of n windows each (n = 1 to 8) be offered back to back to an idle
  router, with every ``dieN_ready`` at 1. The second is accepted no more than max(3, n) cycles after
  the first, and every later one no more than max(3, n + 2) cycles after the one before it. The walk
  takes n + 2 cycles per primitive, and the admission count lets the next packet in early enough to
  keep it busy.
- A large primitive is walked at one window a cycle.
- The walk stops in front of a window only while a die that the window can reach has a nearly full
  queue: a count above 122 and at most 128 (above 250 and at most 256 in the derivative), which here
  counts only the records of windows already walked. A window can reach a die when one of its tiles,
  clipped to the tile rectangle, belongs to that die after the remap, whether or not the edges cover
  the tile. The last window of a row can be one tile wide, and the last row of windows one tile high.
  Such a window cannot reach the dies of the other column or row parity, and the other dies receive
  its records while one of those is stalled.

Reset
-----

``rst_n`` is sampled at each edge. Let edge r be the first at which ``rst_n`` is 0, and edge h the
first after it at which ``rst_n`` is 1.

- ``setup_ready`` is 0 after every edge from edge r to edge h, and 1 after edge h + 1 unless that
  edge starts the next reset, so the setup port takes no packet at edges r + 1 to h + 1. A packet
  accepted at edge r is lost.
- Every ``dieN_valid`` is 0 in every cycle from edge r + 1 to edge h + 1, so no die takes a record at
  edges r + 2 to h + 1. A die can still take a record at edge r + 1. Records still queued then are
  lost, so a reset can end a die's stream between any two records.
- From edge h + 1 the router is idle with the reset configuration (4096 x 4096 pixels, 16-pixel tiles,
  all dies enabled), and ``setup_ready`` is 1 after it. A packet offered in the cycle after edge h + 1
  is accepted at edge h + 2.
- Nothing at the die ports marks a reset, and the packets and records in flight are lost with it, so
  the chip must tell the receiving logic of every die of a reset of this router outside these ports.
  A die then drops the primitive that it has open. The first record that a die receives after a
  reset is always a descriptor's first record.
- ``dieN_data`` is not reset. It holds its last value, or is unknown until the first record.
- A functional reset is functional mode, so ``scan_en`` must be 0 through it, from before edge r, as
  the chip's test controller holds it. The reset stages and every other register are scan flip-flops,
  and with ``scan_en`` unknown at edge r they would capture an unknown there, so the rules above
  hold only from the first reset that starts with ``scan_en`` at 0.
- A fence that is still waiting is lost with the other packets, so after edge h + 1 the router is idle
  and ``setup_ready`` follows the rules above.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - configuration behind primitives still in flight
     - the primitives ahead keep the configuration they were accepted under, records included
   * - primitive right behind a configuration
     - tiled with the new configuration
   * - die disabled with records still queued
     - its queue drains as before, and it receives nothing of later primitives
   * - die enabled again
     - receives records of primitives accepted after the configuration
   * - one primitive reaching several dies
     - each die receives the same descriptor records; the order of delivery between dies is free
   * - a queue entry read and written at one edge
     - never happens; an entry written at one edge is read at the next at the earliest
   * - stalled die with other dies' traffic
     - other dies' primitives pass until the stalled die's queue nears full, then the west port stops
   * - fence while a die port is stalled with earlier records
     - ``setup_ready`` stays 0 until that die has taken the last of them, whatever the other dies do
   * - fence right behind a configuration or another fence
     - drains once the configuration has taken effect; a fence leaves nothing behind once it is taken
       from the input buffer, so a second fence waits only for the packets before the first
   * - reset with a fence waiting
     - the fence is lost, as any packet in the router
