# Hypericum-RB

Hypericum-RB is the replication buffer slice of a tap aggregation chip, on ASAP7. It takes a
400G tap feed as four 128-bit lanes, each on its own recovered 781.25 MHz clock, aligns them
on their markers into 512-bit rows on a 1.475 GHz core clock, classifies each packet to a set
of tool ports, admits copies by a dynamic threshold per port, stores each packet once in a
shared buffer of 1,024 cells (eight `fakeram7_256x256` macros) and sends a copy to each
admitted port on eight 128-bit valid/ready streams. A register port on its own clock
configures it and reads its counters. The block is one flat level, `rb_slice`, with 13 SRAM
macros.

![Placed layout of run r03](runs/placed.png)

The picture is the placed design of run r03: the eight bank macros in two rows of four on the
east side, lanes on the west edge, tool ports on the east edge.

## Targets and results

Figures come from runs r01 to r07 in `runs/`; the routed figures are from commit 8e9fbe8
(run r07) unless another run is named. The sign-off command's timing groups passed setup
and hold on the routed design of run r05, but its whole run has not been made, so the
design is **not signed off**.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Setup at SS with 5% OCV, 677.9 ps core clock | +8.5 ps worst, routed and extracted; sign-off slack group passes on r05 | r07, r06 |
| Hold at SS and FF | +8.5 ps worst, routed; sign-off slack group passes on r05 | r07, r06 |
| Placed timing within 5% of the period before the full pass | met (+12.1 ps against -34 ps) | r03 |
| Egress throughput, 400 Gb/s in at copy factor two (goal 798 Gb/s) | 799.72 Gb/s | testbench run `workload` |
| 40,000-cycle lane run at +100 and -100 ppm, three words of skew | passes, no slip, no lost marker | testbench run `lanes_ppm` |
| Clock insertion at most 380 ps, skew at most 60 ps | `core_clk` 258 to 289 ps and 30.9 ps at SS; every clock within both (about 60 ps with derates counted into skew) | r06 |
| Port registers within 30 ps of the mean arrival | 8.9 ps worst | r06 |
| Utilization 62% at the start, outline 1.4 to 1 | 62% at the floorplan, 69.5% routed; core 305.48 x 218.16 um | r05 |
| SLVT at most 32% of cells | 7.4% of cells | r06 |
| Routing M1 to M7, M8 and M9 for power | 0 router violations, no open net | r05 |
| Gray bus spread 150 ps and delay under 678 ps | 25.9 ps and 196.1 ps worst at SS; 12.1 ps and 92.6 ps at FF | r06 |
| Every digital port buffered | 36 lane inputs unbuffered in r06; sign-off electrical passes in r07 | r06, r07 |
| Every supply pin on the grid | 36 pins of the macro clock buffers unconnected (listed open) | r07 |
| Static IR drop at most 2.5% | not measured yet | |
| Size | 114,849 synthesized cells at `CELL_BITS` 512 (the planned size), 144,592 routed instances | r01, r05 |

## What is closed and what is open

Closed: the specification and interface pages, the reference model, the review table, the RTL
of every unit at full size, the testbench (eleven runs, all passing, mutants over both bars),
the constraints for both modes, the flow from synthesis through scan stitching, clock trees,
hold repair and detailed routing with the routed netlist proved equal to the RTL, and the
project's own reports of Gray buses, clocks, layout statistics, scan shift and unknown
outputs after reset.

Open:

- The whole `signoff run` in both modes and corners, IR drop, DRC and LVS have not been
  run. `make signoff` writes the GDS and runs it. Every miss stands in `signoff/pending`
  with its figure: today the supply pins of the 18 macro clock buffers, which the clock
  step leaves unconnected. Sign-off slack, clocks, parasitics, corners, electrical,
  placement, macros and routing pass on the routed design.
- The project's own checks (`make own-checks`) pass on run r05 but are not in CI yet.
- Three mutants survive with a written reason (runs/r04), and coverage is not in CI yet.
- The RTL is not frozen.
- Flat timing across a hierarchy is not needed while `rb_slice` is one level.

## Using it

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's tests,
the unit testbenches, `signoff run signoff/rb_slice.toml --only lock,design,bench,mutants`,
the flow from synthesis to the routed design, the placement and floorplan checks, the early
sign-off of the placed design and the equivalence proof of the routed netlist against the
RTL.

| Command | What it does |
|---|---|
| `make synth` | synthesis into `build/flow/synth.v` |
| `make place` | floorplan, power grid, scan flops, placement, chain stitching and repair |
| `make route` | clock trees, hold repair, global and detailed routing, extraction |
| `make early` | `signoff run --early` on the placed DEF |
| `make check-floorplan` | the floorplan and scan target check |
| `make equiv` | equivalence of the routed netlist and the RTL |
| `make own-checks` | Gray bus report, clock report, layout statistics, scan shift and four-state checks |
| `make gds`, `make signoff` | the merged GDS, and the whole sign-off run on it |
| `make ci` | everything above, with the tests |

The project needs the sign-off command `signoff` (the sign-off of record: only its SIGNOFF
PASS counts), Verilator, OpenROAD for pictures, Python 3 with pytest, and the four tools that
`tools/README.rst` lists with their versions and the step each runs. `build/` may be a link to
a folder elsewhere.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, sizes and margins.
- `doc/interface.rst`: ports, registers and the outcome where requests meet.
- `doc/design_review.rst`: the review table with the test or run that covers each case.
- `doc/integration.rst`: notes for the chip top.
- `runs/`: the run table and a record of each run that decided something.
