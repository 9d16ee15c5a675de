# Hypericum-RB build

DESIGN := rb_slice
THREADS ?= 6
BUILD_DIR ?= build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include tools/tools.mk

# Pictures and sign-off
# The router draws no picture, so OpenROAD reads the placed DEF and saves the image.
VIEW_RUN = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit -log
SIGNOFF := signoff

# RTL sources
RTL_LIST := $(wildcard rtl/files.f)
ifneq ($(RTL_LIST),)
RTL_FILES ?= $(shell grep -v -e '^\s*\#' -e '^\s*$$' $(RTL_LIST))
else
RTL_FILES ?= $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
endif

# Cell libraries, slow corner
# The first flavour gives the flops and the clock buffers.
VT_FLAVOURS ?= RVT LVT SLVT
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
CELL_LIBS := $(foreach vt,$(VT_FLAVOURS),\
  $(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib) \
  $(wildcard $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_*.lib.gz) \
  $(wildcard $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_*.lib.gz) \
  $(wildcard $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_*.lib.gz) \
  $(wildcard $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_*.lib.gz))
MACROS := fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VT_TAG_RVT := R
VT_TAG_LVT := L
VT_TAG_SLVT := SL
CELL_LEFS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(VT_TAG_$(vt))_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# Cells kept out of synthesis
# DFFHQx4 has no scan twin, so flops must map to DFFHQN, which the scan step swaps for SDFH. Scan flops and
# clock gates come only from the scan step and the RTL's wrappers.
DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*

SDC_FLOW := constraints/$(DESIGN)_flow.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

SYNTH_NETLIST := $(BUILD_DIR)/synth.v
NAMED_NETLIST := $(BUILD_DIR)/synth_named.v
REGISTER_NAMES := $(BUILD_DIR)/register_names.txt
BLACK_BOX_LIBS := $(MACRO_LIBS) $(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib)
FLOORPLAN_DB := $(BUILD_DIR)/floorplan.odb
PLACED_DEF := $(BUILD_DIR)/placed.def
PLACED_NETLIST := $(BUILD_DIR)/placed.v
CTS_DB := $(BUILD_DIR)/cts.odb
ROUTED_DB := $(BUILD_DIR)/route.odb
FINAL_DB := $(BUILD_DIR)/final.odb
FINAL_NETLIST := $(BUILD_DIR)/final.v
EQUIV_DIR := $(BUILD_DIR)/equiv

export DESIGN THREADS BUILD_DIR PLATFORM_DIR RTL_FILES CELL_LIBS MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE
export SYNTH_DIR := $(BUILD_DIR)
export SDC_FILE := $(SDC_FLOW)
export SYNTH_NETLIST REGISTER_NAMES

.PHONY: synth floorplan place early check-floorplan equiv picture clean

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACED_DEF)

# Synthesize
$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT)
	@mkdir -p $(BUILD_DIR)
	@echo "synthesis: $(words $(RTL_FILES)) RTL files into $@"
	$(SYNTH_RUN) 2>&1 | tee $(BUILD_DIR)/synth.log
	@test -s $@

# Name array registers as the RTL reading does
# Synthesis names an array bit by element and bit (fetch_cell[1][8]), where the sign-off RTL check reads
# the array as one vector (fetch_cell[8]) or as memory words. The layout keeps the synthesis names, so
# that they cannot steer placement, and the ECO stage renames those registers last.
$(NAMED_NETLIST) $(REGISTER_NAMES) &: $(SYNTH_NETLIST) $(RTL_FILES) scripts/register_names.py
	python3 scripts/register_names.py --top $(DESIGN) --netlist $(SYNTH_NETLIST) --out $(NAMED_NETLIST) \
	  --map $(REGISTER_NAMES) $(addprefix --lib ,$(BLACK_BOX_LIBS)) $(RTL_FILES)
	@test -s $(NAMED_NETLIST)

# Floorplan, scan flops, taps and power grid
FLOW_SCRIPTS := $(addprefix flow/,settings.tcl setup.tcl floorplan.tcl macros.tcl pins.tcl scan.tcl power_grid.tcl place.tcl spare_cells.tcl)
$(FLOORPLAN_DB): $(SYNTH_NETLIST) $(FLOW_SCRIPTS) $(SDC_FILES)
	$(PNR_RUN) $(BUILD_DIR)/floorplan.log flow/floorplan.tcl
	@test -s $@

# Global and detailed placement
$(PLACED_DEF): $(FLOORPLAN_DB) $(FLOW_SCRIPTS) $(SDC_FILES)
	$(PNR_RUN) $(BUILD_DIR)/place.log flow/place.tcl
	@test -s $@
	$(VIEW_RUN) $(BUILD_DIR)/picture.log flow/picture.tcl

# Picture of the placed layout
picture:
	$(VIEW_RUN) $(BUILD_DIR)/picture.log flow/picture.tcl

# Constraints and taps on the placed layout
early: $(PLACED_DEF)
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(PLACED_DEF) --out $(BUILD_DIR)/early

# Equivalence of the last netlist of the flow, after the timing ECO and fill, to the RTL
# The proof has two steps. The placed netlist, with its scan chains, is proved equal to the RTL, and
# the finished netlist equal to the placed one, register by register, with the clock gates that the
# tree builder copied. Against the RTL the finished netlist gave no answer in the time allowed. The
# finished netlist's array registers get their synthesis names back for this, since nothing but those
# instance names differs.
EQUIV_NETLIST := $(BUILD_DIR)/final_synthesis_names.v
equiv: $(FINAL_DB)
	python3 scripts/register_names.py --netlist $(FINAL_NETLIST) --restore $(REGISTER_NAMES) --out $(EQUIV_NETLIST)
	$(EQUIV_RUN) $(PLACED_NETLIST) $(EQUIV_DIR)
	$(EQUIV_LAYOUT_RUN) $(PLACED_NETLIST) $(EQUIV_NETLIST) $(EQUIV_DIR)_layout

# Floorplan and scan targets
# The chains are stitched after the clock tree, so the check reads the finished layout.
CHECK_FLOORPLAN_ARGS ?=
check-floorplan: $(FINAL_DB)
	python3 scripts/check_floorplan.py --def $(FINAL_DEF) --netlist $(SYNTH_NETLIST) --settings flow/settings.tcl \
	  $(CHECK_FLOORPLAN_ARGS)

clean:
	rm -rf $(BUILD_DIR)

# Small picture for the documents
# The placed picture is scaled down with ImageMagick's convert; runs/placed.png is made this way.
picture-small: $(BUILD_DIR)/placed.png
	convert $< -resize 600x $(BUILD_DIR)/placed_small.png

# Picture of the units, macros and clock pins of the finished layout
# It reads final.def as it stands, so that drawing it never reruns a layout stage.
.PHONY: picture-units
picture-units: scripts/unit_picture.py
	python3 scripts/unit_picture.py --def $(FINAL_DEF) $(foreach lef,$(MACRO_LEFS),--lef $(lef)) \
	  --svg $(BUILD_DIR)/units.svg --png $(BUILD_DIR)/units.png

# Clock tree, hold repair and routing

.PHONY: cts route final
cts: $(CTS_DB)
route: $(ROUTED_DB)
final: $(FINAL_DB)

$(CTS_DB): $(PLACED_DEF) flow/clock.tcl flow/scan_stitch.tcl flow/settings.tcl $(SDC_FILES)
	$(PNR_RUN) $(BUILD_DIR)/cts.log flow/clock.tcl
	@test -s $@

$(ROUTED_DB): $(CTS_DB) flow/route.tcl flow/settings.tcl
	$(PNR_RUN) $(BUILD_DIR)/route.log flow/route.tcl
	@test -s $@

# Timing ECO on the routed design, then fill
$(FINAL_DB): $(ROUTED_DB) flow/eco.tcl flow/clock_trim.tcl flow/settings.tcl $(ECO_REPAIR_HOOK) $(REGISTER_NAMES)
	$(PNR_RUN) $(BUILD_DIR)/eco.log flow/eco.tcl
	@test -s $@

# Tests
.PHONY: model-test unit function check-place ci
model-test:
	python3 -m pytest -q model

unit:
	scripts/unit_tests.sh

# Lock, design, bench, coverage and mutants of the sign-off command
function:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD_DIR)/function

check-place: $(FINAL_DB)
	python3 scripts/check_place.py --floorplan-log $(BUILD_DIR)/floorplan.log --place-log $(BUILD_DIR)/place.log \
	  --route-log $(BUILD_DIR)/route.log --final-log $(BUILD_DIR)/eco.log

# Everything that CI runs
ci: model-test unit function final check-place check-floorplan early equiv
	@echo "ci: all checks passed"

# Own checks on the routed design
# These measure what the sign-off command does not. Each fails on a miss and when it cannot run.
.PHONY: gray-report clock-report layout-stats hold-buffers scan-sim xcheck own-checks
CHECK_DIR ?= $(BUILD_DIR)/checks
GRAY_REPORT := $(BUILD_DIR)/gray_report.txt
FINAL_DEF := $(BUILD_DIR)/final.def
FINAL_SPEF := $(BUILD_DIR)/final.spef
SCAN_CHAINS := $(BUILD_DIR)/final_chains.txt
export GRAY_REPORT FINAL_DB FINAL_SPEF CHECK_DIR

# Gray pointer buses at both corners
gray-report: $(FINAL_DB)
	@mkdir -p $(CHECK_DIR)
	$(PNR_RUN) $(CHECK_DIR)/gray_report.log scripts/gray_report.tcl

# Insertion delay, skew and port register arrivals at both corners
clock-report: $(FINAL_DB)
	@mkdir -p $(CHECK_DIR)
	$(PNR_RUN) $(CHECK_DIR)/clock_report.log scripts/clock_report.tcl

# Utilization, the SLVT share and the spare cells
LAYOUT_STATS_ARGS ?= --spare-cells 425
layout-stats: $(FINAL_DB)
	python3 scripts/check_layout_stats.py --def $(FINAL_DEF) $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
	  $(LAYOUT_STATS_ARGS)

# Hold buffers by the pins that they end at
HOLD_BUFFERS_MAX ?= 8000
hold-buffers: $(FINAL_DB)
	python3 scripts/hold_buffers.py --netlist $(FINAL_NETLIST) $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
	  --max $(HOLD_BUFFERS_MAX)

# Shift a pattern through every chain of the routed netlist with Verilator
scan-sim: $(FINAL_DB)
	SCAN_NETLIST=$(FINAL_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_BUILD=$(CHECK_DIR)/scan scripts/scan_shift_sim.sh

# No control output unknown after reset, in four states
XCHECK_FILES := $(RTL_FILES) tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram7_256x256.v \
  tb/models/fakeregfile_128x64.v tb/models/fakeregfile_64x64.v tests/xcheck/xcheck_tb.sv
xcheck:
	@mkdir -p $(CHECK_DIR)
	@echo "xcheck: $(words $(XCHECK_FILES)) files, four-state simulation"
	$(XSIM_RUN) --top xcheck_tb $(XCHECK_FILES) 2>&1 | tee $(CHECK_DIR)/xcheck.log
	@grep -q '^XCHECK PASS' $(CHECK_DIR)/xcheck.log || { echo "xcheck: FAIL, no pass line in $(CHECK_DIR)/xcheck.log"; exit 1; }

own-checks:
	@failed=""; \
	for target in gray-report clock-report layout-stats hold-buffers scan-sim xcheck; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: all six passed"

# GDS
# The kit has no layout for the fakeram and fakeregfile macros, so they stay empty cells, which the decks
# take as black boxes with their LEF pins.
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(VT_TAG_$(vt))_220121a.gds)
MACRO_GDS := $(wildcard $(foreach macro,$(MACROS),$(PLATFORM_DIR)/gds/$(macro).gds))
EMPTY_MACROS := $(filter-out $(basename $(notdir $(MACRO_GDS))),$(MACROS))
FINAL_GDS := $(BUILD_DIR)/final.gds

.PHONY: gds signoff
gds: $(FINAL_GDS)

$(FINAL_GDS): $(FINAL_DB) flow/gds.py
	$(LAYOUT_PYTHON) flow/gds.py --def $(FINAL_DEF) --top $(DESIGN) --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) $(MACRO_GDS) \
	  --allow-empty $(EMPTY_MACROS) --out $@ 2>&1 | tee $(BUILD_DIR)/gds.log
	@test -s $@

# Sign-off of the routed block
# A whole run at this size needs most of the machine's memory, so it runs on two cores by default.
# The own checks and the hand-off views follow it, whatever its verdict, and any failing fails the target.
# Give SIGNOFF_ARGS=--record to renew runs/signoff.csv with the run's figures, and
# SIGNOFF_ARGS="--release --out build/release" for the release run.
SIGNOFF_JOBS ?= 2
SIGNOFF_ARGS ?=
signoff: final gds
	@status=0; \
	$(SIGNOFF) run signoff/$(DESIGN).toml -D build=$(BUILD_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: the sign-off run, an own check or the hand-off failed"; exit 1; fi

# Hand-off views
include flow/handoff.mk
