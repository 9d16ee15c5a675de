# Hand-off views

# Take the views from the finished database
HANDOFF_DB := $(FINAL_DB)
HANDOFF_NETLIST := $(FINAL_NETLIST)
HANDOFF_SPEF := $(FINAL_SPEF)
HANDOFF_DEF := $(FINAL_DEF)
HANDOFF_DIR := $(BUILD_DIR)/handoff
export HANDOFF_DB HANDOFF_SPEF HANDOFF_DIR

HANDOFF_LEF := $(HANDOFF_DIR)/$(DESIGN).lef
HANDOFF_SLOW_LIB := $(HANDOFF_DIR)/$(DESIGN)_slow.lib
HANDOFF_FAST_LIB := $(HANDOFF_DIR)/$(DESIGN)_fast.lib
HANDOFF_FIGURES := $(HANDOFF_DIR)/$(DESIGN)_figures.txt
ABSTRACT_INPUTS := $(HANDOFF_DB) flow/abstract.tcl flow/settings.tcl $(SDC_FILES)

# Stand-alone constraints of both modes, one file per corner
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(mode)_$(corner).sdc))
HANDOFF_SDC_WORK := $(BUILD_DIR)/handoff_sdc
HANDOFF_SDC_INPUTS := $(HANDOFF_DB) flow/handoff_sdc.tcl flow/settings.tcl $(SDC_FILES)
HANDOFF_SDC_MEASURED := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_WORK)/$(mode)_slow.slack $(HANDOFF_SDC_WORK)/$(mode)_fast.slack)
HANDOFF_SDC_CHECKED := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_WORK)/$(mode)_slow.checked $(HANDOFF_SDC_WORK)/$(mode)_fast.checked)
.SECONDARY: $(HANDOFF_SDC_MEASURED) $(HANDOFF_SDC_CHECKED)

.PHONY: abstract handoff-sdc check-handoff-sdc check-abstract check-lef handoff
abstract: $(HANDOFF_LEF) $(HANDOFF_SLOW_LIB) $(HANDOFF_FAST_LIB)
handoff-sdc: $(HANDOFF_SDC)

# Write the LEF with the slow model, and the fast model alone
# Each corner has a session of its own, with only its libraries loaded.
$(HANDOFF_LEF) $(HANDOFF_SLOW_LIB) &: $(ABSTRACT_INPUTS)
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_CORNER=slow HANDOFF_WRITE_LEF=1 $(PNR_RUN) $(BUILD_DIR)/abstract_slow.log flow/abstract.tcl
	@test -s $(HANDOFF_LEF)
	@test -s $(HANDOFF_SLOW_LIB)

$(HANDOFF_FAST_LIB): $(ABSTRACT_INPUTS)
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_CORNER=fast $(PNR_RUN) $(BUILD_DIR)/abstract_fast.log flow/abstract.tcl
	@test -s $@

# Time each mode at each corner under the sourced constraints
$(HANDOFF_SDC_WORK)/%_slow.slack: $(HANDOFF_SDC_INPUTS)
	@mkdir -p $(HANDOFF_SDC_WORK)
	HANDOFF_SDC_STEP=measure HANDOFF_SDC_MODE=$* HANDOFF_SDC_CORNER=slow \
	  $(PNR_RUN) $(HANDOFF_SDC_WORK)/measure_$*_slow.log flow/handoff_sdc.tcl
	@test -s $@

$(HANDOFF_SDC_WORK)/%_fast.slack: $(HANDOFF_SDC_INPUTS)
	@mkdir -p $(HANDOFF_SDC_WORK)
	HANDOFF_SDC_STEP=measure HANDOFF_SDC_MODE=$* HANDOFF_SDC_CORNER=fast \
	  $(PNR_RUN) $(HANDOFF_SDC_WORK)/measure_$*_fast.log flow/handoff_sdc.tcl
	@test -s $@

# Write each mode's constraints for each corner with that corner's reference arrivals as numbers
$(HANDOFF_DIR)/$(DESIGN)_%_slow.sdc: $(HANDOFF_SDC_WORK)/%_slow.slack $(HANDOFF_SDC_WORK)/%_fast.slack
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_SDC_STEP=write HANDOFF_SDC_MODE=$* HANDOFF_SDC_CORNER=slow \
	  $(PNR_RUN) $(HANDOFF_SDC_WORK)/write_$*_slow.log flow/handoff_sdc.tcl
	@test -s $@

$(HANDOFF_DIR)/$(DESIGN)_%_fast.sdc: $(HANDOFF_SDC_WORK)/%_slow.slack $(HANDOFF_SDC_WORK)/%_fast.slack
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_SDC_STEP=write HANDOFF_SDC_MODE=$* HANDOFF_SDC_CORNER=fast \
	  $(PNR_RUN) $(HANDOFF_SDC_WORK)/write_$*_fast.log flow/handoff_sdc.tcl
	@test -s $@

# Read each written file back at its corner and compare setup and hold slack
$(HANDOFF_SDC_WORK)/%_slow.checked: $(HANDOFF_DIR)/$(DESIGN)_%_slow.sdc
	HANDOFF_SDC_STEP=check HANDOFF_SDC_MODE=$* HANDOFF_SDC_CORNER=slow \
	  $(PNR_RUN) $(HANDOFF_SDC_WORK)/check_$*_slow.log flow/handoff_sdc.tcl
	@grep -q '^handoff_sdc: PASS' $(HANDOFF_SDC_WORK)/check_$*_slow.log
	@touch $@

$(HANDOFF_SDC_WORK)/%_fast.checked: $(HANDOFF_DIR)/$(DESIGN)_%_fast.sdc
	HANDOFF_SDC_STEP=check HANDOFF_SDC_MODE=$* HANDOFF_SDC_CORNER=fast \
	  $(PNR_RUN) $(HANDOFF_SDC_WORK)/check_$*_fast.log flow/handoff_sdc.tcl
	@grep -q '^handoff_sdc: PASS' $(HANDOFF_SDC_WORK)/check_$*_fast.log
	@touch $@

check-handoff-sdc: $(HANDOFF_SDC_CHECKED)
	@echo "check-handoff-sdc: both modes' files read back within 1 ps, setup and hold, at their corners"

# Compare the timing models with the block, and write the figures
check-abstract: $(HANDOFF_SLOW_LIB) $(HANDOFF_FAST_LIB) $(HANDOFF_DB)
	python3 scripts/check_abstract.py --tool $(PNR_TOOL) --threads $(THREADS) --db $(HANDOFF_DB) \
	  --spef $(HANDOFF_SPEF) --netlist $(HANDOFF_NETLIST) --def $(HANDOFF_DEF) --sdc constraints/$(DESIGN)_func.sdc \
	  --model slow $(HANDOFF_SLOW_LIB) --model fast $(HANDOFF_FAST_LIB) --work $(BUILD_DIR)/abstract_check \
	  --figures $(HANDOFF_FIGURES) 2>&1 | tee $(BUILD_DIR)/abstract_check.log

# Compare the LEF with the finished DEF
check-lef: $(HANDOFF_LEF) $(HANDOFF_DB)
	python3 scripts/check_lef.py --lef $(HANDOFF_LEF) --def $(HANDOFF_DEF) 2>&1 | tee $(BUILD_DIR)/lef_check.log

# Gather every view
# The Gray bus report is made afresh each time, since its run takes about a minute.
handoff: $(HANDOFF_DB) gds abstract gray-report $(HANDOFF_SDC)
	@mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_GDS) $(HANDOFF_DIR)/$(DESIGN).gds
	cp $(HANDOFF_NETLIST) $(HANDOFF_DIR)/$(DESIGN).v
	cp $(HANDOFF_SPEF) $(HANDOFF_DIR)/$(DESIGN).spef
	cp $(GRAY_REPORT) $(HANDOFF_DIR)/$(DESIGN)_gray_report.txt
	cp $(SCAN_CHAINS) $(HANDOFF_DIR)/$(DESIGN)_scan_chains.txt

# List the spare cells with their masters and places in um
	awk '/^UNITS DISTANCE MICRONS/ { dbu = $$4 } /^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && $$2 ~ /^spare_/ { for (i = 1; i <= NF; i++) if ($$i == "(") { printf "%s %s %.3f %.3f\n", $$2, $$3, $$(i+1) / dbu, $$(i+2) / dbu; break } }' \
	  $(FINAL_DEF) > $(HANDOFF_DIR)/$(DESIGN)_spare_cells.txt

# Run the three checks, and fail if any fails or cannot run
	@failed=""; \
	for target in check-handoff-sdc check-abstract check-lef; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff: FAIL:$$failed"; exit 1; fi

# Fail on a missing or empty view
	@missing=""; \
	for name in $(DESIGN).gds $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN).v $(DESIGN).spef \
	  $(notdir $(HANDOFF_SDC)) $(DESIGN)_gray_report.txt $(DESIGN)_figures.txt $(DESIGN)_scan_chains.txt \
	  $(DESIGN)_spare_cells.txt; do \
	  [ -s $(HANDOFF_DIR)/$$name ] || missing="$$missing $$name"; \
	done; \
	if [ -n "$$missing" ]; then echo "handoff: FAIL, missing or empty:$$missing"; exit 1; fi
	@echo "handoff: wrote $(HANDOFF_DIR) from $(HANDOFF_DB)"
	@cd $(HANDOFF_DIR) && for name in *; do printf '  %-26s %12d bytes\n' $$name $$(stat -c %s $$name); done
