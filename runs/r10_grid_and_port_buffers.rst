r10: power grid redesign, kept port buffers, ECO margins
========================================================

This run answers the four checks that failed in the whole sign-off run r09. The flow of
commit 764e31d was run from synthesis to the finished design three times while the grid was
worked out (grid steps 1 to 3 below). Step 3 is the committed flow, and its layout is the one
judged here. The sign-off command was run on it in parts with ``--only``, not as a whole run.

Grid
----

The first grid fed each register file through one M5 strap of each net, with two or three M5
to M6 crossings taking the whole of the file's 11.5 mA (8 mW in the power run), and the
standard cells through 18 nm rails to M5 straps 10.8 um apart. The bottom rows of the
channels between the banks hung 10 um below their nearest M6 strap. The drop at the worst
point, at each step of the sign-off ir check:

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - VDD drop
     - VSS drop
     - Worst place
   * - r09
     - core M5 10.8 um, M8 and M9 21.6 um, one M5 strap of each net over a register file
     - 13.47%
     - 8.42%
     - register file ``u_counters``
   * - 1
     - M8 and M9 at 10.8 um and a quarter pitch in; register-file M5 0.216 um wide at 2.16 um
     - 4.72%
     - 3.18%
     - bottom rows of the bank channels; register files at 2.8% to 4.1%
   * - 2
     - core M5 at 5.4 um, M5 and M6 a quarter pitch in; register-file M6 at 5.4 um and M7 at
       2.0 um
     - 1.93% (pass)
     - 2.87%
     - a macro clock buffer beside the counter register file's halo, fed over 2.2 um of rail
   * - 3
     - core M5 at 2.7 um
     - 1.93% (pass)
     - 1.39% (pass)
     - bank macro ``u_bank0.u_ram1`` (VDD), a macro clock buffer (VSS)

The extra straps cost M5 and M6 tracks. Global route gave a warning that 13% of the die asks
for more than detailed routing can fill, with no overflow, and detailed routing ended with no
violation in all three steps.

Timing
------

Setup and hold of the flow's own extraction (one set of rules for both corners), and the
sign-off slack check at its slow and fast corners:

.. list-table::
   :header-rows: 1

   * - Figure
     - r08 and r09
     - r10, step 2
     - r10, step 3
   * - Routed setup WNS before the routed repair
     - -28.7 ps
     - +7.4 ps
     - +8.5 ps
   * - After the routed repair and fill, setup and hold
     - +6.2 ps, +9.7 ps
     - +18.3 ps, +9.4 ps
     - +17.3 ps, +9.2 ps
   * - Sign-off setup, func at SS
     - -0.04 ps
     - +15.8 ps
     - +15.7 ps
   * - Sign-off hold, worst corner
     - +8.6 ps
     - +9.2 ps
     - +8.6 ps (FF)
   * - Sign-off electrical
     - 12 of 13
     - 13 of 13
     - 13 of 13

Placement kept 6 more port buffers from repair, and the electrical check passes again. The
worst sign-off setup path is now ``tp_ready7`` into port 7's output register, with the
routed repair's rebuilt enable fan-out and no hold buffers on it::

   tp_ready7 (in)                     0.5996   input delay 305 ps after the reference register
   input21239/Y  BUFx3_ASAP7_75t_SL   0.6221
   remap31408/Y  INVx8_ASAP7_75t_SL   0.6305
   remap31409/Y  AND2x4_ASAP7_75t_SL  0.6548
   ...           six inverters, a buffer
   _156119_/Y    AO32x1_ASAP7_75t_L   0.8603
   u_port7.tp_data[86]/D              required 0.8760, slack +0.0157 ns (func, SS)

The worst hold path at FF runs between two registers of lane 3's buffer, at +8.6 ps.

Sign-off checks on step 3
-------------------------

.. code-block:: text

   PASS  ir           2 of 2 items passed
           drop/VDD: 1.9294 % (at most 2.5), 13.5 mV at u_bank0.u_ram1.u_macro (159.477, 178.224)
           drop/VSS: 1.3894 % (at most 2.5), 9.73 mV at macro_clock_buffer_0 (125.496, 220.32)
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 143 of the die's 713 windows; --seed draws others
           note: 140274 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    12 of 12 items passed
   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       15 of 15 items passed
   PASS  power        8 of 8 items passed
           figures: power_mw=234.44 (macros 132.16, clock 25.34, leakage 1.89)
   PASS  routing      6 of 6 items passed
           figures: wire_length_um=1538543, router_violations=0
   PASS  gatesim      22 of 22 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       40 of 40 items passed
   PASS  sdc          27 of 27 items passed

The timing part took 86 minutes and the layout and logic part 56, both on two cores beside
other runs. Both ran with ``--record``, which renewed 13 of the 14 figures in
``runs/signoff.csv`` with those of this layout.

The RTL check passed with the new ``[[retimed]]`` entry on the layout of step 1 (6 of 6 items,
200 s), whose netlist logic is that of step 3 apart from repair.

Own checks on step 3
--------------------

``make own-checks`` passed all five:

.. list-table::
   :header-rows: 1

   * - Check
     - Slow corner
     - Fast corner
   * - Gray buses, worst bit delay and spread (limits 678 ps, 150 ps)
     - 196.7 ps, 28.2 ps
     - 93.2 ps, 13.1 ps
   * - ``core_clk`` insertion and skew over 30,800 registers and 18 macro pins
     - 252.3 to 293.8 ps, 41.5 ps
     - 171.0 to 203.2 ps, 32.2 ps
   * - Lane clocks, insertion and skew
     - at most 176.9 ps, 17.9 ps
     - at most 120.9 ps, 14.2 ps
   * - Port registers against the mean arrival (limit 30 ps)
     - +20.1 ps (tool ports)
     - within it
   * - Utilization and SLVT share
     - 69.6% without fill, 8.2% of 137,958 cells
     -

The scan shift simulation passed through all 21 chains and the four-state check found no
control output unknown after reset. The tool-port registers sit 20.1 ps from the mean
arrival, against 8.9 ps in run r06, which is within the 30 ps of the plan but closer to it.

Not run
-------

No whole sign-off run has been made on this layout. ``function`` checks (bench, coverage,
mutants) do not depend on it and passed in r09 and in CI.
