r05: scan chains, clock trees and the first detailed route
==========================================================

The flow was taken from placement through scan stitching, clock trees, hold repair, global
and detailed routing, and run from a clean build folder (``make route``, 6 threads, 5 minutes
26 seconds from synthesis to the extracted routed design).

Pin grid
--------

The first detailed route on the floorplan of run r03 stopped after 30 seconds:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_counters.u_mem.u_macro/rdata_out[0]

The core height of 218.70 um put the pins of the north bank row and the north register files
a quarter of the 48 nm M4 pitch off the tracks, so 2,348 macro pins had no access point. The
core height is now a whole number of 8-row steps (2.16 um) and the north register files snap
down to the M4 pitch. The core became 305.48 x 218.16 um (die 309.80 x 222.48 um).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Setup TNS, SS (ps)
     - Setup WNS, FF (ps)
     - Hold WNS, SS / FF (ps)
     - Instances
     - Utilization
   * - Placed, ideal clocks
     - -20.9
     - -49
     - not timed
     - not judged
     - 139,062
     - 68.9%
   * - Clock tree and repair
     - -37.5
     - -1,670
     - +94.9
     - +10.0 / +0.9
     - 143,122
     - 69.3%
   * - Global route, repaired
     - +8.3
     - 0
     - +131.0
     - +17.9 / +9.5
     - 144,592
     - 69.5%
   * - Detailed route, extracted
     - +10.8
     - 0
     - +138.6
     - +11.8 / +6.6
     - 144,592
     - 69.5%

The placed slack is worse than in run r03 because the chains are now stitched and
``scan_en`` is buffered. Global route ended with no overflow after three extra rounds, and
detailed routing ended with 0 violations and no net without wires.

Clocks
------

Insertion delay and skew over all sinks, macro clock pins included, from the extracted
routed design without derates (these are the flow's own figures, not the sign-off
command's):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS insertion, skew (ps)
     - FF insertion, skew (ps)
   * - ``core_clk``
     - 258 to 302, 32
     - 175 to 213, 28
   * - ``rx_clk0``
     - 105 to 123, 14
     - 67 to 77, 9
   * - ``rx_clk1``
     - 113 to 139, 23
     - 72 to 85, 12
   * - ``rx_clk2``
     - 94 to 115, 17
     - 61 to 71, 9
   * - ``rx_clk3``
     - 170 to 206, 30
     - 112 to 133, 17
   * - ``reg_clk``
     - 124 to 139, 8
     - 85 to 97, 7

SLVT clock buffers brought ``core_clk`` from 357 to 369 ps of insertion with LVT buffers to
about 290 ps. The macros' clock pins hang on buffers of their own off the register tree,
which cut the hold buffers from about 6,100 to 3,800. With the 5% derates counted as early
and late, ``core_clk`` skew reads 58.3 ps (rise) and 60.8 ps (fall) at SS, at the limit.

M6 over the banks
-----------------

Routed M6 use over each bank macro, as a share of its 1,312 west-to-east tracks: bank 0
59% and 50%, bank 1 50% and 40%, bank 2 70% and 58%, bank 3 58% and 42% (``u_ram0`` then
``u_ram1``). This is above the plan's intent of sparse use, but it routed.

Scan
----

21 chains hold the 35,548 scan flops: chains 0 to 15 on ``core_clk`` with 1,924 or 1,925
flops each, chains 16 to 19 with each lane's 1,170, chain 20 on ``reg_clk`` with 69. The
order follows a curve from the southwest corner. No chain ends on a synchronizer's first
stage. The floorplan check now passes its scan item without the unstitched allowance.

.. image:: routed.png
   :alt: Routed layout of run r05

Not run
-------

The sign-off command's timing, layout and deck checks, the GDS, the scan shift simulation,
the Gray bus report and the port register arrivals against the mean.
