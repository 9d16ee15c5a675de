r20: repairs of release 1.2 and their whole sign-off run
========================================================

Three RTL defects and one hand-off defect of release 1.2 were repaired together. The testbench
gained a test for each RTL defect, and the hand-off constraints' read-back check was widened.
The block was then laid out from synthesis, and two changes to hold repair followed from what
the first layout showed (Layout below). ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=3
THREADS=8`` ran once on the result, from a clean clone of commit be4cbc8 (Whole run below).

The failing tests
-----------------

Each new test was run on the RTL of release 1.2 (commit ded4374) with the testbench of commit
359c849, built with Verilator as the sign-off bench builds it, and on the repaired RTL of commit
0c7b2ff. The ``registers`` run on the old RTL needed ``+watchdog_us=400``, since each held
request waits 2 us for an acknowledge that never comes. The right-hand column is the whole
run's bench (run r20), where all twelve runs passed.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Test (run)
     - RTL of release 1.2
     - RTL of commit 0c7b2ff
   * - Held requests through a register-port reset (``registers``)
     - BENCH FAIL. ``0 of 41 held reads answered once after the reset with the right value``,
       ``0 of 4 held counter reads answered ...``
     - 41 of 41 and 4 of 4 answered
   * - Reads across a core reset (``registers``)
     - ``ID read across 64 core resets: 1 with reg_error, 0 with the value, 63 wrong``, and
       the same for ``FREE_COUNT``
     - ID: 62 with the value, 2 with ``reg_error``; ``FREE_COUNT``: 63 and 1; none wrong
   * - Stray marker (``markers``, new)
     - BENCH FAIL, 21,452 errors. ``port 3: packet 3376 cell 0 beat 1 is a89c6ccf...,
       expected 0b2728b5...``, ``lane 1 counted 2 marker errors, expected 1 to 1``
     - BENCH PASS, six stray markers on lanes 1 to 3, 2 to 4 words early, at three sets of
       lane skews

Register-port reset
~~~~~~~~~~~~~~~~~~~

The port took a request that it sampled before its synchronized reset acted, up to three
cycles after the pin fell. The reset abandoned it, and in reset ``req_armed`` stayed 0 while
``reg_req`` was high, so a request that the host held through the reset was never taken again.
The port now arms in its reset and takes a request that is still high afterwards as a new
access. Every write of the register map is idempotent, so a write repeated this way is
harmless, and the interface page now says so.

Reads across a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~

The core cleared its acknowledge, error flag and read data in its reset, and the port answered
with the error flag and read data as soon as its synchronized acknowledge was 1. An acknowledge
still in the synchronizer when the reset landed gave ``reg_error`` 0 with ``reg_rdata`` 0. The
error flag and read data now load only at the edge that raises the acknowledge and stay out of
the core reset, so the crossing's exception (held until the next acknowledge) is true of the
design. The port also answers with ``reg_error`` as soon as its synchronized core-ready is low,
which the specification already stated; release 1.2 waited eight ``reg_clk`` cycles and left
shorter resets to a stale-request mark in the core, both now removed. The ``core_rst_n``
minimum length keeps its figures, now derived from what the port does.

Four existing checks started an access right at a core reset's release and expected it carried
out. The repaired port refuses a request that rises less than 1.1 ``reg_clk`` cycles after
``core_rst_n`` rises, and may refuse one up to 2.4 cycles after, while core-ready crosses its
synchronizer. The first-cycle access after a core reset now expects ``reg_error`` with no
effect, and the other reads wait 2.5 cycles. A first draft of the interface page gave 1.4
cycles as the upper bound, one synchronizer stage short; a probe of the testbench saw a request
refused 1.98 cycles after the release, and the page was corrected before this run.

Stray marker
~~~~~~~~~~~~

On a marker mismatch while aligned, no read pointer moved. A marker out of place stayed at its
lane's head, the hunt kept it, and the lanes locked with that lane on its stray marker and the
others on their real ones, a few words apart. The row that shows a marker error is now consumed
on every lane, so the lanes align on the next marker row after it. The reference model already
consumed that row.

Hand-off constraints
--------------------

``flow/handoff_sdc.tcl`` resolved every ``-max`` delay with the SS reference arrival and every
``-min`` delay with the FF arrival, into one file per mode, and its read-back compared port
groups only for setup at SS and hold at FF. Each mode now has a file per corner, resolved with
that corner's arrivals, and the read-back compares setup and hold of every port group and clock
at the file's corner. On release 1.2's finished database, rebuilt to the same ``final.def``
(1ed8abca...), the widened check was run on release 1.2's two files and on the four new ones:

.. code-block:: text

   handoff_sdc: FAIL, 13 of 56 slack figures of rb_slice_func.sdc at the slow corner differ by more than 1.0 ps
   handoff_sdc: FAIL, 13 of 56 slack figures of rb_slice_func.sdc at the fast corner differ by more than 1.0 ps
   handoff_sdc: FAIL, 13 of 56 slack figures of rb_slice_shift.sdc at the slow corner differ by more than 1.0 ps
   handoff_sdc: FAIL, 13 of 56 slack figures of rb_slice_shift.sdc at the fast corner differ by more than 1.0 ps
   handoff_sdc: PASS, 56 slack figures of build/flow/handoff/rb_slice_func_slow.sdc at the slow corner within 1.0 ps
   (and the same for func_fast, shift_slow and shift_fast at their corners)

Rows of release 1.2's functional file at SS, hold, without clock reconvergence credit:

.. code-block:: text

   Group              Check CRPR    Sourced ps   Written ps   Diff ps  Result
   lane 0 inputs      hold  off         22.370       -9.837   -32.207  FAIL
   tool-port outputs  hold  off         60.778      181.259   120.481  FAIL
   tp_ready inputs    hold  off         61.186      -42.150  -103.336  FAIL
   register inputs    hold  off        135.382       91.550   -43.832  FAIL
   register outputs   hold  off        256.257      307.283    51.026  FAIL

Layout
------

The block was laid out from synthesis three times on the way to the whole run, each build
from a clean clone or a copy of its database, each stage's result kept:

.. list-table::
   :header-rows: 1
   :widths: 16 28 14 14 28

   * - Build
     - Flow
     - Flow setup / hold at FF (ps)
     - Hold buffers
     - Outcome
   * - 1, commit 0c7b2ff
     - as release 1.2: hold repair after the tree, on global routes and in the ECO stage (5 ps)
     - +15.84 / +5.62
     - 8,441 (546.4 um2)
     - sign-off slack, rtl, structure, crossings, equiv, electrical, design, bench, coverage
       and mutants passed; ``make hold-buffers`` failed (more than 8,000)
   * - 2, commit ef97590
     - no hold repair on global routes; from build 1's tree
     - +15.89 / +5.15
     - 3,652 (263.4 um2)
     - own checks and hand-off passed; sign-off slack failed, FF hold -0.21 ps
   * - 3, commit be4cbc8
     - ECO stage hold margin 10 ps; from build 2's routed database
     - +15.89 / +10.07
     - 3,744 (268.7 um2)
     - the whole run below

Build 1's hold buffers were those of release 1.2's flow, but 1,577 more than release 1.2's
6,864: 4,522 ended at a flop's ``D`` against 3,155, most of them at the banks' ``channel_data``
and ``out_data`` and 663 at the tool ports' slot registers, where release 1.2 had none. In the
finished layout the hold slack at FF at each hold buffer's output was 15 ps or more for all
but 10 of the 8,441, and 30 ps or more for 6,374. The global-route stage had added 4,899 of
them, sized on estimated wires and on the tree before its routed trim, and 4,382 of those
drove paths with 30 ps or more. Release 1.2's finished layout shows the same, 5,354 of its
6,864 at 30 ps or more, so its count of 6,864 was not a margin below 8,000 but a draw. Build 2
left hold to the ECO stage from build 1's tree: the ECO stage padded 4 ends.

Build 2's worst hold end was a scan hop, ``u_free_list.group_first[0][43]`` into
``u_port7.g_slot[2].data_q[289]/SI``, with no cell between: +5.15 ps in the ECO stage's own
timing and -0.21 ps in sign-off's slack check, a gap of 5.4 ps. Earlier runs met their worst
hold at padded paths, and their gaps were 0.5 to 2.4 ps. The specification raises the ECO
margin when the gap passes 3 ps, so build 3 reran the ECO stage alone with 10 ps: 96 more hold
buffers on 94 ends. The cause of the gap on that hop was not found.

Whole run
---------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=3 THREADS=8`` on a clean clone of commit
be4cbc8, with an empty HOME and an empty build folder, built the design from synthesis to the
GDS and ran every check of the sign-off command in both modes and at both corners (8,698
s on three cores), then the own checks and ``make handoff``. Its ``final.def`` is the same bytes
as build 3's (SHA-256 e17dab1f...). A CI run (``.ci/run`` on a clean clone of be4cbc8 with an
empty HOME) ran beside it and passed in 1,624 s ("ci: all checks passed").

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  design       14 of 14 items passed, 45 s
   PASS  structure    7 of 7 items passed, 48 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 320 s
   PASS  crossings    12 of 12 items passed, 410 s
   PASS  lvs          7 of 7 items passed, 538 s
   PASS  rtl          6 of 6 items passed, 759 s
   PASS  grid         7 of 7 items passed, 1507 s
   PASS  coverage     3 of 3 items passed, 2106 s
   PASS  bench        20 of 20 items passed, 2398 s
   PASS  parasitics   3 of 3 items passed, 2570 s
   PASS  electrical   13 of 13 items passed, 2570 s
   PASS  slack        36 of 36 items passed, 2578 s
   PASS  corners      11 of 11 items passed, 2578 s
   PASS  macros       15 of 15 items passed, 2809 s
   PASS  power        8 of 8 items passed, 3138 s
   PASS  ir           2 of 2 items passed, 4607 s
   PASS  exceptions   3 of 3 items passed, 6550 s
   PASS  constrained  19 of 19 items passed, 6551 s
   PASS  clocks       40 of 40 items passed, 6552 s
   PASS  sdc          27 of 27 items passed, 6553 s
   PASS  routing      6 of 6 items passed, 6905 s
   PASS  gatesim      24 of 24 items passed, 7323 s
   PASS  drc          3 of 3 items passed, 8212 s
   PASS  mutants      2 of 2 items passed, 8698 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``lock`` check passed: the clone lay beside the lock folder. The ``goals`` check has
seven items: the egress throughput (799.72 Gb/s), the die area at least and at most, release
1.1's power and cell area goals and release 1.2's (``185.66 (at most 187.3)`` and ``19860 (at
most 20500)``). The mutant draw found the three survivors of run r04, with the same reasons.
The ``design`` check read the twelve bench runs, and the sign-off gate-level simulation ran
all of them on the synthesized and the finished netlist (24 items).

After the sign-off command the own checks and the hand-off views passed:

.. code-block:: text

   gray: PASS, every bit under 678 ps and every bus within 150 ps at both corners
   clock: PASS, insertion at most 380 ps, skew at most 60 ps and port registers within 30 ps of the mean at both corners
   layout-stats: PASS, utilization 65.7%, SLVT 11.4% of 106464 cells (at most 32.0%)
   hold-buffers: 3744 hold buffers, 268.7 um2
   hold-buffers: PASS, at most 8000
   scan-sim: PASS, every chain shifts its pattern
   XCHECK PASS
   own-checks: all six passed
   gray: PASS, every bit under 678 ps and every bus within 150 ps at both corners
   handoff_sdc: PASS, 56 slack figures of build/flow/handoff/rb_slice_func_slow.sdc at the slow corner within 1.0 ps
   handoff_sdc: PASS, 56 slack figures of build/flow/handoff/rb_slice_func_fast.sdc at the fast corner within 1.0 ps
   handoff_sdc: PASS, 56 slack figures of build/flow/handoff/rb_slice_shift_slow.sdc at the slow corner within 1.0 ps
   handoff_sdc: PASS, 56 slack figures of build/flow/handoff/rb_slice_shift_fast.sdc at the fast corner within 1.0 ps
   abstract: PASS, every port group from 2.0 ps better to 10.0 ps worse than the block at the slow and fast corners
   lef: PASS, build/flow/handoff/rb_slice.lef matches build/flow/final.def and blocks M1 to M7
   handoff: wrote build/flow/handoff from build/flow/final.odb

Release 1.2 against this run
----------------------------

Release 1.2's figures are those of run r18. Setup and hold are sign-off's worst slack in the
functional mode. The hold buffer rows come from ``scripts/hold_buffers.py``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (r18)
     - This run (r20)
   * - Power, workload run, func, TT
     - 184.4 mW (goals at most 205 and 187.3)
     - 185.7 mW
   * - Of it the standard cells
     - 52.4 mW
     - 53.7 mW
   * - Leakage
     - 1.9 mW
     - 1.9 mW
   * - Cell area
     - 20,023 um2 (goals at most 22,440 and 20,500)
     - 19,860 um2
   * - Standard cells finished, without fill and taps
     - 109,491, of them 425 spare cells
     - 106,464, of them 425 spare cells
   * - Hold buffers, all
     - 6,864, 432.8 um2 (own target at most 8,000)
     - 3,744, 268.7 um2
   * - Ending at a scan flop's ``SI``
     - 1,039 and 19 shared
     - 399 and 5 shared
   * - Ending at macro inputs
     - 2,539
     - 2,280 and 5 shared
   * - Ending at a flop's ``D``
     - 3,155
     - 1,040
   * - Ending at other pins
     - 112
     - 15
   * - Utilization finished, without fill
     - 66.0%
     - 65.7%
   * - SLVT share of cells
     - 10.5%
     - 11.4%
   * - Wire length
     - 1,524,051 um
     - 1,520,160 um
   * - Setup, SS
     - +17.5 ps, ``tp_ready4`` into ``u_port4.tp_data[87]``
     - +18.7 ps, ``tp_ready0`` into ``u_port0.read_slot[0]``
   * - Setup, FF
     - +139.5 ps
     - +136.6 ps
   * - Hold, SS
     - +21.7 ps, ``rx_data3[13]`` into ``u_lane3.data_q[13]``
     - +19.4 ps, ``rx_data1[32]`` into ``u_lane1.data_q[32]``
   * - Hold, FF
     - +9.4 ps, ``u_bank3.channel_data[274]`` into ``u_bank3.u_ram1`` ``wd_in[18]``
     - +7.4 ps, ``u_port7.slot_fill[1]`` into ``u_port7.g_slot[2].data_q[403]``
   * - Hold at FF in the ECO stage against sign-off
     - +9.9 against +9.4 ps
     - +10.1 against +7.4 ps
   * - ``core_clk`` insertion at SS, own clock report (min to max)
     - 295.4 to 348.1 ps, skew 52.7 ps
     - 303.9 to 354.2 ps, skew 50.3 ps
   * - ``core_clk`` insertion at FF, own clock report
     - 198.0 to 235.8 ps, skew 37.9 ps
     - 201.1 to 243.1 ps, skew 42.0 ps
   * - ``core_clk`` mean arrival and skew, sign-off ``clocks`` check at SS
     - 324.2 ps, 45.0 ps
     - 330.5 ps, 39.7 ps
   * - Port registers against the mean, sign-off at SS
     - 18.9 ps
     - 16.7 ps
   * - Clock slew, worst
     - 40.4 ps
     - 40.4 ps
   * - Static IR drop
     - 1.93% VDD, 1.35% VSS
     - 1.93% VDD, 1.36% VSS
   * - Gray bus, worst at SS (lane 3)
     - 226.0 ps, spread 77.9 ps
     - 220.4 ps, spread 53.8 ps
   * - Coverage
     - 98.2% of lines, 96.9% of branches
     - 98.2% of lines, 96.9% of branches
   * - Mutants caught
     - 93.3% (all), 95.0% (control)
     - 93.3% (all), 95.0% (control), the same three survivors
   * - Bench runs
     - 11
     - 12 (``markers`` added)
   * - DRC
     - 0 violations on 501 of 713 windows (19 draws)
     - 0 violations on 143 of 713 windows (default draw)

The ECO stage read hold at FF +10.1 ps and sign-off +7.4 ps, a gap of 2.7 ps, under the 3 ps
at which the specification raises the margin again. The hold buffers fell by 3,120 against
release 1.2, mostly at flop ``D`` pins and scan hops, which the global-route stage no longer
pads. Power rose by 1.3 mW, of it 1.0 mW in the clock tree buffers (2,542 against 2,307), since
this placement's tree is deeper; it stays under release 1.2's goal of 187.3 mW.

Power by cell class, ``scripts/power_classes.py`` on the power check's per-instance table:

.. code-block:: text

   Class                    cells         mW
   Spare cells                425       0.08
   Flops                    35572      25.83
   Clock gates                381       0.59
   Clock tree buffers        2542      13.44
   Hold buffers              3744       0.24
   Other buffers             6305       3.70
   Inverters                26462       6.56
   Macros                      13      73.95
   Other logic              31033       3.27

The macros' 73.95 mW come from their views; the check adds the specification's 58 mW.

Figures
-------

.. code-block:: text

   bench_egress_gbps=799.72 synth_cells=85389 die_area_um2=68924 core_area_um2=66643
   cell_area_um2=19860 wire_length_um=1.5202e+06 power_mw=185.66 period_ns=0.6779
   setup_slack_ns=0.018742 hold_slack_ns=0.007378 timed_endpoints=150520 exceptions=24
   excepted_endpoints=2508 max_delays_ns=0.678

``--record`` rewrote ``runs/signoff.csv`` from this run (commit 9dd91c7).

Open and unchecked
------------------

- No release run was made: run r20 ran with ``--record``, not under the release bars, so
  release 1.3 has no release run yet.
- DRC judged the windows of the default draw only (143 of 713), on a new layout.
  Release 1.2's 19 draws covered 501 windows of its own layout.
- The 5.4 ps gap between the ECO stage's hold and sign-off's on the scan hop of build 2 was
  met with a larger margin; its cause was not found.
- The testbench's ``resets_together`` run accepts ``reg_error`` on a first read up to 30 ns
  after the core's release, looser than the 2.4 ``reg_clk`` cycles of the interface page, and
  the held counter read of the ``registers`` run leaves about 3.5 ns between the port's reset
  and the end of the counter clear, so a later change of that test's phases could move it out
  of its case.
- The three mutant survivors are those of run r04, with the same reasons.
- The macros have typical-only views, so timing through them, their power and the IR drop are
  estimates.
- The equivalence of the finished netlist and the RTL is proved in two steps, with the clock
  gate copies taken to power up alike and the placed netlist's open scan inputs tied low.
