# Repair buffers of the placement stage: the nets they split, and the limits
# those nets miss once their buffers are taken out again

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $::env(BREAKDOWN_THREADS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(BREAKDOWN_OUT)

# Repair buffers of this stage

set repair {}
set file [open $::env(BREAKDOWN_CLASSES)]
while {[gets $file line] >= 0} {
  lassign [split $line \t] name cell class
  if {$class eq "repair buffers, place"} {
    dict set repair $name 1
  }
}
close $file
if {![dict size $repair]} {
  error "no repair buffers of the placement stage in $::env(BREAKDOWN_CLASSES)"
}

proc is_repair {inst} {
  dict exists $::repair [$inst getName]
}

proc pin_net {inst input} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    if {$input ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  }
  list $x $y
}

proc bterm_point {bterm} {
  set box [$bterm getBBox]
  list [$box xCenter] [$box yCenter]
}

# Original nets

# A buffer's original net is the one at the top of its chain of repair
# buffers, and the net's loads are the first cells past the chain.
set trees {}
foreach name [dict keys $repair] {
  set inst [$block findInst $name]
  set net [pin_net $inst 1]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_repair [$driver getInst]]} break
    set net [pin_net [$driver getInst] 1]
  }
  dict lappend trees [$net getName] $name
}

set max_length [expr {[rsz::find_max_wire_length] * 1e6}]
puts "repair: [dict size $repair] buffers on [dict size $trees] nets, max wire length $max_length um"

set rows {}
set leaves {}
dict for {root buffers} $trees {
  set net [$block findNet $root]
  set driver [net_driver $net]
  if {$driver eq ""} {
    set bterm [lindex [$net getBTerms] 0]
    set source [$bterm getName]
    set source_cell port
    set start [bterm_point $bterm]
  } else {
    set source [$driver getName]
    set source_cell [[[$driver getInst] getMaster] getName]
    set start [point $driver]
  }

  # loads past the chain
  set ends {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach branch $frontier {
      foreach iterm [$branch getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[is_repair [$iterm getInst]]} {
          lappend next [pin_net [$iterm getInst] 0]
        } else {
          lappend ends [list iterm $iterm [point $iterm]]
        }
      }
      foreach bterm [$branch getBTerms] {
        if {$branch ne $net} {
          lappend ends [list bterm $bterm [bterm_point $bterm]]
        }
      }
    }
    set frontier $next
  }

  lassign $start x0 y0
  set xmin $x0; set xmax $x0; set ymin $y0; set ymax $y0
  set farthest 0
  foreach end $ends {
    lassign [lindex $end 2] x y
    set xmin [expr {min($xmin, $x)}]; set xmax [expr {max($xmax, $x)}]
    set ymin [expr {min($ymin, $y)}]; set ymax [expr {max($ymax, $y)}]
    set farthest [expr {max($farthest, abs($x - $x0) + abs($y - $y0))}]
  }
  set hpwl [expr {double($xmax - $xmin + $ymax - $ymin) / $dbu}]
  dict set rows $root [list $source $source_cell [llength $buffers] [llength $ends] \
    [format %.1f $hpwl] [format %.1f [expr {double($farthest) / $dbu}]]]
  dict set leaves $root $ends
}

# Loads of the original nets

set listing [open $out/repair_loads.tsv w]
puts $listing "original_net\tload"
dict for {root ends} $leaves {
  foreach end $ends {
    lassign $end kind term
    set name [expr {$kind eq "iterm" ? [[$term getInst] getName] : [$term getName]}]
    puts $listing "$root\t[string map {\\ {}} $name]"
  }
}
close $listing

# Buffers as placed

set listing [open $out/repair_buffers.tsv w]
puts $listing "buffer\tcell\tx_um\ty_um\tdriven_hpwl_um\toriginal_net"
dict for {root buffers} $trees {
  foreach name $buffers {
    set inst [$block findInst $name]
    set box [[pin_net $inst 0] getTermBBox]
    lassign [$inst getLocation] x y
    puts $listing [join [list $name [[$inst getMaster] getName] \
      [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]] \
      [format %.1f [expr {double([$box getDX] + [$box getDY]) / $dbu}]] $root] \t]
  }
}
close $listing

# Original nets rebuilt

# Every load goes back onto its original net and the buffers are removed.
# Loads behind an odd number of inverters change polarity, which the load and
# slew checks below do not see.
dict for {root ends} $leaves {
  set net [$block findNet $root]
  foreach end $ends {
    lassign $end kind term
    if {$kind eq "iterm"} {
      $term disconnect
      $term connect $net
    } else {
      $term connect $net
    }
  }
}
dict for {root buffers} $trees {
  foreach name $buffers {
    set inst [$block findInst $name]
    set nets [lmap iterm [$inst getITerms] { expr {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal] ? [$iterm getNet] : [continue]} }]
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# Limits on the original nets

estimate_parasitics -placement
set report $out/repair_unbuffered.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report

# pins of every original net, by name as the report gives it
set owner {}
dict for {root row} $rows {
  set net [$block findNet $root]
  foreach iterm [$net getITerms] {
    dict set owner [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $root
  }
  foreach bterm [$net getBTerms] {
    dict set owner [string map {\\ {}} [$bterm getName]] $root
  }
}

set misses {}
set file [open $report]
set check ""
while {[gets $file line] >= 0} {
  if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
    set check $kind
    continue
  }
  if {$check eq "" || ![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} continue
  set pin [string map {\\ {}} $pin]
  if {![dict exists $owner $pin]} continue
  set key [list [dict get $owner $pin] $check]
  if {![dict exists $misses $key] || $slack < [dict get $misses $key]} {
    dict set misses $key $slack
  }
}
close $file

set table [open $out/repair_nets.tsv w]
puts $table "original_net\tdriver\tdriver_cell\tbuffers\tloads\thpwl_um\tfarthest_load_um\tslew_slack\tcapacitance_slack\tfanout_slack\tlong_wire"
dict for {root row} $rows {
  set slacks {}
  foreach check {slew capacitance fanout} {
    set key [list $root $check]
    lappend slacks [expr {[dict exists $misses $key] ? [dict get $misses $key] : "-"}]
  }
  set long [expr {[lindex $row 5] > $max_length ? 1 : 0}]
  puts $table [join [list $root {*}$row {*}$slacks $long] \t]
}
close $table
puts "repair: wrote [dict size $rows] nets"
