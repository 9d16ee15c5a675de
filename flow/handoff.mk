# Hand-off views

# Take the views from the finished database
HANDOFF_DB := $(FINAL_DB)
HANDOFF_NETLIST := $(FINAL_NETLIST)
HANDOFF_SPEF := $(FINAL_SPEF)
HANDOFF_DIR := $(BUILD_DIR)/handoff
export HANDOFF_DB HANDOFF_SPEF HANDOFF_DIR

# Constraints of both modes and every file that they source from constraints/
HANDOFF_MODES := func shift
sourced_sdc = $(foreach name,$(1),$(name) \
  $(call sourced_sdc,$(shell sed -n 's/^[[:space:]]*source .*[[:space:]]\([A-Za-z0-9_]*\.sdc\)\]*[[:space:]]*$$/\1/p' constraints/$(name))))
HANDOFF_SDC := $(sort $(call sourced_sdc,$(foreach mode,$(HANDOFF_MODES),$(DESIGN)_$(mode).sdc)))

HANDOFF_LEF := $(HANDOFF_DIR)/$(DESIGN).lef
HANDOFF_SLOW_LIB := $(HANDOFF_DIR)/$(DESIGN)_slow.lib
HANDOFF_FAST_LIB := $(HANDOFF_DIR)/$(DESIGN)_fast.lib
ABSTRACT_INPUTS := $(HANDOFF_DB) flow/abstract.tcl flow/settings.tcl $(SDC_FILES)

.PHONY: abstract handoff
abstract: $(HANDOFF_LEF) $(HANDOFF_SLOW_LIB) $(HANDOFF_FAST_LIB)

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

# Gather every view
# The Gray bus report is made afresh each time, since its run takes about a minute.
handoff: $(HANDOFF_DB) gds abstract gray-report
	@mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_GDS) $(HANDOFF_DIR)/$(DESIGN).gds
	cp $(HANDOFF_NETLIST) $(HANDOFF_DIR)/$(DESIGN).v
	cp $(HANDOFF_SPEF) $(HANDOFF_DIR)/$(DESIGN).spef
	cp $(addprefix constraints/,$(HANDOFF_SDC)) $(HANDOFF_DIR)/
	cp $(GRAY_REPORT) $(HANDOFF_DIR)/$(DESIGN)_gray_report.txt

# Fail on a missing or empty view, or on a helper that the constraints source from outside
	@missing=""; \
	for name in $(DESIGN).gds $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN).v $(DESIGN).spef \
	  $(HANDOFF_SDC) $(DESIGN)_gray_report.txt; do \
	  [ -s $(HANDOFF_DIR)/$$name ] || missing="$$missing $$name"; \
	done; \
	for helper in $$(sed -n 's/^[[:space:]]*source[[:space:]]\+\(\/[^[:space:]]*\)[[:space:]]*$$/\1/p' \
	  $(addprefix constraints/,$(HANDOFF_SDC))); do \
	  [ -s $$helper ] || missing="$$missing $$helper"; \
	done; \
	if [ -n "$$missing" ]; then echo "handoff: FAIL, missing or empty:$$missing"; exit 1; fi
	@echo "handoff: wrote $(HANDOFF_DIR) from $(HANDOFF_DB)"
	@cd $(HANDOFF_DIR) && for name in *; do printf '  %-26s %12d bytes\n' $$name $$(stat -c %s $$name); done
