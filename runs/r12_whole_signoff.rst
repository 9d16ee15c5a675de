r12: whole sign-off run on the finished layout
==============================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=3 THREADS=8`` was run once from a clean clone
of commit 008ce6c, with an empty HOME and a build folder that started empty. It built the
design from synthesis to the GDS (about nine minutes) and then ran every check of the sign-off
command in both modes and at both corners, on three cores. The sign-off part took 7,016 s (just under two hours), most of it in ``mutants``, ``drc`` and ``routing``, which ran late for want of a free core. Samples of the machine's memory in use, with other work beside the run, stayed at or under 25 GB.

The layout is that of run r10. Commit 008ce6c adds only a last step to the ECO stage, which
renames 2,356 array registers to the names that the RTL check's reading of the RTL gives them
(``scripts/register_names.py`` writes the list), and removes the ``[[retimed]]`` entry of the
configuration. The finished DEF and GDS of the later commits are the same bytes (SHA-256 of
``final.def`` 2942ca5a..., of ``final.gds`` 8b1a6e6d...).

Verdict
-------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 50 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 83 s
           note: unread inputs that are listed: 24
   PASS  design       14 of 14 items passed, 89 s
   PASS  crossings    12 of 12 items passed, 374 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/core_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  placement    4 of 4 items passed, 389 s
   PASS  grid         7 of 7 items passed, 758 s
   PASS  equiv        6 of 6 items passed, 869 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 16 more
   PASS  lvs          7 of 7 items passed, 1202 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeregfile_128x64, fakereg...
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was ...
   PASS  rtl          6 of 6 items passed, 1806 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 16 more
   PASS  bench        19 of 19 items passed, 1859 s
   PASS  coverage     3 of 3 items passed, 2581 s
   PASS  power        8 of 8 items passed, 2658 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_256x256, fakeregfile_64x64, fakeregfile_128x64 is only what Liberty and powe...
   PASS  electrical   13 of 13 items passed, 3045 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 3047 s
   PASS  slack        36 of 36 items passed, 3055 s
           note: paths that touch fakeram7_256x256, fakeregfile_128x64, fakeregfile_64x64 are estimates: the timing...
   PASS  corners      11 of 11 items passed, 3055 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  macros       15 of 15 items passed, 3392 s
   PASS  ir           2 of 2 items passed, 3423 s
           note: static, with ideal supplies: VDD over its 28 pin shapes on M9; VSS over its 29 pin shapes on M9
   PASS  gatesim      22 of 22 items passed, 4705 s
   PASS  routing      6 of 6 items passed, 5351 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed, 6444 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeregfile_128x64, fakereg...
           note: the deck ran on 143 of the die's 713 windows; --seed draws others
           note: 140274 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  exceptions   3 of 3 items passed, 6647 s
   PASS  clocks       40 of 40 items passed, 6648 s
   PASS  constrained  19 of 19 items passed, 6648 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, reg_rst_n, rx_rst_n0, rx_rst_n1, rx...
   PASS  sdc          27 of 27 items passed, 6650 s
   PASS  mutants      2 of 2 items passed, 7016 s
           note: all: set aside by rule, without proof, and redrawn: 17, 19. Each changes only a RAM's idle pins, u...
           note: survivor 20 (all): rtl/rb_regfile_64x64.sv:13: u_align.g_lane[0].u_gray_sync.clk inverted at pin w...
           note: survivor 24 (all): rtl/rb_desc_queue.sv:118: u_desc0.pending_valid[3] inverted in 'pending_valid[q...
           note: survivor 109 (control): rtl/rb_bank.sv:85: u_bank1.macro_read stuck at 1
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The RTL check now pairs every register with no ``[[retimed]]`` entry (6 of 6 items).

Own checks
----------

``make signoff`` runs the project's own checks after the sign-off command. In this clone the
scan shift check failed: it traced the finished netlist against the chain list of the
stitching step, whose 2,356 array registers still had their synthesis names (``chains differ
from the chain list``). Commit 53b0b18 makes the ECO stage write the chain list with the
finished names, and the own checks then passed on the same layout (a clean clone of d1d33b2: Gray buses, clock report, layout statistics, scan shift through all 21 chains and the four-state check, ``own-checks: all five passed``).

Timing
------

Worst paths of the sign-off slack check, in each mode and at each corner:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Worst setup path
     - Hold (ps)
     - Worst hold path
   * - func, SS
     - +15.7
     - ``tp_ready7`` into ``u_port7.tp_data[86]``
     - +12.7
     - ``rx_data3[46]`` into ``u_lane3.data_q[46]``
   * - func, FF
     - +133.8
     - ``tp_ready6`` into ``u_port6.tp_data[6]``
     - +8.6
     - ``u_lane3.g_entry[4].entry_q[116]`` into ``u_lane3.g_entry[3].entry_q[116]``
   * - shift, SS
     - +299.1
     - Gray crossing bound, ``u_lane2.g_entry[0].entry_q[110]`` into ``u_align.word_q[2][110]``
     - +12.7
     - as func
   * - shift, FF
     - +495.7
     - as shift, SS
     - +8.6
     - as func

The flow's own timing after the ECO stage (its extraction, both corners in one session, the
layout constraints with ``scan_en`` free) against sign-off's (one corner a session, the
functional constraints):

.. list-table::
   :header-rows: 1

   * - Corner
     - Flow setup (ps)
     - Sign-off setup (ps)
     - Flow hold (ps)
     - Sign-off hold (ps)
   * - SS
     - +17.25
     - +15.7
     - +16.6
     - +12.7
   * - FF
     - +142.1
     - +133.8
     - +9.15
     - +8.6

Margins
-------

The ECO stage repairs setup to 15 ps and hold to 5 ps beyond the constraints, and the
constraints already hold the specification's clock uncertainty (20 ps setup and 8 ps hold on
``core_clk``). Sign-off read setup 1.6 ps and hold 0.6 ps worse than the flow at the corner
that binds each (SS for setup, FF for hold). At the other corners the gap was larger (8.3 ps
setup at FF, 3.9 ps hold at SS), but those corners carry over 100 ps and 12 ps of slack. The
15 ps setup margin covers the 6 ps gap seen in run r09 and the 1.6 ps seen here more than twice
over, and the 5 ps hold margin covers the 0.6 ps seen here, so both are enough for this
correlation. The worst setup path is the ``tp_ready`` port budget into the tool port's output
register, as in runs r09 and r10. It starts at the port, so its slack follows the budget of
305 ps rather than the logic.

Power and IR drop
-----------------

.. code-block:: text

   PASS  ir           2 of 2 items passed
           drop/VDD: 1.9294 % (at most 2.5), 13.5 mV at u_bank0.u_ram1.u_macro (159.477, 178.224)
           drop/VSS: 1.3894 % (at most 2.5), 9.73 mV at macro_clock_buffer_0 (125.496, 220.32)
           note: static, with ideal supplies: VDD over its 28 pin shapes on M9; VSS over its 29 pin shapes on M9
   PASS  power        8 of 8 items passed
           total: 234.4 mW on the run test=workload,seed=1, mode func, corner TT
           (macros 132.2 mW, clock 25.3 mW, leakage 1.9 mW)

Design rules
------------

The DRC check judges a sample of the die's 10 um windows (143 of 713 a run). It was run twice
more on the same layout with other seeds, each with ``--only drc`` in its own folder:

.. list-table::
   :header-rows: 1

   * - Run
     - Windows
     - Not drawn by an earlier run
     - Violations
     - Markers in the rules that stock blocks break
   * - whole run (default draw)
     - 143
     - 143
     - 0
     - 140,274
   * - ``--seed 2``
     - 143
     - 97
     - 0
     - 143,101
   * - ``--seed 3``
     - 143
     - 64
     - 0
     - 138,971

Together the three runs drew 304 distinct windows of the 713, about 43% of the
die, and none found a violation. ``scripts/drc_windows.py`` counts the windows from the
window files that each run keeps. The other windows were not checked.

Figures
-------

.. code-block:: text

   synth_cells=115031 registers=35554 die_area_um2=68924 core_area_um2=66643
   placed_cells=137958 cell_area_um2=22440 utilisation_pct=69.6 wire_length_um=1538543
   router_violations=0 power_mw=234.44 ir_drop_pct=1.93 drc_violations=0
   setup_slack_ns=0.015734 hold_slack_ns=0.008593 clock_latency_ns=0.272 clock_skew_ns=0.0284
   port_skew_ns=0.0198 clock_slew_ps=30.3 timed_endpoints=149750 exceptions=24
   lines_percent=98.2 branches_percent=97.1 mutants_percent=93.3 control_mutants_percent=95.0

``--record`` rewrote ``runs/signoff.csv`` from this run. Its 14 figures came out the same as those
of run r10 in every digit, so the committed file did not change.

Open and unchecked
------------------

- The three mutant survivors are those of run r04, each with its written reason there.
- The macros have typical-only views, so timing through them, their power and the IR drop
  are estimates, as the slack and power checks note.
- DRC judged 304 of the 713 windows over the three runs; the other 409 were not checked.
- The own checks of this clone failed on the scan shift check for the cause given above; the
  figures of the own checks come from the clean clone of d1d33b2, whose finished DEF is the
  same bytes.
