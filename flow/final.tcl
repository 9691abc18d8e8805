# Final stage: fill, checks, the layout that sign-off reads, parasitics,
# netlist, constraints and reports

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir modes.tcl]

set out $::env(FLOW_OUT)
set block [ord::get_db_block]

# Fill

# Every gap in the rows gets a filler of its neighbours' threshold implant,
# and the taps stay. Decap cells are left out, since their M1 can break
# spacing to wires already routed.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect

# Checks

check_placement -verbose
drt::check_drc -output_file $out/drc.rpt
set markers 0
if {[file exists $out/drc.rpt]} {
  set file [open $out/drc.rpt]
  foreach line [split [read $file] \n] {
    if {[string match "*violation type*" $line]} {
      incr markers
    }
  }
  close $file
}
puts "final: $markers DRC markers"
if {$markers} {
  error "final: $markers DRC markers in $out/drc.rpt"
}

flow_hook final

# Layout

# Extraction drops the router's patches, so the layout is written first.
write_db $out/evs.odb
write_def $out/evs.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $out/evs.v
write_sdc -mode func $out/evs_func.sdc
write_sdc -mode shift $out/evs_shift.sdc

# Parasitics

# The kit has one set of extraction rules, which serves both corners.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/evs.spef
read_spef $out/evs.spef

source [file join $flow_dir final_reports.tcl]
