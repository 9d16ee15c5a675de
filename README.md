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

Figures come from commit a293496 (RTL) with the flow of that commit, runs r01 to r03 in
`runs/`. Nothing has been routed yet, so the design is **not signed off**.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Setup at SS with 5% OCV, 677.9 ps core clock | +12.1 ps worst at placement, ideal clocks | r03 |
| Placed timing within 5% of the period before the full pass | met (+12.1 ps against -34 ps) | r03 |
| Hold at SS and FF | not judged yet (no clock tree) | |
| Egress throughput, 400 Gb/s in at copy factor two (goal 798 Gb/s) | 799.72 Gb/s | testbench run `workload` |
| 40,000-cycle lane run at +100 and -100 ppm, three words of skew | passes, no slip, no lost marker | testbench run `lanes_ppm` |
| Utilization 62% at the start, outline 1.4 to 1 | 62% at the floorplan, 68% placed; core 306.18 x 218.70 um | r02, r03 |
| SLVT at most 32% of cells | 6.7% | r03 |
| Clock insertion 380 ps, skew 60 ps | not built yet | |
| Gray bus spread 150 ps and delay under 678 ps | not measured yet | |
| Static IR drop at most 2.5% | not measured yet | |
| Routing M1 to M7, M8 and M9 for power | settings in place, not routed | |
| Size | 114,849 synthesized cells at `CELL_BITS` 512 (the planned size) | r01 |

## What is closed and what is open

Closed: the specification and interface pages, the reference model, the review table, the RTL
of every unit at full size, the testbench, the constraints for both modes, the flow through
placement and the early sign-off of the placed design.

Open:

- Scan chains are swapped in but not stitched, so `scan_out` is still tied low.
- Clock trees, routing, GDS, parasitic extraction and the full `signoff run` have not been run.
- The project's own reports of Gray bus spread, clock insertion and skew, and the scan shift
  simulation are not written yet.
- Every miss that `signoff` reports stands in `signoff/pending` with its figure.
- The RTL is not frozen.

## Using it

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's tests,
the unit testbenches, `signoff run signoff/rb_slice.toml --only lock,design,bench`, the flow
from synthesis to the placed design, the early sign-off of that design, the floorplan and
placement checks and the equivalence proof of the placed netlist against the RTL.

| Command | What it does |
|---|---|
| `make synth` | synthesis into `build/flow/synth.v` |
| `make place` | floorplan, power grid, scan flops, placement and repair |
| `make early` | `signoff run --early` on the placed DEF |
| `make check-floorplan` | the floorplan and scan target check |
| `make equiv` | equivalence of the placed netlist and the RTL |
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
