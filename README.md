# Hypericum-RB

Hypericum-RB is the replication buffer slice of a tap aggregation chip, on ASAP7. It takes a
400G tap feed as four 128-bit lanes, each on its own recovered 781.25 MHz clock, aligns them
on their markers into 512-bit rows on a 1.475 GHz core clock, classifies each packet to a set
of tool ports, admits copies by a dynamic threshold per port, stores each packet once in a
shared buffer of 1,024 cells (eight `fakeram7_256x256` macros) and sends a copy to each
admitted port on eight 128-bit valid/ready streams. A register port on its own clock
configures it and reads its counters. The block is one flat level, `rb_slice`, with 13 SRAM
macros.

![Units, macros and clock pins of the finished layout of release 1.2 (run r18)](runs/units.png)

The picture shows the finished layout of release 1.2 (run r18) by unit: the eight bank macros
in two rows of four on the east side with the bank logic between them, the five register files
in a column west of them, the lanes on the west edge, the packer and admission logic and the
link engine between, and the tool ports along the east edge. The clock pins are marked:
`core_clk` at the southwest corner, `reg_clk` on the south edge and the lane clocks on the west
edge. Cells whose names carry no unit take the unit of most of their neighbours. The routed
layout is in `runs/`.

## Releases

Each release is named by its commit; the repository keeps no tags.

**Release 1.2** is commit ae1d2e4. It keeps release 1.1's RTL, function, testbench, limits,
outline and pins, and changes the layout flow: the scan chains are stitched after the clock
tree from its leaf nets, each macro's clock is taken from an earlier net of the tree, hold
repair may use delay cells, the routed trim sizes any tree cell whose sinks lie in one tail,
and 425 spare cells in 25 groups are laid in for metal-only changes (the specification's Scan,
Hold repair and Spare cells sections). Its hold buffers fell from 22,926 to 6,864 and its cell
area from 21,473 to 20,023 um2, at 184.4 mW. Its release run, `make signoff
SIGNOFF_ARGS="--release --out build/release"` on a clean clone of that commit with an empty
HOME, rebuilt everything from synthesis and gave **SIGNOFF PASS** under the release bars (29
checks passed, nothing open, `record` within 2% of `runs/signoff.csv`), then passed the own
checks and built and checked the hand-off views (run r19). Its figures are those of the whole
run r18, in every digit. DRC was judged on 501 of the die's 713 windows, short of the 90%
planned for this release (see what is open). To rebuild it, clone the repository, `git checkout
ae1d2e4` and run the same command. Commits after ae1d2e4 change only documents and records.

**Release 1.1** is commit dc54934. It adds clock gating to release 1.0 at the same function,
testbench, limits, outline and pins: 53 `rb_clock_gate` instances in the RTL put the port
slots, the banks' write and read registers, the east buses, the packer's row and the
classifier and admission staging behind gates. Its release run gave **SIGNOFF PASS** under
the release bars (29 checks passed, nothing open) and passed the own checks and the hand-off
views (run r16), with the figures of the whole run r15: 185.4 mW, 21,473 um2 of cells. To
rebuild it, clone the repository, `git checkout dc54934` and run `make signoff
SIGNOFF_ARGS="--release --out build/release"` with an empty `build/`.

**Release 1.0** is commit 64aa055. Its release run gave **SIGNOFF PASS** under the release bars
(29 checks passed, nothing open) and passed the own checks and the hand-off views (run r13).
To rebuild it, `git checkout 64aa055` and run the same command; its figures are those of run
r12.

The hand-off views (GDS, LEF, SS and FF timing models, netlist, SPEF, stand-alone constraints
for `func` and `shift`, the Gray bus report, the figures, the scan chain list and the spare
cell list) come from `make handoff`, and `doc/integration.rst` tells the chip top how to use
them.

## Targets and results

Figures come from the whole sign-off run r18, made from a clean clone of commit 0adba38, which
gave **SIGNOFF PASS** (27 checks passed; lock, frozen, antenna, rebuilt, levels, faults and
record not applicable, lock because that clone had no lock folder beside it). Later commits
change no file that the layout is built from, and build the same finished DEF and GDS, byte
for byte. Run r18 compares every figure with release 1.1, and run r17 records the layout
trials that led to it.

| Target (the specification's, and the goals of releases 1.1 and 1.2) | Measured | Run |
|---|---|---|
| Setup at SS with 5% OCV, 677.9 ps core clock | +17.5 ps (func, SS, `tp_ready4` into port 4's output register); +15.5 ps in the flow's own extraction | r18 |
| Hold at SS and FF | +9.4 ps (FF, a bank's channel register into its macro's write data), +21.7 ps at SS; +9.9 ps in the flow | r18 |
| Placed timing within 5% of the period before the full pass | met (+9.5 ps against -34 ps, ideal clocks) | r18 |
| Power on the sustained workload, at most 205 mW (goal of 1.1) and at most 187.3 mW (goal of 1.2) | 184.4 mW (standard cells 52.4 mW, macros 132.0 mW) | r18 |
| Cell area at most 22,440 um2 (goal of 1.1) and at most 20,500 um2 (goal of 1.2), spare cells included | 20,023 um2 | r18 |
| Hold buffers at most 8,000 (own target of 1.2, `make hold-buffers`) | 6,864 (432.8 um2): 1,058 ending at a scan flop's `SI`, 2,539 at macro inputs, 3,155 at a flop's `D`, 112 at other pins; release 1.1 had 22,926 | r18 |
| Spare cells (own count, `make layout-stats`) | 425 in 25 groups, 55.0 um2, 0.08 mW | r18 |
| Egress throughput, 400 Gb/s in at copy factor two (goal 798 Gb/s) | 799.72 Gb/s | r18 (bench) |
| 40,000-cycle lane run at +100 and -100 ppm, three words of skew | passes, no slip, no lost marker | r18 (bench, 19 of 19 runs) |
| Clock insertion at most 380 ps, skew at most 60 ps | `core_clk` 295.4 to 348.1 ps at SS over 30,864 registers and 18 macro pins, skew 52.7 ps (own clock report); 45.0 ps in sign-off; every clock within both | r18 |
| Port registers within 30 ps of the mean arrival | 18.9 ps worst in sign-off, 17.2 ps in the own report | r18 |
| Utilization 62% at the start, outline 1.4 to 1, die area 68,000 to 69,000 um2 | outline of release 1.0, 309.798 x 222.480 um (68,924 um2); 66.0% finished without fill | r18 |
| SLVT at most 32% of cells | 10.5% of 109,491 cells | r18 |
| Routing M1 to M7, M8 and M9 for power | 0 router violations, no open net, no short | r18 |
| Gray bus spread 150 ps and delay under 678 ps | 77.9 ps and 226.0 ps worst at SS (lane 3); 33.6 ps and 103.8 ps at FF | r18 |
| Static IR drop at most 2.5% per rail | 1.93% VDD and 1.35% VSS | r18 |
| DRC and LVS | DRC: no violation on 501 distinct windows of 713, drawn by 19 draws (short of the 90% planned for release 1.2, see below); LVS passes | r18 |
| Every digital port buffered | electrical check passes (13 of 13) | r18 |
| Coverage and mutants | 98.2% of lines, 96.9% of branches; mutants 93.3% (all) and 95.0% (control) | r18 |
| Size | 85,368 synthesized cells, 35,578 registers, 109,491 standard cells and 13 macros finished | r18 |

## What is closed and what is open

Closed: the specification and interface pages, the reference model, the review table, the RTL
of every unit at full size with the clock gates of release 1.1 (frozen at commit ded4374, see
the specification's RTL freeze section; release 1.2 changed only the layout flow), the
testbench as released with 1.0, the constraints for both modes, the flow from synthesis
through placement with spare cells, clock trees with gate copies and macros clocked earlier,
scan chains stitched from the tree's leaf nets, hold repair with delay cells, routing, the
routed clock trim and timing ECO and fill, with the finished netlist proved equal to the RTL,
the whole sign-off run of release 1.2 (r18, SIGNOFF PASS, `signoff/pending` empty) and its
release run (r19, SIGNOFF PASS with nothing open), the project's own checks (Gray buses,
clocks, layout statistics with the spare cells, hold buffers by end, scan shift through all 21
chains and the four-state check),
and the hand-off views with their checks (`make handoff`: stand-alone constraints per mode,
timing models against the block, LEF against the DEF).

The RTL check pairs every register without a `[[retimed]]` entry: the ECO stage gives the
array registers the names that the check's reading of the RTL uses
(`scripts/register_names.py`), after placement and repair, so the layout is unchanged.

Open or known to be weak:

- DRC is judged on sampled windows: 501 of the 713 over 19 draws (the default
  draw of run r18 and seeds 2 to 19, each `signoff run ... --only drc --seed N` in its own
  folder, counted with `scripts/drc_windows.py`), against the 90% planned for release 1.2.
  The draws keep coming back to the same windows: the last ten brought only 4 to 11 new
  windows each, and about 140 windows lie wholly over a macro, of which the draws reached
  fewer than ten. The other windows were not checked. No draw found a violation.
- The equivalence of the finished netlist and the RTL is proved in two steps, the placed
  netlist against the RTL and the finished one against the placed one, since the finished
  netlist against the RTL gave no answer with the tree's gate copies (run r14). The copies of a
  gate are taken to power up as their original, and the copy of the placed netlist ties its
  open scan inputs low, since its chains are stitched later.
- No metal-only change has been made with the spare cells, so the steps in the integration
  notes have not been run.
- The flop-to-flop hold pads between gated groups (3,155 ending at a flop's `D`, 184 um2,
  against release 1.1's 1,597 and 125 um2) come from gates at different depths of the tree;
  a tighter skew bound for the tree builder gave more pads, and no other change to the tree
  was tried (run r17).
- The macros have typical-only timing views and no power model beyond the specification's
  figures, so timing through them, power and IR drop are estimates.
- Three mutants survive with a written reason (run r04): an inverted write clock of the counter
  register file, one pending-valid bit of a descriptor queue, and a bank's read enable stuck at 1.
- The timing models' clock-to-output tables hold no derate, so the top must derate the block's
  cell as any other (integration notes). A model written with the input driving cell left in
  could not be used as a bad input for the model check, since the model writer ignores it.
- Flat timing across a hierarchy is not needed while `rb_slice` is one level.

## Using it

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's tests,
the unit testbenches, `signoff run signoff/rb_slice.toml --only lock,design,bench,coverage,mutants`,
the flow from synthesis to the finished design (routing, the routed timing ECO and fill),
the placement and routing checks, the floorplan and scan check of the finished layout, the
early sign-off of the placed design and the equivalence proof of the finished netlist against
the RTL, in two steps through the placed netlist. A clean clone of commit 0adba38 passed in 27 minutes with an empty HOME ("ci: all checks
passed"), beside the whole run r18; later commits change only documents and records.

| Command | What it does |
|---|---|
| `make synth` | synthesis into `build/flow/synth.v` |
| `make place` | floorplan, power grid, scan flops, placement, spare cells and repair |
| `make cts` | clock trees, macro clock buffers, scan chain stitching and hold repair |
| `make route` | global and detailed routing with repair, extraction |
| `make final` | routed clock trim, timing repair on extracted wires, fill, supply check (`final.*`) |
| `make early` | `signoff run --early` on the placed DEF |
| `make check-floorplan` | the floorplan, scan chain and spare flop check of the finished DEF |
| `make equiv` | equivalence of the placed netlist and the RTL, then of the finished and the placed netlist |
| `make own-checks` | Gray bus report, clock report, layout statistics, hold buffers, scan shift and four-state checks |
| `make gds`, `make handoff` | the merged GDS, and every hand-off view in `build/flow/handoff/` with its checks |
| `make signoff` | the whole sign-off run, the own checks and the hand-off views; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_ARGS="--release --out build/release"` is the release run |
| `make picture-units` | the unit picture of the finished layout |
| `make ci` | the CI checks above |

The project needs the sign-off command `signoff` (the sign-off of record: only its SIGNOFF
PASS counts), Verilator, OpenROAD for pictures, KLayout's Python module for the GDS merge and
the DRC window count, ImageMagick for the small picture, Python 3 with pytest, and the four
tools that `tools/README.rst` lists with their versions and the step each runs. `build/` may be
a link to a folder elsewhere.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, scan, hold repair,
  spare cells, sizes and margins.
- `doc/interface.rst`: ports, registers and the outcome where requests meet.
- `doc/design_review.rst`: the review table with the test or run that covers each case.
- `doc/integration.rst`: notes for the chip top and the hand-off views.
- `runs/`: the run table and a record of each run that decided something.
