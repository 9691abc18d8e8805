# Layout settings of the 2:1 derivative evs_w, over those of flow/config.mk

# floorplan: the smallest outline within 1% of 2:1 (height over width 0.5)
# that holds the utilization with its taps as placed
export CORE_ASPECT = 0.5
export CORE_ASPECT_TOLERANCE = 1
unexport CORE_WIDTH CORE_HEIGHT

# backlog macros in back-to-back pairs along the south edge; each macro pin
# edge gets a channel this wide (um), and the middle channel the rest
export MACRO_ARRANGEMENT = south_row
export MACRO_CHANNEL_WIDTH = 12.0

# placement: each ingress skid's registers in a box of their own, the south
# skids at mid-width above the macro row; without them every skid entry's
# clock gate group spread over 55 to 64 um (run 30w)
export SKID_BOXES = 1

# pins by side, in order along each edge (west to east, south to north)
export PIN_LIST =
export PINS_SOUTH = net_in_* app_in_* tmr_in_*
export PINS_NORTH = net_out_* app_out_* fbk_in_* tmr_out_* fbk_out_*
export PINS_WEST = s_axil_a* s_axil_w* clk ctl_clk rst_n ctl_rst_n s_axil_b* s_axil_r* scan_*

# spares: the release 1.0 count of clusters
export SPARE_CLUSTERS = 63
