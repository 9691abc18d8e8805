# Power grid: M1 and M2 rails, M5 to M7 straps that also reach the macros'
# M4 pins, and an M8 and M9 mesh that the chip grid feeds from above

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps, also across the macro column
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0

# mesh

# The chip feeds each rail from bump rows 50 um apart, so M9 carries the
# current up to 25 um along the strip. With straps every 12 um the drop at
# the counts macro read 2.2% at sign-off; straps every 6 um halve that part.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 6.0 -offset 3.0

# The M9 straps are drawn out to the outline. Over the core alone they end half
# a rail width (0.009 um) beyond the north and south edges, and the abstract
# then carries them outside the block.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 6.0 -offset 3.0 -extend_to_boundary

# The default via arrays between M6 and M7 and between M8 and M9 break the
# cut spacing rules, so those connections take wider cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: denser M5 to M7 straps down to their M4 supply pins

# With the core straps alone the counts macro dropped 2.2%, twice as much as
# any cell, for want of vias into its M4 pins. Fed from bump rows 50 um apart,
# with its Liberty power and the 2 mW estimate (6.4 mW), it still dropped 3.1%
# with M6 straps every 5.4 um and M7 from the core grid alone; M6 every 2.7 um
# and M7 straps of its own every 2.7 um bring it to about 1.3%.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeregfile_64x64} -halo {1.0 0.54 1.0 0.54} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.128 -pitch 2.7 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}

pdngen
