# evs synthesis at the slow corner against SDC_FUNC; arguments: output folder, then the RTL files in order

set out [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set kit $::env(PLATFORM_DIR)
file mkdir $out

set_thread_count 8

# Libraries

# RVT comes first, so it sets the time unit and gives the flops and clock
# buffers. The macros' views are in ns and come last.
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries \
    $kit/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libraries $kit/lib/NLDM/fakeram_256x64.lib $kit/lib/NLDM/fakeregfile_64x64.lib

foreach library $libraries {
  read_liberty $library
}
read_lef -tech $kit/lef/asap7_tech_1x_201209.lef
read_lef -library $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Cell choice

# Every flop is DFFHQNx1 in RVT, which the scan swap replaces by SDFHx1. The
# others (DFFHQx4 among them) have no scan twin of the same pins. Clock gates
# are only those of the RTL, and the smallest cells stay out as in the kit's
# own flow, since they crowd the pins.
set_dont_use {
  DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICG*
  DFFHQNx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_SL
  *x1p*_ASAP7* *xp*_ASAP7*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design

read_rtl -top evs {*}$rtl_files
link_design evs
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# The B-step hooks and the RTL's clock gates stay as instantiated.
set tie_cells [get_cells -hierarchical -filter "ref_name == TIELOx1_ASAP7_75t_R"]
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "kept: [llength $tie_cells] tie-low hooks, [llength $clock_gates] clock gates"
if {[llength $tie_cells]} { set_dont_touch $tie_cells }
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

synthesize -stages $out/stages

# Results

write_netlist $out/evs.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
