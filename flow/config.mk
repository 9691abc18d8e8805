# Layout settings by stage

export DESIGN_NAME = evs
export SDC_FUNC = constraints/evs_func.sdc
export SDC_SHIFT = constraints/evs_shift.sdc

# floorplan: cells with spares and taps, plus macros, over the core
export CORE_UTILIZATION = 47
export CORE_ASPECT = 5

# outline frozen at RTL freeze (um)
export CORE_WIDTH = 78.624
export CORE_HEIGHT = 393.120

# macros in one column flush with the west edge, pins from the frozen list
export MACRO_ARRANGEMENT = west_column
export PIN_LIST = doc/pins.txt
export SPARE_SHARE = 2

# placement
export PLACE_DENSITY = 0.50
export PLACE_SEED = 1

# clock tree: skew bound and register clock slew at the slow corner (ps),
# repair margins against the tree (ps). Setup is repaired here only where it
# fails: with a margin the repair resized and buffered across the whole block
# for a few endpoints within it (1,454 buffers in run 24), and global routing
# repairs setup on better wires. Hold is padded to 5 ps here and in global
# routing (10 and 8 ps up to run 22), since each of the kit's hold buffers
# adds about 34 ps at the fast corner.
export CTS_MAX_SKEW = 25
export CTS_MAX_SLEW = 60
export CTS_SETUP_MARGIN = 0
export CTS_HOLD_MARGIN = 5

# clock tree: how much earlier than its input registers each macro is
# clocked at the slow corner (ps)
export MACRO_CLOCK_LEAD = 15

# global route: capacity kept back on M2 to M7, repair margins (ps, and
# percent of the slew limit), and the least slack (ps) with which detailed
# routing may start
export GRT_ADJUSTMENT = 0.10
export GRT_SETUP_MARGIN = 5
export GRT_HOLD_MARGIN = 5
export GRT_SLEW_MARGIN = 10
export GRT_LEAST_SETUP = -20
export GRT_LEAST_HOLD = -5

# routed ECO: setup and hold slack to reach on extracted parasitics (ps),
# slew and capacitance limits kept in hand (percent); sign-off read the scan
# enable's tree up to a quarter slower than the flow's own extraction
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN = 5
export ECO_SLEW_MARGIN = 30
