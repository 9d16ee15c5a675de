r01: trial synthesis at CELL_BITS 512
=====================================

The first synthesis of the full RTL (commit b31840d) at the slow corner, with RVT, LVT and
SLVT cells available and registers kept by name and polarity, gave:

.. code-block:: text

   [FLOW-040] 114849 cells, 35554 of them registers, area 41091.0; the clock of 678 ps
   is met with 2 ps to spare, by an estimate of the layout
   R    102676 cells  89.4%
   L      9981 cells   8.7%
   SL     2179 cells   1.9%

The area figure includes the 13 macros (23,702 um2), so standard cells take about
17,400 um2. The count is dominated by registers: 35,111 ``DFFHQNx1`` flops, about 26,000
inverters that keep each register's polarity on an inverting flop, and about 23,000
``AO32`` cells that form the load enables and synchronous resets. The 512-bit slots of the
eight tool ports (about 13,800 flops) and the bank pipelines (8,192 flops) are the largest
groups.

Cell width
----------

The count is above the requirements' estimate of 85,000 instances. Scaling the datapath to
384 bits would come nearer to that figure, but a 64-byte packet would then take two cells:
1.06 cell writes a cycle against admission's one, and 2.12 reads against a capacity of two
(see the specification, Cell width). ``CELL_BITS`` therefore stays at 512, and the measured
count, 114,849 synthesized cells, is the planned size. The locked limit of 170,000 cells
allows 1.5 times that in the synthesized netlist. Note that the sign-off command is known to
fit about 110,000 synthesized cells in one level on ASAP7 on this machine, so a full sign-off
run at this size may need more memory than the machine has. That is an open risk.

Not checked
-----------

The synthesis estimate is not placed timing. Hold, the clock tree and routing were not run.
