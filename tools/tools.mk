# Tool commands

# Synthesis
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Layout
# The router takes OpenROAD's command line; -exit ends the session after the script.
PNR_TOOL := laypnr
PNR_RUN = $(PNR_TOOL) -threads $(THREADS) -no_splash -exit -log

# Routed repair of the ECO stage, which flow/eco.tcl sources
export ECO_REPAIR_HOOK := tools/eco_repair.tcl

# Equivalence
# The job templates and the netlist copy are in tools/. The check against the RTL reads the stages
# that synthesis writes beside its netlist, and the check of the finished netlist against the placed
# one pairs registers by name.
EQUIV_WALL ?= 1800
EQUIV_RUN = EQUIV_WALL=$(EQUIV_WALL) tools/equiv.sh
EQUIV_LAYOUT_RUN = EQUIV_WALL=$(EQUIV_WALL) tools/equiv_layout.sh

# Four-state simulation
# The simulator compiles and runs in one step, starting every variable at X, and exits 1 on $error.
XSIM_TOOL := poppy
XSIM_RUN = $(XSIM_TOOL) sim --threads 1 --build-threads $(THREADS) --seed 1
