# Tool commands

# Synthesis
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Layout
# The router takes OpenROAD's command line; -exit ends the session after the script.
PNR_TOOL := laypnr
PNR_RUN = $(PNR_TOOL) -threads $(THREADS) -no_splash -exit -log
