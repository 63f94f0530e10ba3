# Placed lane with a broken floorplan

read_db $::env(BUILD)/4_place.odb
set block [ord::get_db_block]

# Turn the second history SRAM with its pins away from the channel
set history {}
set log {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend history $inst }
    fakeram_256x64 { lappend log $inst }
  }
}
set sram_b [lindex [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $history] 1]
$sram_b setPlacementStatus PLACED
$sram_b setOrient MY
$sram_b setPlacementStatus FIRM

# Drop the NCO log's keep-out
odb::dbBox_destroy [[lindex $log 0] getHalo]

# Move a sample pin to the west edge
place_pin -pin_name smp_valid -layer M4 -location {0 40} -pin_size {0.24 0.024} -force_to_die_boundary

# Break the second scan chain at its first flop
set first [[lindex [[[$block findBTerm {scan_in[1]}] getNet] getITerms] 0] getInst]
foreach iterm [[[$first findITerm Y] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}

write_db $::env(BUILD)/floorplan_bad.odb
