Hypericum-RB interface
======================

The slice ``rb_slice`` takes four 128-bit lanes, each on its own recovered clock, and sends
copies of the packets they carry to eight 128-bit tool-port streams on ``core_clk``. A
register port on ``reg_clk`` configures the classifier and the thresholds and reads the
counters. This page gives every port and register, and the outcome wherever two requests
can meet on one address or resource. It is the reference for the testbench.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Reset (active low)
     - Minimum reset length
   * - ``core_clk``
     - 677.9 ps (1.475 GHz)
     - ``core_rst_n``
     - 64 ``core_clk`` cycles
   * - ``rx_clk0`` to ``rx_clk3``
     - 1280 ps nominal, within 100 ppm
     - ``rx_rst_n0`` to ``rx_rst_n3``
     - 16 cycles of that lane's clock
   * - ``reg_clk``
     - 10 ns
     - ``reg_rst_n``
     - 4 ``reg_clk`` cycles

The clocks are asynchronous to each other. Each reset pin may be asserted and released at
any time, independently of its clock, but the clock of a domain must run while its reset is
low and for the minimum length above. Each domain synchronizes its own reset with two
flip-flops, so the logic of a domain leaves reset two or three of its cycles after the pin
is released. Scan shift mode (``scan_en`` = 1) drives every clock at 100 MHz from the tester.
In functional mode ``scan_en`` must be 0 and ``scan_in`` is ignored. ``scan_out`` is 0
until scan chains are inserted.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Description
   * - ``rx_data<i>[127:0]``
     - in
     - ``rx_clk<i>``
     - Lane word, sampled on every rising edge
   * - ``rx_marker<i>``
     - in
     - ``rx_clk<i>``
     - 1 marks an alignment word, whose data is ignored
   * - ``tp_data<p>[127:0]``
     - out
     - ``core_clk``
     - Beat of tool port ``p``
   * - ``tp_valid<p>``
     - out
     - ``core_clk``
     - Beat valid
   * - ``tp_last<p>``
     - out
     - ``core_clk``
     - Last beat of a packet
   * - ``tp_ready<p>``
     - in
     - ``core_clk``
     - Tool ready for a beat
   * - ``reg_req``
     - in
     - ``reg_clk``
     - Access request, held until ``reg_ack``
   * - ``reg_write``
     - in
     - ``reg_clk``
     - 1 for a write, held with ``reg_req``
   * - ``reg_addr[11:0]``
     - in
     - ``reg_clk``
     - Word address, held with ``reg_req``
   * - ``reg_wdata[31:0]``
     - in
     - ``reg_clk``
     - Write data, held with ``reg_req``
   * - ``reg_ack``
     - out
     - ``reg_clk``
     - One-cycle pulse that ends an access
   * - ``reg_error``
     - out
     - ``reg_clk``
     - Valid with ``reg_ack``: the access had no effect
   * - ``reg_rdata[31:0]``
     - out
     - ``reg_clk``
     - Valid with ``reg_ack``; 0 for a write or an error
   * - ``scan_en``, ``scan_in[20:0]``, ``scan_out[20:0]``
     - in, in, out
     - each chain's clock
     - Scan shift

Lanes
-----

Every ``rx_clk<i>`` cycle carries one word. The receive PHY sends a marker word on every lane
once every 4,096 words, so a marker is followed by 4,095 data words. Lane words are written
into an 8-entry elastic buffer per lane and never wait for the core.

The core aligns the lanes on their markers. While hunting, it drops the words of each lane
until a marker is at the head of that lane. Once all four heads are markers, the four lanes
are read together whenever each has a word. Each such read gives one row: lane 0's word in
row bits 127:0, lane 1's in 255:128, lane 2's in 383:256 and lane 3's in 511:384. Marker
rows carry no data and are dropped. While aligned, every 4,096th row must be a marker on all
four lanes, and no other row may hold a marker. A lane that misses a marker or shows one out
of place counts one marker error, and the core drops alignment and hunts again. The row that
shows a marker error is consumed, so the lanes align on the next marker row after it.

While aligned, the core counts a slip on a lane when the write pointer it has synchronized
leads its read pointer by 7 words or more. A slip also drops alignment, and the lane's read
pointer then takes the synchronized write pointer. While hunting, a lane that reaches that
lead jumps to the synchronized write pointer with no count. Skew between lanes of up to 4.0
word times, lane clock phase included, at 100 ppm on every lane, gives no slip; the
specification derives that figure.

Cells and packets
-----------------

A row is one cell of 512 bits. Its header is row bits 15:0:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - valid; a row with valid 0 is idle and is not stored
   * - 1
     - first cell of a packet
   * - 2
     - last cell of a packet (a one-cell packet has first and last)
   * - 8:3
     - flow tag, read from the first cell
   * - 15:9
     - reserved, carried unchanged

The whole cell, header included, is stored and sent. A packet is the cells from a first cell
to the next last cell. Idle rows may stand between its cells. The rules of framing are:

- A valid row with first set starts a packet. A packet that is still open is then aborted.
- A valid row without first while no packet is open is discarded, with no count.
- Every loss of alignment aborts the open packet. After alignment returns, valid rows are
  discarded until one has first set.
- An aborted packet is dropped whole and counts one drop on each port that admitted it.

Classification and admission
----------------------------

The first cell's flow tag selects an 8-bit port mask from the classifier table. The mask
holds for the whole packet. A packet with mask 0 is discarded with no count.

At the first cell, port ``p`` in the mask gets a copy when all of these hold in that cycle:

- ``OCCUPANCY[p]`` is below ``FREE_COUNT`` shifted right by ``THRESHOLD_SHIFT[p]``.
- Port ``p`` has fewer than 128 descriptors reserved or queued. A descriptor stops counting
  when port ``p`` takes it from its queue, which the port does one packet before it has a
  free slot.
- The free list has a cell ready. It has one whenever more than 8 cells are free, or at
  least one is free and none was freed in the last 16 core cycles; otherwise it may have
  none.

If some port is admitted, each refused port in the mask counts a partial-replication drop.
If none is, each port in the mask counts a drop. Every stored cell takes one free cell and
adds 1 to the occupancy of each admitted port. If a later cell finds no free cell ready, the
packet is dropped whole: each admitted port counts a drop, its stored cells are returned to
the free list, and its occupancy is removed. The cells of a dropped or aborted packet return
one about every four core cycles, after those of earlier drops. The buffer holds 1,024 cells.

Occupancy of a port is the number of stored cells that the port has still to read. It falls
by one when the port's read of a cell is granted.

Tool ports
----------

A port sends the packets admitted to it in the order of admission and never interleaves two
packets. Each cell leaves as four beats: beat ``k`` carries cell bits ``128k+127:128k``, so
beat 0 holds the header. ``tp_last`` is 1 on beat 3 of the packet's last cell. A beat moves
on a rising edge of ``core_clk`` at which ``tp_valid`` and ``tp_ready`` are both 1. While
``tp_valid`` is 1 and ``tp_ready`` is 0, ``tp_valid``, ``tp_data`` and ``tp_last`` hold.
``tp_ready`` may change in any cycle, whatever ``tp_valid`` is. With ``tp_ready`` held at 1,
the four beats of a cell leave in consecutive cycles. Between two cells of a packet
``tp_valid`` can fall for several cycles while other ports read from the same link memory,
so a tool that needs a packet unbroken must buffer it. ``tp_valid`` is 0 while the core is
in reset.

Register port
-------------

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them
until it samples ``reg_ack`` high, then lowers ``reg_req`` on the next edge. ``reg_ack`` is a
one-cycle pulse that carries ``reg_rdata`` and ``reg_error``. The port starts the next access
only after it has seen ``reg_req`` low, or after its own reset: a request still high when the
port leaves reset is taken as a new access. An access is carried to the core through two-flop
synchronizers and takes about 6 ``reg_clk`` cycles.

An access to an address not in the map, a write to a read-only register, and an access made
while the core is in reset complete with ``reg_error`` = 1, ``reg_rdata`` = 0 and no effect; at
the edges of a core reset the figures below decide.
The port sees the core's reset through a two-flop synchronizer: it answers with ``reg_error``
an access that starts while it sees the core in reset, without passing it to the core, and
one already passed to the core as soon as it sees the reset. An access in progress when
``core_rst_n`` falls, or whose ``reg_req`` rises between 1.1 and 2.4 ``reg_clk`` cycles after
it rises, completes either with ``reg_error`` or as usual. Any other access whose ``reg_req``
rises after ``core_rst_n`` falls and less than 1.1 cycles after it rises completes with
``reg_error``, unless its ``reg_req`` rises less than 3 ``reg_clk`` cycles after the edge at
which the host sampled the previous ``reg_ack`` high. The port takes such a request only once
it has ended the previous access, and it may then complete as usual.

While ``reg_rst_n`` holds the register port in reset, ``reg_ack`` stays 0 and no request is
taken. A request that the host holds through the port's reset is answered once the port has
left reset, carried out like any other access. The port takes no request before the seventh
rising edge of ``reg_clk`` after ``reg_rst_n`` rises; a request that is high then counts, for
the figures above, as rising just before that edge.

Register map
------------

Addresses are word addresses on ``reg_addr``. Unused bits read 0 and are ignored on write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x52420100
     - Block identifier
   * - 0x001
     - ``STATUS``
     - RO
     - 0
     - Bits 3:0 lane up (lane ``i`` out of reset, seen by the core); bit 4 aligned. Bit ``i``
       follows ``rx_rst_n<i>`` within 8 cycles of ``rx_clk<i>`` and 4 ``core_clk`` cycles,
       and bit 4 follows within 16 ``core_clk`` cycles of the lane word or reset pin that
       changes it
   * - 0x002
     - ``FREE_COUNT``
     - RO
     - 1024
     - Bits 10:0 free cells
   * - 0x008 + ``p``
     - ``THRESHOLD_SHIFT[p]``
     - RW
     - 1
     - Bits 2:0 right shift of the free count for port ``p``
   * - 0x010 + ``p``
     - ``OCCUPANCY[p]``
     - RO
     - 0
     - Bits 10:0 cells that port ``p`` has still to read
   * - 0x040 + ``t``
     - ``CLASS_TABLE[t]``
     - RW
     - 0
     - Bits 7:0 port mask for flow tag ``t`` (0 to 63)
   * - 0x100 + 2 ``n``
     - ``COUNTER_LO[n]``
     - RO
     - 0
     - Bits 31:0 of counter ``n``; the read captures bits 63:32
   * - 0x101 + 2 ``n``
     - ``COUNTER_HI[n]``
     - RO
     - 0
     - Bits 63:32 captured by the last ``COUNTER_LO`` read of any counter

Counters are 64 bits wide and wrap. Counter ``n`` is:

.. list-table::
   :header-rows: 1

   * - ``n``
     - Counter
   * - 3 ``p``
     - drops of port ``p``
   * - 3 ``p`` + 1
     - partial-replication drops of port ``p``
   * - 3 ``p`` + 2
     - high-water mark of ``OCCUPANCY[p]`` since the core left reset
   * - 24 + 2 ``i``
     - slips of lane ``i``
   * - 25 + 2 ``i``
     - marker errors of lane ``i``

An event reaches its counter within 64 ``core_clk`` cycles. Read a counter low word first,
then the high word. A core reset clears every counter. The clear runs for 64 ``core_clk``
cycles after the core leaves reset, and a counter read in that time completes after the
clear, with the cleared value.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests in one core cycle
     - Outcome
   * - ``CLASS_TABLE[t]`` write and a first cell with tag ``t``
     - The cell gets the old mask; the new one holds from the next first cell
   * - ``THRESHOLD_SHIFT[p]`` write and a first cell
     - The decision uses the old shift
   * - ``OCCUPANCY`` or ``FREE_COUNT`` read and an update
     - The read returns the value before the update
   * - Counter read and an event on that counter
     - The read returns the stored value; the event lands later
   * - Two ports reading one cell
     - Both get the cell; the order of their reads is free. The cell is freed after the last
       copy is read
   * - A cell write and a read on one bank
     - The write goes first; the read is granted in a later cycle
   * - Descriptor pushes to four queues of one descriptor memory
     - All are kept; rows reach the memory one a cycle, and a port reads no row before it
       has been written
   * - A free and an admission decision
     - The decision sees the free from the next cycle on

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect on its own domain
     - Seen by the others
   * - ``rx_rst_n<i>``
     - Lane ``i`` stops writing, then zeroes its write pointer three lane cycles later
     - The core drops alignment, aborts the open packet and ignores lane ``i``. Once lane
       ``i`` has been up for 8 core cycles, the core takes its synchronized write pointer as
       its read pointer and hunts again. No slip or marker error is counted for it
   * - ``core_rst_n``
     - Buffer, free list, queues, occupancies and tool ports are emptied, thresholds and the
       classifier table return to their reset values, and counters are cleared
     - Lanes keep writing. Register accesses complete with ``reg_error``, at the reset's
       edges as the Register port section gives. After reset the
       core takes each lane's synchronized write pointer and hunts
   * - ``reg_rst_n``
     - An access in flight is abandoned; no ``reg_ack`` is given for it. A request still held
       when the port leaves reset is taken as a new access and answered
     - The core sees the request drop and ends its side of the handshake. A write already
       carried to the core may have taken effect, and a write still held through the reset is
       carried out again; every write of the register map is idempotent
