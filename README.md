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

Figures come from the RTL and flow of commit 9acee6b, runs r01 to r05 in `runs/`. The
slack and clock figures are the flow's own, from its extraction; the sign-off command's
timing and layout checks have not been run on the routed design, so the design is **not
signed off**.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Setup at SS with 5% OCV, 677.9 ps core clock | +10.8 ps worst, routed and extracted | r05 |
| Hold at SS and FF | +11.8 ps at SS, +6.6 ps at FF, routed | r05 |
| Placed timing within 5% of the period before the full pass | met (+12.1 ps against -34 ps) | r03 |
| Egress throughput, 400 Gb/s in at copy factor two (goal 798 Gb/s) | 799.72 Gb/s | testbench run `workload` |
| 40,000-cycle lane run at +100 and -100 ppm, three words of skew | passes, no slip, no lost marker | testbench run `lanes_ppm` |
| Clock insertion at most 380 ps, skew at most 60 ps | `core_clk` 258 to 302 ps and 32 ps at SS; every clock within both | r05 |
| Utilization 62% at the start, outline 1.4 to 1 | 62% at the floorplan, 69.5% routed; core 305.48 x 218.16 um | r05 |
| SLVT at most 32% of cells | 7.0% of routed instances | r05 |
| Routing M1 to M7, M8 and M9 for power | 0 router violations, no open net | r05 |
| Gray bus spread 150 ps and delay under 678 ps | not measured yet | |
| Static IR drop at most 2.5% | not measured yet | |
| Size | 114,849 synthesized cells at `CELL_BITS` 512 (the planned size), 144,592 routed instances | r01, r05 |

## What is closed and what is open

Closed: the specification and interface pages, the reference model, the review table, the RTL
of every unit at full size, the testbench (eleven runs, all passing, mutants over both bars),
the constraints for both modes, and the flow from synthesis through scan stitching, clock
trees, hold repair and detailed routing, with the routed netlist proved equal to the RTL.

Open:

- The GDS, the whole `signoff run` in both modes and corners, IR drop, DRC and LVS have not
  been run. Every miss it reports will stand in `signoff/pending` with its figure.
- The project's own reports of Gray bus spread and delay, clock insertion and skew, port
  register arrivals, utilization and SLVT share, the scan shift simulation and the
  four-state check are not written yet.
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
