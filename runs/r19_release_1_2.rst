r19: release run of release 1.2
===============================

The release run was ``make signoff SIGNOFF_ARGS="--release --out build/release" SIGNOFF_JOBS=4
THREADS=8`` on a clean clone of commit ae1d2e4, with an empty HOME and a build folder that
started empty, in a folder with the lock beside it. It rebuilt the design from synthesis (the
same finished DEF and GDS as run r18, SHA-256 1ed8abca... and 1ab2356a...), ran every check with
the release bars in 4,221 s on four cores, beside DRC draws with other seeds, then the own
checks and ``make handoff``, and ended with exit 0 after 5,039 s in all.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  design       14 of 14 items passed, 34 s
   PASS  structure    7 of 7 items passed, 46 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 132 s
   PASS  grid         7 of 7 items passed, 190 s
   PASS  equiv        6 of 6 items passed, 240 s
   PASS  crossings    12 of 12 items passed, 275 s
   PASS  bench        19 of 19 items passed, 430 s
   PASS  coverage     3 of 3 items passed, 493 s
   PASS  rtl          6 of 6 items passed, 502 s
   PASS  lvs          7 of 7 items passed, 546 s
   PASS  macros       15 of 15 items passed, 1210 s
   PASS  power        8 of 8 items passed, 1375 s
   PASS  electrical   13 of 13 items passed, 1716 s
   PASS  parasitics   3 of 3 items passed, 1719 s
   PASS  slack        36 of 36 items passed, 1722 s
   PASS  corners      11 of 11 items passed, 1722 s
   PASS  ir           2 of 2 items passed, 1838 s
   PASS  gatesim      22 of 22 items passed, 2944 s
   PASS  exceptions   3 of 3 items passed, 3365 s
   PASS  constrained  19 of 19 items passed, 3365 s
   PASS  clocks       40 of 40 items passed, 3365 s
   PASS  sdc          27 of 27 items passed, 3366 s
   PASS  routing      6 of 6 items passed, 3676 s
   PASS  drc          3 of 3 items passed, 3999 s
   PASS  mutants      2 of 2 items passed, 4221 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``record`` check compared the run's figures with ``runs/signoff.csv``, which run r18 wrote,
and found all 16 within 2%; the figures are those of run r18 in every digit (power 184.40 mW,
cell area 20,023 um2, setup +17.5 ps, hold +9.4 ps). ``goals`` holds the goals of releases 1.1
and 1.2. After it:

.. code-block:: text

   gray: PASS, every bit under 678 ps and every bus within 150 ps at both corners
   clock: PASS, insertion at most 380 ps, skew at most 60 ps and port registers within 30 ps of the mean at both corners
   layout-stats: PASS, utilization 66.0%, SLVT 10.5% of 109491 cells (at most 32.0%)
   hold-buffers: PASS, at most 8000
   scan-sim: PASS, every chain shifts its pattern
   XCHECK PASS
   own-checks: all six passed
   handoff_sdc: PASS, 34 slack figures of build/flow/handoff/rb_slice_func.sdc at the slow corner within 1.0 ps
   handoff_sdc: PASS, 34 slack figures of build/flow/handoff/rb_slice_func.sdc at the fast corner within 1.0 ps
   handoff_sdc: PASS, 34 slack figures of build/flow/handoff/rb_slice_shift.sdc at the slow corner within 1.0 ps
   handoff_sdc: PASS, 34 slack figures of build/flow/handoff/rb_slice_shift.sdc at the fast corner within 1.0 ps
   abstract: PASS, every port group from 2.0 ps better to 10.0 ps worse than the block at the slow and fast corners
   lef: PASS, build/flow/handoff/rb_slice.lef matches build/flow/final.def and blocks M1 to M7
   handoff: wrote build/flow/handoff from build/flow/final.odb

Each of the twelve hand-off files (GDS, LEF, both timing models, netlist, SPEF, both modes'
constraints, the Gray bus report, the figures, the scan chain list and the spare cell list) came
out the same bytes as in run r18, whose views the integration notes quote.

Release 1.2 is commit ae1d2e4. Its figures, the before-and-after table against release 1.1 and
what stays open are in run r18. The release run was made before the DRC draws reached the 90% of
the die's windows planned for release 1.2; run r18 gives the count that they did reach.
