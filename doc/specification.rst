Hypericum-RB specification
==========================

Hypericum-RB is the replication buffer slice of the tap aggregation chip. It takes one 400G
tap feed as four 128-bit lanes, each on its own recovered clock, aligns them into 512-bit
rows on the 1.475 GHz core clock, and classifies each packet to a set of eight tool ports.
Each packet is stored once in a common buffer of 1,024 cells, and a copy of it is sent to
every port that admitted it on a 128-bit valid/ready stream. The chip carries sixteen of
these slices. The slice is one flat level, ``rb_slice``, on ASAP7 with 13 SRAM macros.

What is seen at the pins and registers, with the outcome wherever two requests meet, is
given in the Hypericum-RB interface document. This page gives the design behind it, the
sizes and margins it rests on, and the plan for its layout. Where it and the requirements
differ, the requirements stand.

Figures marked *(estimate)* rest on the plan's cell counts, on typical-only SRAM views or on
a rule of thumb. They are replaced by measured figures from trial synthesis and the first
placed and routed runs.


Design
------

A row is four lane words, one from each lane, read together once the lanes are aligned on
their markers. A row is one cell of ``CELL_BITS`` = 512 bits. Its first 16 bits (lane 0,
bits 15:0) are the header: valid, first, last and a 6-bit flow tag in the first cell of a
packet. Rows with valid clear are idle and are not stored. A cell is stored and sent whole,
header included.

The slice has six units. Cells move through them from west to east.

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Function
   * - Lane front end
     - ``rb_lane_fe`` (one per lane), ``rb_lane_align``
     - Writes each lane word into an 8-entry buffer on its own clock and aligns the four
       lanes on their markers into one row on the core clock
   * - Classifier
     - ``rb_cell_pack``, ``rb_classifier``
     - Passes rows as cells and looks up an 8-bit port mask from the first cell's flow tag
   * - Admission
     - ``rb_admission``, ``rb_free_list``
     - Admits copies by a dynamic threshold per port, takes a free cell for every stored
       cell and returns the cells of dropped packets
   * - Cell buffer
     - ``rb_bank`` (four), ``rb_link``
     - Holds cell data in four banks, and a copy count and next pointer for every cell
   * - Egress
     - ``rb_desc_queue`` (two), ``rb_egress_sched``, ``rb_egress_port`` (eight)
     - Queues one descriptor per packet and port, schedules bank reads and streams each
       cell as four beats
   * - Counters and register port
     - ``rb_counters``, ``rb_reg_port``, ``rb_reg_target``
     - Counts drops, partial drops, occupancy high-water marks, slips and marker errors, and
       carries register accesses from ``reg_clk`` to the core

SRAMs, clock gates and synchronizers are used only through their wrappers
(``rb_sram_256x256``, ``rb_regfile_128x64``, ``rb_regfile_64x64``, ``rb_clock_gate``,
``rb_sync``, ``rb_reset_sync``). Sizes and header positions are in the package ``rb_pkg``.


Data flow
---------

Lanes
~~~~~

Each lane writes every word, with its marker bit, into an 8-entry by 129-bit buffer on its
own clock. Every entry is a clock-gated register. The write pointer is 4 bits and Gray
coded, and it is the register that selects the entry, so the pointer and the entry change on
the same lane edge. A lane never waits for the core, and nothing crosses from the core back
to a lane.

The core synchronizes each write pointer with two flip-flops and compares the second stage's
output directly with its own read pointer. While hunting, each lane drops words until a
marker is at its head. Once all four heads are markers, the four lanes are read together
whenever each has a word, which gives one row. Marker rows carry no data and are dropped.
While aligned, every 4,096th row must be a marker on all four lanes and no other row may hold
one. A lane that misses a marker or shows one out of place counts one marker error, and the
core drops alignment and hunts again. The row that shows the error is consumed on every lane,
so no marker out of place stays at a lane's head, and the lanes align on the next marker row
after it.

A slip is counted on a lane when, while aligned, its synchronized write pointer leads its
read pointer by ``SLIP_LEAD`` = 7 words or more. The lane's read pointer then takes the
synchronized write pointer, and the core drops alignment and hunts. While hunting, a lane
whose lead reaches ``SLIP_LEAD`` also takes the synchronized write pointer, but no slip is
counted, because no aligned data was lost. The skew that these rules cover is derived under
`Lane skew`_.

Framing
~~~~~~~

Framing is decided at admission, on the cells in the order the lanes gave them:

- A valid cell with first set starts a packet. A packet that is still open is aborted first,
  in the same cycle.
- A valid cell without first while no packet is open is discarded, with no count.
- Every loss of alignment (slip, marker error, a lane in reset or with its status low)
  aborts the open packet. It travels down the row pipeline behind the last good row, so it
  reaches admission in order.
- After alignment returns, valid cells are discarded until one has first set. This follows
  from the two rules above, because the abort leaves no packet open.
- A packet whose mask is 0 is discarded with no count.

An aborted packet is dropped whole. Each port that admitted it counts one drop, its stored
cells are returned, its descriptor reservations are released and its occupancy is removed.
Without these rules, cells left over from before a slip or re-alignment would be joined to
the next packet.

Admission
~~~~~~~~~

Admission decides one cell per core cycle. At a packet's first cell, port ``p`` in the mask
gets a copy when all of these hold in that cycle:

- ``occ[p] < (free_count >> threshold_shift[p])``, an 11-bit unsigned compare,
- ``used[p] < 128``, where ``used`` counts descriptors reserved or queued for ``p``,
- at least one bank has a found cell ready (``found_valid != 0``).

If some port is admitted, each refused port in the mask counts a partial-replication drop.
If none is, each port in the mask counts a drop and the packet is discarded. Each stored
cell takes one found cell and adds 1 to ``occ`` of every admitted port. A later cell that
arrives with no found cell ready drops its packet whole, and the rest of that packet is
discarded.

The buffer is judged full by "no found cell ready", for first and later cells alike, and
never by the free count. A freed cell enters the free count one cycle after it reaches the
bitmap, but the find-first needs two cycles to offer it, so there is a cycle in which the
count says 1 while no cell can be taken. A decision by the count in that
cycle would admit a cell that has no address.

The free list is four 256-bit bitmaps, one per bank. Each has a pipelined find-first that
keeps two cells found ahead and clears their bits as they are found, so two allocations in a
row from one bank never get the same cell. The writer takes banks in turn among those with a
found cell ready.

Cell buffer
~~~~~~~~~~~

Cell address bits 1:0 give the bank and bits 9:2 the row. Each bank is two
``fakeram7_256x256`` side by side (512 bits by 256 rows). A write always wins its bank, and
the scheduler grants no read on the bank being written.

The link memory holds one 16-bit entry per cell: next cell (9:0), remaining copies (13:10)
and last (14). Address bit 0 selects the link macro, bits 9:3 the row and bits 2:1 the
16-bit field. A cell's entry is written when the next cell of its packet is allocated, or at
the packet's end. A granted read returns the entry with the cell data. The copy count is
decremented and written back through an in-order write-back queue per link macro, with
forwarding to later reads of the same cell. The read that takes the count to zero writes
nothing back and frees the cell through the same queue, so the cell reaches the free list
only after every older write-back to it has landed. Link writes for new cells have priority
over write-backs.

Dropped chains are returned by a walker that reads one link entry a step and frees each cell
through the write-back queue. It takes its read slots from the scheduler (``link_block``).
A drop that arrives while the walker is busy is appended to the pending chain (the pending
tail's next becomes the new head), so no chain is lost however close two drops come.

Egress
~~~~~~

A descriptor is the head cell of a packet, written for each admitted port at the packet's
last cell, so no port reads a cell that is not yet stored. Queue ``q`` lives in descriptor
macro ``q`` div 4 and owns rows 32(``q`` mod 4) to 32(``q`` mod 4)+31, four descriptors to
a row, 128 in all. Each queue gathers four descriptors in a tail register, and a full tail
is written as one row through a write queue of four rows per macro. The head reads a row
from the macro only after that row has been written, and otherwise reads the tail register,
so a port never reads a stale row.

Each port walks its packets: the head cell from its descriptor, then next pointers from the
link returns until one has last set. Per cycle the scheduler grants at most one read on each
link macro (banks 0 and 2 on macro 0, banks 1 and 3 on macro 1), round robin over the
requesting ports. A port requests one cell at a time and only with a free slot. Its request
is formed in the cycle that the link return or the free slot appears, with no register in
between, because the margins under `Egress loops`_ have no room for one more cycle.

Each port holds three cells. A cell leaves as four beats, beat ``k`` holding cell bits
``128k+127:128k``. ``tp_ready`` drives the load enable of the port's output register
directly and also feeds a skid register for the pipeline behind it. This is the only way a
sender can hold a refused beat, because the ready of the same cycle decides whether the beat
moved.

Counters and registers
~~~~~~~~~~~~~~~~~~~~~~

Drop, partial-drop and high-water counters per port and slip and marker-error counters per
lane are 64 bits wide and live in the ``fakeregfile_64x64``. Events gather in small
registers per counter and one read-modify-write engine visits the counters in turn. A core
reset starts a clear of all 32 counters that runs for 64 core cycles after the core leaves
reset. The engine visits each counter every 64 cycles. During the clear it writes each
counter with the events gathered for it instead of zero, so an event that comes while the
clear runs still reaches its counter within 64 cycles.

Register accesses cross from ``reg_clk`` to the core as a four-phase request and acknowledge
through two-flop synchronizers, with address and data held stable. The register port answers
every access with ``reg_error`` while its synchronized core-ready is low, including an access
already passed to the core; one that starts then is not passed to the core. The core loads
the answer's error flag and read data only at the edge that raises its acknowledge, outside
its reset, so they hold until the next acknowledge whatever the core's reset does. After its own
reset the port takes a request that is still high as a new access.


Rates and sizes
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Value
   * - Row rate
     - 781.25 MHz lane words against the 1.475 GHz core (677.9 ps / 1280 ps)
     - 0.530 rows a cycle
   * - Cell writes
     - row rate less one marker row in 4,096
     - 0.529 a cycle, against admission's 1
   * - Cell reads at copy factor two
     - 2 x 0.529
     - 1.06 a cycle, against 2 (one per link macro)
   * - Stream capacity per port
     - four beats a cell
     - 0.25 cells a cycle, 2 for eight ports
   * - Average load per port
     - 1.06 / 8
     - 0.132 cells a cycle (53%)
   * - Egress cell rate
     - 1.06 x 512 bits x 1.475 GHz
     - 799.8 Gb/s
   * - Buffer
     - 1,024 cells x 512 bits
     - 64 KiB

The reference model runs the sustained workload (back-to-back packets of one to eight cells,
each to two ports, lanes at plus or minus 100 ppm with three words of skew) at 799.6 to
799.8 Gb/s of egress with no drop, against the specification's 798 Gb/s.

Cell width
~~~~~~~~~~

``CELL_BITS`` is 512. The requirements allow 384 to 512, and 384 would save about 19,000
instances *(estimate)*, but it does not hold the line rate. At 384 bits a 64-byte packet takes
two cells, so back-to-back 64-byte packets need 2 x 0.53 = 1.06 cell writes a cycle against
admission's one, and 2.12 reads a cycle at copy factor two against a capacity of two. The
line rate would then hold only for packets of 128 bytes or more. The sizing rule therefore
never picks 384 on instance count alone. A trial count above what one level can hold on
this machine (about 110,000 cells on ASAP7) goes back to a design review instead.

Admission loop
~~~~~~~~~~~~~~

Rows reach admission at 0.53 a cycle on average, but two can come in consecutive cycles,
because the lane words fall on an unrelated clock. The next decision depends on the free
count and occupancies updated by this one, so the loop from
``free_count`` and ``occ`` through the eight compares and back closes in one cycle. The loop
has 677.9 - 20 = 657.9 ps less clock-to-output, setup and the 5% derate, about 570 ps of
logic *(estimate)*. It is kept short by these choices:

- The shift is a mux on ``free_count``, one per port (three levels).
- Each compare is 11 bits, and the mask, the descriptor check and ``found_valid`` are a final
  AND.
- The next free count is selected from values precomputed from the registered ``free_sum``
  (frees that entered the bitmaps at the last edge) and the take of this cycle.
- Each ``occ`` update is selected from precomputed values for a stored cell, a read grant
  and both.

Egress loops
~~~~~~~~~~~~

The two loops of a port are counted in core cycles through the registers of the read path.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
   * - Port requests, scheduler computes the grant
     - *g*
   * - Grant visible at link and bank
     - *g* + 1
   * - Link return (next, last) visible at the port
     - *g* + 3
   * - Read data visible at the port (bank, channel and east registers)
     - *g* + 6
   * - Cell stored in the port
     - *g* + 7
   * - Beat 0 on ``tp_data``
     - *g* + 8
   * - Beat 3 on ``tp_data``, slot free, next request
     - *g* + 11

The read loop runs from one grant to the next grant of the same port, through the link
return, and is 3 cycles. One port can therefore read a cell every 3 cycles, against the 4
that it needs, which leaves one cycle a cell for a read deferred by a bank write.

The data loop runs from the request to beat 0 on the pins, cycles *g* to *g* + 8, which is
9 cycles. The slot is held for 3 more cycles while beats 1 to 3 leave, and the next request
for that slot is made in the cycle that beat 3 is shown, so a slot turns over every 11
cycles. Three slots give 3/11 = 0.27 cells a cycle against the 0.25 of the stream, and two
would give 0.18. These margins hold for a port that reads alone. A wait in the round robin
of its link memory lengthens the turnover, and the port then pauses between two cells of a
packet. A request taken through a register would make the turnover 12 cycles and leave no
margin at all.

Descriptor writes
~~~~~~~~~~~~~~~~~

The worst case for a descriptor macro is a stream of one-cell packets to all four of its
ports (mask 0x0F), 0.53 packets a cycle. Written one descriptor at a time this would be 2.12
row writes a cycle against one write port. With four descriptors to a row each queue fills
one row every four packets, so the macro takes 4 x 0.53 / 4 = 0.53 row writes a cycle. The
four tails of a macro can fill in the same cycle, and the next fill comes at least four
cycles later, so a write queue of four rows never overflows.

Lane skew
~~~~~~~~~

A lane word is safe while its entry has not been rewritten. Word ``r`` sits in entry
``r`` mod 8 until the lane writes word ``r`` + 8, so a read of ``r`` is safe if at most
``r`` + 8 words have been written when the core captures it.

The core decides in cycle *n* from the pointer that the first synchronizer stage sampled at
edge *n* - 1, and captures the row at edge *n* + 1 through the read mux. The read mux is
inside the crossing's 678 ps bound, so it adds no cycle. A word written after the pointer
bus was sampled and before the row is captured is missed by the synchronized pointer. That
window is:

.. list-table::
   :header-rows: 1

   * - Term
     - ps
   * - Two core cycles, edge *n* - 1 to *n* + 1
     - 1,355.8
   * - Pointer bus delay, at most
     - 678
   * - Lane and core clock skew, 60 ps each
     - 120
   * - Setup, hold and metastable aperture *(estimate)*
     - 30
   * - Window
     - 2,183.8

The fastest lane writes a word every 1279.9 ps (781.25 MHz + 100 ppm), so the window holds
at most two writes. The synchronized pointer lags by at most two words, with 376 ps to spare
before it could lag by three.

Without a slip the lead is at most ``SLIP_LEAD`` - 1, so at most
``r`` + ``SLIP_LEAD`` + 1 words have been written when ``r`` is captured. That is safe for
``SLIP_LEAD`` <= 7.
``SLIP_LEAD`` = 7 is therefore safe, and 8 is not. The reference model shows the failure at
8: with every pointer bus at 678 ps and six words of skew, words are read from rewritten
entries without a slip.

The skew covered follows from the lead on the earliest lane. If the latest lane trails by
``d`` word times, phase included, the earliest lane leads it by at most ``ceil(d)`` words.
The common read pointer trails the latest lane's synchronized pointer by what that lane
writes in one core cycle plus the difference between two pointer bus delays (up to 678 ps),
the clock skew and the aperture, 677.9 + 678 + 120 + 30 = 1,505.9 ps, which is up to two
words. The lead therefore stays at or below ``ceil(d)`` + 2, and no slip
is counted while that is below 7, for any skew up to 4.0 word times at any phase of the lane
clocks. The requirements ask for three words at any phase, which is at most 4.0 word times,
so they are met with the phase as the margin. In the reference model, three words at any
phase give a lead of at most 5, because real pointer buses are close to one another.

Two rules of the RTL keep these figures true. The compare uses the second synchronizer
stage directly, and the Gray pointer is the register that selects the entry. Either an extra
register on the pointer or one more stage before the compare adds a word of lag, and then
only ``SLIP_LEAD`` = 6 would be safe, which covers just 3.0 word times.

Skew beyond 4.0 word times may be counted as slips, and from about 6 word times on the lanes
do not align at all (``STATUS`` bit 4 stays 0).


Floorplan
---------

The die was planned at 62% utilization, counting cells and macros over the core, and 1.4 to 1,
wider east-west. The release 1.0 netlist set the outline at 309.798 x 222.480 um (core
305.478 x 218.160 um), and later releases keep it, so the smaller netlist of release 1.1
fills less of the core. The table gives the first estimate.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Standard cells, about 85,000 instances *(estimate)*
     - 14,000
   * - 8 x ``fakeram7_256x256`` (33.25 x 84.0 um)
     - 22,344
   * - 4 x ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 1,124
   * - 1 x ``fakeregfile_64x64`` (8.36 x 28.0 um)
     - 234
   * - Core at 62%
     - 60,800
   * - Outline at 1.4 to 1 *(estimate)*
     - 292 x 209 um

Data flows west to east, and the blocks are placed in that order:

- West strip: the four lane front ends, lane 0 at the north, each beside its pins and its
  clock pin.
- Centre: cell packer, classifier, admission, free list, register target and egress
  scheduler, with the two link macros, the two descriptor macros and the counter macro.
- East: the eight bank macros in two rows of four, the top row flush with the north core
  edge and the bottom row with the south. Each row is two facing pairs, ``MY`` on the west of
  a pair and ``R0`` on the east, so that the pins of both face one vertical channel. A bank is
  one pair. Banks 0 and 1 form the north row and banks 2 and 3 the south row, the even bank
  to the west. Each channel holds its bank's address, write data and read output registers
  and its hold cells.
- East strip: the eight tool ports, port 0 at the north, beside their pins. With three cells
  a port the ports hold about 13,600 flops, about 6,000 um2 with their muxes *(estimate)*,
  which needs a strip of about 45 um at 62%. The strip is set from the trial netlist. If it
  cannot be that wide, each port's cell store moves into the gap between the macro rows and
  only the output registers and beat selection stay at the pins.
- South edge: ``core_clk`` and ``core_rst_n`` at the west end, then the scan ports, then the
  register port at the centre.

Two rows of macros take 168 um of the 209 um height, which leaves a gap of about 41 um
*(estimate)* between them. Macros are ``R0`` or ``MY`` only, with halos, and the channels
between rows of macros get soft placement blockages.

A bank macro blocks M1 to M4, and M5 and M7 run north-south, so M6 is the only layer on which
a signal crosses a macro from west to east. That is 1,312 tracks over the macro's 84 um at
the 64 nm pitch. The western pair's read data (512 bits) crosses the eastern pair on M6 and
has a pipeline register in the eastern channel. The eastern banks' write data and address
go through the gap between the rows and up their channel instead, which keeps the M6
crossings to about 40% of the tracks. M6 straps are kept sparse above the macros, and M6 use
over each macro is recorded from the first global route.


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Source and sinks
   * - ``core_clk``
     - 677.9 ps (1.475 GHz)
     - 10 ns
     - Chip PLL, pin at the southwest corner. Every core register and all macro clock pins
   * - ``rx_clk0`` to ``rx_clk3``
     - 1279.8 ps (781.25 MHz + 100 ppm)
     - 10 ns
     - Lane CDR, pin at its lane on the west edge. That lane's write side only, about 1,100
       sinks *(estimate)*
   * - ``reg_clk``
     - 10 ns
     - 10 ns
     - Configuration clock, south edge. The register port only

The five clocks are asynchronous to each other in both modes. Setup uncertainty is 20 ps on
the core clock, 40 ps on the lane clocks and 300 ps on the register clock, hold uncertainty
is 8 ps, and 5% OCV applies to every path.

``core_clk`` enters at the southwest corner, and its farthest sinks, the east ports and banks,
are about 500 um away. A root buffer at the pin drives a buffered trunk on M6 and M7 to the
centre of the sinks, about 300 um *(estimate)*, and the tree builder builds below it with a
bounded skew. The macros' clock pins hang on the register tree, so they share its latency.
Every clock has at most 380 ps of insertion delay and 60 ps of skew over all of its sinks,
registers and macro clock pins alike, at both corners. The trunk is planned at about 180 ps
and the tree below it at about 150 ps *(estimate)*, which leaves 50 ps of the cap.

Port budgets count from the mean clock arrival at the registers, so the insertion delay is
not charged to them, but every register on a port path must lie within 30 ps of that mean.
Clock gates are ICG cells behind ``rb_clock_gate``, with their test enable on ``scan_en``.

Clock gating
~~~~~~~~~~~~

Release 1.0 clocks every core register on every cycle, except the 32 lane buffer entries.
The power check of release 1.0 (workload run, seed 1, func mode, typical corner) gives
234.4 mW, of which the standard cells take 102.2 mW: 58.9 mW in the 35,548 scan flops, 56.9 mW
of it internal and nearly all at the clock pin, and about 24 mW in the ``core_clk`` tree,
20.8 mW of it in the leaf buffers that drive the tree's 30,800 sinks. A core register that is
clocked while it holds its value therefore costs about 56.9 mW / 35,548 + 20.8 mW / 30,800 =
2.3 uW at 1.475 GHz *(estimate: typical corner, figures of the release 1.0 power check)*.
Release 1.1 puts the wide groups that idle on a large share of cycles behind
``rb_clock_gate``. The function, the pins, the limits and the outline stay as in release 1.0.

Loads per cycle on the sustained workload follow from the rates: 400 Gb/s of rows is
781.25 M rows/s, 53% of core cycles; each bank is written by a quarter of them, 13.2% of
cycles; a copy factor of two reads 1.5625 G cells/s, so each bank reads on 26.5% of cycles
and each east bus carries a cell on 53%; each port sends 100 Gb/s, 195 M cells/s, into three
slots in turn, so a slot is loaded on 4.4% of cycles. A group is gated when its enable is a
flop, or one gate from flops, and it idles on at least 40% of cycles, so that its saving is
well above the cost of its gates. The saving of a group is its width times the idle share
times 2.3 uW *(estimate)*.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 30 10 10

   * - Unit
     - Group
     - Width
     - Enable, and where it is registered
     - Loaded on
     - Saving
   * - ``rb_egress_port`` x8
     - ``slot_data[s]``, three slots
     - 3 x 512
     - ``slot_fill[s]``, a flop of the port loaded a cycle ahead from ``read_due[3]`` and
       ``fill_slot``, equal to ``read_due[4] & fill_slot[s]``
     - 4.4%
     - 26.7 mW
   * - ``rb_bank`` x4
     - ``stage_row``, ``stage_data``
     - 8 + 512
     - ``wr_valid``, the admission's ``bw_valid`` flop and a 2-bit bank decode
     - 13.2%
     - 4.1 mW
   * - ``rb_bank`` x4
     - ``channel_data``
     - 512
     - ``stage_valid``, a flop of the bank
     - 13.2%
     - 4.0 mW
   * - ``rb_bank`` x4
     - ``sample_data``
     - 512
     - ``macro_read``, a flop of the bank
     - 26.5%
     - 3.4 mW
   * - ``rb_bank`` x4
     - ``out_data``
     - 512
     - ``sample_valid``, a flop of the bank
     - 26.5%
     - 3.4 mW
   * - ``rb_slice``
     - ``east_data[m]``, two buses
     - 2 x 512
     - ``bank_out_valid[m] | bank_out_valid[m+2]``, the banks' ``out_valid`` flops and one
       gate
     - 53%
     - 1.1 mW
   * - ``rb_cell_pack``
     - ``cell_data``
     - 512
     - ``row_valid``, the aligner's ``row_valid_q`` flop
     - 53%
     - 0.5 mW
   * - ``rb_classifier``
     - ``cls_data``
     - 512
     - ``cell_valid``, a flop of the packer
     - 53%
     - 0.5 mW
   * - ``rb_admission``
     - ``bw_data``
     - 512
     - ``cls_valid``, a flop of the classifier
     - 53%
     - 0.5 mW
   * - ``rb_classifier``
     - ``class_table``, eight groups of eight entries
     - 64 x 8
     - ``rst | table_write & table_addr[5:3] == g``, the register target's flops and the core
       reset flop
     - under 0.01%
     - 1.2 mW

The groups hold 23,584 flops behind 53 gates, and the estimate of the saving is 45.4 mW, against
the 29.4 mW that the release's power goal of 205 mW asks for. The RTL has one gate for each
enable, and each register loads on its old load condition, so the load-enable multiplexers
behind the gates are removed. Six groups change their load condition: ``channel_data``,
``out_data``, ``east_data``, ``cell_data``, ``cls_data`` and ``bw_data`` loaded on every
cycle, or on every valid, in release 1.0, and now load only with their valid. Each of them is
read only with the valid that follows it (``channel_write``, ``out_valid``, ``east_valid``,
``cell_valid``, ``cls_valid``, ``bw_valid``), so nothing changes at the pins. ``cls_data``
and ``bw_data`` lose their reset for the same reason, which keeps the core reset out of their
enables. The packer's framing bits (``cell_first``, ``cell_last``, ``cell_tag``) stay
ungated, because they are 8 bits.

Groups that stay ungated, with the reason:

- ``tp_data`` (8 x 128): its load enable is ``tp_ready || !tp_valid``, and ``tp_ready`` has
  353 ps of its budget at the output register's enable (`Port budgets`_). A gate's setup at
  the slow corner is 55 to 80 ps, against about 20 ps for the flop and its multiplexer, and its
  clock arrives before the registers', so the pin's path, which release 1.0 met by 15.7 ps,
  would fail.
- The aligner's ``word_q`` (512): it is the register of the lanes' qualified crossing, and it
  stays as signed off.
- The counters' engine: 256 flops in counters of 8 to 11 bits, each with its own update
  condition, so a gate would serve about ten flops.
- The free list's bitmaps (4 x 256): a bank's bitmap changes when the find-first clears a bit
  or a cell is freed, about 26% of cycles, and both conditions are combinational at the end
  of the cycle. The saving, about 1.7 mW, is kept in reserve for a second attempt if the
  power goal is missed.
- The descriptor queues' row buffers (2 x 320) and the link engine's write queue (384): they
  are shifted or loaded on most cycles of the workload *(estimate, not measured)*.

Timing of the enables: every enable leaves a flop of the core tree, so at the slow corner it
has the period less its clock-to-output, at most one gate and the wire to its gates, the
gate's setup of 55 to 80 ps, the uncertainty, 5% derate and the time by which the gate's clock
leads the registers'. Hold at a gate is met by that lead, since the enable is launched later
than the gate is clocked. The gate's latch holds the enable through the high phase, so a change
of the enable in the cycle in which a slot is read or loaded takes effect at the next rising
edge, as the load-enable multiplexer did. The port's slot enable is loaded a cycle ahead
because its gates lie across the whole port and its release 1.0 form took two flops and a gate.

Reset: the gated data registers have no reset, and their valid flops do (``read_due``,
``slot_fill``, ``slot_full``, ``stage_valid``, ``macro_read``, ``sample_valid``,
``east_valid``, ``cell_valid``, ``cls_valid``, ``bw_valid``). A core reset in mid-cell clears
the valid flops, so no gated group is read after it until new data has been loaded.
``class_table`` resets to zero, so its gates also open with the core reset.

Scan: every gate's test enable is ``scan_en``, so in shift every flop is clocked and every
chain shifts as in release 1.0. In capture, ``scan_en`` is 0 and the gates follow their
functional enables. The shift mode holds ``scan_en`` at 1, so sign-off times every gated
register through its gate, and the flow's constraints leave ``scan_en`` free.

Tree: a gated group lies where its readers are, so it is spread over a port or a bank, mixed
with other groups. A gate with 64 flops of one slot spans 150 to 320 um there, and a tree
behind each such gate took ``core_clk`` to 305 to 380 ps with 75 ps of skew in a routed trial.
The tree builder therefore copies each gate into the sink clusters that it forms, and each
copy drives its cluster as a leaf buffer would, with the copy's clock pin a sink of the tree
above. The gate's clock then leads its registers' by only the gate's own delay. The macros'
clock pins stay on the ungated register tree (their buffers are fed only from nets reached
through buffers), as in release 1.0. The own clock report measures insertion and skew over
all sinks, gated flops and macro clock pins included, at SS and FF, against 380 ps and
60 ps.

Register polarity: synthesis keeps every register's true value, and the ASAP7 scan flop has
only an inverting output, so registers come with inverters. Synthesis that may hold a
register's complement was tried (run r14): with the register policy that pairs every
register by name, dropping the polarity rule gave the same netlist bit for bit, and with the
free policy, which may merge and drop registers, it gave 939 more inverters and 269 more cells.
The rule stays.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Derivation
     - Budget
   * - Lane input to its register at the pin
     - 1279.8 - 576 - 40
     - 663.8 ps less setup and derate
   * - Lane input hold
     - 40 - 8 - 30 (register late against the mean)
     - 2 ps before the flop's hold time, so the hold repair may add a buffer on lane inputs
   * - ``tp_ready`` to the output register's load enable
     - 677.9 - 305 - 20
     - 353 ps less setup, derate and up to 30 ps of early capture clock, for a fan-out of about
       130 flops
   * - Output register to ``tp_data``, ``tp_valid``, ``tp_last``
     - 677.9 - 270 - 20
     - 388 ps less derate and up to 30 ps of late launch clock
   * - Register port
     - 10 ns - 5 ns in and out
     - about 4.7 ns after the 300 ps uncertainty

An RVT scan flop's clock-to-output at the slow corner is about 120 ps into 5 fF *(estimate)*,
a third of the output budget. The tool-port output registers are therefore LVT or SLVT. SLVT
stays at most 32% of cells.


Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Organization
     - Accesses a cycle
   * - Cell data
     - ``fakeram7_256x256``
     - 8
     - 4 banks of 2, 512 bits by 256
     - One read or one write per bank
   * - Copy count and next cell
     - ``fakeregfile_128x64``
     - 2
     - 4 cells a row, split by address bit 0
     - 1 read and 1 write each
   * - Descriptor queues
     - ``fakeregfile_128x64``
     - 2
     - 4 queues of 32 rows, 4 descriptors a row
     - 1 read and 1 write each
   * - Counters
     - ``fakeregfile_64x64``
     - 1
     - One 64-bit counter a row
     - 1 read and 1 write

The kit's views of these macros are typical only, so every figure that depends on them is an
estimate, and they take a 10% derate. Their clock-to-output is 218 ps before derate, so each
read output is registered beside the macro, about 300 ps with derate. They need 50 ps of hold
on every input, so each macro input gets either about five hold buffers or a falling-edge
launch register beside the macro. Releases 1.0 and 1.1 took the hold buffers, since the RTL
kept rising-edge registers. Release 1.2 clocks each macro earlier in the tree, up to 10 ps
ahead of the earliest register, and pads what remains with delay cells (`Hold repair`_).


Crossings
---------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - Lane write pointer to core (four Gray buses, 4 bits each)
     - Two-flop synchronizer. Each bit under 678 ps and bits within 150 ps of each other, at
       both corners
   * - Lane buffer entries read by the core
     - Qualified by the synchronized write pointer, read mux inside the 678 ps bound
   * - Lane status to core
     - Two-flop synchronizer
   * - Register request to core, acknowledge and core-ready to ``reg_clk``
     - Two-flop synchronizers, address and data held stable and qualified by the request
   * - Reset pins
     - Two-flop reset synchronizer in each domain

Every crossing path gets ``set_max_delay -ignore_clock_latency`` of at most 678 ps and
``set_false_path -hold``. No clock group or blanket false path is used.

The Gray bus limits follow from the lane skew derivation. A bound of 678 ps, one core period,
keeps the synchronized pointer's lag at two words. A spread of 150 ps is far below the
1279.8 ps between two pointer changes, so at most one bit is in transition at any sampling
edge and the sample is either the old or the new pointer. Each bus's source register and
first synchronizer stage are placed together to keep both well inside these limits. The
project's own report gives every bus's spread and delay at both corners.


Resets
------

Each domain has its own active-low reset pin and a two-flop reset synchronizer. Every flop
uses the synchronous reset from its domain's synchronizer, because no ASAP7 scan flop has an
asynchronous reset. A domain's clock must run while its reset is low. A pin may fall and
rise at any time, and the domain's logic follows two or three cycles later. No port accepts
a transfer while the logic behind it is in reset. A lane in reset writes nothing,
``tp_valid`` is 0 while the core is in reset, and the register port takes no request in its
own reset and answers with ``reg_error`` while it sees the core in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Its own domain
     - Seen by the others
   * - ``rx_rst_n<i>``
     - The lane drops its status bit and stops writing, and zeroes its write pointer three
       lane cycles later
     - The core sees the status low before the pointer can change, drops alignment, aborts
       the open packet and ignores the lane. Once the status has been high for 8 core cycles,
       the core takes the synchronized pointer as its read pointer and hunts. No slip or
       marker error is counted for the lane
   * - ``core_rst_n``
     - Buffer, free list, queues, occupancies, ports, thresholds and the classifier table
       return to their reset values, and the counter clear starts when reset ends
     - Lanes keep writing. The register port sees core-ready low and answers with
       ``reg_error``. After reset the core takes each lane's pointer as above and hunts
   * - ``reg_rst_n``
     - An access in flight is abandoned with no ``reg_ack``. A request still high when the
       port leaves reset is taken as a new access
     - The core sees the request drop, does not acknowledge a request that has dropped, and
       lowers its acknowledge. A write already carried to the core may have taken effect, and
       a write held through the reset is carried out again (every write is idempotent)

Minimum lengths
~~~~~~~~~~~~~~~

A pin low for *N* cycles gives at least *N* - 1 cycles of internal reset, because a pin
edge that lands in the first synchronizer stage's aperture may lose one cycle. Each minimum
below is that loss plus the internal reset that the domain's sequence and handshakes need.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it must clear
     - Needed
     - Specified
   * - ``rx_rst_n<i>``
     - Status drop, pointer zeroed three lane cycles later, one more cycle to hold it (4
       internal cycles). The status low lasts 5.1 ns, far more than the 0.9 ns a core
       synchronizer needs to see it, and the core sees it at most 2.0 ns after it falls,
       against 3.8 ns before the pointer changes
     - 5 lane cycles
     - 16 lane cycles
   * - ``core_rst_n``
     - The core takes a request that is high when it leaves reset, so a request passed to it
       before the reset must be seen low first. Core-ready falls at the end of the first reset
       cycle and reaches the register port's synchronizer within 678 ps, which shows it low
       two ``reg_clk`` edges later at most (20.7 ns). The port, in its wait for the
       acknowledge, answers with ``reg_error`` and drops the request at its next edge
       (10 ns). The drop reaches the core's synchronizer within 678 ps and is seen two core
       edges later (2.0 ns). That is 32.8 ns or 49 core cycles after the first reset cycle,
       50 internal cycles
     - 51 core cycles
     - 64 core cycles
   * - ``reg_rst_n``
     - The request is dropped at the first reset edge. The core sees it (2.1 ns), lowers its
       acknowledge (0.7 ns), and the low reaches the port's synchronizer (0.7 ns), 3.4 ns in
       all, inside the second of 2 internal cycles
     - 3 ``reg_clk`` cycles
     - 4 ``reg_clk`` cycles

Each specified length covers its derived minimum. The core's 8-cycle settle before it takes
a lane pointer and the 64-cycle counter clear both run after the core leaves reset, so they
do not lengthen it. They only delay the first alignment and the first counter read. The
lane's settle works because the status rises at least one lane cycle after the pointer was
zeroed, and the core then waits 8 core cycles (5.4 ns) against the 2.0 ns that the zeroed
pointer needs to pass the synchronizer.


Scan
----

All flops except the first stages of the reset synchronizers are scan flops (``SDFH``,
inverting). There are 21 chains, each within one domain: 0 to 15 on ``core_clk``, 16 to 19 on
``rx_clk0`` to ``rx_clk3``, and 20 on ``reg_clk``. In shift mode ``scan_en`` is 1 and every
clock runs at 100 MHz from the tester. ``scan_out`` is tied low in the RTL and the scan ports
are listed as inserted.

The chains are stitched once the clock tree is built, from its leaf nets, and before any hold
repair. A leaf net is the net on a flop's clock pin, driven by a leaf buffer or by a copy of a
clock gate, and its flops form one leaf cluster. Two flops of one cluster are clocked within a
few picoseconds of each other at either corner, so a hop between them needs no hold cell. A
hop between clusters sees the tree's skew, which is up to 60 ps, and the hold uncertainty of
8 ps. Release 1.0 and 1.1 stitched the chains by location after the first global placement,
before the tree existed, and two hops in three joined flops on different leaf nets. Release
1.1 carried 15,000 hold buffers on those hops.

Each domain's chains are built in three steps:

1. The domain's clusters are ordered along a Hilbert curve through their centroids. The curve
   starts at the southwest corner, beside the scan ports.
2. The flops of each cluster follow the same curve, so the chain runs through a cluster as one
   compact patch and then moves to the next cluster.
3. The list is cut into the domain's chains, whose lengths differ by one flop at most: 16
   chains of 1,926 or 1,927 flops on ``core_clk``, 1,170 flops on each lane clock and 69 on
   ``reg_clk``. A cut may fall inside a cluster.

Only the hops from one cluster to the next cross leaf nets, which is about one hop in twenty
(1,870 of 35,551 in the trials of run r17). A chain crosses from one bank or port to the next
only at such a hop, and hold repair pads that hop like any other path. A chain never ends on a
synchronizer's first stage, since ``scan_out`` would then carry a stage that can go
metastable. The last flop that is no first stage moves to the end instead. The ``scan_in``
ports have no loads when the other ports are buffered at placement, so each gets a buffer
beside its pin at the stitch, and ``scan_out`` keeps the buffer that synthesis put in front
of its tie. The clock gates' test enable is ``scan_en``, so in shift every gated flop is
clocked, whatever its functional enable.

A chain's first and last flops are whatever flops the cut gives, anywhere in the tree's window.
The rule that every register on a port path lies within 30 ps of the mean clock arrival covers
the functional ports, whose budgets are a few hundred picoseconds. The scan ports have a quarter
of the 10 ns shift period, so the rule does not apply to them.

The stitch writes the chain list, one line for each flop with its chain and position, and the
ECO stage renames it with the final register names. The scan shift check shifts a pattern
through all 21 chains of the finished netlist and compares each chain with that list. The
order is no longer a Hilbert order over the whole domain, and it changes with every layout,
so the chip's test program takes the chain list of the release it tests (integration notes).
Spare flops are on no chain.


Hold repair
-----------

Hold repair runs at two stages: after the tree, and in the ECO stage on the extracted wires of
the routed trim. Each aims past the 8 ps hold uncertainty by a margin of 10 ps. The
global-route stage repairs setup only: pads sized there, on estimated wires and the untrimmed
tree, were mostly not needed (in run r20, 4,382 of 4,899 lay on paths with 30 ps or more of
hold slack at FF in the finished layout).

The margin covers the gap between the router's extraction, on which the ECO stage repairs,
and sign-off's own extraction of the same layout. On the two clock nets compared their
resistances agree within 2%, but their capacitances do not (6.16 against 5.09 fF on the leaf
net behind port 7's slot 2 clock gate). With the same timer, libraries and constraints,
sign-off's parasitics of run r20's layout put the latest ``core_clk`` sink 2.5 ps later at SS
and 4.0 ps later at FF and the ``reg_clk`` sinks 4.2 to 5.0 ps later, and read the worst
hold end at FF, a scan hop into that slot's data register, at +7.4 ps against +12.8 ps with
the router's parasitics; sign-off itself read +7.4 ps there.

Release 1.1 ended with 22,926 hold buffers, 8.5% of its cell area. The table gives the pins
that their chains end at (run r15, counted with ``scripts/hold_buffers.py``).

.. list-table::
   :header-rows: 1

   * - Hold buffers ending at
     - Release 1.1
     - Cause
     - Change in release 1.2
   * - A scan flop's ``SI``
     - 14,995
     - Chains stitched before the tree
     - Chains stitched from the leaf nets
   * - Macro inputs, most at the bank macros' ``wd_in``
     - 6,222
     - The macros are the latest sinks of the tree, and ask 50 ps of hold
     - Macros clocked one tree stage earlier
   * - A flop's ``D``
     - 1,597
     - Gated groups whose copies are clocked later than their launching group's
     - Recorded only, see below
   * - Other pins
     - 112
     - Short paths into logic
     - None

Macro clocking: each macro's clock pin has a ``BUFx12f`` of its own beside it. In release 1.1
that buffer was fed from the input net of the nearest leaf buffer. The pin's load takes the
buffer about 33 ps at the slow corner and 20 ps at the fast corner, against about 12 ps for a
leaf buffer and its flops, so the macros were the latest sinks of the tree: 338 to 353 ps at
the slow corner and 231 to 246 ps at the fast corner, against 296 to 353 ps over all sinks
(run r15). Their inputs, which ask 50 ps of hold, were launched by registers clocked earlier.

In release 1.2 the flow first hangs each macro's buffer as before, then moves its input up
the tree, one tree buffer at a time, as long as the macro's arrival stays no more than 10 ps
ahead of the earliest register's. Both arrivals are read at the slow corner without derates,
on the placed tree, and the arrival one level up is the macro's arrival less the delay of the
tree buffer that is passed. The 10 ps lead keeps the macros inside the 60 ps window over all
sinks, whose early end the registers set, and the routed trim of the ECO stage sizes the
macros' buffers with the leaf buffers. Setup into a macro gives up the time that the macro
gains, and its read path gains it. In the layout of run r17 the worst setup slack at SS into
a bank macro is 162.9 ps (192.0 ps in release 1.1) and into a register file 107.3 ps (87.7 ps),
and run r17 gives it for every macro.

Delay cells: the HB cells are barred in synthesis and layout with the other weak cells, and
hold repair alone may use them, at all three stages. At the fast corner ``HB4xp67`` gives 34 to
48 ps for the area of a ``BUFx4``, which gives 18 to 25 ps, so the pads that remain take fewer
cells. They are counted as hold buffers. A delay cell's delay grows with its load several
times faster than a buffer's, so the correlation of the ECO stage's hold with sign-off's is
measured on each whole run, and the ECO stage's margin is raised when the gap exceeds 3 ps.

Flop inputs: the ``D`` pins that keep hold buffers are those of gated groups fed by other gated
groups: the east bus registers ``g_east`` from the western banks' ``out_data``, and the banks'
``channel_data`` and ``out_data``. Each gate stands at its own depth in the tree, and the
tree below it has its own depth, so a capturing group can be clocked 30 to 40 ps after the
group that launches into it, within the 60 ps window. A tighter skew bound for the tree
builder was tried and gave more hold buffers, not fewer (run r17). The tree is left as it is
for these paths.

Margins: hold buffers are at most 8,000 in release 1.2, a third of release 1.1's, and the
spare cells come out of the cell area goal of 20,500 um2.


Spare cells
-----------

The layout holds spare cells for a metal-only change, so that a fix found after the base
layers are made needs new masks for the metal and via layers only. A group of 17 spare cells
stands beside each unit. Each group holds:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``NAND2x1``
     - 2
     - Two-input NAND, or AND with an inverter
   * - ``NOR2x1``
     - 2
     - Two-input NOR, or OR with an inverter
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - And-or and or-and inverted gates
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - Wider and-or and or-and inverted gates
   * - ``INVx2``
     - 2
     - Inverters, and a constant 1 from the tie
   * - ``BUFx4``
     - 1
     - Buffer
   * - ``AO22x1``
     - 1
     - Two-input multiplexer, with one of the inverters on its select. ASAP7 has no
       multiplexer cell.
   * - ``SDFHx1``
     - 2
     - Scan flops, whose scan multiplexer can also serve as a multiplexer
   * - ``HB4xp67``
     - 2
     - Delay cells, to pad the hold of a changed path, since the change can add no cell
   * - ``TIELOx1``
     - 1
     - The group's tie

There are 25 groups: one for each of the eight ports along the east edge, the four banks,
admission, the packer, the link engine, the two descriptor queues, the free list, the
classifier, the aligner, the four lanes and the register port. That is 425 cells, about
55 um2 of cell area, and their leakage is counted in the power figure. They are added in the
layout after global placement, and nothing is added to the RTL. A group is placed at the cell
of its unit nearest to the centroid of the unit's cells, and a tool port's group at the cell
nearest to the centroid of the port's pins, from which detailed placement legalizes it. Each
cell is named ``spare_<unit>_<kind><n>`` and kept from repair.

Every spare input is tied to the group's ``TIELO``, and every output is left open. The
flops' clock pins are on their unit's clock, ``rx_clk0`` to ``rx_clk3`` for the lanes,
``reg_clk`` for the register port and ``core_clk`` for the rest, before the tree is built, so
the tree builder takes them as sinks, and a changed flop needs no new clock wiring. Their
``D``, ``SI`` and ``SE`` pins are tied low, so they hold 0 in every mode. The chain stitch
leaves them out, so no chain and no scan pattern depends on them.

Equivalence: the spare flops are registers that the RTL lacks. Their outputs are open, so no
compared output or register depends on them, and both the sign-off checks and ``make equiv``
pass with them in the netlist. The equivalence of the finished netlist to the placed one pairs
them by name, since the placed netlist holds them too.

A metal-only change disconnects the spare's inputs from the tie net and connects them to the
nets of the fix, connects its output, and routes the touched nets again: incremental global
routing, each touched net's wires removed, then detailed routing. Cells and places do not
change. The integration notes give the steps.


Power grid
----------

The grid carries VDD and VSS only. M1 and M2 follow the rows, M5 and M6 straps reach the
macros' M4 pins, M7 straps join M6 to the M8 and M9 mesh, and M8 and M9 carry power alone.
Signals route on M1 to M7. The block's M9 straps are its power pins, which the chip top
feeds. Static IR drop is at most 2.5% of the supply on each rail, at the power of the
workload run with 6 mW added per ``fakeram7_256x256`` and 2 mW per register file, 58 mW for
the macros in all.


Timing plan
-----------

.. list-table::
   :header-rows: 1

   * - Path
     - Plan
   * - Admission loop
     - One cycle, shaped as under `Admission loop`_
   * - Macro read
     - Macro output to a register beside it, about 300 ps with derate
   * - Write data to banks
     - A register at admission, a stage register and the channel register beside the macro
   * - Bank to tool port
     - Bank output, channel or east register, port buffer, one cycle each
   * - Lane buffer to core row
     - At most 678 ps, read mux into a core register
   * - ``tp_ready``
     - To the output register's load enable and a skid register, 353 ps less setup and derate

Placed timing at the slow corner, with scan flops, clock gates, OCV and uncertainty in, should
reach within 5% of the period before the first full pass. Long paths are fixed in the RTL.
Every timing exception has a written reason in the constraints.


Reference model
---------------

``model/rb_model.py`` is a reference model of the whole slice at cell level, written before
the RTL is judged. It runs cycle by cycle on the core clock. The lanes run on their own
clocks in picoseconds, with their skew, ppm and pointer bus delays. It uses Python 3.11 and
its standard library only.

It models lane alignment with the pointer rule and a sampling aperture, markers and marker
errors, framing, the 64-entry classifier table, admission by the rules above, the free list
with two cells found ahead per bank, copy counts and frees, the walker with appended chains,
descriptor counts, eight ports with three slots and four beats a cell under any
``tp_ready`` pattern, the counters and the register map, and resets of the core and of each
lane. It simplifies these parts:

- The find-first, the free path, the link return, the read data path and the descriptor
  push are fixed delays (2, 3, 3, 8 and 2 cycles), and the row pipeline to admission is 3.
- Link writes land at once, and write-back queues never fill, so ``link_block`` is taken only
  by the walker.
- The descriptor macro, its tail registers and its write queue are not modelled. A
  descriptor reaches its port's head two cycles after the push.
- Register accesses land between two core cycles, without the handshake. A counter event
  reaches its counter at once, and the counter clear takes no time.
- The register port reset is not modelled.
- A lane entry counts as rewritten if the lane wrote it before the capture edge plus the
  aperture, which takes the shortest lane data path as zero.

To run the tests, install pytest and run it on the folder::

    python3 -m pip install pytest
    python3 -m pytest -v model

``python3 model/rb_model.py`` prints the figures used on this page: rates, the skew
coverage of the slip rule, the minimum reset lengths and the sustained egress rate. The
tests cover framing, admission (including a cell that arrives when the free count is 1 but
no found cell is ready), partial and whole drops, appended chains, a drain to 1,024 free
cells, one beat a cycle on a single port, back-pressure, the sustained rate, the slip rule,
and resets in traffic. Each test was seen to fail on a deliberately broken copy of the model
before it was kept.


RTL freeze
----------

Release 1.0 froze the RTL at commit a293496, the last commit that changed ``rtl/`` for it.
Trial synthesis measured the size at ``CELL_BITS`` = 512 (run r01), every testbench run
passed on it with coverage of 98.2% of lines and 97.1% of branches (run r09), and the routed
runs r05 to r10 kept the outline of 309.798 x 222.480 um (core 305.478 x 218.160 um).

The freeze is lifted for one change alone, the clock gating of release 1.1 (`Clock
gating`_). Its reason is the release 1.0 power check: 234.4 mW on the sustained workload,
of which about four fifths of the standard cells' 102.2 mW clock registers that hold their
value. The testbench, the limits, the pins and the outline stay as released. The RTL froze
again at commit ded4374, the last commit that changed ``rtl/`` for release 1.1: the whole
sign-off run r15 of commit d6013a3, which holds that RTL, passed.

A later change to ``rtl/`` needs a reason from a report, a review row or a failing test,
named in its commit message and in the run record that follows it. Release 1.2 changes the
layout flow alone, and keeps the RTL of commit ded4374.

Release 1.3 lifts the freeze for three repairs, each shown by a testbench test that fails on
the RTL of commit ded4374 and passes after the repair: a request that the host holds through
a register-port reset is answered (the ``registers`` run's held requests), a read whose
answer crosses a core reset returns the register or ``reg_error`` (the ``registers`` run's
reads across a core reset), and the row that shows a marker error is consumed, so a stray
marker cannot make the lanes align off by a few words (the ``markers`` run). The RTL froze
again at commit 0c7b2ff, which holds all three.
