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

The release run, ``make signoff SIGNOFF_ARGS="--release --out build/release"`` on a clean clone
of commit 64aa055, had not ended when this record was written.
