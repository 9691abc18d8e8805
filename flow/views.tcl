# Hand-off views of one corner: the timing model, and in the slow session
# also the abstract LEF and the netlist with the physical cells. Each corner is
# written in a session of its own, because with several corners loaded the
# fast model takes the slow clock-to-output times.

set_thread_count $::env(VIEW_THREADS)
source [file join [file dirname [info script]] kit.tcl]
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set out $::env(FLOW_OUT)

read_kit_lef
read_kit_liberty $tag

read_db $::env(FLOW_IN)

# The SDC has no set_driving_cell lines: a driving cell would be counted into
# every arc of the model, which then reads hold at the top about 25 ps too
# optimistic.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# The kit has one set of extraction rules, so every corner reads the same
# parasitics.
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name evs_$corner -cell_name evs $out/evs_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/evs.lef

  # Taps and fillers included, with their supply connections
  write_verilog -include_pwr_gnd $out/evs_physical.v
}
