Runs
====

Every run that decided something is listed here, newest last, with a record of its own.
Slack is setup slack at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the
specification's uncertainty. Before the clock tree the clocks are ideal, so hold is not
judged there.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - :doc:`r01_trial_synthesis`
     - b31840d
     - synthesis
     - +2 (synthesis estimate)
     - not reported
     - not judged
     - no route
     - no route
     - 114,849 cells, 17,389 um2 of cells
   * - :doc:`r02_first_placement`
     - e71f11b
     - detailed placement
     - -153.6
     - -33,740
     - not judged
     - no route
     - no route
     - die 310.50 x 223.02 um, 68.1% placed
   * - :doc:`r03_placement_repair`
     - a293496
     - detailed placement
     - +12.1
     - 0
     - not judged
     - no route
     - no route
     - die 310.50 x 223.02 um, 68% placed, 138,402 instances

   * - :doc:`r04_function_checks`
     - dfdab1f
     - function and crossing checks
     - not timed
     - not timed
     - not judged
     - no route
     - no route
     - bench, mutants and crossings pass

   * - :doc:`r05_first_route`
     - see record
     - detailed route, extracted
     - +10.8
     - 0
     - +11.8 SS, +6.6 FF
     - 0
     - 0
     - die 309.80 x 222.48 um, 69.5%, 144,592 instances

   * - :doc:`r06_own_checks`
     - 9acee6b
     - own checks, sign-off timing
     - slack passes
     - 0
     - slack passes
     - 0
     - 0
     - as r05
   * - :doc:`r07_port_buffers`
     - 8e9fbe8
     - detailed route, extracted
     - +8.5
     - 0
     - +8.5
     - 0
     - 0
     - as r05 with 1,663 port buffers

   * - :doc:`r08_routed_repair_and_fill`
     - 3628140
     - routed repair and fill, extracted
     - +6.2 (-28.7 before the repair)
     - 0
     - +9.7
     - 0
     - 0
     - 70%, 147,357 instances and 616,839 fillers
   * - :doc:`r09_first_whole_signoff`
     - 0eb621d
     - whole sign-off run
     - -0.04 (sign-off, func SS)
     - -0.04
     - +8.6 (sign-off)
     - 0
     - 0 (deck, 143 windows)
     - as r08; 24 checks pass, 4 fail
   * - :doc:`r10_grid_and_port_buffers`
     - 764e31d
     - routed repair and fill; sign-off checks in parts
     - +15.7 (sign-off, func SS)
     - 0
     - +8.6 (sign-off, FF)
     - 0
     - 0 (deck, 143 windows)
     - 69.6% without fill, 766,836 instances
   * - :doc:`r11_register_names`
     - cf7131c (branch)
     - register names from the RTL reading; trial
     - -4.5 (flow, SS)
     - 0
     - +8.2 (flow)
     - 0
     - not run
     - 764,835 instances; rtl check passes without the array entry
   * - :doc:`r12_whole_signoff`
     - 008ce6c
     - whole sign-off run, SIGNOFF PASS
     - +15.7 (sign-off)
     - 0
     - +8.6 FF (sign-off)
     - 0
     - 0 on 304 of 713 windows
     - die 309.80 x 222.48 um, 69.6%, 137,958 cells
   * - :doc:`r13_handoff_and_release`
     - 64aa055
     - hand-off checks and release run, SIGNOFF PASS
     - +15.7 (sign-off)
     - 0
     - +8.6 FF (sign-off)
     - 0
     - 0 on 143 windows
     - as r12; release 1.0
   * - :doc:`r14_clock_gating`
     - ccb91d3
     - clock gating trials A to E, each through the routed ECO and fill
     - +15.5 (trial E, flow)
     - 0
     - +5.3 (trial E, flow)
     - 0
     - 0 router violations
     - die 309.80 x 222.48 um, 58.4% at the start; 185.4 mW
   * - :doc:`r15_whole_signoff`
     - d6013a3
     - whole sign-off run of release 1.1, SIGNOFF PASS
     - +13.8 (sign-off)
     - 0
     - +2.9 FF (sign-off)
     - 0
     - 0 on 297 of 713 windows
     - die 309.80 x 222.48 um, 68.1%, 125,789 cells; 185.4 mW
   * - :doc:`r16_release_1_1`
     - dc54934
     - release run of release 1.1, SIGNOFF PASS
     - +13.8 (sign-off)
     - 0
     - +2.9 FF (sign-off)
     - 0
     - 0 on 143 windows
     - as r15; release 1.1
   * - :doc:`r17_scan_order_and_spares`
     - 9fb5f24
     - layout trials of release 1.2 through the routed ECO
     - +15.5 (flow, T9)
     - 0
     - +9.9 (flow, T9)
     - 0
     - 0 (router)
     - 20,023 um2 of cells, 6,864 hold buffers
   * - :doc:`r18_whole_signoff`
     - 0adba38
     - whole sign-off run of release 1.2, SIGNOFF PASS
     - +17.5 (sign-off)
     - 0
     - +9.4 FF (sign-off)
     - 0
     - 0 on 501 windows
     - 20,023 um2 of cells, 184.4 mW
   * - :doc:`r19_release_1_2`
     - ae1d2e4
     - release run of release 1.2, SIGNOFF PASS
     - +17.5 (sign-off)
     - 0
     - +9.4 FF (sign-off)
     - 0
     - 0 on the default draw
     - as r18; release 1.2
   * - :doc:`r20_repairs_whole_signoff`
     - be4cbc8
     - repairs of release 1.2 laid out from synthesis; whole run, SIGNOFF PASS
     - +18.7 (sign-off)
     - 0
     - +7.4 FF (sign-off)
     - 0
     - 0 on the default draw
     - 19,860 um2 of cells, 185.7 mW
   * - :doc:`r21_release_1_3`
     - 3e18086
     - release run of release 1.3, SIGNOFF PASS
     - +18.7 (sign-off)
     - 0
     - +7.4 FF (sign-off)
     - 0
     - 0 on 462 windows (twelve draws)
     - as r20; release 1.3

The units of the finished layout of run r20 (``units.png``, made with ``make picture-units``
on that layout):

.. image:: units.png
   :alt: Units, macros and clock pins of the finished layout of run r20

The finished layout of run r20 (``final.png``, made with ``make picture PICTURE_STAGE=final``
on that layout and scaled to 600 pixels with ImageMagick):

.. image:: final.png
   :alt: Finished layout of run r20

The placed layout of run r20 (``placed.png``, the same layout before the clock trees):

.. image:: placed.png
   :alt: Placed layout of run r20, banks in two rows of four on the east side
