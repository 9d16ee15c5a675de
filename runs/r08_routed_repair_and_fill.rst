r08: routed repair, fill and tied supplies
==========================================

The clock step now ties VDD and VSS of each of the 18 macro clock buffers as it creates them,
to answer the grid miss of run r07. With nothing else changed, the routed design then missed
setup by 28.7 ps (commit 3628140, whole flow from synthesis with ``THREADS`` 6 and 8, the same
figures both times). A new ECO stage (``flow/eco.tcl``, ``make final``) repairs the routed
design on extracted wires, routes the changed nets again, fills every row and ties every
supply pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - Macro clock buffer supply pins on no net
     - 36
     - 0
   * - Global route setup WNS after repair
     - not recorded
     - -41.3 ps (186 ends)
   * - Routed setup WNS, extracted
     - +8.5 ps
     - -28.7 ps, TNS -726 ps
   * - After the routed repair and fill, extracted
     - no such stage
     - +6.2 ps setup, +9.7 ps hold, TNS 0
   * - Router violations after fill
     - 0
     - 0
   * - Instances
     - 144,592
     - 147,357 and 616,839 fillers
   * - Utilization (cells and macros over the core)
     - 69.5%
     - 70%

Cause
-----

The ends that missed were the ``tp_data`` registers of port 3 and a few of port 6, all on
paths from ``tp_ready``. The port input arrives 305 ps into the 677.9 ps cycle and drives the
load enable of about 130 registers. At global route the worst path was::

   tp_ready3 (in)                 642.4   input delay 305 ps after the mean clock arrival
   input21235/Y  BUFx3_ASAP7_75t_SL 664.1
   hold33037/Y   BUFx3_ASAP7_75t_SL 681.8
   hold33038/Y   BUFx6f_ASAP7_75t_SL 695.4
   hold37937/Y   BUFx2_ASAP7_75t_R  725.3
   ...
   hold37916/Y   BUFx4_ASAP7_75t_R  777.0
   ...
   u_port3.tp_data[0]/D           964.6   required 924.4, slack -40.2 ps

About 100 ps of the path at SS are hold buffers that the clock step put between the input
buffer and the enable fan-out. On the same database the hold slack of those ends at FF was
26.6 ps, so most of that padding is not needed once the wires are known. The clock step pads
hold with a 10 ps margin on placement estimates, and the slow RVT buffers that it chooses cost
about twice their FF delay at SS. Tying 36 supply pins changed nothing on these paths, but it
moved the repairs enough to lose the 8.5 ps of run r07: the routed slack of this flow is
sensitive to small changes, because this padding lands on the ``tp_ready`` enables.

Fix
---

The ECO stage runs the router's routed repair (rounds of repair on extracted wires, routing of
the changed nets and extraction, each round undone if it loses), with 5 ps of setup and 3 ps of
hold margin. One round took setup from -28.7 ps to +6.2 ps with hold unchanged at +9.7 ps. The
stage then places plain fillers of all three threshold flavours in every gap (decaps are left
out, because their first metal could break spacing to the routed wires), runs
``global_connect``, fails on any supply pin left on no net, runs the router's rule check once
more (0 violations) and writes ``final.odb``, ``final.def``, ``final.v`` (without the fillers)
and ``final.spef``. The stage takes about a minute, and the whole flow from synthesis about
five.

The sign-off command, the GDS, the own checks, the hand-off views and the equivalence check now
read the finished design.

Open
----

- The hold padding of the clock step on the ``tp_ready`` enables is not bounded. It is left
  to the routed repair to take back, and a later change anywhere in the flow can again move
  the routed slack by tens of picoseconds before that repair.
- The flow has one set of extraction rules, so its figures are not the sign-off corners' (see
  run r09 for those).
