Hypericum-RB integration notes
==============================

The chip top places sixteen ``rb_slice`` blocks, one per 400G tap feed. Each is one hardened
level with its own power grid and clock trees. These notes list what the block hands off and
what the top must provide. Signal behaviour is in the Hypericum-RB interface document, and
the figures behind the budgets are in the Hypericum-RB specification.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - The routed block
   * - LEF
     - Outline, pins and obstructions
   * - Liberty
     - Timing abstract for the slow and fast corners, in each mode
   * - Netlist
     - Routed netlist, scan chains stitched
   * - SPEF
     - Extracted parasitics for each corner
   * - SDC
     - Constraints for the functional and scan shift modes
   * - Gray bus report
     - Spread and delay of every lane pointer bus at both corners

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
   * - West
     - ``rx_clk<i>``, ``rx_rst_n<i>``, ``rx_data<i>[127:0]``, ``rx_marker<i>`` for lane 0 at
       the north to lane 3 at the south
   * - East
     - ``tp_data<p>[127:0]``, ``tp_valid<p>``, ``tp_last<p>``, ``tp_ready<p>`` for port 0 at
       the north to port 7 at the south
   * - South
     - ``core_clk`` and ``core_rst_n`` at the west end, then ``scan_en``, ``scan_in[20:0]``,
       ``scan_out[20:0]``, then the register port at the centre
   * - M9 straps
     - VDD and VSS

Every input is timed as driven by ``BUFx4_ASAP7_75t_R`` and every output into 5 fF. Keep
the top's drivers and loads at or inside these.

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
of insertion delay and 60 ps of skew, and the timing abstract gives the insertion delay at
each clock pin. Port budgets count from the mean clock arrival at the block's port registers.
Balance the top's clock to each block pin against that insertion delay, so that the
block's port registers and the top's registers that face them share one mean arrival.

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
complete with ``reg_error``.

What the top provides
---------------------

- ``core_clk`` at the southwest corner, with the top's tree balanced to the block's insertion
  delay, and the lane and register clocks at their pins.
- Power on the block's M9 straps. The block keeps its static IR drop within 2.5% of the supply
  on each rail, measured from its M9 pins. The drop in the top's grid adds to this, so the
  chip's budget must leave the block its 2.5%.
- No top-level signal routing over the block on M1 to M7, and no top power straps on M8 and
  M9 other than those that join the block's.
- ``scan_en`` at 0 in functional mode. In scan shift every clock runs at 100 MHz from the
  tester, and the block's 21 chains stay within their domains: 0 to 15 on ``core_clk``, 16 to
  19 on ``rx_clk0`` to ``rx_clk3`` and 20 on ``reg_clk``.
- Each lane's PHY marks the lane every 4,096 words, on all four lanes of a slice at the same
  word.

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
The target fails on a miss, and when a bit or a corner cannot be timed. On the first routed
layout the buses gave:

.. list-table::
   :header-rows: 1

   * - Lane
     - Worst delay, SS / FF (ps)
     - Spread, SS / FF (ps)
   * - 0
     - 194.9 / 91.9
     - 21.2 / 9.8
   * - 1
     - 195.4 / 92.6
     - 21.5 / 10.6
   * - 2
     - 189.0 / 89.3
     - 22.0 / 10.6
   * - 3
     - 196.1 / 92.4
     - 25.9 / 12.1
