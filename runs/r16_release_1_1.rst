r16: release run of release 1.1
===============================

The release run was ``make signoff SIGNOFF_ARGS="--release --out build/release" SIGNOFF_JOBS=4
THREADS=8`` on a clean clone of commit dc54934, with an empty HOME and a build folder that
started empty. It rebuilt the design from synthesis in about seven minutes (the same finished
DEF and GDS as run r15, SHA-256 0f7d07ba... and 3158a9ff...), ran every check with the release
bars in 4,652 s on four cores, then the own checks and ``make handoff``, and ended with exit 0
after 5,581 s in all.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 31 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 52 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  placement    4 of 4 items passed, 166 s
   PASS  equiv        6 of 6 items passed, 244 s
   PASS  crossings    12 of 12 items passed, 277 s
   PASS  rtl          6 of 6 items passed, 498 s
   PASS  coverage     3 of 3 items passed, 506 s
   PASS  bench        19 of 19 items passed, 813 s
   PASS  grid         7 of 7 items passed, 1074 s
   PASS  lvs          7 of 7 items passed, 1084 s
   PASS  power        8 of 8 items passed, 1714 s
   PASS  parasitics   3 of 3 items passed, 1808 s
   PASS  electrical   13 of 13 items passed, 1809 s
   PASS  slack        36 of 36 items passed, 1816 s
   PASS  corners      11 of 11 items passed, 1816 s
   PASS  macros       15 of 15 items passed, 2047 s
   PASS  ir           2 of 2 items passed, 2267 s
   PASS  constrained  19 of 19 items passed, 3266 s
   PASS  exceptions   3 of 3 items passed, 3266 s
   PASS  clocks       40 of 40 items passed, 3266 s
   PASS  sdc          27 of 27 items passed, 3267 s
   PASS  gatesim      22 of 22 items passed, 3417 s
   PASS  routing      6 of 6 items passed, 4011 s
   PASS  drc          3 of 3 items passed, 4428 s
   PASS  mutants      2 of 2 items passed, 4652 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``record`` check compared the run's figures with ``runs/signoff.csv``, which run r15 wrote,
and found all 16 within 2%; the figures are those of run r15 in every digit (power 185.44 mW,
cell area 21,473 um2, setup +13.8 ps, hold +2.9 ps). After it:

.. code-block:: text

   gray: PASS, every bit under 678 ps and every bus within 150 ps at both corners
   clock: PASS, insertion at most 380 ps, skew at most 60 ps and port registers within 30 ps of the mean at both corners
   layout-stats: PASS, utilization 68.1%, SLVT 9.6% of 125789 cells (at most 32.0%)
   scan-sim: PASS, every chain shifts its pattern
   XCHECK PASS
   own-checks: all five passed
   handoff_sdc: PASS, 34 slack figures of build/flow/handoff/rb_slice_func.sdc at the slow corner within 1.0 ps
   handoff_sdc: PASS, 34 slack figures of build/flow/handoff/rb_slice_func.sdc at the fast corner within 1.0 ps
   handoff_sdc: PASS, 34 slack figures of build/flow/handoff/rb_slice_shift.sdc at the slow corner within 1.0 ps
   handoff_sdc: PASS, 34 slack figures of build/flow/handoff/rb_slice_shift.sdc at the fast corner within 1.0 ps
   abstract: PASS, every port group from 2.0 ps better to 10.0 ps worse than the block at the slow and fast corners
   lef: PASS, build/flow/handoff/rb_slice.lef matches build/flow/final.def and blocks M1 to M7
   handoff: wrote build/flow/handoff from build/flow/final.odb

Each of the ten hand-off files (GDS, LEF, both timing models, netlist, SPEF, both modes'
constraints, the Gray bus report and the figures) came out the same bytes as in run r15, whose
views the integration notes quote.

Release 1.1 is commit dc54934. Its figures, the before-and-after table against release 1.0 and
what stays open are in run r15.
