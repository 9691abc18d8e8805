# Layout settings by stage

export DESIGN_NAME = evs
export SDC_FUNC = constraints/evs_func.sdc
export SDC_SHIFT = constraints/evs_shift.sdc

# floorplan: cells with spares and taps, plus macros, over the core
export CORE_UTILIZATION = 47
export CORE_ASPECT = 5
export SPARE_SHARE = 2

# placement
export PLACE_DENSITY = 0.50
export PLACE_SEED = 1
