# Tool command lines for the Makefile; every tool name and option lives here

# kit views
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# synthesis: gatesyn, eight threads set in its script
SYNTH_TOOL = gatesyn
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# layout: laypnr with eight threads; each stage script also sets them
LAYOUT_TOOL = laypnr
LAYOUT_RUN = $(LAYOUT_TOOL) -threads 8 -no_splash -exit

# hooks that the layout scripts source at fixed points, for the router's own commands
export LAYOUT_HOOKS = $(CURDIR)/tools/hooks

# simulation
SIM_TOOL = poppy
SIM_RUN = $(SIM_TOOL) sim

# equivalence
EQUIV_TOOL = eqcheck
