r07: every port buffered
========================

The placement now runs ``buffer_ports`` on every input and output after scan stitching and
holds those buffers from repair, to answer the electrical miss of run r06. Routed on a copy of
the flow from the same synthesized netlist (commit 8e9fbe8):

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r07
   * - Port buffers inserted
     - as repair left them
     - 568 inputs, 1,095 outputs
   * - Placed setup WNS, ideal clocks
     - -20.9 ps
     - -29.6 ps
   * - Global route setup WNS before repair
     - -52.9 ps
     - -71.7 ps
   * - Routed setup WNS, extracted
     - +10.8 ps
     - +8.5 ps
   * - Routed hold WNS, extracted
     - +6.6 ps
     - +8.5 ps
   * - Router violations
     - 0
     - 0

The placed figure stays within the 5% target (-33.9 ps). The sign-off electrical group, run
again on this routed design, passes every item (13 of 14, the fourteenth being the stale
pending row, which is now removed). A clean CI run from a fresh clone reproduced the same
routed slack (+8.49 ps setup and hold) in 24 minutes for all of ``make ci``.

The layout groups, run on the design of run r05, passed placement (69.4%, farthest cell
12.4 um from a tap), macros and routing (0 violations, opens or shorts, nothing above M7), and
failed ``grid``: the 18 macro clock buffers that the clock tree step creates after the power
grid have their VDD and VSS pins on no net. That stands in the pending list.

A ``global_connect`` after those buffers in the clock step connected all 18, but the CI run
from a fresh clone that followed routed with -28.7 ps of setup slack against +8.5 ps before,
and its cause was not found in the time left. The change was taken back and the row stays.
