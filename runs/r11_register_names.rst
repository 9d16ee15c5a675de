r11: register names from the RTL reading (trial)
===============================================

The sign-off RTL check reads the RTL with Yosys, which flattens an unpacked array that is
assigned as a whole into one vector (``u_link.fetch_cell[18]``) and splits a memory into
words. Synthesis named the same bits by element and bit (``u_link.fetch_cell[1][8]``), so the
check could not pair 674 registers of the link engine and the scheduler, and the configuration
listed them under ``[[retimed]]``, which is not true of the design. This trial removes that
entry and makes synthesis name each register as the Yosys reading does.

Change
------

A script writes the register names of a plain Yosys reading of the RTL (read, elaborate,
flatten, map memories), one a line. For a register that has several names in the reading, it
keeps the name that a first synthesis without the list gives, where the reading has that name,
so only array bits are renamed (2,340 registers). Synthesis then reads the RTL with array bits
named as Yosys names them, and keeps the listed names. The work stands on the local branch
``names-wip`` (commits e78e201 and cf7131c) and has not landed on main.

Results
-------

Every one of the 35,554 registers of the netlist carries a name of the reading, and the RTL
check passes without the ``[[retimed]]`` entry, with nothing left to random runs:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 168 s
           note: compared only with scan_en = 0

``points.txt`` of that run is empty. Synthesis under the new naming builds other logic, though,
and the finished layout misses setup in the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - Stage
     - r10 setup (ps)
     - r11 setup (ps)
     - r11 hold (ps)
   * - placed
     - -15.0
     - -22.4
     -
   * - routed, before repair
     - +8.6
     - -26.0
     - +8.2
   * - finished (routed repair and fill)
     - +17.3
     - -4.5 (TNS -14.5)
     - +8.2

Synthesis itself came out as follows (its own estimate, ideal clocks, before any repair):

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Area (um2)
     - Worst slack (ps)
     - SLVT share
   * - r10 naming
     - 115,044
     - 41,112
     - -324.9
     - 2.0%
   * - r11 naming
     - 115,742
     - 41,230
     - -185.1
     - 9.3%

The worst finished path is ``tp_ready7`` into ``u_port7.read_slot[1]``, the port-budget path
family that also bound runs r09 and r10. Before the routed repair the worst path was a carry
path of the admission occupancy counter. No sign-off check but ``rtl`` was run on this layout. A scratch ECO stage on the same routed
layout, with five rounds and a 25 ps setup margin in place of three and 15, also ended at
-4.50 ps: the repair undid its second round for too little gain.

Open
----

The branch lands once the finished layout meets setup again. The tool-port path needs its
margin back ahead of routing, not only from the routed repair.

Outcome
-------

The branch did not land. Run r12 reached the same names another way: synthesis and the layout
keep the synthesis names, a script maps each array register to the reading's name, and the ECO
stage renames those 2,356 instances last. The layout then comes out exactly as in run r10, and
the RTL check passes without the ``[[retimed]]`` entry.
