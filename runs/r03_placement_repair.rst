r03: placement with setup repair
================================

The flow of run r02 with setup repair after detailed placement, on the RTL of commit
a293496 (marker bits loaded under the synchronized pointer, assertions held off until reset).

.. code-block:: text

   [INFO RSZ-0094] Found 1087 endpoints with setup violations.
   [INFO RSZ-0059] Removed 3425 buffers.
   [INFO RSZ-0040] Inserted 2364 buffers.
   Design area 45483 um^2 68% utilization.
   worst slack max 12.06
   tns max 0.00

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - Worst setup slack
     - -153.6 ps
     - +12.1 ps
   * - Total negative slack
     - -33,740 ps
     - 0
   * - Placed instances
     - about 137,000
     - 138,402
   * - SLVT share of cells
     - not counted
     - 6.7%

Placed timing at the slow corner, with scan flops, OCV and uncertainty, is within the 5%
target (no worse than -34 ps). The clock gates of the lane entries are in, but the clocks
are still ideal.

The early sign-off run on this placed DEF (``make early``) ended SIGNOFF PARTIAL with lock,
placement (taps), exceptions, constrained and sdc passing in both modes and both corners.
It notes that the 35,548 scan inputs have no driver yet, since the chains are not stitched.

The project's placement check (``scripts/check_place.py``) passed, and was seen to fail on two
bad inputs: a log whose worst slack was edited to -3.20 ps ("negative setup slack -3.20 ps is
not listed") and a floorplan log without the VSS connection line ("supply VSS not reported
connected").

Not checked
-----------

Scan chains are not stitched. No clock tree, hold repair or routing. The timing is an
estimate from placement parasitics.
