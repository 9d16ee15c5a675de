# Hypericum-RB

Hypericum-RB is the replication buffer slice of a tap aggregation chip, on ASAP7. It takes a
400G tap feed as four 128-bit lanes, each on its own recovered 781.25 MHz clock, aligns them
on their markers into 512-bit rows on a 1.475 GHz core clock, classifies each packet to a set
of tool ports, admits copies by a dynamic threshold per port, stores each packet once in a
shared buffer of 1,024 cells (eight `fakeram7_256x256` macros) and sends a copy to each
admitted port on eight 128-bit valid/ready streams. A register port on its own clock
configures it and reads its counters. The block is one flat level, `rb_slice`, with 13 SRAM
macros.

![Units, macros and clock pins of the finished layout of release 1.1 (run r15)](runs/units.png)

The picture shows the finished layout of release 1.1 (run r15) by unit: the eight bank macros
in two rows of four on the east side with the bank logic between them, the five register files
in a column west of them, the lanes on the west edge, the packer and admission logic and the
link engine between, and the tool ports along the east edge. The clock pins are marked:
`core_clk` at the southwest corner, `reg_clk` on the south edge and the lane clocks on the west
edge. Cells whose names carry no unit take the unit of most of their neighbours. The routed
layout is in `runs/`.

## Releases

Each release is named by its commit; the repository keeps no tags.

**Release 1.1** is commit dc54934. It adds clock gating to release 1.0 at the same function,
testbench, limits, outline and pins: 53 `rb_clock_gate` instances in the RTL put the port
slots, the banks' write and read registers, the east buses, the packer's row and the
classifier and admission staging behind gates (the specification's Clock gating section). Its
release run, `make signoff SIGNOFF_ARGS="--release --out build/release"` on a clean clone of
that commit with an empty HOME, rebuilt everything from synthesis and gave **SIGNOFF PASS**
under the release bars (29 checks passed, nothing open, `record` within 2% of
`runs/signoff.csv`), then passed the own checks and built and checked the hand-off views
(run r16). Its figures are those of the whole run r15, in every digit: 185.4 mW against
release 1.0's 234.4 mW, at 21,473 um2 of cells against 22,440. To rebuild it, clone the
repository, `git checkout dc54934` and run the same command.

**Release 1.0** is commit 64aa055. Its release run gave **SIGNOFF PASS** under the release bars
(29 checks passed, nothing open) and passed the own checks and the hand-off views (run r13).
To rebuild it, clone the repository, `git checkout 64aa055`, and run `make signoff
SIGNOFF_ARGS="--release --out build/release"` with an empty `build/`; it rebuilds everything
from synthesis (about two hours on four cores), and its figures are those of run r12.

Commits after dc54934 change only documents and records, and build the same finished DEF and
GDS, byte for byte.

The hand-off views (GDS, LEF, SS and FF timing models, netlist, SPEF, stand-alone constraints
for `func` and `shift`, the Gray bus report and the figures) come from `make handoff`, and
`doc/integration.rst` tells the chip top how to use them.

## Targets and results

Figures come from the whole sign-off run r15, made from a clean clone of commit d6013a3,
which gave **SIGNOFF PASS** (28 checks passed; frozen, antenna, rebuilt, levels, faults and
record not applicable). Later commits change no file that the layout is built from, and build
the same finished DEF and GDS, byte for byte. Run r15 compares every figure with release 1.0.

| Target (the specification's, and release 1.1's goals) | Measured | Run |
|---|---|---|
| Setup at SS with 5% OCV, 677.9 ps core clock | +13.8 ps (func, SS, `tp_ready6` into port 6's slot pointer); +15.5 ps in the flow's own extraction | r15 |
| Hold at SS and FF | +2.9 ps (FF, a bank's channel register into another bank's sample register), +12.2 ps at SS; +5.3 ps in the flow | r15 |
| Placed timing within 5% of the period before the full pass | met (+12.1 ps against -34 ps) | r03 |
| Power on the sustained workload, at most 205 mW (goal of 1.1) | 185.4 mW (standard cells 53.5 mW, macros 131.9 mW) | r15 |
| Cell area at most 22,440 um2 (goal of 1.1) | 21,473 um2 | r15 |
| Egress throughput, 400 Gb/s in at copy factor two (goal 798 Gb/s) | 799.72 Gb/s | r15 (bench) |
| 40,000-cycle lane run at +100 and -100 ppm, three words of skew | passes, no slip, no lost marker | r15 (bench, 19 of 19 runs) |
| Clock insertion at most 380 ps, skew at most 60 ps | `core_clk` 296.3 to 353.2 ps at SS over 30,824 registers and 18 macro pins, skew 56.9 ps (own clock report); 41.2 ps in sign-off; every clock within both | r15 |
| Port registers within 30 ps of the mean arrival | 18.4 ps worst in sign-off and in the own report | r15 |
| Utilization 62% at the start, outline 1.4 to 1, die area 68,000 to 69,000 um2 | outline of release 1.0, 309.798 x 222.480 um (68,924 um2); 68.1% finished without fill | r15 |
| SLVT at most 32% of cells | 9.6% of 125,789 cells | r15 |
| Routing M1 to M7, M8 and M9 for power | 0 router violations, no open net, no short | r15 |
| Gray bus spread 150 ps and delay under 678 ps | 72.8 ps and 219.4 ps worst at SS (lane 3); 31.4 ps and 101.0 ps at FF | r15 |
| Static IR drop at most 2.5% per rail | 1.93% VDD and 1.35% VSS | r15 |
| DRC and LVS | DRC: no violation on 297 distinct windows of 713, drawn by three seeds (about 145,000 markers a run in the rules that stock blocks also break, not judged); LVS passes | r15 |
| Every digital port buffered | electrical check passes (13 of 13) | r15 |
| Coverage and mutants | 98.2% of lines, 96.9% of branches; mutants 93.3% (all) and 95.0% (control) | r15 |
| Size | 85,368 synthesized cells, 35,578 registers, 125,789 standard cells and 13 macros finished | r15 |

## What is closed and what is open

Closed: the specification and interface pages, the reference model, the review table, the RTL
of every unit at full size with the clock gates of release 1.1 (frozen again at commit ded4374,
see the specification's RTL freeze section), the testbench as released with 1.0, the
constraints for both modes, the flow from synthesis through scan stitching, clock trees with
gate copies, hold repair, routing, the routed clock trim and timing ECO and fill, with the
finished netlist proved equal to the RTL, the whole sign-off run of release 1.1 (r15, SIGNOFF
PASS, `signoff/pending` empty) and its release run (r16), the project's own checks (Gray buses, clocks, layout
statistics, scan shift through all 21 chains and the four-state check), and the hand-off views
with their checks (`make handoff`: stand-alone constraints per mode, timing models against the
block, LEF against the DEF).

The RTL check pairs every register without a `[[retimed]]` entry: the ECO stage gives the
array registers the names that the check's reading of the RTL uses
(`scripts/register_names.py`), after placement and repair, so the layout is unchanged.

Open or known to be weak:

- Margins of release 1.1: the `core_clk` skew over all sinks at SS is 56.9 ps against 60 (3.1 ps
  to spare), and hold at FF is +2.9 ps in sign-off against +5.3 ps in the flow (run r15).
- The equivalence of the finished netlist and the RTL is proved in two steps, the placed
  netlist against the RTL and the finished one against the placed one, since the finished
  netlist against the RTL gave no answer with the tree's gate copies (run r14). The copies of a
  gate are taken to power up as their original.
- The macros have typical-only timing views and no power model beyond the specification's
  figures, so timing through them, power and IR drop are estimates.
- DRC is judged on sampled windows: 297 of the 713 over the default draw and seeds 2 and 3 (run
  r15). The other windows were not checked.
- Three mutants survive with a written reason (run r04): an inverted write clock of the counter
  register file, one pending-valid bit of a descriptor queue, and a bank's read enable stuck at 1.
- The register polarity trial of release 1.1 (run r14) did not cut the inverters, and the scan
  shift check was not run on its netlist; the synthesis rule that keeps each register's true
  value stays.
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
equivalence proof of the finished netlist against the RTL, in two steps through the placed netlist.
A clean clone of commit dc54934 passed in 21 minutes with an empty HOME.

| Command | What it does |
|---|---|
| `make synth` | synthesis into `build/flow/synth.v` |
| `make place` | floorplan, power grid, scan flops, placement, chain stitching and repair |
| `make route` | clock trees, hold repair, global and detailed routing, extraction |
| `make final` | routed timing repair on extracted wires, fill, supply check (`final.*`) |
| `make early` | `signoff run --early` on the placed DEF |
| `make check-floorplan` | the floorplan and scan target check |
| `make equiv` | equivalence of the placed netlist and the RTL, then of the finished and the placed netlist |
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
