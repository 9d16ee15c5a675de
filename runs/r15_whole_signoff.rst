r15: whole sign-off run of release 1.1
======================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=3 THREADS=8`` was run once from a clean clone
of commit d6013a3, with an empty HOME and a build folder that started empty. It built the
design from synthesis to the GDS in about eight minutes, ran every check of the sign-off
command in both modes and at both corners on three cores (6,027 s), then the project's own
checks and ``make handoff``. The layout is that of trial E of run r14: the finished DEF and GDS
are the same bytes as in the earlier builds of commits ea5aae6 to d6013a3 (SHA-256 of
``final.def`` 0f7d07ba..., of ``final.gds`` 3158a9ff...). Samples of the machine's memory in
use stayed at or under 19 GB, with the two DRC runs below beside it.

Verdict
-------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  design       14 of 14 items passed, 53 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  placement    4 of 4 items passed, 143 s
   PASS  crossings    12 of 12 items passed, 400 s
   PASS  grid         7 of 7 items passed, 580 s
   PASS  equiv        6 of 6 items passed, 710 s
   PASS  lvs          7 of 7 items passed, 872 s
   PASS  rtl          6 of 6 items passed, 1208 s
   PASS  coverage     3 of 3 items passed, 1544 s
   PASS  bench        19 of 19 items passed, 1881 s
   PASS  parasitics   3 of 3 items passed, 2251 s
   PASS  electrical   13 of 13 items passed, 2252 s
   PASS  slack        36 of 36 items passed, 2254 s
   PASS  corners      11 of 11 items passed, 2254 s
   PASS  power        8 of 8 items passed, 2386 s
   PASS  ir           2 of 2 items passed, 3248 s
   PASS  macros       15 of 15 items passed, 3306 s
   PASS  routing      6 of 6 items passed, 4817 s
   PASS  gatesim      22 of 22 items passed, 4842 s
   PASS  exceptions   3 of 3 items passed, 4904 s
   PASS  clocks       40 of 40 items passed, 4905 s
   PASS  constrained  19 of 19 items passed, 4905 s
   PASS  sdc          27 of 27 items passed, 4906 s
   PASS  drc          3 of 3 items passed, 5791 s
           note: the deck ran on 143 of the die's 713 windows; --seed draws others
           note: 145130 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 6027 s
           note: survivor 20 (all): rtl/rb_regfile_64x64.sv:13: u_align.g_lane[0].u_gray_sync.clk inverted at pin wclk of u_counters.u_mem.u_macro
           note: survivor 24 (all): rtl/rb_desc_queue.sv:118: u_desc0.pending_valid[3] inverted in 'pending_valid[q] && row_gap[q] == 6'd1', in the logic of u_desc0.first_ready
           note: survivor 108 (control): rtl/rb_bank.sv:85: u_bank1.macro_read stuck at 1
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other notes are those of run r12. The ``lock`` check now has three items, since the
testbench is held as released. The ``goals`` check has five: the egress throughput, the die
area at least and at most, and release 1.1's own power and cell area goals
(``185.44 (at most 205)`` and ``21473 (at most 22440)``). The three mutant survivors are those
of run r04, with the same reasons. The mutants were drawn from the gated RTL. One of the two set
aside by the check's rule, without proof, holds a clock gate's test enable at 0 (mutant 13), which
changes only the scan mode; one caught mutant breaks a lane entry gate's enable (mutant 97).

After the sign-off command the own checks and the hand-off views passed:

.. code-block:: text

   gray: PASS, every bit under 678 ps and every bus within 150 ps at both corners
   clock: PASS, insertion at most 380 ps, skew at most 60 ps and port registers within 30 ps of the mean at both corners
   layout-stats: PASS, utilization 68.1%, SLVT 9.6% of 125789 cells (at most 32.0%)
   scan-sim: PASS, every chain shifts its pattern
   XCHECK PASS
   own-checks: all five passed

Release 1.0 against release 1.1
-------------------------------

Release 1.0's figures are those of run r12 (the same layout as its release run r13). Release
1.1's come from this run. Setup and hold are sign-off's worst slack in the functional mode; the
shift mode's setup is larger at both corners and its hold is the same.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (r12)
     - Release 1.1 (r15)
   * - Power, workload run, func, TT
     - 234.4 mW
     - 185.4 mW (goal at most 205)
   * - Of it the macros (Liberty and the specification's 58 mW)
     - 132.2 mW
     - 131.9 mW
   * - Of it the standard cells
     - 102.2 mW
     - 53.5 mW
   * - Synthesized cells
     - 115,031
     - 85,368
   * - Registers
     - 35,554
     - 35,578, with 53 clock gates in the RTL
   * - Standard cells finished, without fill and taps
     - 137,958
     - 125,789
   * - Cell area
     - 22,440 um2
     - 21,473 um2 (goal at most 22,440)
   * - Die
     - 309.798 x 222.480 um (68,924 um2)
     - the same
   * - Utilization finished, without fill
     - 69.6%
     - 68.1%
   * - SLVT share of cells
     - 8.2% (r10, same layout as r12)
     - 9.6%
   * - Wire length
     - 1,538,543 um
     - 1,461,592 um
   * - Setup, SS
     - +15.7 ps, ``tp_ready7`` into ``u_port7.tp_data[86]``
     - +13.8 ps, ``tp_ready6`` into ``u_port6.read_slot[0]``
   * - Setup, FF
     - +133.8 ps
     - +135.2 ps
   * - Hold, SS
     - +12.7 ps
     - +12.2 ps, ``u_port0.beat_select[10]`` into ``u_bank0.out_data[380]``
   * - Hold, FF
     - +8.6 ps
     - +2.9 ps, ``u_bank1.channel_data[5]`` into ``u_bank0.sample_data[59]``
   * - ``core_clk`` insertion at SS, own clock report (min to max)
     - 252.3 to 293.8 ps
     - 296.3 to 353.2 ps, skew 56.9 ps (limit 60)
   * - ``core_clk`` insertion at FF, own clock report
     - 171.0 to 203.2 ps
     - 199.9 to 245.9 ps, skew 46.0 ps
   * - ``core_clk`` mean arrival and skew, sign-off ``clocks`` check at SS
     - 272 ps, 28.4 ps
     - 320.6 ps, 41.2 ps
   * - Port registers from the mean arrival, sign-off
     - 19.8 ps
     - 18.4 ps (``u_port0.tp_data[56]``, limit 33.9)
   * - Clock slew at TT, worst sink
     - 30.3 ps
     - 41.1 ps (limit 60)
   * - Static IR drop, VDD / VSS
     - 1.93% / 1.39%
     - 1.93% / 1.35%
   * - Gray buses, worst delay and spread at SS
     - 196.7 ps, 28.2 ps
     - 219.4 ps, 72.8 ps (lane 3; limits 678 and 150)
   * - Coverage, lines / branches
     - 98.2% / 97.1%
     - 98.2% / 96.9%
   * - Mutants, all / control
     - 93.3% / 95.0%
     - 93.3% / 95.0%

Power by cell class
~~~~~~~~~~~~~~~~~~~

``scripts/power_classes.py`` sums the power check's per-instance table (``instances.tsv`` in the
check's folder) by cell class. For release 1.1 it was run on this run's table. The release 1.0
column was read from the same table of a whole run of commit f9ee88f (the layout of r12) by cell
name before the script was written, so its classes are coarser: its repair buffers hold the hold
buffers, and its tree figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Cells
     - Release 1.0
     - Release 1.1
   * - Flops
     - 58.9 mW (35,548)
     - 25.5 mW (35,578)
   * - ``core_clk`` and other clock tree buffers
     - about 24 mW (about 700)
     - 12.6 mW (2,398)
   * - Clock gates and their copies
     - in the above (32 lane entry gates)
     - 0.7 mW (419)
   * - Repair and hold buffers
     - 8.5 mW (14,421)
     - 5.3 mW (29,731, of them 22,926 hold buffers with 1.1 mW)
   * - Inverters
     - 8.1 mW (39,692)
     - 6.1 mW (26,441)
   * - Other logic
     - under 4 mW
     - 3.3 mW (31,222)
   * - Macros
     - 132.2 mW
     - 131.9 mW (74.0 mW from the views, 58 mW from the specification)
   * - Total
     - 234.4 mW
     - 185.4 mW

The check's own split for release 1.1: internal 105.0 mW, switching 20.5 mW, leakage 1.9 mW;
clock network 13.2 mW, sequential 25.5 mW, combinational 14.8 mW, macros 131.9 mW.

What the figures show
~~~~~~~~~~~~~~~~~~~~~

The gates took 49 mW off the standard cells, a little more than the specification's estimate of
45.4 mW, and meet the power goal with 19.6 mW to spare. The cost is in the clock tree and hold. ``core_clk`` now
reaches its sinks 48 ps later on average, since the gates and their copies stand in the tree,
and its spread over all sinks at SS is 56.9 ps against 41.5 ps, 3.1 ps inside the limit. The
worst hold path at FF runs between the channel and sample registers of two banks, each behind
its own gate, and its slack fell from 8.6 to 2.9 ps. The flow's hold target is 5 ps, and the
flow's own extraction read +5.3 ps there, so sign-off read it 2.4 ps worse (run r12 saw 0.6 ps).
Both are the weakest figures of release 1.1. The lane 3 Gray bus spread grew to 72.8 ps (bit 3
is short at 146.5 ps and bit 1 long at 219.4 ps); it is within its 150 ps limit.

Design rules
------------

The DRC check was run twice more on the same layout with other seeds, each with ``--only drc``
in its own folder (seed 2 on one core in 4,764 s beside the whole run, seed 3 on four cores in
1,228 s):

.. list-table::
   :header-rows: 1

   * - Run
     - Windows
     - Not drawn by an earlier run
     - Violations
     - Markers in the rules that stock blocks break
   * - whole run (default draw)
     - 143
     - 143
     - 0
     - 145,130 in 14 rules
   * - ``--seed 2``
     - 143
     - 94
     - 0
     - 148,784 in 14 rules
   * - ``--seed 3``
     - 143
     - 60
     - 0
     - 145,776 in 13 rules

``scripts/drc_windows.py`` counts 297 distinct windows of the 713 over the three runs, about 42%
of the die, and none found a violation. The other 416 windows were not checked.

Figures
-------

.. code-block:: text

   bench_egress_gbps=799.72 synth_cells=85368 die_area_um2=68924 core_area_um2=66643
   cell_area_um2=21473 wire_length_um=1.4616e+06 power_mw=185.44 period_ns=0.6779
   setup_slack_ns=0.013792 hold_slack_ns=0.00289 timed_endpoints=1.5062e+05 exceptions=24
   excepted_endpoints=2508 max_delays_ns=0.678

``--record`` rewrote ``runs/signoff.csv`` from this run (cell area, hold and setup slack, power,
synthesized cells, timed endpoints and wire length changed).

Open and unchecked
------------------

- The ``core_clk`` skew over all sinks at SS is 56.9 ps against the 60 ps limit, and hold at FF
  is +2.9 ps: little margin for a change to the layout.
- The three mutant survivors are those of run r04, each with its written reason there.
- The macros have typical-only views, so timing through them, their power and the IR drop
  are estimates, as the slack and power checks note.
- DRC judged 297 of the 713 windows over the three runs; the other 416 were not checked.
- The equivalence of the finished netlist and the RTL is proved in two steps (run r14), and the
  copies of a clock gate are taken to behave as their original from power-up.
