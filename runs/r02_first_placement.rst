r02: first placement at 677.9 ps
================================

The first placement of the full netlist used the designed floorplan: outline from the netlist
area at 62% and 1.4 to 1 (core 306.18 x 218.70 um), banks in two rows of four on the east
side as facing pairs, register files in a column west of the banks, tool-port strip of
45 um on the east edge, lanes on the west edge. Scan flops were swapped in (35,548 flops, the
six reset synchronizer first stages kept plain). The flow then ran timing-driven global
placement, slew repair and detailed placement, with no setup repair.

.. code-block:: text

   Design area 45478 um^2 68% utilization.
   worst slack max -153.56
   tns max -33739.98

Diagnosis
---------

824 core-clock endpoints failed. Grouped by start point, 225 began at ``tp_ready``, and most
of the rest at the tool ports' beat select, read-due and slot-busy registers, with a few
bank read registers. The worst path runs from ``tp_ready6`` through the port's load enable
into ``beat_select``:

.. code-block:: text

   305.00  305.00 ^ input external delay
    89.03  530.83 ^ load_slew21921/Y (BUFx3_ASAP7_75t_R)
   124.63  655.46 ^ load_slew21922/Y (BUFx2_ASAP7_75t_R)
           786.96   data arrival time
          -153.56   slack (VIOLATED)

Each of these nets fans out to several hundred flops (a 512-bit slot enable, the 130 output
registers), and slew repair had driven them with chains of small RVT buffers of 85 to 140 ps
each. The logic itself was short: the ideal-clock synthesis estimate met the period.

Fix
---

Setup repair after detailed placement, with a 10 ps margin and a second legalization
(run r03). No RTL change was needed for these paths.

Not checked
-----------

No clock tree, so hold and port arrivals against the mean were not judged.
