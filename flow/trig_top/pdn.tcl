# trig_top power grid

# Check that the lane's view obstructs M5 and M6
# pdngen cuts the core grid's straps only where an instance obstructs their layer, so without those obstructions
# the top's M5 and M6 straps would run across the lanes.
set lane_master [[ord::get_db] findMaster trig_lane]
set obstructed {}
foreach box [$lane_master getObstructions] {
  dict set obstructed [[$box getTechLayer] getName] 1
}
foreach layer {M5 M6} {
  if {![dict exists $obstructed $layer]} {
    error "pdn: the trig_lane view has no $layer obstruction"
  }
}

# Build the core grid up to M9, whose straps are the supply pins under the bumps
# The lanes draw 93% of the top's current through M7 straps onto their M6 straps. With M7 at a 10.88 um pitch and
# M8 and M9 1.6 um wide at 10 um, the static drop read 3.50% on VDD (run so_top_routed3); in trial grids on the same
# floorplan, with the lanes' current alone, M8 and M9 at 2.0 um on a 6 um pitch gave 2.17%, and M7 at 5.44 um as
# well 1.43% (runs ir-grid-A and ir-grid-B). The M7 straps then take about a fifth of the M7 tracks over a lane.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.176 -pitch 5.44 -offset 1.36
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 and V8 cuts wider than pdngen's default arrays, which break the deck's via spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the lanes' M6 straps to the M7 straps above them
define_pdn_grid -macro -cells trig_lane -name lanes -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}
