r04: function, crossing and mutation checks
===========================================

The sign-off command was run in parts on the RTL and the placed netlist of commit dfdab1f,
each part with its own output folder.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 22 s
   PASS  bench        18 of 18 items passed, 66 s
   figures: bench_egress_gbps=799.72
   PASS  crossings    12 of 12 items passed, 355 s
   PASS  mutants      2 of 2 items passed, 700 s

Crossings
---------

The first crossing run, on the placed netlist of run r02, passed 11 of 12 items. The core
registered the marker bits of all eight entries of each lane every cycle, which no
synchronizer qualified. The marker bit of an entry is now loaded only when the synchronized
write pointer steps past that entry, at the same edge as the pointer that qualifies it, and
the crossing check passes every item.

Bench
-----

The first bench run failed ``lane_errors``, whose slip had been made by shifting one lane's
content by five words. The design rightly counted misplaced markers and no slip, because a
content shift fills no buffer. The run now drifts lane 2's clock 2% slow while the lanes are
aligned, and the leading lane counts one slip.

Mutants
-------

Both bars were met. Seven mutants survived, and each needs a better test:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
   * - 18
     - lane 0 reset synchronizer output stuck at 0
   * - 20
     - counter memory write clock inverted
   * - 24
     - descriptor queue head readiness when a full row waits for its write
   * - 27
     - free list found-ahead valid reset value inverted
   * - 103
     - one bank's find-first pick stuck at 0
   * - 109
     - a bank's macro read enable stuck at 1
   * - 110
     - the writer's round-robin bank order changed

Structure
---------

The structure check fails, as expected before scan stitching: 35,548 undriven scan inputs,
21 constant ``scan_out`` bits, and 45 unread inputs (``scan_in`` and ``reg_wdata[31:8]``, since
no register holds more than eight writable bits). These stand in ``signoff/pending``.

Not run
-------

Coverage, gate-level simulation and every layout check after placement.
