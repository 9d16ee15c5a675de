r14: clock gating of release 1.1
================================

Release 1.0 signs off at 234.4 mW on the sustained workload, and clocking registers that hold
their value takes most of the standard cells' 102.2 mW. This run record covers the clock gating
of release 1.1 (the specification's Clock gating section) from the first RTL to the layout that
the whole sign-off run r15 builds. Each layout below was built with the committed flow scripts
of its time, from synthesis through the routed ECO and fill, and judged by the flow's own
reports, the own clock report (``make clock-report``) and the sign-off power check
(``signoff run ... --only power``). The layouts took 7 to 9 minutes each.

Layout trials
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 12 12 14 26

   * - Trial
     - Gating and tree
     - Setup / hold (ps, flow)
     - Power (mW)
     - core_clk at SS (ps)
     - Outcome
   * - A
     - 352 gates of 64 flops each, a tree behind each gate; die sized from the netlist
     - -1.1 / +5.5
     - 188.1
     - 305.2 to 380.3, skew 75.0 (flow report)
     - Tree over both limits; 3,661 tree buffers, 163 mm of clock wire
   * - B
     - As A, with the tree builder copying gates into its clusters
     - not routed
     - not run
     - 314 to 340 after the tree
     - 2,058 gate copies with 6 to 14 flops each; stopped at the tree
   * - C
     - One gate per enable (53 gates), copies; die sized from the netlist
     - +13.9 / +5.3
     - 185.3
     - 287.6 to 347.3, skew 59.7
     - Passes at 0.3 ps, but the die shrank to 64,945 um2, under its goal
   * - D
     - As C, on the outline of release 1.0
     - +17.0 / +5.4
     - not run
     - 296.1 to 358.9, skew 62.8
     - Skew fails; tp_ready registers +30.8 ps from the mean, over 30
   * - D1
     - As D, tree builder told to ignore the data paths
     - not routed
     - not run
     - 373 to 436 after the tree
     - Insertion over 380 ps; stopped
   * - D2
     - As D, sink clusters at most 30 um across
     - +15.8 / +5.1
     - not run
     - 295.7 to 364.5, skew 68.8
     - Worse than D
   * - E
     - As D, with the routed trim of the tree's tails
     - +15.5 / +5.3
     - 185.4
     - 296.3 to 353.2, skew 56.9
     - Passes; tp_ready registers +18.4 ps; every own check passes

A gated group lies where its readers are. In trial A the 64 flops of one slot gate spanned
150 to 320 um of their port, mixed with the other slots' flops, so the builder put a tree of
buffers behind each gate, and the gated sinks came out up to 75 ps apart from the ungated ones.
Letting the builder copy the gates (trial B) split each gate's flops into clusters of 6 to 14,
with 2,058 copies. With one gate per enable (trial C) the builder copies a gate only where it
serves, and about a hundred gates of the core clock stand in the layout, each a leaf driver or the root of
a small tree. The power check then gave 185.3 mW.

The die of trials A and C was sized at 62% of the netlist's area, as in release 1.0, and the
smaller netlist shrank it. The floorplan now keeps the outline of release 1.0, and the floorplan
check holds it. On that outline (trial D) the routed skew was 62.8 ps. The early and late
arrival of each sink differ by about 15 ps at the slow corner, because the gates' clock pins
have a wide capacitance range, so the skew over all sinks counts that too. The late tail was
16 tp_ready registers (``beat_select``, ``tp_valid``) at 355 to 359 ps, and the early tail a
group of slot flops at 296 ps. Neither the builder's skew bound (30 ps gave the same tree) nor
a tree built without the data paths (trial D1) nor smaller clusters (trial D2) helped.

The fix is a trim step at the start of the ECO stage (``flow/clock_trim.tcl``). On extracted
wires at the slow corner it reads the early and late arrival of every core-clock sink, and sizes
each leaf driver whose sinks lie only in the late tail one step up, and each one only in the
early tail one step down, until the skew is within 50 ps or three rounds have passed. The
touched nets are then routed again::

   clock trim: round 1, 1569 leaf drivers, sinks 296.1 to 358.9 ps, skew 62.8 ps
   clock trim: round 1 sized 52 leaf drivers
   clock trim: round 2, 1569 leaf drivers, sinks 292.3 to 351.3 ps, skew 59.0 ps
   clock trim: round 2 sized 6 leaf drivers
   clock trim: round 3, 1569 leaf drivers, sinks 296.5 to 353.1 ps, skew 56.6 ps
   clock trim: round 3 sized 6 leaf drivers
   clock trim: after routing, sinks 296.3 to 353.2 ps, skew 56.9 ps

The trim stops short of its 50 ps aim, because a smaller early driver also speeds up the drivers
beside it, and its margin to the 60 ps limit is 3.1 ps. That margin is the weakest figure of
release 1.1.

Power of trial E
----------------

Per cell class from the power check's per-instance table, workload run, seed 1, func mode,
typical corner. The release 1.0 figures are those of the whole run of commit f9ee88f.

.. list-table::
   :header-rows: 1

   * - Cells
     - Release 1.0
     - Trial E
   * - Flops
     - 58.9 mW (35,548)
     - 25.5 mW (35,578)
   * - Clock tree buffers and gates
     - about 24 mW (about 700)
     - 12.7 mW (2,380 buffers, 419 gates)
   * - Other buffers
     - 8.5 mW (14,421)
     - 5.9 mW (29,749)
   * - Inverters
     - 8.1 mW (39,692)
     - 5.7 mW (26,228)
   * - Other logic
     - under 4 mW
     - 3.7 mW
   * - Macros, Liberty and the specification's 58 mW
     - 132.2 mW
     - 132.0 mW
   * - Total
     - 234.4 mW
     - 185.4 mW

The standard cells take 53.5 mW, 48% less than release 1.0's 102.2 mW. Hold repair put more
buffers on the short paths between gated registers (19,490 of the other buffers are hold
buffers), but they carry little power.

Register polarity
-----------------

Synthesis keeps every register's true value (``-same_polarity`` in the synthesis script).
Without the rule, under the register policy that pairs registers by name, synthesis gave the same
netlist byte for byte, on the release 1.0 RTL and on the release 1.1 RTL. Under the free policy,
which may merge and drop registers, it gave 84,905 cells against 85,381, 68 um2 less area and
19,160 inverters against 18,682. That netlist passed the sign-off RTL check (6 of 6, with a
finished DEF of trial C beside it) and the equivalence check against the RTL (24 s). The scan
shift simulation was not run on it, since it needs a layout of its own. The trial does not cut
the inverters, which was its aim, so the rule stays.

Equivalence
-----------

With the gate copies, ``final.v`` against the RTL gave no answer (exit 2 after 1,395 s, "no
relation between the registers was found"), and none with the job setting that reads clock
gates as enables after 900 s. ``placed.v``, before the tree, proved in 23 s. ``make equiv``
now proves ``placed.v`` equal to the RTL and ``final.v`` equal to ``placed.v``, register by
register with gate copies allowed (5 s). A copy of ``final.v`` with one AND gate changed to OR
fails the second step (no answer, exit 2, after 100 s).

Not run here
------------

The whole sign-off run (r15) judges the layout. DRC, LVS, IR drop, the hand-off views and the
mutants were not run on these trials.
