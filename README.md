# Hypericum-RB

Hypericum-RB is the replication buffer slice of a tap aggregation chip, on ASAP7. It takes a
400G tap feed as four 128-bit lanes, each on its own recovered 781.25 MHz clock, aligns them
on their markers into 512-bit rows on a 1.475 GHz core clock, classifies each packet to a set
of tool ports, admits copies by a dynamic threshold per port, stores each packet once in a
shared buffer of 1,024 cells (eight `fakeram7_256x256` macros) and sends a copy to each
admitted port on eight 128-bit valid/ready streams. A register port on its own clock
configures it and reads its counters. The block is one flat level, `rb_slice`, with 13 SRAM
macros.

![Units, macros and clock pins of the finished layout of run r20](runs/units.png)

The picture shows the finished layout of run r20 by unit: the eight bank macros in two rows of
four on the east side with the bank logic between them, the five register files in a column
west of them, the lanes on the west edge, the packer and admission logic and the link engine
between, and the tool ports along the east edge. The clock pins are marked: `core_clk` at the
southwest corner, `reg_clk` on the south edge and the lane clocks on the west edge. Cells whose
names carry no unit take the unit of most of their neighbours. The routed layout is in
`runs/`.

## Releases

Each release is named by its commit; the repository keeps no tags.

**Release 1.3** is commit 3e18086. It repairs three faults of release 1.2's RTL, each shown
by a testbench test that fails on release 1.2 (a register request held through a
register-port reset was never answered, a read whose answer crossed a core reset could return
0 without `reg_error`, and a stray marker just before the real markers made the lanes align a
few words apart), hands off the stand-alone constraints as one file per mode and corner, and
repairs hold after the tree and on extracted wires only, which took the hold buffers from
8,441 to 3,744 on the same placement (the specification's RTL freeze and Hold repair
sections, run r20). Its release run gave **SIGNOFF PASS** under the release bars (run r21),
rebuilt run r20's layout byte for byte and gave its figures in every digit, then passed the
own checks and built and checked the hand-off views.

**Release 1.2** is commit ae1d2e4. It kept release 1.1's RTL and changed the layout flow: scan
chains stitched after the clock tree, macros clocked earlier, delay cells for hold repair and
425 spare cells. Its release run gave **SIGNOFF PASS** under the release bars (run r19), with
the figures of the whole run r18. Release 1.3 repairs three faults of its RTL and one of its
hand-off constraints (release 1.3 above).

**Release 1.1** is commit dc54934. It adds clock gating to release 1.0 at the same function,
testbench, limits, outline and pins. Its release run gave **SIGNOFF PASS** under the release
bars (run r16), with the figures of the whole run r15.

**Release 1.0** is commit 64aa055. Its release run gave **SIGNOFF PASS** under the release bars
(run r13), with the figures of run r12.

To rebuild a release, clone the repository, `git checkout` its commit and run `make signoff
SIGNOFF_ARGS="--release --out build/release"` with an empty `build/`. The hand-off views (GDS,
LEF, SS and FF timing models, netlist, SPEF, stand-alone constraints for `func` and `shift` at
each corner, the Gray bus report, the figures, the scan chain list and the spare cell list)
come from `make handoff`, and `doc/integration.rst` tells the chip top how to use them.

## Targets and results

Figures come from the whole sign-off run r20, made from a clean clone of commit be4cbc8, which
gave **SIGNOFF PASS** (28 checks passed; frozen, antenna, rebuilt, levels, faults and record not
applicable). The release run r21 of commit 3e18086 rebuilt the same layout and gave the same
figures (29 checks passed under the release bars, record included); between the two commits
only the testbench, documents and records changed, and later commits change only documents
and records. Run r20 compares every figure with release 1.2.

| Target (the specification's, and the goals of releases 1.1 and 1.2) | Measured | Run |
|---|---|---|
| Setup at SS with 5% OCV, 677.9 ps core clock | +18.7 ps (func, SS, `tp_ready0` into port 0's read slot register); +15.9 ps in the flow's own extraction | r20 |
| Hold at SS and FF | +7.4 ps (FF, port 7's slot fill register into a slot data register), +19.4 ps at SS; +10.1 ps in the flow | r20 |
| Placed timing within 5% of the period before the full pass | met (-0.6 ps against -34 ps, ideal clocks) | r20 |
| Power on the sustained workload, at most 205 mW (goal of 1.1) and at most 187.3 mW (goal of 1.2) | 185.7 mW (standard cells 53.7 mW, macros 131.9 mW) | r20 |
| Cell area at most 22,440 um2 (goal of 1.1) and at most 20,500 um2 (goal of 1.2), spare cells included | 19,860 um2 | r20 |
| Hold buffers at most 8,000 (own target of 1.2, `make hold-buffers`) | 3,744 (268.7 um2): 404 ending at a scan flop's `SI`, 2,285 at macro inputs, 1,040 at a flop's `D`, 15 at other pins; release 1.2 had 6,864 | r20 |
| Spare cells (own count, `make layout-stats`) | 425 in 25 groups, 55.0 um2 | r20 |
| Egress throughput, 400 Gb/s in at copy factor two (goal 798 Gb/s) | 799.72 Gb/s | r20 (bench) |
| 40,000-cycle lane run at +100 and -100 ppm, three words of skew | passes, no slip, no lost marker | r20 (bench, 20 items) |
| Clock insertion at most 380 ps, skew at most 60 ps | `core_clk` 303.9 to 354.2 ps at SS over 30,861 registers and 18 macro pins, skew 50.3 ps (own clock report); 39.7 ps in sign-off; every clock within both | r20 |
| Port registers within 30 ps of the mean arrival | 16.7 ps worst in sign-off, 16.8 ps in the own report | r20 |
| Utilization 62% at the start, outline 1.4 to 1, die area 68,000 to 69,000 um2 | outline of release 1.0, 309.798 x 222.480 um (68,924 um2); 65.7% finished without fill | r20 |
| SLVT at most 32% of cells | 11.4% of 106,464 cells | r20 |
| Routing M1 to M7, M8 and M9 for power | 0 router violations, no open net, no short | r20 |
| Gray bus spread 150 ps and delay under 678 ps | 53.8 ps and 220.4 ps worst at SS (lane 3); 22.1 ps and 100.9 ps at FF | r20 |
| Static IR drop at most 2.5% per rail | 1.93% VDD and 1.36% VSS | r20 |
| DRC and LVS | DRC: no violation on 462 of 713 windows (the default draw and eleven draws with other seeds on the same layout); LVS passes | r20, r21 |
| Every digital port buffered | electrical check passes (13 of 13) | r20 |
| Coverage and mutants | 98.2% of lines, 96.9% of branches; mutants 93.3% (all) and 95.0% (control) | r20 |
| Size | 85,389 synthesized cells, 35,572 registers, 106,464 standard cells and 13 macros finished | r20 |

## What is closed and what is open

Closed: the specification and interface pages, the reference model, the review table, the RTL
of every unit at full size with the clock gates of release 1.1 and the repairs of release 1.3
(frozen again at commit 0c7b2ff, see the specification's RTL freeze section), the testbench
with its tests for those repairs, the constraints for both modes, the flow from synthesis
through placement with spare cells, clock trees with gate copies and macros clocked earlier,
scan chains stitched from the tree's leaf nets, hold repair after the tree and on extracted
wires, routing, the routed clock trim and timing ECO and fill, with the finished netlist proved
equal to the RTL, the whole sign-off run r20 and the release run r21 of release 1.3 (SIGNOFF
PASS, `signoff/pending` empty), the
project's own checks (Gray buses, clocks, layout statistics with the spare cells, hold buffers
by end, scan shift through all 21 chains and the four-state check), and the hand-off views with
their checks (`make handoff`: stand-alone constraints per mode and corner, read back for setup
and hold at their corner, timing models against the block, LEF against the DEF).

The RTL check pairs every register without a `[[retimed]]` entry: the ECO stage gives the
array registers the names that the check's reading of the RTL uses
(`scripts/register_names.py`), after placement and repair, so the layout is unchanged.

No ECO script or metal-only patch was written for the repairs of release 1.3: the block was
laid out once more from synthesis.

Open or known to be weak:

- DRC is judged on sampled windows: twelve draws on release 1.3's layout checked 462 of its 713
  windows (run r21). The other windows were not checked. No draw found a violation.
- The router's extraction, on which the flow repairs and from which the hand-off SPEF comes,
  and sign-off's own extraction of the same layout differ in capacitance. With sign-off's
  parasitics the worst hold end at FF reads 5.4 ps lower and the clocks reach their latest
  sinks up to 5 ps later (the specification's Hold repair section, the integration notes).
  The ECO stage's 10 ps hold margin covers the gap in run r20; the flow does not time with
  sign-off's parasitics.
- The register port refuses an access whose request rises up to 2.4 `reg_clk` cycles after
  `core_rst_n` rises, while core-ready crosses its synchronizer (interface page). The held
  counter read of the testbench's `registers` run has about 3.5 ns of room between the port's
  reset and the end of the counter clear, so a slower port would move it out of the clear
  without failing the test. A request raised less than 3 cycles after the previous answer is
  taken only once the port has ended that access, and may then complete as usual even if it
  rose during the core reset (interface page); no testbench test raises one there and judges
  the outcome.
- With `tp_ready` held at 1, a tool port can pause between two cells of a packet while other
  ports read from the same link memory (up to 21 cycles with eight ports taking the same
  packets); the interface tells a tool that needs a packet unbroken to buffer it.
- The equivalence of the finished netlist and the RTL is proved in two steps, the placed
  netlist against the RTL and the finished one against the placed one, since the finished
  netlist against the RTL gave no answer with the tree's gate copies (run r14). The copies of a
  gate are taken to power up as their original, and the copy of the placed netlist ties its
  open scan inputs low, since its chains are stitched later.
- No metal-only change has been made with the spare cells, so the steps in the integration
  notes have not been run.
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
the RTL, in two steps through the placed netlist. A clean clone of commit 2b698dc passed in 36 minutes (2,162 s) with an empty HOME ("ci: all checks passed"), beside the release run r21; later commits change only documents and records.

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
