Hypericum-RB design review
==========================

The plan was read case by case against the requirements. Each concrete case was worked
through the plan step by step: areas and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own hazards. Each
row below is a fault that could be shown with its failing case. The first ten rows come from
the first reading. Rows 11 to 15 come from a second reading of the fixed plan. Rows 16 to 21
come from a reading of the clock gating plan of release 1.1, by a reader new to the plan, with
the concrete cases of a slot read while its enable changes, a core reset in mid-cell, the
shift mode and the tree's balance. Rows 22 to 30 come from a reading of the release 1.2 layout
plan (scan order after the tree, macro clocking, hold repair and spare cells) by a reader new to
it, with the concrete cases of a hop from a gated group to an ungated one, a chain that crosses
from one bank to the next, shift at FF with ``scan_en`` at 1, a spare flop that the tree builder
takes as a sink and macros clocked earlier. Rows 31 to 34 come from the trial layouts of
run r17. Every fix is in the specification or the integration notes.

A run named in the last column is a run of the self-checking testbench (``workload``,
``lanes_ppm``, ``resets``, ``resets_together``, ``congestion``, ``lane_errors``,
``backpressure``, ``descriptors``, ``registers``) or a layout run. "Planned" means the run
has not been made yet, and "passes" is the result at the commit that last changed this
table. A reference model test that is named there has been run and passes,
which checks the rule but not the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run that covers it
   * - 1
     - Port 5 shows beat 4 and the tool drops ``tp_ready`` in that cycle. An output
       register loaded from a ready registered one cycle earlier loads beat 5, and beat 4 is
       lost.
     - High
     - ``tp_ready`` drives the output register's load enable directly, within 353 ps less
       setup and derate. The port's cell store holds every beat until it is taken, so it
       serves as the skid register: ``tp_ready`` also advances the beat select and frees the
       slot, and no registered copy of it is used.
     - ``backpressure``, with ``tp_ready`` dropped for one cycle at every beat position and at
       random (passes). Routed timing of the ``tp_ready`` paths: they are the worst paths of the
       block. The sign-off slack check missed them by 0.04 ps in run r09 and passes at
       +15.7 ps in run r10, after the routed repair's margin was raised. Unit test of the port.
       Model: ``test_backpressure_keeps_every_beat_in_order``.
   * - 2
     - A one-cell packet to ports 0 and 1 needs two descriptor writes in macro 0 in one
       cycle. Mask 0x0F at line rate needs 2.1 writes a cycle against one port. A lost
       descriptor leaves copy counts that never reach zero, so cells leak.
     - High
     - Four descriptors to a row, a tail register per queue that the head can read, and a
       write queue of four rows per macro. At most 0.53 row writes a cycle.
     - ``descriptors``, with bursts of one-cell packets at masks 0x0F and 0x03 and a drain
       that ends with 1,024 free cells and no descriptor lost (passes).
   * - 3
     - With three words of skew, a full check on the lane side, fed by the read pointer's
       round trip through two synchronizers (about 5.6 lane words at the 678 ps bound),
       counts slips while the data is still safe.
     - High
     - Lanes write unconditionally and nothing crosses back. The core counts a slip at a
       lead of ``SLIP_LEAD`` = 7. The synchronized pointer lags by at most two words, so 7
       is the largest safe value, and it covers 4.0 word times of skew at any phase.
     - ``lanes_ppm``, 40,000 cycles at +100 then -100 ppm with three words of skew and the
       lane clock phases swept, ending with no slip and no marker error (passes).
       ``lane_errors`` holds a lane at 4.0 word times with no slip, then drifts it 2% slow
       while aligned until a slip is counted on the leading lane (passes).
       Model: ``test_three_words_of_skew_give_no_slip``, ``test_slip_rule_is_safe``.
   * - 4
     - One long packet on port 2 with ``tp_ready`` high. With two cells a port, each slot
       turns over in 11 cycles, which gives 0.18 cells a cycle against the 0.25 of one beat a
       cycle.
     - Medium
     - Three cells a port. A slot turns over in 11 cycles, which gives 0.27 cells a cycle,
       with the request formed in the same cycle as the link return or free slot.
     - ``backpressure``, one long packet on a single port, one beat a cycle after the first
       cell (passes). Model: ``test_single_port_streams_one_beat_a_cycle``.
   * - 5
     - At 384 bits a 64-byte packet takes two cells, 1.06 cells a cycle against admission's
       one. With a write-back on every read, a link macro also needs 1.06 writes a cycle.
     - Medium
     - ``CELL_BITS`` stays 512. The read that takes a count to zero writes nothing back.
     - Trial synthesis record with the cell count at 512 (run r01). ``workload`` printing
       ``FIGURE egress_gbps`` at 798 or more (799.72). Model:
       ``test_sustained_rate_at_copy_factor_two`` (799.7 Gb/s).
   * - 6
     - Cell 0x010 with two copies. The first write-back waits, the second read frees the
       cell, it is allocated again and linked, then the stale write-back lands. Separately,
       two allocations in a row from the one bank with free cells get the same cell from a
       two-stage find-first.
     - High
     - Frees pass through the in-order write-back queue, so a cell is free only after every
       older write-back to it. Each bank keeps two cells found ahead and clears their bits
       as they are found.
     - ``descriptors``, eight-copy multicast into a full buffer under back-pressure, and
       ``congestion``, both draining to 1,024 free cells (pass). Assertions in the free list
       and link engine that no cell is handed out or freed twice, and the unit tests of
       admission and the link engine, which count free and owned cells every cycle. Three
       full banks with one free are not set up from the pins.
   * - 7
     - Lane 2's Gray pointer drops from 6 to 0 on one edge while its status crosses
       separately, so the core reads stale entries. A core reset made the lane side count a
       slip.
     - High
     - A lane reset drops the status first and zeroes the pointer three lane cycles later.
       The core ignores the pointer while the status is low and takes it after 8 cycles of
       status high. The lane side no longer depends on the core.
     - ``resets`` (each reset alone in mid-traffic, asserted in every cycle of a pointer
       crossing, then an access in the first cycle after) and ``resets_together`` (all at
       minimum length from a random start), ending with no slip (pass). Model:
       ``test_lane_reset_in_traffic``, ``test_core_reset_in_traffic``.
   * - 8
     - The tool-port outputs seem to miss 270 ps at 350 ps of clock latency.
     - Rejected in part
     - Port budgets count from the mean clock arrival at the registers, so the latency is
       not charged. What stands: port registers within 30 ps of the mean, and LVT or SLVT
       output flops, because an RVT scan flop takes about 120 ps of the 388 ps.
     - Port register arrivals against the mean at both corners, from the clock report: 8.9 ps
       worst in run r06 and 20.1 ps in run r10. The sign-off clocks check of the port registers
       passes in run r09, and its slack check of every ``tp_`` output, timed from the mean
       arrival, passes in runs r06 and r10.
   * - 9
     - The east strip at 25 um is 89% dense with two cells a port, and more with three.
     - Medium
     - The strip is set from the trial netlist, about 45 um, or the cell stores move into the
       gap between the macro rows.
     - Layout picture of the first placement, runs r02 and r03, with a 45 um strip that
       placed legally at 68% overall. A density map was not recorded.
   * - 10
     - Only M6 crosses a bank macro from west to east, and each macro row needs about 1,030
       crossings (78% of its 1,312 tracks), which also carry straps and the clock trunk.
     - Medium
     - The eastern banks' write data and address go through the gap between the rows, M6
       straps are sparse above the macros, and M6 use is recorded.
     - M6 use over each bank macro from the first global and detailed route, run r05: 40% to
       70% of the tracks (bank 2's west macro the highest), routed with no overflow and no
       router violation. A congestion map was not recorded.
   * - 11
     - Lane 1 slips in the middle of a packet. The lanes re-align and the next valid rows,
       the tail of some other packet, are joined to the open packet, which is then sent as
       one packet.
     - High
     - Every loss of alignment aborts the open packet, and valid rows are discarded until one
       has first set.
     - ``lane_errors``, a slip and a missing marker in mid-packet, checking that every packet
       sent is whole (passes). Model: ``test_alignment_loss_aborts_and_waits_for_first``,
       ``test_missing_marker_counts_and_realigns``.
   * - 12
     - A port's head reads row 5 of its queue from the descriptor macro while the full tail
       for that row still waits in the write queue, and gets the old contents.
     - High
     - The head reads a row only after it has been written to the macro, and otherwise reads
       the tail register.
     - ``descriptors``, with a short queue drained while its rows wait in the write queue
       (passes), with the row-in-queue assertion in the descriptor queue.
   * - 13
     - Packet A is dropped and the walker starts returning its cells. Packet B is dropped
       before the walker finishes and its chain replaces A's, so A's remaining cells are lost
       for good.
     - High
     - A new chain is appended to the pending one (the pending tail's next becomes the new
       head), and the walker takes link read slots from the scheduler.
     - ``congestion``, back-to-back drops ending with 1,024 free cells (passes), and the link
       engine's unit test with chains appended while the walker runs. Model:
       ``test_dropped_chains_are_appended``, ``test_drop_mid_packet_returns_all_cells``.
   * - 14
     - The buffer is full and one cell is freed. One cycle later the free count says 1, but
       the find-first has not offered the cell yet, and a first cell is admitted with no
       address to take.
     - High
     - Admission judges a full buffer by "no found cell ready", for first and later cells.
     - The admission unit test, with 24 arrivals at offsets of -2 to +19 cycles around a free
       in a full buffer (passes). ``congestion`` fills and drains the buffer (passes).
       Model: ``test_free_then_arrive_is_refused``.
   * - 15
     - Trial synthesis gives a count nearest the requirements' estimate at 384 bits, and the
       sizing rule selects 384, which cannot carry back-to-back 64-byte packets (1.06 cell
       writes a cycle against one).
     - Medium
     - ``CELL_BITS`` stays 512. The sizing rule does not pick a width on instance count
       alone.
     - Trial synthesis record, run r01 (114,849 cells at 512 bits).
   * - 16
     - The tree with 352 gates of 64 flops each. A gate's 64 flops of one slot lie over 150 to
       320 um of the port, mixed with the other slots, and ``ICGx1_ASAP7_75t_R`` cannot drive
       them, so the builder puts a tree of buffers behind every gate. In the routed trial
       ``core_clk`` took 305 to 380 ps with 75 ps of skew at SS, against 380 ps and 60 ps.
     - High
     - One gate for each enable in the RTL, and the tree builder copies each gate into the sink
       clusters that it forms, so that each copy drives one cluster as a leaf buffer would.
     - The own clock report on the routed layout at SS and FF, over gated and ungated flops and
       macro clock pins, and the sign-off ``clocks`` and ``electrical`` groups (runs r14 and
       r15).
   * - 17
     - The enable of a port slot, ``read_due[4] & fill_slot[s]``, to gates that the builder
       clocks 163 to 190 ps before the slot's flops, with a gate setup of 55 to 80 ps at SS.
       After the tree it was the worst setup endpoint, at -213 ps.
     - Medium
     - The slot enable is a flop, loaded a cycle ahead from ``read_due[3]`` and ``fill_slot``.
       Every other enable is a flop or one gate from flops, the resets of ``cls_data`` and
       ``bw_data`` leave their enables, and a gate's copies lead their flops by the gate's own
       delay.
     - The port's ``a_slot_fill`` assertion in every testbench run; setup at SS after the
       tree, after routing and at sign-off (runs r14 and r15).
   * - 18
     - A write of ``CLASS_TABLE[5]``. With one enable, ``table_write | rst``, for the whole
       table and the entry select removed as redundant, tags 0 to 7 would all take the value.
     - Medium
     - Each group of eight entries has the enable ``rst | table_write & table_addr[5:3] ==
       g``, and the entry select stays inside the group.
     - The admission unit test, which checks every group's gated clock against its own
       enable, and seen to fail with one enable for all groups; the ``registers`` run.
   * - 19
     - ``channel_data`` in the cycle after a read. Six groups that loaded on every cycle in
       release 1.0 now hold their last valid value, so a check that compares them with release
       1.0 cycle by cycle would differ.
     - Low
     - The specification names the six groups and the valid that qualifies each reader.
       Nothing changes at the pins.
     - Every testbench run (passes), and the unit tests of the bank, packer, classifier and
       admission, whose data checks read only under valid.
   * - 20
     - The saving per flop divided the leaf buffers' power over every flop, lane and register
       flops included, and left out the tree cells that gating adds.
     - Low
     - The figure is 2.3 uW, with the leaf power over the core tree's 30,800 sinks. The power
       check of release 1.1 replaces the estimate.
     - The power check on the workload run (runs r14 and r15).
   * - 21
     - ``cell_data``, ``cls_data`` and ``bw_data``, loaded on 53% of cycles, are gated while
       the rule says "a minority of cycles", and the east bus registers (1,024 flops, 53%)
       are in neither list.
     - Low
     - One rule: a group is gated when its enable is a flop or one gate from flops and it
       idles on at least 40% of cycles. ``east_data`` is gated under it.
     - The power check, per unit (run r14), and per cell class (run r15).
   * - 22
     - A test program that takes the chain order of release 1.1 to release 1.2. The chains now
       follow the tree's leaf clusters, so every unload compare fails after a chain's first hop
       between clusters, and the hand-off views held no chain list.
     - Medium
     - The hand-off views hold ``rb_slice_scan_chains.txt``, the renamed chain list that the scan
       shift check compares with the finished netlist, and the integration notes say that each
       release has its own order.
     - ``make handoff`` fails if the chain list is missing or empty, and ``make scan-sim``
       compares it with the finished netlist (run r18).
   * - 23
     - A fix in bank 1 that needs one new register from a spare flop. The flop has no reset and
       an inverting output, its ``SE`` and ``SI`` stay tied, repair steps would add cells, a path
       between clock domains needs a crossing constraint, and the proof must pair the flop with
       the new RTL register.
     - Medium
     - The integration notes give the seven steps of a metal-only change, each of these among
       them.
     - Not run: no metal-only change has been made on this block.
   * - 24
     - A spare flop whose capturing register lies at the late end of the tree's window. Hold at
       FF misses by about 44 ps, and the group's buffer and inverters give about 39 ps, none of
       them free if the fix uses them.
     - Medium
     - Each group also holds two ``HB4xp67`` delay cells, about 40 to 50 ps each at FF, for
       5 um2 over the 25 groups.
     - ``make layout-stats`` counts 425 spare cells (run r18). The trial change of row 23 is not
       run.
   * - 25
     - Setup into the five register files, which the centre logic writes through multiplexers,
       after their clocks move earlier. The plan argued only from the bank macros' channel
       registers.
     - Medium
     - Run r17 gives the setup slack at SS into every macro, register files included, against
       release 1.1.
     - Sign-off slack check (run r18) and the table of run r17.
   * - 26
     - The release 1.1 clock table gave 30,837 ``core_clk`` registers, 13 more than the chained
       flops and the unscanned reset stage, with a late end equal to the macros'. It counted the
       macros' clock pins, so the register window could not be read from it.
     - Low
     - The integration notes' clock table names its sinks, 30,864 registers (40 spare flops
       and one unscanned reset stage among them) and 18 macro clock pins, and the own clock
       report counts them apart. No window over the registers alone is reported.
     - The own clock report and the hand-off figures of run r18.
   * - 27
     - A chain cut that makes a flop at the late end of the tree the first or last register of a
       scan port path, outside the 30 ps rule for port registers.
     - Low
     - The rule covers the functional ports, whose budgets are a few hundred picoseconds. The
       scan ports have a quarter of the 10 ns shift period, and the specification says so.
     - Sign-off clocks and slack checks in the shift mode (run r18).
   * - 28
     - A hop between two SLVT output registers of a tool port. Their clock-to-output at FF is
       23 to 28 ps, so with the 8 ps uncertainty such a hop can fall under the 10 ps margin after
       the tree and get a pad, which the plan did not count.
     - Low
     - None. These pads are hold buffers like any other, and run r17 gives their count.
     - The hold buffer count of runs r17 and r18.
   * - 29
     - The ECO stage's 5 ps hold margin was set from buffer pads, while delay cells change their
       delay with load several times faster, and the ECO stage's repair still had them barred.
     - Low
     - The delay cells are freed for the ECO stage's hold repair too. The gap between the ECO
       stage's hold and sign-off's is measured on the first whole run, and the margin is raised
       if it exceeds 3 ps.
     - Run r18: +9.9 ps at FF in the ECO stage against +9.4 ps in sign-off, a gap of 0.5 ps, so
       the margin stays.
   * - 30
     - The 50 spare flops are registers that the RTL lacks. The plan did not say how the
       equivalence checks treat them.
     - Low
     - Their outputs are open, so no compared point depends on them, and the specification says
       how each check treats them.
     - Sign-off equiv, rtl, structure and crossings checks on a trial layout with spare cells
       (run r17), ``make equiv`` and the whole run r18.
   * - 31
     - Macros hung a fixed number of tree levels above their nearest leaf. In one trial a macro
       was fed from a net of a small trunk buffer, which delayed every register below it, and
       another became the earliest sink. The core clock's skew at SS reached 68.2 ps after the
       trim.
     - High
     - Each macro's buffer takes the earliest nearby tree net, other than a net of a small
       trunk buffer, that keeps it no more than 10 ps ahead of the earliest register. The routed
       trim sizes any tree cell whose sinks all lie in one tail, not only leaf drivers.
     - The flow's trim report and the own clock report at SS and FF (runs r17 and r18).
   * - 32
     - A spare flop of bank 1 among gated groups got a leaf of its own and became the latest
       sink at 347.4 ps.
     - Low
     - None beyond the routed trim, which takes spare flops as sinks like any register.
     - The own clock report over all sinks (run r18).
   * - 33
     - The tool ports' spare groups, placed at the centroid of each port's cells, stood 100 to
       160 um from the port's pins, too far to mend a ``tp_ready`` path.
     - Medium
     - A port's group stands at the port's cell nearest to the centroid of the port's pins.
     - The spare cell list of the hand-off views (run r18).
   * - 34
     - The hops from ``scan_in`` to a chain's first flop and from its last flop to ``scan_out``
       run up to about 400 um, and the flow times them at the core clock's period, since its
       constraints leave ``scan_en`` free. ``scan_out[10]`` started the repair after the tree at
       -223.8 ps.
     - Low
     - None. The flow's repair closes these paths, and sign-off times them in the shift mode at
       10 ns.
     - Setup after the tree and at sign-off (runs r17 and r18).
