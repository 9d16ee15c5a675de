Hypericum-RB integration notes
==============================

The chip top places sixteen ``rb_slice`` blocks, one per 400G tap feed. Each is one hardened
level with its own power grid and clock trees. These notes list what the block hands off and
what the top must provide. Signal behaviour is in the Hypericum-RB interface document, and
the figures behind the budgets are in the Hypericum-RB specification.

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

Hand-off views
--------------

You build every view of the block with ``make handoff``. It takes the last database of the flow,
merges the GDS and writes the LEF and both timing models where they are out of date, makes the
Gray bus report afresh (about a minute), and copies the rest. Everything lands in
``build/flow/handoff/``. The target fails if any view is missing or empty, or if a file that the
constraints source is missing, and it ends with a list of the files and their sizes.

.. list-table::
   :header-rows: 1

   * - File
     - What it is
     - How it is made
     - Corner
   * - ``rb_slice.gds``
     - Layout of the block. The SRAM and register file macros are empty cells of the same name
     - GDS merge of the last DEF with the cell layouts (``make gds``)
     -
   * - ``rb_slice.lef``
     - Outline, signal pins on M4 and M5 at the edges, VDD and VSS on the M9 straps, and every
       layer that the block uses blocked over the whole outline
     - Abstract written by the router from the last database
     -
   * - ``rb_slice_slow.lib``
     - Timing model of the functional mode, one cell ``rb_slice`` in library ``rb_slice_slow``
     - Timing model written by the router from the last database, its SPEF and
       ``rb_slice_func.sdc``
     - SS cells, typical macros
   * - ``rb_slice_fast.lib``
     - The same in library ``rb_slice_fast``
     - As for the slow model, in a session of its own
     - FF cells, typical macros
   * - ``rb_slice.v``
     - Netlist of the last stage, scan chains stitched
     - Written by the router with the database
     -
   * - ``rb_slice.spef``
     - Parasitics of the whole block
     - One extraction with the platform's rules
     - Both, since the platform has one set of rules
   * - ``rb_slice_func.sdc``, ``rb_slice_shift.sdc``
     - Constraints of the functional and the scan shift mode
     - Copied from ``constraints/``
     - Both
   * - ``rb_slice_clocks.sdc``, ``rb_slice_ports.sdc``, ``rb_slice_crossings.sdc``
     - Clocks, port budgets and crossings, which both mode files source
     - Copied from ``constraints/``
     - Both
   * - ``rb_slice_gray_report.txt``
     - Gray bus report
     - ``make gray-report``
     - Both

Read the mode files from the hand-off folder, because they source the other three from their own
folder. ``rb_slice_ports.sdc`` also sources ``/opt/signoff/sdc.tcl`` for the mean clock arrival,
so your timing session must find it at that path.

Each timing model is written in a session that has only its own corner's cell libraries loaded.
With both corners loaded, the fast model would take the slow clock-to-output and hide hold
misses at the top. The models are written without the input driving cell of
``rb_slice_ports.sdc``, since a driver on the clock pins would be counted into every arc. The
arcs therefore start at the block's pins, and your own drivers are timed at the top. The
block's derates (5% on cells and wires, 10% on the macros) are inside the arcs, so do not derate
the ``rb_slice`` cell again. Clock-to-output arcs and the input checks count from the clock pin,
so they include the block's insertion delay.

The models hold ``scan_en`` at 0 and describe the functional mode only. For the shift mode, time
the block flat from ``rb_slice.v``, ``rb_slice.spef`` and ``rb_slice_shift.sdc``. The reset pins
(``core_rst_n``, ``rx_rst_n<i>`` and ``reg_rst_n``) carry a setup arc to their own clock in the
models. Inside the block they are bounded by a maximum delay that ignores clock latency, which a
model cannot hold. Time them at the top as asynchronous inputs, as the Resets section requires.

The macros have a typical view only. No port arc of either model passes through a macro, since
every port path starts or ends at a register, so the port figures below come from each corner's
cell libraries. The typical view enters the models only through the load of the macros' clock
pins on the trees, and it sets the block's own timing of the macros under the 10% derate. The
figures below are read at a clock slew of 0 ps and, for outputs, a load of 5 fF, from the
models of run r08.

.. list-table::
   :header-rows: 1

   * - Arc
     - Slow (ps)
     - Fast (ps)
     - Rests on the typical macro view
   * - ``core_clk`` insertion delay, early to late
     - 259.9 to 297.6
     - 176.2 to 211.1
     - Macro clock pin load only
   * - ``rx_clk0`` insertion delay, early to late
     - 90.1 to 102.0
     - 58.3 to 66.2
     - No
   * - ``reg_clk`` insertion delay, early to late
     - 116.6 to 123.4
     - 82.8 to 89.5
     - No
   * - ``tp_data<p>`` from ``core_clk``, latest late clock-to-output
     - 595.0
     - 360.5
     - No
   * - ``tp_data<p>`` from ``core_clk``, earliest early clock-to-output
     - 384.0
     - 242.1
     - No
   * - ``rx_data0`` setup to ``rx_clk0``, worst bit
     - -26.0
     - -25.5
     - No
   * - ``rx_data0`` hold to ``rx_clk0``, worst bit
     - 92.0
     - 60.8
     - No
   * - ``tp_ready<p>`` setup to ``core_clk``, worst port
     - 58.0
     - 25.2
     - No
   * - ``tp_ready<p>`` hold to ``core_clk``, worst port
     - 186.3
     - 134.8
     - No

The lane inputs' setup is about the same at both corners. At the fast corner the lane clock's
insertion delay shrinks by about as much as the input buffer and the register's setup time do.
