r17: scan order after the tree, macro clocking and spare cells
=============================================================

Release 1.1 signs off at 21,473 um2 of cells, of which its 22,926 hold buffers take 1,833 um2.
``scripts/hold_buffers.py`` on the finished netlist of run r15 gives the pins that their chains
end at:

.. list-table::
   :header-rows: 1

   * - Ending at
     - Alone
     - Also feeding other pins
     - Area (um2)
   * - A scan flop's ``SI``
     - 14,420
     - 575
     - 1,192.1
   * - Macro inputs
     - 5,991
     - 231
     - 507.3
   * - A flop's ``D``
     - 1,597
     - 0
     - 125.0
   * - Other pins
     - 112
     - 0
     - 8.4

The chains were stitched at placement, before the tree, so two hops in three joined flops on
different leaf nets, and the macros were the latest sinks of the tree (338 to 353 ps at SS and
231 to 246 ps at FF without derates, against 296 to 353 ps and 200 to 246 ps over all sinks),
while their inputs ask 50 ps of hold. This record covers the layouts that led to release 1.2's
flow, each built with the flow scripts of its time from the same placement or synthesis and
judged by the flow's own reports, the own clock report and the hold buffer count. A layout took
7 to 9 minutes, and a clock stage alone about 3.

Layout trials
-------------

Setup and hold are the ECO stage's worst slack over both corners on its own extraction. The
skew is the routed trim's figure over all ``core_clk`` sinks at SS without derates, which the
own clock report repeats.

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 14 12 22

   * - Trial
     - Flow
     - Setup / hold (ps)
     - core_clk at SS (ps)
     - Hold buffers
     - Outcome
   * - r15
     - Release 1.1: chains stitched at placement, buffers only for hold
     - +15.5 / +5.3
     - 296.3 to 353.2, skew 56.9
     - 22,926
     - 18,732 pads after the tree alone
   * - T1
     - Chains stitched from the leaf nets after the tree, delay cells freed for hold repair,
       macros as in release 1.1
     - +10.5 / +6.9
     - 296.2 to 358.9, skew 62.8
     - 7,493
     - 3,933 pads after the tree. Skew over the limit, macros still the latest sinks
   * - T2
     - As T1, each macro's buffer fed one tree buffer higher
     - +15.6 / +7.3
     - 298.0 to 345.3, skew 47.3
     - 6,772
     - 3,440 pads after the tree, 2,670 at macro inputs
   * - T3
     - As T2, tree builder's skew bound 20 ps in place of 40
     - not routed
     - not routed
     - not counted
     - 4,320 pads after the tree, more than T2; stopped
   * - U1
     - As T2 with 25 spare groups, whole flow
     - +15.8 / +9.5
     - 279.1 to 347.4, skew 68.2
     - 6,526
     - A macro one level up became the earliest sink, and a spare flop the latest
   * - T4
     - Macro buffers moved up while the macro stays at most 10 ps ahead of the earliest
       register
     - +15.3 / +9.7
     - 286.4 to 343.6, skew 57.2
     - 6,446
     - Passes, but the rule walks only the nearest leaf's branch
   * - U2
     - As T4, with the port spare groups beside the port pins and two delay cells in each
       group, whole flow
     - not judged
     - 291.8 to 362.2, skew 70.4
     - not counted
     - A macro buffer hung on the net of a ``BUFx4`` trunk buffer delayed port 0's output
       registers, 304.8 to 379.2 ps after the tree
   * - T5
     - U2's placement, no macro moved
     - clock stage only
     - 308.4 to 367.9 after the tree
     - not counted
     - A bank macro is the latest sink
   * - T6
     - As T4, no macro buffer on a net of a ``BUFx4``
     - clock stage only
     - 304.8 to 367.9 after the tree
     - not counted
     - Bank 0's east macro finds no branch and stays latest
   * - T7
     - Each macro's buffer takes the earliest tree net within 60 um, other than a ``BUFx4``'s,
       that keeps it at most 10 ps ahead of the earliest register
     - +16.7 / +8.9
     - 291.6 to 354.9, skew 63.3
     - 6,864
     - 300.6 to 360.7 after the tree; the trim of leaf drivers gained nothing
   * - T8
     - As T7, the trim sizes the tree cell nearest the root whose sinks lie in one tail
     - +16.7 / +9.9
     - 292.8 to 350.4, skew 57.6
     - 6,864
     - Its third round widened the tree from 55.0 to 63.0 ps
   * - T9
     - As T8, a round that widens the tree is undone, at most five rounds
     - +15.5 / +9.9
     - 295.4 to 348.1, skew 52.7
     - 6,864
     - Kept: the flow of release 1.2

T9 is the committed flow, and ``make final`` from synthesis built the same layout. Its clock
stage stitched 35,572 flops with 33,663 hops inside a leaf net and 1,888 between leaf nets,
and hold repair added 3,126 pads after the tree, 3,738 on global routes and none in the ECO
stage. The own clock report gives ``core_clk`` 198.0 to 235.8 ps at FF, skew 37.9 ps, and the
tool-port registers within 17.2 ps of the mean at SS.

Hold buffers of T9 by end, with ``scripts/hold_buffers.py``:

.. list-table::
   :header-rows: 1

   * - Ending at
     - Release 1.1 (r15)
     - Release 1.2 (T9)
   * - A scan flop's ``SI``
     - 14,995
     - 1,058
   * - Macro inputs
     - 6,222
     - 2,539
   * - A flop's ``D``
     - 1,597
     - 3,155
   * - Other pins
     - 112
     - 112
   * - All, and their area
     - 22,926, 1,832.9 um2
     - 6,864, 432.8 um2

Hold repair takes the smallest delay cell wherever it serves: 5,797 of the 6,864 are
``HB1xp67``, 454 ``HB4xp67``, 290 ``HB2xp67``, 67 ``HB3xp67`` and 256 buffers. The ``D`` pads
grew because an ``HB1xp67`` gives a little less delay than the ``BUFx2`` that it replaces.
Of the scan hops, those launched by an SLVT flop carry 55 pads over 340 hops, and those between
two RVT flops 947 over 33,978.

Macro clocking
--------------

Setup and hold at each macro, from the finished layouts of r15 and T9 with the functional
constraints and derates, worst over the macro's inputs (setup at SS and hold at FF) and its
outputs (setup at SS):

.. list-table::
   :header-rows: 1

   * - Macro
     - Input setup r15 / T9 (ps)
     - Output setup r15 / T9 (ps)
     - Input hold r15 / T9 (ps)
   * - ``u_bank0.u_ram0``
     - 292.9 / 235.1
     - 281.9 / 312.1
     - 14.6 / 16.1
   * - ``u_bank0.u_ram1``
     - 276.5 / 274.9
     - 268.1 / 282.4
     - 20.7 / 14.2
   * - ``u_bank1.u_ram0``
     - 192.0 / 162.9
     - 228.5 / 180.6
     - 16.8 / 23.1
   * - ``u_bank1.u_ram1``
     - 223.1 / 228.8
     - 257.7 / 276.6
     - 18.4 / 27.4
   * - ``u_bank2.u_ram0``
     - 223.6 / 189.5
     - 244.2 / 273.6
     - 16.1 / 14.4
   * - ``u_bank2.u_ram1``
     - 226.6 / 187.3
     - 202.3 / 214.5
     - 13.4 / 30.6
   * - ``u_bank3.u_ram0``
     - 198.1 / 208.6
     - 225.3 / 226.6
     - 7.0 / 12.4
   * - ``u_bank3.u_ram1``
     - 200.4 / 244.5
     - 204.8 / 230.0
     - 21.7 / 10.9
   * - ``u_counters.u_mem``
     - 239.1 / 165.7
     - 314.6 / 333.9
     - 17.5 / 16.2
   * - ``u_desc0.u_mem``
     - 332.9 / 311.8
     - 267.5 / 278.5
     - 18.7 / 16.5
   * - ``u_desc1.u_mem``
     - 333.4 / 307.5
     - 260.6 / 268.5
     - 12.1 / 22.9
   * - ``u_link.u_mem0``
     - 87.7 / 107.3
     - 151.3 / 171.1
     - 18.0 / 30.7
   * - ``u_link.u_mem1``
     - 103.7 / 108.2
     - 127.8 / 146.2
     - 25.0 / 20.2

Each macro keeps over 100 ps of setup at SS on its inputs. The macros sat at the late end of the
tree in release 1.1, so those that now take an earlier net lose input setup, while a macro that
finds no earlier net keeps its place and may gain from the tree's other changes.

Flop inputs
-----------

The ``D`` pads sit between gated groups: ``g_east`` from the western banks' ``out_data``, and
the banks' ``stage_data`` to ``channel_data`` and ``sample_data`` to ``out_data``. In T2 at FF,
bank 2's ``stage_data[5]`` was clocked at 200.0 ps through its gate and one leaf buffer, and
``channel_data[5]``, behind a gate one tree level deeper, at 235.2 ps, so the path took three
``HB1xp67``. Each gate stands at its own depth in the tree, with its own tree below it, and the
builder balances them only within its skew bound. T3's tighter bound gave more pads, not fewer,
and no other change to the tree was tried for these paths.

Spare cells and function checks
-------------------------------

U2 and T9 hold 425 spare cells in 25 groups, 55.0 um2 (``make layout-stats``). On U1's layout,
with the same 25 groups before the delay cells joined them (375 cells),
``signoff run ... --only structure,crossings,equiv,rtl`` passed
all four checks (7, 12, 6 and 6 items), so the spare flops, tied inputs and open outputs need no
listing. On T9's layout ``make equiv`` passed both steps once the copy of ``placed.v`` tied its
open ``SI`` pins (18 s and 5 s), and ``make check-floorplan`` passed with 35,572 scan flops on 21
chains and 50 spare flops tied off. The floorplan check failed, as it must, on a copy of the DEF
with one spare flop's ``SI`` taken off its tie. ``scripts/hold_buffers.py`` failed on release
1.1's netlist with ``--max 8000`` (22,926 hold buffers).

Trim script
-----------

``flow/clock_trim.tcl`` now stops with an error when a sink's pin cannot be found or its clock
arrival cannot be read, naming the first 20, and puts back the OCV derates that the constraints
keep in ``::ocv_derate_early`` and ``::ocv_derate_late`` instead of reading the whole SDC again.
T9's trim read every sink, sized 7 tree cells in its first round and 5 in its second, undid the
second when the third reading showed the tree 8 ps wider, and ended at 52.7 ps after routing.

Unchecked here
--------------

The layouts were judged by the flow's own reports. The whole sign-off run of T9's flow is run
r18. No metal-only change was tried with the spare cells.
