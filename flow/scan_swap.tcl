# Scan swap: every flop becomes its scan twin with its enable on scan_en; the
# chains are stitched after the first global placement

set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# The twin has two more pins, so each flop is built anew under its own name
# with its clock, data and output nets.
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "DFFHQNx1_ASAP7_75t_R"} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  $scan_flop setDoNotTouch $dont_touch
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "scan swap: [llength $flops] flops to SDFHx1, $left plain flops left"
if {$left} {
  error "scan swap: $left flops have no scan twin"
}
