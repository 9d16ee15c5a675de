r06: the project's own checks and the sign-off timing groups on the routed design
=================================================================================

The routed design of run r05 (commit 9acee6b) was read by the project's own checks
(``make own-checks``, 7 minutes 50 seconds on two threads) and by the sign-off command's
timing groups (``signoff run --only slack,clocks,electrical,parasitics,corners``).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Limit
   * - Gray bus delay, worst bit, SS / FF
     - 196.1 / 92.6 ps (lane 3 / lane 1)
     - 678 ps
   * - Gray bus spread, worst bus, SS / FF
     - 25.9 / 12.1 ps (lane 3)
     - 150 ps
   * - ``core_clk`` insertion and skew, SS / FF
     - 258.1 to 289.0 ps, 30.9 ps / 175.3 to 199.3 ps, 24.0 ps
     - 380 ps, 60 ps
   * - Lane and register clocks, worst, SS
     - 189.0 ps insertion, 19.0 ps skew
     - 380 ps, 60 ps
   * - Port registers against the mean arrival, worst
     - 8.9 ps (tool-port registers, SS)
     - 30 ps
   * - Utilization (cells, taps and macros over the core)
     - 69.4%
     - none at this stage
   * - SLVT share of cells
     - 7.4% of 136,754 cells
     - 32%
   * - Scan shift through all 21 chains
     - 0 mismatches, 35,548 flops
     - none
   * - Control outputs unknown after reset (four-state)
     - none in 726 samples of 39 outputs
     - none

Each check was seen to fail on a bad input: a spread limit of 22 ps, a skew limit of 25 ps,
an SLVT limit of 5%, a DEF with an unknown master, a chain file with two flops swapped, a
netlist with one scan enable tied low (126 mismatches on chain 5), and an RTL copy without
the ``tp_valid`` reset.

The clock figures are without derates. With the 5% early and late derates counted into skew,
``core_clk`` reads about 60 ps at SS, at the limit. The reports read the flow's own
extraction, the same file at both corners.

Sign-off timing groups
----------------------

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 1567 s
           fail port_buffers: 36 ports meet logic with no buffer or pad between: rx_data0[45], ...
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed

Setup and hold pass in both modes at both corners with the command's own extraction. The
port buffer miss came from setup repair removing lone buffers at the lane inputs; run r07
buffers every port and holds those buffers. The ``clocks`` group had not reported when this
record was written.

Not run
-------

The whole sign-off run, IR drop, DRC and LVS.
