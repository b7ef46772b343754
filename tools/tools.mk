# THREADS
# Pinned, so that runs repeat and the team's machine is shared fairly.
THREADS := 8

# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)
# The constraints source the sign-off helper from here.
SYNTH_SDC_DIRS := /opt/signoff

# LAYOUT
# Takes OpenROAD's commands and Tcl.
LAYOUT := laypnr
LAYOUT_RUN = $(LAYOUT) -threads $(THREADS) -no_init -no_splash -exit
# Settings that only this tool takes, sourced by the stages that optimize
LAYOUT_HOOKS := tools/layout.tcl
# Checks of a layout run as a stage does
LAYOUT_CHECK_RUN = $(LAYOUT_RUN)

# SIMULATION
SIM := poppy
# Four-state run of a file list: $(1) list, $(2) top, $(3) seed; exits 1 on an error or a failed assertion
SIM_FOUR_STATE = $(SIM) sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS)
# A gate netlist starts from X and runs with the kit's cell models, without their timing
SIM_FOUR_STATE_NETLIST = $(SIM) sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS) -nospecify

# EQUIVALENCE
EQUIV := eqcheck

# VERSIONS
# Part of every stage key, so a new tool build runs the stages again.
TOOL_VERSIONS = $(shell $(SYNTH) --version 2>&1 | head -1; $(LAYOUT) --version 2>&1 | head -1)
