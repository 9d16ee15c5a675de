r21: release run of release 1.3
===============================

The release run was ``make signoff SIGNOFF_ARGS="--release --out build/release" SIGNOFF_JOBS=4
THREADS=8`` on a clean clone of commit 3e18086, with an empty HOME and a build folder that
started empty, in a folder with the lock beside it. Between commit be4cbc8 of run r20 and
commit 3e18086 only the testbench (the ``resets_together`` run, and a function that it shares
with every class-table write), documents and records changed. The run
rebuilt the design from synthesis in 12 minutes, to the same finished DEF and GDS as run r20
(SHA-256 e17dab1f... and 48e3a20c...). It ran every check with the release bars in 7,978 s on
four cores, beside DRC draws with other seeds on run r20's layout and a CI run, then the own
checks and ``make handoff``, and ended with exit 0 after 9,609 s in all.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 64 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  structure    7 of 7 items passed, 72 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 290 s
   PASS  placement    4 of 4 items passed, 469 s
   PASS  crossings    12 of 12 items passed, 521 s
   PASS  lvs          7 of 7 items passed, 1019 s
   PASS  grid         7 of 7 items passed, 1098 s
   PASS  rtl          6 of 6 items passed, 1510 s
   PASS  power        8 of 8 items passed, 2241 s
   PASS  coverage     3 of 3 items passed, 2264 s
   PASS  bench        20 of 20 items passed, 2307 s
   PASS  electrical   13 of 13 items passed, 3236 s
   PASS  parasitics   3 of 3 items passed, 3248 s
   PASS  corners      11 of 11 items passed, 3258 s
   PASS  slack        36 of 36 items passed, 3260 s
   PASS  ir           2 of 2 items passed, 5384 s
   PASS  macros       15 of 15 items passed, 5521 s
   PASS  exceptions   3 of 3 items passed, 5572 s
   PASS  constrained  19 of 19 items passed, 5574 s
   PASS  clocks       40 of 40 items passed, 5574 s
   PASS  sdc          27 of 27 items passed, 5576 s
   PASS  gatesim      24 of 24 items passed, 6184 s
   PASS  routing      6 of 6 items passed, 6955 s
   PASS  drc          3 of 3 items passed, 7607 s
   PASS  mutants      2 of 2 items passed, 7978 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_egress_gbps=799.72 synth_cells=85389 die_area_um2=68924 core_area_um2=66643
     cell_area_um2=19860 wire_length_um=1.5202e+06 power_mw=185.66 period_ns=0.6779
     setup_slack_ns=0.018742 hold_slack_ns=0.007378 timed_endpoints=1.5052e+05 exceptions=24
     excepted_endpoints=2508 max_delays_ns=0.678
   SIGNOFF PASS rb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``record`` check compared the run's figures with ``runs/signoff.csv``, which run r20 wrote,
and found all 16 within 2%; the figures are those of run r20 in every digit, coverage (98.2% of
lines, 96.9% of branches) and mutants (93.3% and 95.0%, the same three survivors) included.
``goals`` holds the goals of releases 1.1 and 1.2. After it:

.. code-block:: text

   gray: PASS, every bit under 678 ps and every bus within 150 ps at both corners
   clock: PASS, insertion at most 380 ps, skew at most 60 ps and port registers within 30 ps of the mean at both corners
   layout-stats: PASS, utilization 65.7%, SLVT 11.4% of 106464 cells (at most 32.0%)
   hold-buffers: PASS, at most 8000
   scan-sim: PASS, every chain shifts its pattern
   XCHECK PASS
   own-checks: all six passed
   handoff_sdc: PASS, 56 slack figures of build/flow/handoff/rb_slice_func_slow.sdc at the slow corner within 1.0 ps
   handoff_sdc: PASS, 56 slack figures of build/flow/handoff/rb_slice_func_fast.sdc at the fast corner within 1.0 ps
   handoff_sdc: PASS, 56 slack figures of build/flow/handoff/rb_slice_shift_slow.sdc at the slow corner within 1.0 ps
   handoff_sdc: PASS, 56 slack figures of build/flow/handoff/rb_slice_shift_fast.sdc at the fast corner within 1.0 ps
   abstract: PASS, every port group from 2.0 ps better to 10.0 ps worse than the block at the slow and fast corners
   lef: PASS, build/flow/handoff/rb_slice.lef matches build/flow/final.def and blocks M1 to M7
   handoff: wrote build/flow/handoff from build/flow/final.odb

Each of the fourteen hand-off files (GDS, LEF, both timing models, netlist, SPEF, the four
constraint files, the Gray bus report, the figures, the scan chain list and the spare cell list)
came out the same bytes as in run r20, whose views the integration notes quote.

Release 1.3 is commit 3e18086. Its figures, the before-and-after table against release 1.2 and
the failing tests of its repairs are in run r20.

Testbench of the release
------------------------

Commit 3e18086 changed the ``resets_together`` run (the bench's seeds 4 and 5). Its first read
after all resets is now judged by the interface's window, counting a request held through the
register port's reset as raised at the seventh ``reg_clk`` edge after ``reg_rst_n`` rises. Both
runs count it 57.3 and 62.4 ns after the core's release and require the value; the earlier check
accepted ``reg_error`` there. A copy of the register port's RTL without its three settle cycles
fails the new check at both seeds ("read counted as raised 57.291 ns after the core's release
ended with reg_error") and passed the earlier one. The run's class-table write that the resets
cut off may now land, as the interface allows: seed 6, not a bench seed, had failed on it
("port 4: packet 161 (tag 9, mask ce) is not for this port"), and seeds 1 to 16 pass. These
runs were made with Verilator builds as the sign-off bench makes them; the release run's bench
passed its 20 items with this testbench.

Design rules
------------

The DRC check was run with more seeds on run r20's layout, which the release run rebuilt
byte for byte, each with ``--only drc -j 2`` in its own folder, three at a time beside the
release run and the CI run. Each took 3,113 to 3,631 s. ``scripts/drc_windows.py`` counts the
windows. No draw found a violation.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Not drawn before
     - Violations
     - Markers in the rules that stock blocks break
   * - release run (default)
     - 143
     - 143
     - 0
     - 146127 in 16 rules
   * - ``--seed 2``
     - 143
     - 95
     - 0
     - 146746 in 15 rules
   * - ``--seed 3``
     - 143
     - 67
     - 0
     - 145175 in 15 rules
   * - ``--seed 4``
     - 143
     - 42
     - 0
     - 144070 in 16 rules
   * - ``--seed 5``
     - 143
     - 23
     - 0
     - 145549 in 15 rules
   * - ``--seed 6``
     - 143
     - 20
     - 0
     - 145994 in 16 rules
   * - ``--seed 7``
     - 143
     - 15
     - 0
     - 146286 in 15 rules
   * - ``--seed 8``
     - 143
     - 15
     - 0
     - 143676 in 15 rules
   * - ``--seed 9``
     - 143
     - 14
     - 0
     - 149656 in 15 rules
   * - ``--seed 10``
     - 143
     - 7
     - 0
     - 149000 in 16 rules
   * - ``--seed 11``
     - 143
     - 12
     - 0
     - 144870 in 15 rules
   * - ``--seed 12``
     - 143
     - 9
     - 0
     - 146293 in 16 rules

Twelve draws covered 462 of the 713 windows. The other 251 windows were not checked.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 2b698dc (the release's commit and two document commits)
with an empty HOME, beside the release run, ended with "ci: all checks passed" in 2,162 s.
