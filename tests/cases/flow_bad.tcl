# Placed lane with one flow error, chosen by CASE

source flow/scripts/load.tcl
load_stage 4_place.odb ss
set ::flow_scan_free 1
set block [ord::get_db_block]
set case $::env(CASE)
puts "flow_bad: case $case"

switch $case {
  unmatched {
    # Name a port that the lane does not have
    set ::sdc tests/cases/flow_bad_unmatched.sdc
    read_constraints
  }
  unconstrained {
    # Add an output that the SDC gives no budget
    set net [[$block findBTerm vio_valid] getNet]
    [odb::dbBTerm_create $net flow_bad_output] setIoType OUTPUT
    read_constraints
    check_constraints
  }
  macro {
    # Push the NCO log out of the core and lift history B off the M4 tracks
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {$master ni {fakeram_256x64 fakeram_256x128}} continue
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      if {$master eq "fakeram_256x64"} {
        $inst setLocation $x [expr {$y - 540}]
      } elseif {[string match {*ring*1*} [$inst getName]]} {
        $inst setLocation $x [expr {$y + 10}]
      }
      $inst setPlacementStatus FIRM
    }
    check_macros
  }
  supply {
    # Lose the ground rule, then add a cell as a repair would
    clear_global_connect
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] flow_bad_buffer]
    connect_supplies
  }
  default {
    error "flow_bad: unknown case $case"
  }
}
puts "flow_bad: case $case passed"
