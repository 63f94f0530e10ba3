# trig_lane power grid

set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]

# Keep M5 straps off the SRAM pin edges
# The straps cross the SRAMs and drop vias onto their M4 stripes. A via next to
# the pin edge would block the pins' access along M4, so the offset is chosen to
# keep every strap pair as far as possible from those edges.
set strap_pitch 5.4
set strap_pair 0.312
set base [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  lappend edges [expr {double($edge) / $dbu - $base}]
}
set best_offset 0
set best_distance -1
for {set step 0} {$step < 112} {incr step} {
  set offset [expr {$step * 0.048}]
  set distance 1e9
  foreach edge $edges {
    set phase [expr {fmod($edge - $offset + 10 * $strap_pitch, $strap_pitch)}]
    set gap [expr {$phase < $strap_pair ? 0 : min($phase - $strap_pair, $strap_pitch - $phase)}]
    set distance [expr {min($distance, $gap)}]
  }
  if {$distance > $best_distance} {
    set best_distance $distance
    set best_offset $offset
  }
}
puts [format "pdn: M5 strap offset %.3f um, %.3f um from the nearest SRAM pin edge" $best_offset $best_distance]

# Rails, M5 straps, and M6 straps as the lane's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $best_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the SRAMs' M4 stripes to the crossing M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} \
  -halo [lrepeat 4 $macro_halo] -cells {fakeram_256x128 fakeram_256x64}
add_pdn_connect -grid sram -layers {M4 M5}
