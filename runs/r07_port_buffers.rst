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

The placed figure stays within the 5% target (-33.9 ps). Whether the electrical item now
passes was being run again by the sign-off command when this record was written; the pending
row stays until it does.
