# Both modes in one session: func on the slow and fast scenes that setup.tcl
# made, shift on two scenes of its own, so that every repair sees both

set_mode func
read_sdc $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
foreach mode {shift func} {
  set_mode $mode
  hooks_unknown
}
foreach {corner tag} {slow SS fast FF} {
  set libraries {}
  foreach library [get_libs *] {
    set name [get_name $library]
    if {[string match *_${tag}_* $name]} {
      lappend libraries $name
    }
  }
  define_scene shift_$corner -mode shift -liberty [concat $libraries fakeram_256x64 fakeregfile_64x64]
}
set_mode func

# scan_en is held by case analysis in both modes, so the timer sees its tree
# as a constant and repair_design would leave its slew and load alone, while
# sign-off's electrical checks still count them. Design repair runs with the
# case analysis lifted.
proc repair_design_with_scan_enable {args} {
  foreach mode {shift func} {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
  }
  repair_design {*}$args
  set_case_analysis 0 [get_ports scan_en]
  set_mode shift
  set_case_analysis 1 [get_ports scan_en]
  set_mode func
}

# The kit's hold buffers (HB1xp67 to HB4xp67) fall under the dont-use pattern
# of the weak cells, so hold repair padded with BUFx2 and BUFx4, about 13 ps a
# cell at the fast corner. HB4xp67 gives 34 ps for 40% more area, and with the
# hold buffers free for this repair alone its count halved on run 19's tree.
proc repair_hold {margin} {
  unset_dont_use {HB*_ASAP7_75t_R}
  repair_timing -hold -hold_margin $margin
  set_dont_use {HB*_ASAP7_75t_R}
}
