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

Each survivor was then tried on a mutated copy of the RTL, built without assertions, against
the strengthened bench. The ``resets`` run now checks each lane's STATUS bit while that lane
is held in reset, which catches 18. The new ``fill`` run fills the buffer exactly from
power-up and after a core reset, and refills it unevenly and from a single bank, which
catches 27, 103 and 110 (wrong free counts and wrong cell data). Three survive with a reason:

- 24 gates a head-ready term that no traffic reaches: a completed row within one row of the
  head is copied from the tail, and any other row is fetched in at most about 10 cycles while
  the head needs at least 12 to cross a row. A probe in a copy of the queue never fired.
- 20 writes the counter memory half a cycle early with the same address and data. Only a
  read of that row at the edge of its write could show it, and the counter engine never
  issues one. It is a timing change, for the layout's timing checks.
- 109 reloads a bank's read register every cycle. The ports take read data at a fixed
  latency from their grant, and the return bus gives the other bank priority, so the data
  sampled in every cycle is unchanged.

Structure
---------

The structure check fails, as expected before scan stitching: 35,548 undriven scan inputs,
21 constant ``scan_out`` bits, and 45 unread inputs (``scan_in`` and ``reg_wdata[31:8]``, since
no register holds more than eight writable bits). These stand in ``signoff/pending``.

Not run
-------

Coverage, gate-level simulation and every layout check after placement.
