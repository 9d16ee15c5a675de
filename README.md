# Hypericum-RB

Hypericum-RB is the replication buffer slice of a tap aggregation chip, on ASAP7. It takes a
400G tap feed as four 128-bit lanes, each on its own recovered 781.25 MHz clock, aligns them
on their markers into 512-bit rows on a 1.475 GHz core clock, classifies each packet to a set
of tool ports, admits copies by a dynamic threshold per port, stores each packet once in a
shared buffer of 1,024 cells (eight `fakeram7_256x256` macros) and sends a copy to each
admitted port on eight 128-bit valid/ready streams. A register port on its own clock
configures it and reads its counters. The block is one flat level, `rb_slice`, with 13 SRAM
macros.

![Units, macros and clock pins of the finished layout of run r12](runs/units.png)

The picture shows the finished layout of run r12 by unit: the eight bank macros in two rows of
four on the east side with the bank logic between them, the five register files in a column
west of them, the lanes on the west edge, the packer and admission logic and the link engine
between, and the tool ports along the east edge. The clock pins are marked: `core_clk` at the
southwest corner, `reg_clk` on the south edge and the lane clocks on the west edge. Cells whose
names carry no unit take the unit of most of their neighbours. The routed layout is in `runs/`.

## Release

**Release 1.0** is commit 64aa055 (tag `release-1.0`). Its release run, `make signoff
SIGNOFF_ARGS="--release --out build/release"` on a clean clone of that commit with an empty
HOME, rebuilt everything from synthesis and gave **SIGNOFF PASS** under the release bars (29
checks passed, nothing open, `record` within 2% of `runs/signoff.csv`), then passed the own
checks and built and checked the hand-off views (run r13). Its figures are those of the table
below, equal in every digit to the whole run r12. The hand-off views (GDS, LEF, SS and FF
timing models, netlist, SPEF, stand-alone constraints for `func` and `shift`, the Gray bus
report and the figures) come from `make handoff`, and `doc/integration.rst` tells the chip top
how to use them. What is open or weak is listed below.

## Targets and results

Figures come from the whole sign-off run r12, made from a clean clone of commit 008ce6c, which
gave **SIGNOFF PASS** (28 checks passed; frozen, antenna, rebuilt, levels, faults and record not
applicable). Every later commit builds the same finished DEF and GDS, byte for byte.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Setup at SS with 5% OCV, 677.9 ps core clock | +15.7 ps (func, SS, `tp_ready7` into port 7's output register); +17.3 ps in the flow's own extraction | r12 |
| Hold at SS and FF | +8.6 ps (FF, between two lane 3 entry registers), +12.7 ps at SS; +9.2 ps in the flow | r12 |
| Placed timing within 5% of the period before the full pass | met (+12.1 ps against -34 ps) | r03 |
| Egress throughput, 400 Gb/s in at copy factor two (goal 798 Gb/s) | 799.72 Gb/s | r12 (bench) |
| 40,000-cycle lane run at +100 and -100 ppm, three words of skew | passes, no slip, no lost marker | r12 (bench, 19 of 19 runs) |
| Clock insertion at most 380 ps, skew at most 60 ps | `core_clk` 252.3 to 293.8 ps at SS over 30,813 registers, skew 28.4 ps in sign-off; every clock within both | r12 |
| Port registers within 30 ps of the mean arrival | 19.8 ps worst in sign-off | r12 |
| Utilization 62% at the start, outline 1.4 to 1, die area 68,000 to 69,000 um2 | 62% at the floorplan, 69.6% finished without fill; die 309.798 x 222.480 um (68,924 um2) | r12 |
| SLVT at most 32% of cells | 8.2% of 137,958 cells | r10, same layout |
| Routing M1 to M7, M8 and M9 for power | 0 router violations, no open net, no short | r12 |
| Gray bus spread 150 ps and delay under 678 ps | 28.2 ps and 196.7 ps worst at SS; 13.1 ps and 93.2 ps at FF | r12 |
| Static IR drop at most 2.5% per rail | 1.93% VDD and 1.39% VSS | r12 |
| DRC and LVS | DRC: no violation on 304 distinct windows of 713, drawn by three seeds (140,274 markers in the rules that stock blocks also break, not judged); LVS passes | r12 |
| Every digital port buffered | electrical check passes (13 of 13) | r12 |
| Coverage and mutants | 98.2% of lines, 97.1% of branches; mutants 93.3% (all) and 95.0% (control) | r12 |
| Size | 115,031 synthesized cells, 35,554 registers, 137,958 standard cells and 13 macros finished | r12 |

## What is closed and what is open

Closed: the specification and interface pages, the reference model, the review table, the RTL
of every unit at full size (frozen at commit a293496, see the specification's RTL freeze
section), the testbench, the constraints for both modes, the flow from synthesis through scan
stitching, clock trees, hold repair, routing, the routed timing ECO and fill, with the finished
netlist proved equal to the RTL, the whole sign-off run (r12, SIGNOFF PASS, `signoff/pending`
empty), the project's own checks (Gray buses, clocks, layout statistics, scan shift through all
21 chains and the four-state check), and the hand-off views with their checks (`make handoff`:
stand-alone constraints per mode, timing models against the block, LEF against the DEF; run r13).

The RTL check pairs every register without a `[[retimed]]` entry: the ECO stage gives the 2,356
array registers the names that the check's reading of the RTL uses (`scripts/register_names.py`),
after placement and repair, so the layout is unchanged.

Open or known to be weak:

- The macros have typical-only timing views and no power model beyond the specification's
  figures, so timing through them, power and IR drop are estimates.
- DRC is judged on sampled windows: 304 of the 713 over the default draw and seeds 2 and 3 (run
  r12). The other windows were not checked.
- Three mutants survive with a written reason (run r04): an inverted write clock of the counter
  register file, one pending-valid bit of a descriptor queue, and a bank's read enable stuck at 1.
- The timing models' clock-to-output tables hold no derate, so the top must derate the block's
  cell as any other (integration notes). A model written with the input driving cell left in
  could not be used as a bad input for the model check, since the model writer ignores it.
- The clock step's hold padding lands on the `tp_ready` enables, and only the routed repair
  takes it back (run r08).
- Flat timing across a hierarchy is not needed while `rb_slice` is one level.

## Using it

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's tests,
the unit testbenches, `signoff run signoff/rb_slice.toml --only lock,design,bench,coverage,mutants`,
the flow from synthesis to the finished design (routing, the routed timing ECO and fill),
the placement, routing and floorplan checks, the early sign-off of the placed design and the
equivalence proof of the finished netlist against the RTL. A clean clone of commit d1d33b2
passed in 28 minutes with an empty HOME.

| Command | What it does |
|---|---|
| `make synth` | synthesis into `build/flow/synth.v` |
| `make place` | floorplan, power grid, scan flops, placement, chain stitching and repair |
| `make route` | clock trees, hold repair, global and detailed routing, extraction |
| `make final` | routed timing repair on extracted wires, fill, supply check (`final.*`) |
| `make early` | `signoff run --early` on the placed DEF |
| `make check-floorplan` | the floorplan and scan target check |
| `make equiv` | equivalence of the finished netlist and the RTL |
| `make own-checks` | Gray bus report, clock report, layout statistics, scan shift and four-state checks |
| `make gds`, `make handoff` | the merged GDS, and every hand-off view in `build/flow/handoff/` with its checks |
| `make signoff` | the whole sign-off run, the own checks and the hand-off views; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_ARGS="--release --out build/release"` is the release run |
| `make picture-units` | the unit picture of the finished layout |
| `make ci` | the CI checks above |

The project needs the sign-off command `signoff` (the sign-off of record: only its SIGNOFF
PASS counts), Verilator, OpenROAD for pictures, KLayout's Python module for the GDS merge,
ImageMagick for the small picture, Python 3 with pytest, and the four tools that
`tools/README.rst` lists with their versions and the step each runs. `build/` may be a link to
a folder elsewhere.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, sizes and margins.
- `doc/interface.rst`: ports, registers and the outcome where requests meet.
- `doc/design_review.rst`: the review table with the test or run that covers each case.
- `doc/integration.rst`: notes for the chip top and the hand-off views.
- `runs/`: the run table and a record of each run that decided something.
