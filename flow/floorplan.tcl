# Floorplan: outline, macro column, taps, scan swap, power grid and pins

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Area of the netlist

# Flops count at the size of their scan twins, which replace them below.
set cell_area 0.0
set macro_area 0.0
set scan_twin [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "DFFHQNx1_ASAP7_75t_R"} {
    set master $scan_twin
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline

# The core is k sites wide and as many rows tall as the aspect asks. A site
# is 0.054 um and a row 0.27 um, so at 5:1 the rows equal the sites and the
# strip is exact. Taps are counted as two end caps a row and one tap per 50 um
# of row (a checkerboard at 25 um); the report below gives the real count.
set site_width 0.054
set row_height 0.270
set aspect $::env(CORE_ASPECT)
set tap_area [expr {0.108 * 0.270}]
set spare_area [expr {$cell_area * $::env(SPARE_SHARE) / 100.0}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]

set k [expr {int(ceil(sqrt(($cell_area + $spare_area + $macro_area) / $utilization / $aspect) / $site_width))}]
for {set pass 0} {$pass < 20} {incr pass} {
  set width [expr {$k * $site_width}]
  set height [expr {round($aspect * $width / $row_height) * $row_height}]
  set taps [expr {$height / $row_height * (2.0 + $width / 50.0)}]
  set used [expr {$cell_area + $spare_area + $taps * $tap_area + $macro_area}]
  if {$used / ($width * $height) <= $utilization} break
  incr k
}
puts "outline: cells [format %.1f $cell_area] um2, spares [format %.1f $spare_area], macros [format %.1f $macro_area], core [format %.3f $width] x [format %.3f $height] um"

# Macro placement

# Macro pins are on M4, whose tracks lie 0.048 um apart from 0.012 um. Both
# macros have their pins 0.012 um above a multiple of that pitch, so each
# macro stands on a multiple of 0.048 um in y, or the router finds no way into
# its pins (seen as DRT-0073 on every macro pin).
proc on_track {y} {
  format %.3f [expr {floor($y / 0.048 + 1e-6) * 0.048}]
}

proc backlog_place {inst} {
  set name [$inst getName]
  if {![regexp {type\\?\[(\d+)\\?\]} $name -> type] || ![regexp {bank\\?\[(\d+)\\?\]} $name -> bank]} {
    error "no type and bank in backlog macro name $name"
  }
  list $type $bank
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

proc macro_fix {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x [on_track $y]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# West column (5:1 strip)

# Backlog macros go by type and bank: bank 0 (even slots) north, bank 1
# south, types in port order from the middle outward, so that each type's
# refill return is the same length in both halves. Their pins sit on the left
# edge, so all are mirrored (MY) to face the logic. The counts macro closes
# the column in the upper part of the mid-height gap, flush west and mirrored
# like the others, pins facing swap control in the central band. The west
# ingress pins take the lower part of the gap, so their skids have a free way
# east. Placed in front of the gap instead, it forced every skid output
# around it, and that corridor was the most crowded spot of the die.
proc place_west_column {width height} {
  set ram_height 42.0
  set ram_gap 0.54
  set half_column [expr {4 * $ram_height + 3 * $ram_gap}]
  foreach inst [macros_of fakeram_256x64] {
    lassign [backlog_place $inst] type bank
    set step [expr {$type * ($ram_height + $ram_gap)}]
    if {$bank == 0} {
      set y [expr {$height - $half_column + $step}]
    } else {
      set y [expr {$half_column - $ram_height - $step}]
    }
    macro_fix $inst 0 $y MY
  }

  set gap_low [expr {$half_column}]
  set gap_high [expr {$height - $half_column}]
  set counts_height 28.0
  set counts_y [expr {$gap_high - $ram_gap - $counts_height}]
  set pins_high [expr {$counts_y - $ram_gap}]
  if {$pins_high - $gap_low < 16.0} {
    error "the mid-height gap has [format %.1f [expr {$pins_high - $gap_low}]] um left for the west pins, under 16 um"
  }
  foreach inst [macros_of fakeregfile_64x64] {
    macro_fix $inst 0 $counts_y MY
  }
}

# South row (2:1 outline)

# The backlog macros stand along the south edge in four back-to-back pairs,
# bank 0 (even slots) in the west half and bank 1 in the east half. In each
# pair the west macro is unmirrored (pins west) and the east one mirrored
# (pins east), so every pin edge faces a channel of standard cells that holds
# its macro's address, data and capture registers. Types go in port order from
# the middle outward, so each type's refill return is the same length in both
# banks. Edge channels serve one pin edge and inner ones two, each
# MACRO_CHANNEL_WIDTH um a pin edge; the middle channel takes what is left,
# since it also holds the south pins and the ingress wires up to the skids.
# The counts macro stands on the pair west of the middle, its pins facing east
# over the middle channel toward swap control and the lookups.
proc place_south_row {width height} {
  set ram_width 16.72
  set ram_height 42.0
  set side $::env(MACRO_CHANNEL_WIDTH)
  set middle [expr {$width - 8 * $ram_width - 6 * $side}]
  if {$middle < 2 * $side} {
    error "the middle channel is [format %.1f $middle] um wide, under two pin edges of $side um"
  }

  # west to east: channel, pair, channel, pair, middle, pair, channel, pair, channel
  set pair_x [list $side [expr {$side + 2 * $ram_width + 2 * $side}]]
  set east_start [expr {$side + 4 * $ram_width + 2 * $side + $middle}]
  lappend pair_x $east_start [expr {$east_start + 2 * $ram_width + 2 * $side}]
  set pair_x [lmap x $pair_x { expr {round($x / 0.054) * 0.054} }]

  foreach inst [macros_of fakeram_256x64] {
    lassign [backlog_place $inst] type bank
    if {$bank == 0} {
      set pair [expr {1 - $type / 2}]
      set east [expr {$type % 2 == 0}]
    } else {
      set pair [expr {2 + $type / 2}]
      set east [expr {$type % 2 == 1}]
    }
    set x [lindex $pair_x $pair]
    if {$east} {
      macro_fix $inst [format %.3f [expr {$x + $ram_width}]] 0 MY
    } else {
      macro_fix $inst [format %.3f $x] 0 R0
    }
  }

  set counts_x [expr {[lindex $pair_x 1] + 2 * $ram_width - 8.36}]
  foreach inst [macros_of fakeregfile_64x64] {
    macro_fix $inst [format %.3f [expr {round($counts_x / 0.054) * 0.054}]] [expr {$ram_height + 0.54}] MY
  }
  puts "macros: south row, channels $side um a pin edge, middle channel [format %.2f $middle] um"
}

# Outline, macros and taps

# Rows stay 1 um clear of the macros' pin edges and two rows clear above and
# below. Taps in a checkerboard at 25 um keep every cell well within the 30 um
# that ASAP7 allows along each well. The rows along the north and south edges
# are removed: their outer rails would lie on the edge, half a rail and the
# via stacks up to M5 outside the outline, and the abstract would carry those
# as blockage beyond the block.
proc outline_build {width height} {
  global kit
  set block [ord::get_db_block]
  initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
  source $kit/openRoad/make_tracks.tcl
  set_routing_layers -signal M2-M7 -clock M2-M7

  set die [$block getDieArea]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
      odb::dbRow_destroy $row
    }
  }

  set rams [macros_of fakeram_256x64]
  if {[llength $rams] != 8} {
    error "expected 8 backlog macros, found [llength $rams]"
  }
  place_$::env(MACRO_ARRANGEMENT) $width $height

  tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.0 -halo_width_y 0.54
  set dbu [$block getDbUnitsPerMicron]
  set tap_total 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set master [$inst getMaster]
      set tap_total [expr {$tap_total + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $tap_total
}

# Width over height of the core: the rows as built, which leave out the die's
# edge rows, and the placed macros together
proc core_width_over_height {} {
  set block [ord::get_db_block]
  set boxes [lmap row [$block getRows] { $row getBBox }]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst isPlaced]} {
      lappend boxes [$inst getBBox]
    }
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  expr {double($x1 - $x0) / ($y1 - $y0)}
}

# The outline was frozen at RTL freeze, and a later netlist keeps it as long
# as the utilization with the taps as placed stays at the target (checked
# below). Without a frozen outline, the smallest one within
# CORE_ASPECT_TOLERANCE percent of the aspect is searched: candidates on the
# site and row grid in order of area, each built with its macros and taps,
# until the first that holds the target with its taps as placed and whose
# core, rows and macros together, is within the same tolerance too.
set fixed [expr {$cell_area + $spare_area + $macro_area}]
if {[info exists ::env(CORE_WIDTH)] && [info exists ::env(CORE_HEIGHT)]} {
  set width $::env(CORE_WIDTH)
  set height $::env(CORE_HEIGHT)
  puts "outline: frozen at $width x $height um"
  set width [format %.3f $width]
  set height [format %.3f $height]
  outline_build $width $height
} else {
  set tolerance [expr {$::env(CORE_ASPECT_TOLERANCE) / 100.0}]
  set rows [expr {int(round($height / $row_height))}]
  set candidates {}
  for {set r [expr {$rows - 12}]} {$r <= $rows + 12} {incr r} {
    set h [expr {$r * $row_height}]
    set low [expr {int(ceil($h / $aspect * (1.0 - $tolerance) / $site_width - 1e-9))}]
    set high [expr {int(floor($h / $aspect * (1.0 + $tolerance) / $site_width + 1e-9))}]
    for {set s $low} {$s <= $high} {incr s} {
      set area [expr {$s * $site_width * $h}]
      # two end caps a row is the fewest taps any candidate can have
      if {$fixed + 2 * ($r - 2) * $tap_area > $utilization * $area} continue
      lappend candidates [list $area $s $r]
    }
  }
  set tried 0
  set found 0
  set core_outside 0
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate area s r
    set width [format %.3f [expr {$s * $site_width}]]
    set height [format %.3f [expr {$r * $row_height}]]
    set taps_placed [outline_build $width $height]
    incr tried
    set share [expr {($fixed + $taps_placed) / $area}]
    set core_fits [expr {abs([core_width_over_height] * $aspect - 1.0) <= $tolerance + 1e-9}]
    if {!$core_fits} {
      incr core_outside
    }
    if {$share <= $utilization && $core_fits} {
      set found 1
      break
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        odb::dbInst_destroy $inst
      } elseif {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus UNPLACED
      }
    }
  }
  if {!$found} {
    error "outline: none of [llength $candidates] candidates within the aspect holds $::env(CORE_UTILIZATION)% with its taps"
  }
  puts "outline: smallest of [llength $candidates] candidates after $tried built ($core_outside with the core outside the aspect), $s sites by $r rows, $width x $height um, [format %.1f $area] um2, width over height [format %.4f [expr {$width / $height}]], core [format %.4f [core_width_over_height]]"
}

# The swap builds every flop anew, so it comes before the grid's supply
# connections.
source [file join $flow_dir scan_swap.tcl]

# ECO hooks stay one tie and one net each, which the B-step drives from spares.
# Repair would otherwise give every load a tie of its own.
foreach inst [$block getInsts] {
  if {[string match *u_eco_*tie* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm L] getNet] setDoNotTouch 1
  }
}

source [file join $flow_dir pdn.tcl]

source [file join $flow_dir pins.tcl]

# Report

set tap_count 0
set tap_total 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr tap_count
    set master [$inst getMaster]
    set tap_total [expr {$tap_total + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set core_area [expr {$width * $height}]
set start_share [expr {100.0 * ($cell_area + $spare_area + $tap_total + $macro_area) / $core_area}]
puts "floorplan: core $width x $height um, $tap_count taps ([format %.1f $tap_total] um2), utilization with spares [format %.2f $start_share]%"
if {$start_share > $::env(CORE_UTILIZATION)} {
  error "floorplan: utilization [format %.2f $start_share]% is above $::env(CORE_UTILIZATION)% in the outline"
}

flow_hook floorplan

write_db $::env(FLOW_OUT)/evs.odb
write_def $::env(FLOW_OUT)/evs.def
