Hypericum-RB integration notes
==============================

The chip top places sixteen ``rb_slice`` blocks, one per 400G tap feed. Each is one hardened
level with its own power grid and clock trees. These notes list what the block hands off and
what the top must provide. Signal behaviour is in the Hypericum-RB interface document, and
the figures behind the budgets are in the Hypericum-RB specification.

Pins
----

Signal pins sit on the west, east and south edges, on M4 on the west and east edges and on M5
on the south edge. Each lane's or port's upper half of the bus comes first, then its clock or
control pins, then its lower half. The north edge has no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
   * - West, north to south
     - For lane 0 at the north to lane 3 at the south: ``rx_data<i>[127:64]``, ``rx_clk<i>``,
       ``rx_rst_n<i>``, ``rx_marker<i>``, ``rx_data<i>[63:0]``
   * - East, north to south
     - For port 0 at the north to port 7 at the south: ``tp_data<p>[127:64]``,
       ``tp_valid<p>``, ``tp_last<p>``, ``tp_ready<p>``, ``tp_data<p>[63:0]``
   * - South, west to east
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in[0:20]``, ``scan_out[0:20]``,
       ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr[11:0]``,
       ``reg_wdata[31:0]``, ``reg_ack``, ``reg_error``, ``reg_rdata[31:0]``
   * - M9 straps
     - VDD and VSS, running north to south over the whole core

Every input is timed as driven by ``BUFx4_ASAP7_75t_R`` and every output into 5 fF. Keep
the top's drivers and loads at or inside these.

The clocks enter at these points of the finished layout (run r20; the same in releases 1.0 to
1.2), in um from the die's southwest corner:

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Edge and layer
     - Position (x, y)
   * - ``core_clk``
     - South, M5
     - (4.140, 0)
   * - ``reg_clk``
     - South, M5
     - (115.548, 0)
   * - ``rx_clk0`` to ``rx_clk3``
     - West, M4
     - (0, 193.452), (0, 138.924), (0, 84.396), (0, 29.868)

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Notes
   * - ``core_clk``
     - 677.9 ps
     - 10 ns
     - From the chip spine at the southwest corner
   * - ``rx_clk0`` to ``rx_clk3``
     - 781.25 MHz within 100 ppm
     - 10 ns
     - From each lane's CDR. The four lanes of one slice come from one transmitter, so
       they share one frequency
   * - ``reg_clk``
     - 10 ns
     - 10 ns
     - Configuration clock

The clocks are asynchronous to each other. Inside the block each clock has at most 380 ps
of insertion delay and 60 ps of skew. The finished layout of release 1.3 (run r20) gives these
insertion delays from the clock pin to the clock pins of its sinks, without derates. The clock
gates are left out. The sinks of ``core_clk`` are its 30,861 registers, of which 40 are spare
flops and one is a reset synchronizer's first stage, and the 18 clock pins of the 13 macros,
which release 1.2 clocks up to 10 ps ahead of the earliest register (the specification's Hold
repair section). Release 1.1's table counted the macros among the registers.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - ``core_clk``
     - 30,861 registers, 18 macro pins
     - 303.9 / 329.5 / 354.2
     - 201.1 / 220.1 / 243.1
   * - ``rx_clk0``
     - 1,173
     - 91.3 / 98.7 / 105.4
     - 55.5 / 60.9 / 64.8
   * - ``rx_clk1``
     - 1,173
     - 127.5 / 135.2 / 142.2
     - 76.9 / 83.8 / 89.3
   * - ``rx_clk2``
     - 1,173
     - 86.2 / 92.6 / 99.4
     - 54.1 / 58.4 / 62.7
   * - ``rx_clk3``
     - 1,173
     - 96.4 / 103.0 / 110.6
     - 59.6 / 64.5 / 70.3
   * - ``reg_clk``
     - 69
     - 124.6 / 128.2 / 132.3
     - 87.2 / 89.6 / 92.2

The lane and register clocks count their two spare flops each.

Port budgets count from the mean clock arrival at the block's registers. Balance the top's
clock to each block pin against the mean insertion delay, so that the block's port registers
and the top's registers that face them share one mean arrival. ``make handoff`` writes these
figures afresh into ``rb_slice_figures.txt``.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Interface
     - What the top must meet
   * - Lane ``i`` inputs
     - Data and marker change between 40 ps and 576 ps after the rising edge of
       ``rx_clk<i>``. At most three words of lane-to-lane skew at any phase (the block
       covers up to 4.0 word times, phase included)
   * - Tool-port outputs
     - The block's outputs are valid 677.9 - 270 ps after the ``core_clk`` edge. The top's
       path from the pin to its capture register gets the other 270 ps less uncertainty
   * - ``tp_ready<p>``
     - Valid within 305 ps of the ``core_clk`` edge
   * - Register port
     - 5 ns in and out, to ``reg_clk``
   * - Every crossing into the block
     - None. All crossings are inside the block

The stand-alone constraints resolve each budget's reference to the arrival, with 5% derates,
at one register of the clock near its mean arrival. Budget the top's side of each interface
against this latency at the block's clock pin:

.. list-table::
   :header-rows: 1

   * - Port group
     - Clock
     - SS early / late (ps)
     - FF early / late (ps)
   * - Lane 0 inputs
     - ``rx_clk0``
     - 89.4 / 108.0
     - 56.4 / 66.8
   * - Lane 1 inputs
     - ``rx_clk1``
     - 124.5 / 147.0
     - 76.8 / 89.9
   * - Lane 2 inputs
     - ``rx_clk2``
     - 85.3 / 104.1
     - 54.1 / 65.0
   * - Lane 3 inputs
     - ``rx_clk3``
     - 93.7 / 111.6
     - 58.1 / 69.1
   * - Tool-port outputs, ``tp_ready``, scan ports of chains 0 to 15
     - ``core_clk``
     - 306.4 / 357.6
     - 209.5 / 241.1
   * - Register port inputs and outputs, scan port of chain 20
     - ``reg_clk``
     - 118.6 / 137.9
     - 83.2 / 96.3

An input budget adds the late arrival to its ``-max`` delay and the early arrival to its
``-min`` delay. An output budget subtracts the early arrival from ``-max`` and the late one
from ``-min``. The scan ports of chains 16 to 19 take their lane's figures.

Resets
------

Each reset pin may fall and rise at any time and in any order against the others. The top
must keep a domain's clock running while its reset is low, and hold each reset low for at
least its minimum length.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles
   * - ``rx_rst_n<i>``
     - 16 cycles of ``rx_clk<i>``
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles

After ``core_rst_n`` rises, the counter clear takes 64 ``core_clk`` cycles and the first
packet waits for a marker on every lane. Register accesses made while the core is in reset
complete with ``reg_error``, and at the reset's edges they follow the interface's Register
port figures: one that starts up to 2.4 ``reg_clk`` cycles after ``core_rst_n`` rises may
complete with ``reg_error``, while the core's ready status crosses into the register clock,
and one raised less than 3 cycles after the host sampled the previous ``reg_ack`` may
complete as usual.

Scan
----

The block has 21 scan chains, each within one clock domain: chains 0 to 15 on ``core_clk``,
16 to 19 on ``rx_clk0`` to ``rx_clk3`` and 20 on ``reg_clk``. Chain ``n`` runs from
``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 15 hold 1,926 or 1,927 registers, chains 16 to
19 hold 1,170 and chain 20 holds 66. The test enable of every clock gate is ``scan_en``, so
every register is clocked while shifting. Hook them up as follows:

- Tie ``scan_en`` low in functional mode. In shift mode hold it high for the whole load and
  unload, with every clock at 100 MHz from the tester.
- Drive each ``scan_in[n]`` and sample each ``scan_out[n]`` on the rising edge of the chain's
  own clock. The budgets give each scan port a quarter of its clock's period.
- Hold every reset pin high while shifting, as ``make scan-sim`` does when it shifts a pattern
  through every chain of the finished netlist. Shift with a reset pin low was not simulated.
- Take the order of the registers in each chain from ``rb_slice_scan_chains.txt`` of the
  release that you test. Each line gives the chain, the position from ``scan_in`` (0 is the
  first register) and the register's instance name in ``rb_slice.v``. Every scan flop has only
  an inverting output, so a bit held at position ``k`` reaches ``scan_out`` inverted once for
  each register from ``k`` to the end of the chain.

From release 1.2 the chains are stitched after the clock tree, register by register within
each leaf of the tree, so the order follows the tree and changes with every layout. Release
1.1's chain list does not fit the layout of release 1.2.

Spare cells
-----------

The layout holds 425 spare cells in 25 groups, one beside each unit and, for a tool port,
beside its pins, for a metal-only change. ``rb_slice_spare_cells.txt`` lists each with its
cell and its place in um. A group holds two ``NAND2x1``, two ``NOR2x1``, an ``AOI21x1``, an
``OAI21x1``, an ``AOI22x1``, an ``OAI22x1``, two ``INVx2``, a ``BUFx4``, an ``AO22x1`` (a
multiplexer with one of the inverters on its select), two ``SDFHx1``, two ``HB4xp67`` delay
cells and the ``TIELOx1`` that ties every spare input. Outputs are open. The spare flops are
clocked by their unit's clock and are sinks of the tree, with ``D``, ``SI`` and ``SE`` tied
low, and they are on no scan chain. A spare inverter whose input stays on the tie gives a
constant 1.

A metal-only change keeps every cell and its place, so that the base layers stay as released.
Make it as follows:

1. Patch the RTL, and map the change onto the spare cells of the nearest group. The spare
   flop has no reset and only an inverting output, so fold a synchronous reset into ``D``
   with a spare gate, and the inversion into the logic that reads it or into a spare
   inverter. A fix that crosses clock domains also needs its crossing scheme and a bounded
   delay in the constraints, with a written reason, like the existing crossings.
2. In the finished database, lift the spares' dont-touch mark, disconnect the used inputs from
   the group's tie net ``spare_<unit>_lo``, connect them and the outputs to the nets of the
   fix, and set the mark again.
3. Leave ``SE`` and ``SI`` of a used spare flop on the tie. The new register is then on no
   chain, so the chain list and the patterns stay valid, and the test program must treat it as
   an unscanned register.
4. Route only the touched nets again: incremental global routing, each touched net's wires
   removed, then detailed routing.
5. Time both modes at SS and FF on extracted wires with no repair step, since repair adds
   cells. Pad a hold miss with the group's delay cells and buffer, which give about 60 ps at
   FF together.
6. Prove the changed netlist equal to the patched RTL. In the proof's copy of the netlist,
   give each used spare flop the name of the register that the patch adds, as ``make equiv``
   does for the array registers.
7. Sign the result off with a frozen-layout table that keeps the placement and the base layers
   and lets only the spare cells' connections change.

No metal-only change has been made on this block, so these steps have not been run.

What the top provides
---------------------

- ``core_clk`` at its south pin near the southwest corner, with the top's tree balanced to the
  block's mean insertion delay, and the lane and register clocks at their pins.
- Power on the block's M9 straps. These are 1.6 um wide, at a 10.8 um pitch for each net,
  with VDD and VSS alternating, and run north to south over the core. Join every strap: the
  block's static drop was measured with each strap fed.
- The drop budget. The specification allows 2.5% of the supply on each rail. The block's own
  drop from its M9 pins to its cells is 1.93% on VDD and 1.36% on VSS in the sign-off ir check
  of run r20, so the top's grid and bumps may add at most 0.57% on VDD and 1.14% on VSS at
  the block's straps. The macros' power is an estimate from the specification (6 mW per
  256x256 macro and 2 mW per smaller macro), since they have no power view.
- No top-level signal routing over the block on M1 to M7, and no top power straps on M8 and
  M9 other than those that join the block's. The block routes signals on M1 to M7 and uses M8
  and M9 for its supply mesh. The LEF blocks M1 to M9 over the whole outline, with the M9
  straps as the only pins there.
- No keep-out around the block beyond the pins' own access. The pins sit on the die edge, so
  leave the top's routing room to reach them on M4 (west and east) and M5 (south).
- Each lane's PHY marks the lane every 4,096 words, on all four lanes of a slice at the same
  word.

Release 1.3 against release 1.2
-------------------------------

Release 1.3 repairs the register port and the lane alignment, hands off the constraints one
file per mode and corner, and is laid out anew from synthesis. For the chip top:

- Register port: a request that you hold through a register-port reset is answered once the
  port has left reset, and a write held that way is carried out again (every write of the
  register map is idempotent). A read whose answer crosses a core reset returns the register,
  or ``reg_error`` with ``reg_rdata`` 0. An access whose ``reg_req`` rises less than 1.1
  ``reg_clk`` cycles after ``core_rst_n`` rises completes with ``reg_error`` (unless it rises
  less than 3 cycles after you sampled the previous ``reg_ack``), and one that rises
  1.1 to 2.4 cycles after it may, so wait 2.4 cycles after releasing ``core_rst_n`` or repeat
  an access that ends in ``reg_error``. The port takes no request before the seventh rising
  edge of ``reg_clk`` after ``reg_rst_n`` rises.
- Tool ports (a correction of the interface page; release 1.2 behaves the same): with
  ``tp_ready`` held at 1, ``tp_valid`` can fall for several cycles between two cells of a
  packet while other ports read from the same link memory, so a tool that needs a packet
  unbroken must buffer it.
- Lanes: the row that shows a marker error is consumed, so the lanes align on the next marker
  row after it. A stray marker costs one marker error and the rows up to the next marker row.
- Constraints: take ``rb_slice_func_slow.sdc`` and ``rb_slice_shift_slow.sdc`` at SS and the
  ``_fast`` files at FF, for setup and hold alike. Release 1.2's two files resolved every
  ``-min`` budget with the FF arrival, which at SS made the hold budgets of the tool-port and
  register outputs 120.5 and 51.0 ps too loose and those of ``tp_ready``, the register inputs
  and the lane inputs 32 to 103 ps too hard. Replace them.
- Clocks: ``core_clk`` reaches its sinks at 329.5 ps on average at SS (321.1 ps in release
  1.2) and 220.1 ps at FF (214.3 ps), within 50.3 ps at SS. ``rx_clk1`` now reaches its
  registers 32 to 43 ps later than the other lane clocks on average (table above). Take the constraints
  and timing models of release 1.3, whose reference latencies changed with the new trees.
- Scan: the same 21 chains on the same pins. Chain 20 on ``reg_clk`` now holds 66 registers
  (69 in release 1.2), and every chain has a new order. Take this release's
  ``rb_slice_scan_chains.txt``.
- Spare cells: 425 spare cells in the same 25 groups, at new places
  (``rb_slice_spare_cells.txt``).
- Power: 185.7 mW on the sustained workload against 184.4 mW (sign-off power check, run r20).
  The block's own drop is 1.93% on VDD and 1.36% on VSS (1.93% and 1.35% in release 1.2).
- Unchanged: pins and their places, the LEF outline and blockages, the M9 straps, the budgets,
  the resets and their lengths, and the register map.

Release 1.2 against release 1.1
-------------------------------

Release 1.2 keeps the RTL, the function, the pins and their places, the LEF's outline and
blockages, the supply straps, the budgets and the register map of release 1.1, and changes the
layout. For the chip top:

- Scan: the same 21 chains on the same pins with the same lengths, in a new order, since the
  chains are stitched after the clock tree, leaf by leaf. Take the patterns' chain order from
  this release's ``rb_slice_scan_chains.txt``. Each ``scan_in`` pin now drives a buffer beside
  it, as every other input does.
- Clocks: ``core_clk`` reaches its sinks at 321.1 ps on average at SS (320.4 ps in release 1.1)
  and 214.3 ps at FF (216.4 ps), within 52.7 ps at SS. The macros are clocked earlier within
  that window. The lane and register clocks moved by up to 9 ps. Take the stand-alone
  constraints and timing models of release 1.2, whose reference latencies changed by up to
  11 ps.
- Spare cells: 425 spare cells in 25 groups, listed in ``rb_slice_spare_cells.txt``, for a
  metal-only change (Spare cells above).
- Power: 184.4 mW on the sustained workload against 185.4 mW (sign-off power check, run r18).
  The block's own drop is 1.93% on VDD and 1.35% on VSS, as in release 1.1.
- Unchanged: pins and their places, the LEF outline, the M9 straps, the resets and their
  lengths, and the register map.

Release 1.1 against release 1.0
-------------------------------

Release 1.1 adds clock gates inside the block and keeps the function, the pins, the LEF's
outline and blockages, the supply straps and the budgets of release 1.0. For the chip top:

- Clocks: ``core_clk`` now passes 53 clock gates and their copies in the tree, and reaches its
  registers later: 320.4 ps on average at SS (266.9 ps in release 1.0) and 216.4 ps at FF
  (182.6 ps). Balance the top's ``core_clk`` to the new mean. The lane and register clocks
  moved by up to 54 ps (``rx_clk3``, now earlier) with their own trees.
- Budgets: each port group's reference latency changed with the trees (table above), so take
  the stand-alone constraints and timing models of release 1.1, not those of release 1.0.
- Power: 185.4 mW on the sustained workload against 234.4 mW (sign-off power check, run r15),
  so the block's share of the top's power and drop budget falls. The block's own drop is
  1.93% on VDD and 1.35% on VSS, against 1.93% and 1.39%.
- Scan: the same 21 chains on the same pins, each two registers longer on ``core_clk``
  (1,926 or 1,927); the gates pass every clock edge while ``scan_en`` is high.
- Unchanged: pins and their places, the LEF outline, the M9 straps, the resets and their
  lengths, and the register map.

Gray bus report
---------------

Each lane's 4-bit Gray write pointer (``u_lane<i>.gray_q``) crosses into the core through a
two-flop synchronizer whose first stage is ``u_align.g_lane[<i>].u_gray_sync.sync_q1``. You
get the report of these 16 bits with ``make gray-report``, which writes
``build/flow/gray_report.txt`` from the routed database and its extracted parasitics. The
slow corner (SS) and the fast corner (FF) read the same parasitics, because the platform has
one set of extraction rules.

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
     - Limit
   * - Delay
     - Data path from the lane register's clock pin to the first stage's D pin, with the late
       derate, as the crossing's max-delay constraint times it
     - 678 ps for every bit
   * - Arrival
     - Lane clock latency at the register plus the delay
     -
   * - Spread
     - Latest minus earliest arrival over the four bits of one bus
     - 150 ps for every bus

The core clock's latency does not enter the spread, since the two clocks are asynchronous.
The target fails on a miss, and when a bit or a corner cannot be timed. The finished layout
(run r20) gives, as delivered in ``rb_slice_gray_report.txt``:

.. list-table::
   :header-rows: 1

   * - Lane
     - Worst delay, SS / FF (ps)
     - Spread, SS / FF (ps)
   * - 0
     - 194.8 / 92.2
     - 23.7 / 11.0
   * - 1
     - 193.3 / 91.0
     - 21.6 / 9.9
   * - 2
     - 194.8 / 92.0
     - 23.8 / 11.3
   * - 3
     - 220.4 / 100.9
     - 53.8 / 22.1

Hand-off views
--------------

You build every view of the block with ``make handoff``. It takes the finished database of the
flow, merges the GDS, writes the LEF, both timing models and both modes' constraints for each
corner, makes the Gray bus report afresh, copies the netlist and parasitics, and runs three
checks that compare the views with the block. Everything lands in ``build/flow/handoff/``. The target fails if a
check fails or cannot run, or if any view is missing or empty, and it ends with a list of the
files and their sizes. The figures in these notes come from the views of run r20; the release
run r21 of release 1.3 (commit 3e18086) wrote the same views byte for byte.

.. list-table::
   :header-rows: 1

   * - File
     - What it is
     - How it is made
     - Corner
   * - ``rb_slice.gds``
     - Layout of the block. The SRAM and register file macros are empty cells of the same name
     - GDS merge of the finished DEF with the cell layouts (``make gds``)
     -
   * - ``rb_slice.lef``
     - Outline, signal pins on M4 and M5 at the edges, VDD and VSS on the M9 straps, and M1 to
       M9 blocked over the whole outline
     - Abstract written by the router from the finished database
     -
   * - ``rb_slice_slow.lib``
     - Timing model of the functional mode, one cell ``rb_slice`` in library ``rb_slice_slow``
     - Timing model written by the router from the finished database, its SPEF and the
       functional constraints without the input driving cell
     - SS cells, typical macros
   * - ``rb_slice_fast.lib``
     - The same in library ``rb_slice_fast``
     - As for the slow model, in a session of its own
     - FF cells, typical macros
   * - ``rb_slice.v``
     - Netlist of the finished design, scan chains stitched
     - Written by the router with the database
     -
   * - ``rb_slice.spef``
     - Parasitics of the whole block
     - One extraction with the platform's rules
     - Both, since the platform has one set of rules
   * - ``rb_slice_func_slow.sdc``, ``rb_slice_shift_slow.sdc``
     - Stand-alone constraints of the functional and the scan shift mode for timing at SS,
       setup and hold
     - Written by the timer from the finished database (see below)
     - SS
   * - ``rb_slice_func_fast.sdc``, ``rb_slice_shift_fast.sdc``
     - The same for timing at FF, setup and hold
     - As for the SS files, with the FF arrivals
     - FF
   * - ``rb_slice_gray_report.txt``
     - Gray bus report
     - ``make gray-report``
     -
   * - ``rb_slice_figures.txt``
     - Insertion delays, budget latencies and pin order
     - The abstract check
     - Both
   * - ``rb_slice_scan_chains.txt``
     - Chain, position and register name of every scan flop
     - The chain list of the finished netlist, which ``make scan-sim`` compares with it
     -
   * - ``rb_slice_spare_cells.txt``
     - Name, cell and place in um of every spare cell
     - Read from the finished DEF
     -

Constraints
~~~~~~~~~~~

Each mode has one file per corner, and each file stands alone. It sources nothing, and every
clock, uncertainty, derate, case analysis, exception and port budget is written out with its
value. Use the ``_slow`` file when you time the top at SS and the ``_fast`` file at FF, for
setup and hold alike. The project's constraints count each budget from the clock's arrival at
the block's registers. The hand-off files give that arrival as a number instead, read from the
finished, extracted design at one register near the clock's mean arrival, at the file's own
corner in a session with only that corner loaded: the late arrival for an input's ``-max`` and
an output's ``-min`` delay, the early arrival for an input's ``-min`` and an output's ``-max``
delay. The file's header names the database, the SPEF and each reference register with its
arrivals.

After writing, ``make handoff`` reads each file back into a fresh session at its corner and
compares the worst setup and hold slack of every port group and clock with the project's own
constraints at that corner. It fails past 1 ps. A number cannot carry the clock reconvergence credit that
the timer gives between a reference register and a launching register, so the outputs read 8
to 18 ps more pessimistic with the hand-off file when that credit is on. The check compares
with the credit off, where the two agree to 0.01 ps.

Timing models
~~~~~~~~~~~~~

Each timing model is written in a session that has only its own corner's cell libraries loaded.
With both corners loaded, the fast model would take the slow clock-to-output and hide hold
misses at the top. The models are written without the input driving cell, since a driver on the
clock pins would be counted into every arc. The arcs therefore start at the block's pins, and
your own drivers are timed at the top.

The setup and hold tables hold the block's derates (5% on cells and wires, 10% on the macros).
The clock-to-output tables do not. Derate the ``rb_slice`` cell's delays as you derate any
cell (5% early and late), which leaves the setup and hold tables untouched, since a derate
does not apply to a timing check. Clock-to-output arcs and the input checks count from the
clock pin, so they include the block's insertion delay.

The models hold ``scan_en`` at 0 and describe the functional mode only. For the shift mode, time
the block flat from ``rb_slice.v``, ``rb_slice.spef`` and ``rb_slice_shift_slow.sdc`` or
``rb_slice_shift_fast.sdc``. The reset pins
(``core_rst_n``, ``rx_rst_n<i>`` and ``reg_rst_n``) carry a setup arc to their own clock in the
models. Inside the block they are bounded by a maximum delay that ignores clock latency, which a
model cannot hold. Time them at the top as asynchronous inputs, as the Resets section requires.

``make handoff`` compares each model with the block. At each corner it times the block (finished
netlist, SPEF, functional constraints, without clock reconvergence credit, which the model
cannot hold) and a one-instance top of the model under the same port constraints and the
cells' 5% derates, and compares the worst setup and hold slack of each port group. The model
may read up to 10 ps worse or 2 ps better than the block:

- Worse, because the top's driver charges the model pin's whole capacitance, where the
  extracted port net shields part of it. On the longest lane 3 input net (21.8 fF) the driver
  takes 39.2 ps into the pin against 31.7 ps into the net at SS, 7.9 ps more with the late
  derate, and the slower slew moves the setup arc by about 1 ps more.
- Better only by the error of interpolating the tables and the drive of the clock pins, each
  under 1 ps.

Run r20's models gave, as model minus block (ps). Run r12 (release 1.0) read lane 3's inputs
8.2 ps worse at SS, for the cause above. In runs r15 and r18 every group agreed within 0.7 ps,
and in run r20 within 0.91 ps.

.. list-table::
   :header-rows: 1

   * - Port group
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - Lane 0 to 2 inputs, largest
     - +0.51
     - -0.68
     - +0.64
     - -0.91
   * - Lane 3 inputs
     - +0.33
     - -0.51
     - +0.41
     - -0.55
   * - Tool-port outputs
     - -0.18
     - +0.07
     - -0.14
     - -0.33
   * - ``tp_ready``
     - +0.04
     - -0.05
     - +0.04
     - -0.07
   * - Register inputs
     - -0.01
     - -0.16
     - +0.02
     - -0.15
   * - Register outputs
     - -0.42
     - +0.02
     - -0.26
     - -0.15
   * - Scan inputs
     - +0.09
     - -0.26
     - +0.05
     - -0.25
   * - Scan outputs
     - -0.27
     - -0.15
     - -0.37
     - -0.12

Without the clock reconvergence credit, the block's worst ``tp_ready`` setup slack at SS is
17.7 ps (17.8 ps in the model), against +18.7 ps in sign-off with the credit (run r20). In
release 1.1 it was 0.3 ps, so a top that times the model now has about 17 ps on that budget.

A slow model written from the placed database, which has no clock tree and no parasitics,
failed the comparison on 17 of the 20 port groups at SS (run r13 lists the excerpt).

The LEF is compared with the finished DEF: the outline, the pin names, each pin's layer, side
and shape, and a blockage on each of M1 to M7 over the whole outline. It fails on any
difference. A LEF with one pin moved, one with a pin on another edge and one without its M5
blockage each failed it.

What the views rest on
~~~~~~~~~~~~~~~~~~~~~~

The macros have a typical view only. No port arc of either model passes through a macro,
since every port path starts or ends at a register, so the port figures come from each
corner's cell libraries. The typical view enters the models only through the load of the
macros' clock pins on the trees, and it sets the block's own timing of the macros under the
10% derate. These figures are therefore estimates: the block's timing through the macros,
the macros' share of the power and of the IR drop, and the insertion delay of ``core_clk``,
whose tree drives the macros' clock pins. Every other figure in these notes comes from the
finished layout with the corner's own cell libraries and the platform's one set of extraction
rules.

That extraction, the one in ``rb_slice.spef``, is the router's. Sign-off extracts the layout
again with the same rules and gets other capacitances. Timed with sign-off's parasitics, run
r20's layout has its latest ``core_clk`` sink 2.5 ps later at SS and 4.0 ps later at FF and
its ``reg_clk`` sinks 4.2 to 5.0 ps later, and its worst hold end at FF 5.4 ps lower (the
specification's Hold repair section). The block keeps 10 ps of hold margin for this.
