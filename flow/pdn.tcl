# Power grid, sourced by the floorplan stage

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

# Rails
#
# M2 doubles the M1 rails as in the kit's own grid, which gives the via stack
# up to M5 a landing on every row.
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Lower straps
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7

# Mesh
#
# M8 runs across the spines, and its width is already near the layer's 2 um
# limit, so only M9, which runs along them, is widened over the spines. The
# spines are the x ranges of the 256x128 macros, found from the placed macros.
set mesh_pitch 10.8
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch $mesh_pitch -offset 2.7

set spine_bands [spine_bands]

# One band of M9 straps between two x positions. The offset places the first
# strap's center line, and the count is of power and ground pairs.
proc add_mesh_band {left right width pitch} {
  set core_left [microns [[[ord::get_db_block] getCoreArea] xMin]]
  set count [expr {int(floor(($right - $left) / $pitch))}]
  if {$count < 1} {
    return
  }
  set first [expr {$left + (($right - $left) - $count * $pitch) / 2.0 + $pitch / 4.0}]
  add_pdn_stripe -grid core -layer M9 -width $width -pitch $pitch \
    -offset [expr {$first - $core_left}] -number_of_straps $count
}

set band_left $core_left
foreach band $spine_bands {
  add_mesh_band $band_left [lindex $band 0] 1.6 $mesh_pitch
  add_mesh_band [lindex $band 0] [lindex $band 1] 3.2 $mesh_pitch
  set band_left [lindex $band 1]
}
add_mesh_band $band_left $core_right 1.6 $mesh_pitch

# Vias
#
# The cut pitches between M6 and M7 and between M8 and M9 are wider than the
# generator's own, which break the kit's via spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros
#
# The macros' M4 rails join the M5 straps that cross them.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram_256x64} \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
