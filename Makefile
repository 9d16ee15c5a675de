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
FLOORPLAN_DB := $(BUILD_DIR)/floorplan.odb
PLACED_DEF := $(BUILD_DIR)/placed.def
PLACED_NETLIST := $(BUILD_DIR)/placed.v
CTS_DB := $(BUILD_DIR)/cts.odb
ROUTED_DB := $(BUILD_DIR)/route.odb
ROUTED_NETLIST := $(BUILD_DIR)/route.v
EQUIV_DIR := $(BUILD_DIR)/equiv

export DESIGN THREADS BUILD_DIR PLATFORM_DIR RTL_FILES CELL_LIBS MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE
export SYNTH_DIR := $(BUILD_DIR)
export SDC_FILE := $(SDC_FLOW)
export SYNTH_NETLIST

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

# Floorplan, scan flops, taps and power grid
FLOW_SCRIPTS := $(filter-out flow/picture.tcl flow/clock.tcl flow/route.tcl flow/eco.tcl,$(wildcard flow/*.tcl))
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

# Equivalence of the last netlist of the flow, the routed one, to the RTL
equiv: $(ROUTED_DB)
	$(EQUIV_RUN) $(ROUTED_NETLIST) $(EQUIV_DIR)

# Floorplan and scan targets
CHECK_FLOORPLAN_ARGS ?=
check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --netlist $(SYNTH_NETLIST) --settings flow/settings.tcl \
	  $(CHECK_FLOORPLAN_ARGS)

clean:
	rm -rf $(BUILD_DIR)

# Small picture for the documents
# The placed picture is scaled down with ImageMagick's convert; runs/placed.png is made this way.
picture-small: $(BUILD_DIR)/placed.png
	convert $< -resize 600x $(BUILD_DIR)/placed_small.png

# Clock tree, hold repair and routing

.PHONY: cts route
cts: $(CTS_DB)
route: $(ROUTED_DB)

$(CTS_DB): $(PLACED_DEF) flow/clock.tcl flow/settings.tcl $(SDC_FILES)
	$(PNR_RUN) $(BUILD_DIR)/cts.log flow/clock.tcl
	@test -s $@

$(ROUTED_DB): $(CTS_DB) flow/route.tcl flow/settings.tcl
	$(PNR_RUN) $(BUILD_DIR)/route.log flow/route.tcl
	@test -s $@

# Tests
.PHONY: model-test unit function check-place ci
model-test:
	python3 -m pytest -q model

unit:
	scripts/unit_tests.sh

# Lock, design, bench and mutants of the sign-off command
function:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,mutants -j 4 --out $(BUILD_DIR)/function

check-place: $(PLACED_DEF)
	python3 scripts/check_place.py --floorplan-log $(BUILD_DIR)/floorplan.log --place-log $(BUILD_DIR)/place.log

# Everything that CI runs
ci: model-test unit function route check-place check-floorplan early equiv
	@echo "ci: all checks passed"
