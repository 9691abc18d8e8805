# ASAP7 views of the standard cells and the SRAM macros

set kit $::env(PLATFORM_DIR)

proc read_kit_lef {} {
  read_lef $::kit/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $::kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::kit/lef/fakeram_256x64.lef
  read_lef $::kit/lef/fakeregfile_64x64.lef
}

# Liberty of one process corner (SS, TT or FF), loaded into the named timing
# corner where one is given. The macros have a typical view only, which then
# serves every corner.
proc read_kit_liberty {tag {corner {}}} {
  set into [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach vt {RVT LVT SLVT} {
    read_liberty {*}$into $::kit/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$into $::kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty {*}$into $::kit/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$into $::kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$into $::kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty {*}$into $::kit/lib/NLDM/fakeram_256x64.lib
  read_liberty {*}$into $::kit/lib/NLDM/fakeregfile_64x64.lib
}
