# Hypericum-RB

Hypericum-RB is the replication buffer slice of a tap aggregation chip, on ASAP7. It takes a
400G tap feed as four 128-bit lanes, each on its own recovered 781.25 MHz clock, aligns them
on their markers into 512-bit rows on a 1.475 GHz core clock, classifies each packet to a set
of tool ports, admits copies by a dynamic threshold per port, stores each packet once in a
shared buffer of 1,024 cells (eight `fakeram7_256x256` macros) and sends a copy to each
admitted port on eight 128-bit valid/ready streams. A register port on its own clock
configures it and reads its counters. The block is one flat level, `rb_slice`, with 13 SRAM
macros.

![Finished layout of run r10](runs/final.png)

The picture is the finished design of run r10: the eight bank macros in two rows of four on
the east side, the five register files in a column west of them, lanes on the west edge and
tool ports on the east edge.

## Targets and results

Figures come from the runs in `runs/` and name their run. The finished layout of run r10 is
built by commit 764e31d, and the flow of every later commit on main gives the same layout (a
clean clone of fe4b8cd ended with the same +17.25 ps setup and +9.15 ps hold). The design is **not signed off**: the one whole sign-off run
(r09, on the layout of run r08) failed four checks, and the layout of run r10, which answers
them, has been judged check by check with `--only`, not by a whole run.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Setup at SS with 5% OCV, 677.9 ps core clock | +15.7 ps worst in sign-off (func, SS, `tp_ready7` into port 7's output register); +17.3 ps in the flow's own extraction; -0.04 ps in r09 | r09, r10 |
| Hold at SS and FF | +8.6 ps worst in sign-off (FF, a lane 3 entry register); +9.2 ps in the flow | r09, r10 |
| Placed timing within 5% of the period before the full pass | met (+12.1 ps against -34 ps) | r03 |
| Egress throughput, 400 Gb/s in at copy factor two (goal 798 Gb/s) | 799.72 Gb/s | testbench run `workload` |
| 40,000-cycle lane run at +100 and -100 ppm, three words of skew | passes, no slip, no lost marker | testbench run `lanes_ppm` |
| Clock insertion at most 380 ps, skew at most 60 ps | `core_clk` 252.3 to 293.8 ps and 41.5 ps at SS over 30,800 registers and 18 macro pins; every clock within both (`make clock-report`) | r10 |
| Port registers within 30 ps of the mean arrival | 20.1 ps worst (tool-port registers at SS) | r10 |
| Utilization 62% at the start, outline 1.4 to 1, die area 68,000 to 69,000 um2 | 62% at the floorplan, 69.6% finished without fill; die 309.798 x 222.480 um (68,924 um2), core 305.478 x 218.160 um | r10 |
| SLVT at most 32% of cells | 8.2% of 137,958 cells | r10 |
| Routing M1 to M7, M8 and M9 for power | 0 router violations, no open net; sign-off routing check passes | r09, r10 |
| Gray bus spread 150 ps and delay under 678 ps | 28.2 ps and 196.7 ps worst at SS; 13.1 ps and 93.2 ps at FF (`make gray-report`) | r10 |
| Static IR drop at most 2.5% per rail | 1.93% VDD and 1.39% VSS in the sign-off ir check (13.5% and 8.4% in r09) | r09, r10 |
| DRC and LVS | DRC: no violation on 143 of the 713 windows that the check draws (140,274 markers in 15 rules that stock blocks also break, not judged); LVS passes | r09, r10 |
| Every digital port buffered | 2 lane inputs unbuffered in r09; electrical check passes (13 of 13) | r09, r10 |
| Size | 114,849 synthesized cells at `CELL_BITS` 512 (the planned size), 137,958 standard cells, 13 macros and 628,865 taps and fillers finished (766,836 instances) | r01, r10 |

## What is closed and what is open

Closed: the specification and interface pages, the reference model, the review table, the RTL
of every unit at full size (frozen at commit a293496, see the specification's RTL freeze
section), the testbench (eleven runs, all passing, coverage 98.2% of lines and 97.1% of
branches, mutants over both bars), the constraints for both modes, the flow from synthesis
through scan stitching, clock trees, hold repair, detailed routing, the routed timing ECO and
fill, with the finished netlist proved equal to the RTL, the GDS, the hand-off views
(`make handoff`), and the project's own reports of Gray buses, clocks, layout statistics,
scan shift and unknown outputs after reset, which `make signoff` runs after the sign-off
command.

Open:

- No whole sign-off run has been made on the layout of run r10. The one whole run, r09 on the
  layout of run r08, failed `ir` (13.5%), `electrical` (two unbuffered lane inputs), `slack`
  (-0.04 ps) and `rtl` (arrays that the check reads flat). Run r10 answers all four, and
  every layout, deck, timing and logic check of the sign-off command passes on its layout
  when run in parts with `--only` (run r10 lists which). The function checks do not depend
  on the layout and passed in r09 and in CI. `signoff/pending` is empty, because nothing is
  known to fail. The next step is one `make signoff SIGNOFF_ARGS=--record` from a clean
  checkout, about two and a half hours on two cores.
- `runs/signoff.csv` holds the figures of the r10 runs, which renewed all but the bench's
  egress rate (from r09, on the same RTL). The next whole run is compared with them.
- The RTL check pairs the link engine's and the scheduler's array registers only through a
  `[[retimed]]` entry, which is not true of the design: synthesis names each array bit by
  element and bit, while a Yosys reading of the RTL, which the check uses, flattens such an
  array into one vector. A trial named every register as that reading does (a register list
  written from a Yosys reading of the RTL, which synthesis follows); it gave every netlist
  register a name of the reading, and the RTL check passed without the entry, but synthesis
  then built other logic, and the finished layout ended 4.5 ps short of setup at SS in the
  flow's own extraction (run r11). The entry stays until that closes.
- The macros have typical-only timing views and no power model beyond the specification's
  figures, so timing through them, power and IR drop are estimates. DRC is judged on a
  sample of 143 of the 713 windows.
- The clock step's hold padding lands on the `tp_ready` enables, and only the routed repair
  takes it back (run r08). Three mutants survive with a written reason (run r04). The model
  figures in the integration notes come from the views of run r08.

- Flat timing across a hierarchy is not needed while `rb_slice` is one level.

## Using it

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's tests,
the unit testbenches, `signoff run signoff/rb_slice.toml --only lock,design,bench,coverage,mutants`,
the flow from synthesis to the finished design (routing, the routed timing ECO and fill),
the placement, routing and floorplan checks, the early sign-off of the placed design and the
equivalence proof of the finished netlist against the RTL. A clean clone of commit 764e31d
passed in 31 minutes on a loaded machine.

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
| `make gds`, `make handoff` | the merged GDS, and every hand-off view in `build/flow/handoff/` |
| `make signoff` | the whole sign-off run, then the own checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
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
