r18: whole sign-off run of release 1.2
======================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=3 THREADS=8`` was run once from a clean clone
of commit 0adba38, with an empty HOME and a build folder that started empty. It built the
design from synthesis to the GDS in about ten minutes, ran every check of the sign-off command
in both modes and at both corners on three cores (6,176 s), then the project's own checks and
``make handoff``. DRC draws with other seeds, a trial clock stage and a CI run ran beside it on
the idle cores. The finished DEF and GDS are the same bytes as the build of trial T9 of run r17
in the working folder (SHA-256 of ``final.def`` 1ed8abca..., of ``final.gds`` 1ab2356a...), so
the DRC draws below were made on that copy.

Verdict
-------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    7 of 7 items passed, 50 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 69 s
   PASS  equiv        6 of 6 items passed, 186 s
   PASS  crossings    12 of 12 items passed, 361 s
   PASS  grid         7 of 7 items passed, 380 s
   PASS  rtl          6 of 6 items passed, 793 s
   PASS  coverage     3 of 3 items passed, 1346 s
   PASS  placement    4 of 4 items passed, 1382 s
   PASS  lvs          7 of 7 items passed, 1737 s
   PASS  power        8 of 8 items passed, 1809 s
   PASS  bench        19 of 19 items passed, 1844 s
   PASS  electrical   13 of 13 items passed, 2516 s
   PASS  parasitics   3 of 3 items passed, 2518 s
   PASS  corners      11 of 11 items passed, 2526 s
   PASS  slack        36 of 36 items passed, 2526 s
   PASS  macros       15 of 15 items passed, 2762 s
   PASS  ir           2 of 2 items passed, 3062 s
   PASS  routing      6 of 6 items passed, 4560 s
   PASS  gatesim      22 of 22 items passed, 5074 s
   PASS  constrained  19 of 19 items passed, 5198 s
   PASS  exceptions   3 of 3 items passed, 5198 s
   PASS  clocks       40 of 40 items passed, 5198 s
   PASS  sdc          27 of 27 items passed, 5199 s
   PASS  drc          3 of 3 items passed, 5915 s
   PASS  mutants      2 of 2 items passed, 6176 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rb_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The ``lock`` line is left out above: the clone had no lock folder beside it, so ``lock``
compared nothing and printed N/A. The release run r19 ran in a clone that has one, where it
passed. The ``goals`` check has seven items: the egress
throughput, the die area at least and at most, release 1.1's power and cell area goals, and
release 1.2's (``184.4 (at most 187.3)`` and ``20023 (at most 20500)``). The three mutant
survivors are those of run r04, with the same reasons. The spare cells needed no listing in
``structure``, ``crossings``, ``equiv`` or ``rtl``.

After the sign-off command the own checks and the hand-off views passed:

.. code-block:: text

   gray: PASS, every bit under 678 ps and every bus within 150 ps at both corners
   clock: PASS, insertion at most 380 ps, skew at most 60 ps and port registers within 30 ps of the mean at both corners
   layout-stats: PASS, utilization 66.0%, SLVT 10.5% of 109491 cells (at most 32.0%)
   hold-buffers: PASS, at most 8000
   scan-sim: PASS, every chain shifts its pattern
   XCHECK PASS
   own-checks: all six passed
   handoff_sdc: PASS, 34 slack figures of build/flow/handoff/rb_slice_func.sdc at the slow corner within 1.0 ps
   (and the same for func at the fast corner and for shift at both)
   abstract: PASS, every port group from 2.0 ps better to 10.0 ps worse than the block at the slow and fast corners
   lef: PASS, build/flow/handoff/rb_slice.lef matches build/flow/final.def and blocks M1 to M7
   handoff: wrote build/flow/handoff from build/flow/final.odb

The hand-off folder now also holds ``rb_slice_scan_chains.txt`` (1,616,468 bytes, 35,572 lines)
and ``rb_slice_spare_cells.txt`` (425 lines).

Release 1.1 against release 1.2
-------------------------------

Release 1.1's figures are those of run r15 (the same layout as its release run r16). Setup and
hold are sign-off's worst slack in the functional mode. The hold buffer rows come from
``scripts/hold_buffers.py`` on each finished netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (r15)
     - Release 1.2 (r18)
   * - Power, workload run, func, TT
     - 185.4 mW (goal at most 205)
     - 184.4 mW (goals at most 205 and 187.3)
   * - Of it the standard cells
     - 53.5 mW
     - 52.4 mW
   * - Leakage
     - 1.9 mW
     - 1.9 mW
   * - Cell area
     - 21,473 um2 (goal at most 22,440)
     - 20,023 um2 (goals at most 22,440 and 20,500)
   * - Standard cells finished, without fill and taps
     - 125,789
     - 109,491, of them 425 spare cells (55.0 um2)
   * - Hold buffers, all
     - 22,926, 1,832.9 um2
     - 6,864, 432.8 um2 (own target at most 8,000)
   * - Ending at a scan flop's ``SI``
     - 14,420 and 575 shared
     - 1,039 and 19 shared
   * - Ending at macro inputs
     - 5,991 and 231 shared
     - 2,539
   * - Ending at a flop's ``D``
     - 1,597
     - 3,155
   * - Ending at other pins
     - 112
     - 112
   * - Utilization finished, without fill
     - 68.1%
     - 66.0%
   * - SLVT share of cells
     - 9.6%
     - 10.5%
   * - Wire length
     - 1,461,592 um
     - 1,524,051 um
   * - Setup, SS
     - +13.8 ps, ``tp_ready6`` into ``u_port6.read_slot[0]``
     - +17.5 ps, ``tp_ready4`` into ``u_port4.tp_data[87]``
   * - Setup, FF
     - +135.2 ps
     - +139.5 ps
   * - Hold, SS
     - +12.2 ps
     - +21.7 ps, ``rx_data3[13]`` into ``u_lane3.data_q[13]``
   * - Hold, FF
     - +2.9 ps, ``u_bank1.channel_data[5]`` into ``u_bank0.sample_data[59]``
     - +9.4 ps, ``u_bank3.channel_data[274]`` into ``u_bank3.u_ram1`` ``wd_in[18]``
   * - ``core_clk`` insertion at SS, own clock report (min to max)
     - 296.3 to 353.2 ps, skew 56.9 ps (limit 60)
     - 295.4 to 348.1 ps, skew 52.7 ps
   * - ``core_clk`` insertion at FF, own clock report
     - 199.9 to 245.9 ps, skew 46.0 ps
     - 198.0 to 235.8 ps, skew 37.9 ps
   * - ``core_clk`` mean arrival and skew, sign-off ``clocks`` check at SS
     - 320.6 ps, 41.2 ps
     - 324.2 ps, 45.0 ps
   * - Port registers against the mean, sign-off at SS
     - 18.4 ps
     - 18.9 ps
   * - Clock slew, worst
     - 41.1 ps
     - 40.4 ps
   * - Static IR drop
     - 1.93% VDD, 1.35% VSS
     - 1.93% VDD, 1.35% VSS
   * - Gray bus, worst at SS (lane 3)
     - 219.4 ps, spread 72.8 ps
     - 226.0 ps, spread 77.9 ps
   * - DRC
     - 0 violations on 297 of 713 windows (three draws)
     - 0 violations on 501 of 713 windows (19 draws)

The flow's ECO stage read hold at FF +9.9 ps and sign-off +9.4 ps, a gap of 0.5 ps (2.4 ps in run
r15), so the ECO stage's 5 ps margin stays, as the specification's Hold repair section asks.

Power by cell class
-------------------

``scripts/power_classes.py`` on the power check's per-instance table of each run:

.. list-table::
   :header-rows: 1

   * - Cells
     - Release 1.1 (r15)
     - Release 1.2 (r18)
   * - Flops
     - 25.5 mW (35,578)
     - 25.8 mW (35,578)
   * - Clock tree buffers
     - 12.6 mW (2,398)
     - 12.4 mW (2,307)
   * - Clock gates and their copies
     - 0.7 mW (419)
     - 0.7 mW (447)
   * - Hold buffers
     - 1.1 mW (22,926)
     - 0.3 mW (6,864)
   * - Other buffers
     - 4.2 mW (6,805)
     - 3.9 mW (6,596)
   * - Inverters
     - 6.1 mW (26,441)
     - 6.0 mW (26,044)
   * - Other logic
     - 3.3 mW (31,222)
     - 3.3 mW (31,230)
   * - Spare cells
     - none
     - 0.08 mW (425)
   * - Macros
     - 131.9 mW (74.0 from the views, 58 from the specification)
     - 132.0 mW (74.0 from the views, 58 from the specification)
   * - Total
     - 185.4 mW
     - 184.4 mW

The check's own split for release 1.2: internal 104.1 mW, switching 20.4 mW, leakage 1.9 mW;
clock network 13.0 mW, sequential 25.9 mW, combinational 13.6 mW, macros 132.0 mW.

What the figures show
---------------------

Stitching the chains after the tree took the pads on the scan hops from 14,995 to 1,058, and
clocking the macros earlier with delay cells for what remains took those at macro inputs from
6,222 to 2,539. Together they free 1,400 um2, which takes the cell area under release 1.2's goal
of 20,500 um2 with 477 um2 to spare, the spare cells included. The pads between gated groups
rose from 1,597 to 3,155, because hold repair takes the smallest delay cell, which gives a
little less delay than the buffer it replaces; their area is 184 um2. Power fell by 1.0 mW,
mostly in the hold and other buffers. Both thin margins of release 1.1 grew: the skew over all
sinks at SS to 7.3 ps under the limit, and hold at FF to +9.4 ps.

Design rules
------------

The DRC check was run with 18 more seeds on the same layout, each with ``--only drc -j 2`` in
its own folder, two to four at a time beside this run, the CI run and the release run r19. Each
took 2,040 to 2,710 s. ``scripts/drc_windows.py`` counts the windows:

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Not drawn before
     - Violations
     - Markers in the rules that stock blocks break
   * - whole run (default)
     - 143
     - 143
     - 0
     - 146663 in 15 rules
   * - ``--seed 2``
     - 143
     - 92
     - 0
     - 149592 in 14 rules
   * - ``--seed 3``
     - 143
     - 60
     - 0
     - 147475 in 15 rules
   * - ``--seed 4``
     - 143
     - 41
     - 0
     - 145194 in 15 rules
   * - ``--seed 5``
     - 143
     - 23
     - 0
     - 148428 in 14 rules
   * - ``--seed 6``
     - 143
     - 25
     - 0
     - 147024 in 15 rules
   * - ``--seed 7``
     - 143
     - 17
     - 0
     - 148178 in 15 rules
   * - ``--seed 8``
     - 143
     - 13
     - 0
     - 145545 in 15 rules
   * - ``--seed 9``
     - 143
     - 15
     - 0
     - 150104 in 14 rules
   * - ``--seed 10``
     - 143
     - 7
     - 0
     - 152235 in 15 rules
   * - ``--seed 11``
     - 143
     - 11
     - 0
     - 144911 in 15 rules
   * - ``--seed 12``
     - 143
     - 10
     - 0
     - 149690 in 15 rules
   * - ``--seed 13``
     - 143
     - 4
     - 0
     - 148660 in 14 rules
   * - ``--seed 14``
     - 143
     - 7
     - 0
     - 145124 in 14 rules
   * - ``--seed 15``
     - 143
     - 10
     - 0
     - 142812 in 15 rules
   * - ``--seed 16``
     - 143
     - 4
     - 0
     - 149310 in 15 rules
   * - ``--seed 17``
     - 143
     - 6
     - 0
     - 147843 in 13 rules
   * - ``--seed 18``
     - 143
     - 4
     - 0
     - 147437 in 15 rules
   * - ``--seed 19``
     - 143
     - 9
     - 0
     - 146104 in 14 rules

Over the 19 draws 501 distinct windows of the 713 were checked, 70.3% of the die, and none
found a violation. The 90% planned for release 1.2 was not reached. The new windows per draw
fell from 92 to between 4 and 11 over the last ten draws, since the draws keep coming back to
the same windows. About 140 of the die's windows lie wholly over a macro, and the draws reached
fewer than ten of those. The other 212 windows were not checked.

Figures
-------

.. code-block:: text

   bench_egress_gbps=799.72 synth_cells=85368 die_area_um2=68924 core_area_um2=66643
   cell_area_um2=20023 wire_length_um=1.5241e+06 power_mw=184.40 period_ns=0.6779
   setup_slack_ns=0.017483 hold_slack_ns=0.009405 timed_endpoints=1.5068e+05 exceptions=24
   excepted_endpoints=2508 max_delays_ns=0.678

``--record`` rewrote ``runs/signoff.csv`` from this run (cell area, hold and setup slack, power,
timed endpoints and wire length changed).

Open and unchecked
------------------

- DRC judged 501 of the 713 windows; the others were not checked (see Design rules).
- The three mutant survivors are those of run r04, each with its written reason there.
- The macros have typical-only views, so timing through them, their power and the IR drop
  are estimates, as the slack and power checks note.
- The equivalence of the finished netlist and the RTL is proved in two steps, the copies of a
  clock gate are taken to behave as their original from power-up, and the placed netlist's
  open scan inputs are tied low in the proof's copy.
- No metal-only change was tried with the spare cells.
