r13: hand-off views and release 1.0
====================================

``make handoff`` was run on the finished layout of run r12 (a build whose ``final.def`` and
``final.gds`` are the same bytes as r12's), and again in a clean clone of commit d1d33b2 as a
new user would, with an empty HOME after ``.ci/run`` had passed there (1,676 s). Both ended with
``handoff: wrote build/flow/handoff``. The release run is below.

Stand-alone constraints
-----------------------

Each mode's file is written by the timer with every value resolved, then read back at each
corner and compared with the project's constraints, per port group and clock:

.. code-block:: text

   handoff_sdc: PASS, 34 slack figures of build/flow_e/handoff/rb_slice_func.sdc at the slow corner within 1.0 ps
   handoff_sdc: PASS, 34 slack figures of build/flow_e/handoff/rb_slice_func.sdc at the fast corner within 1.0 ps
   handoff_sdc: PASS, 34 slack figures of build/flow_e/handoff/rb_slice_shift.sdc at the slow corner within 1.0 ps
   handoff_sdc: PASS, 34 slack figures of build/flow_e/handoff/rb_slice_shift.sdc at the fast corner within 1.0 ps

With the ``tp_ready3`` ``-max`` delay raised by 20 ps in a copy of the functional file, the
read-back failed:

.. code-block:: text

   tp_ready inputs    setup off          7.056       -0.683    -7.739  FAIL
   handoff_sdc: FAIL, 1 of 34 slack figures of .../rb_slice_func_wrong.sdc at the slow corner differ by more than 1.0 ps

Timing models against the block
-------------------------------

The first comparison left the cells' derates out of the model's session, and every output
group failed, with the model 11 to 35 ps optimistic: the setup and hold tables of the written
models hold the block's derates, and the clock-to-output tables do not. A top derates the
block's cell as any other, so the comparison now applies the 5% derates to the model too, and
the integration notes tell the top to do the same. Then every group agreed within 1 ps but
lane 3's inputs, whose model reads 8.2 ps worse at SS because the top's driver sees the pin's
whole capacitance. The tolerance, derived in the integration notes, is 10 ps worse and 2 ps
better.

.. code-block:: text

   abstract: PASS, every port group from 2.0 ps better to 10.0 ps worse than the block at the slow and fast corners

A slow model written from the placed database (no clock tree, no parasitics) failed:

.. code-block:: text

   lane 0 inputs      hold        22.86     -45.23       -68.09  FAIL
   tool-port outputs  setup       40.49  -31214.06    -31254.54  FAIL
   tp_ready inputs    hold        56.62  -30444.23    -30500.85  FAIL
   abstract: FAIL, 17 differences past the limits (2.0 ps better, 10.0 ps worse)

A model path that does not exist fails with ``abstract: FAIL, cannot check: missing or empty``.
A model written with the driving cell left in its constraints could not serve as a bad input:
the router's model writer ignores ``set_driving_cell``, and the file came out the same, byte
for byte.

LEF against the DEF
-------------------

.. code-block:: text

   lef: 1701 pins in the LEF, 1701 in the DEF
   lef: SIZE 309.798 BY 222.48, die 309.798 by 222.480
   lef: PASS, build/flow_e/handoff/rb_slice.lef matches build/flow_e/final.def and blocks M1 to M7

A copy with ``tp_ready7`` moved 2.16 um, one with it on the north edge, and one without the M5
blockage each failed:

.. code-block:: text

   lef: FAIL pin tp_ready7 has other shapes in the LEF than in the DEF, first at (309.558, 17.712) and (309.558, 15.552)
   lef: FAIL pin tp_ready7 is on the north side in the LEF and the east side in the DEF
   lef: FAIL M5 has no obstruction

Release 1.0
-----------

The release run was ``make signoff SIGNOFF_ARGS="--release --out build/release" SIGNOFF_JOBS=4
THREADS=8`` on a clean clone of commit 64aa055, with an empty HOME and a build folder that
started empty. It rebuilt the design from synthesis (the same finished DEF, SHA-256 2942ca5a...,
as run r12), ran every check with the release bars in 5,583 s on four cores, then the own checks
and ``make handoff``, and ended with exit 0 after 6,850 s in all.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 53 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 75 s
   PASS  structure    7 of 7 items passed, 90 s
   PASS  placement    4 of 4 items passed, 97 s
   PASS  grid         7 of 7 items passed, 206 s
   PASS  coverage     3 of 3 items passed, 276 s
   PASS  equiv        6 of 6 items passed, 388 s
   PASS  rtl          6 of 6 items passed, 899 s
   PASS  crossings    12 of 12 items passed, 1219 s
   PASS  lvs          7 of 7 items passed, 1292 s
   PASS  bench        19 of 19 items passed, 1535 s
   PASS  power        8 of 8 items passed, 2526 s
   PASS  macros       15 of 15 items passed, 2526 s
   PASS  electrical   13 of 13 items passed, 2568 s
   PASS  parasitics   3 of 3 items passed, 2571 s
   PASS  slack        36 of 36 items passed, 2578 s
   PASS  corners      11 of 11 items passed, 2578 s
   PASS  gatesim      22 of 22 items passed, 2618 s
   PASS  ir           2 of 2 items passed, 2872 s
   PASS  exceptions   3 of 3 items passed, 4643 s
   PASS  constrained  19 of 19 items passed, 4644 s
   PASS  clocks       40 of 40 items passed, 4644 s
   PASS  sdc          27 of 27 items passed, 4645 s
   PASS  drc          3 of 3 items passed, 4658 s
   PASS  routing      6 of 6 items passed, 5209 s
   PASS  mutants      2 of 2 items passed, 5583 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``record`` check compared the run's figures with ``runs/signoff.csv`` and found all 16 within
2%; the figures are those of run r12 in every digit. After it:

.. code-block:: text

   own-checks: all five passed
   abstract: PASS, every port group from 2.0 ps better to 10.0 ps worse than the block at the slow and fast corners
   lef: PASS, build/flow/handoff/rb_slice.lef matches build/flow/final.def and blocks M1 to M7
   handoff: wrote build/flow/handoff from build/flow/final.odb

Release 1.0 is commit 64aa055. The repository holds no tag for it, so the release is named by
its commit.
