# Bad placed databases for the place checks' self-test

read_db $::env(BREAK_IN)
set block [ord::get_db_block]

switch $::env(BREAK) {
  macro_overlap {
    # The second macro is moved 5 um onto the first.
    set macros {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
      }
    }
    lassign $macros first second
    set box [$first getBBox]
    $second setPlacementStatus PLACED
    $second setLocation [$box xMin] [expr {[$box yMin] + 5 * [$block getDbUnitsPerMicron]}]
    puts "moved [$second getName] onto [$first getName]"
  }
  loose_supply {
    # One standard cell loses its VDD pin's net.
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
      set iterm [$inst findITerm VDD]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        $iterm disconnect
        puts "disconnected [$inst getName]/VDD"
        break
      }
    }
  }
  default {
    error "BREAK is macro_overlap or loose_supply, not $::env(BREAK)"
  }
}

write_db $::env(BREAK_OUT)
