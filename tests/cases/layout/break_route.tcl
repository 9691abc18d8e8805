# A routed database with a stray M3 wire, for the final stage's DRC check

read_db $::env(BREAK_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A 10 um M3 wire on one signal net crosses the busy middle of the strip, so
# it shorts the M3 wires of the nets beside it.
set net [$block findNet scan_en]
set wire [odb::dbSWire_create $net ROUTED]
set layer [[ord::get_db_tech] findLayer M3]
set x [expr {int(45.009 * $dbu)}]
set y [expr {int(190.0 * $dbu)}]
odb::dbSBox_create $wire $layer [expr {$x - 9}] $y [expr {$x + 9}] [expr {$y + 10 * $dbu}] STRIPE
puts "added an M3 wire of [$net getName] at (45.009, 190) to (45.009, 200)"

write_db $::env(BREAK_OUT)
