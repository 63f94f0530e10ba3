# Hold repair, fill and final database

source flow/scripts/load.tcl
load_stage 7_route.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach pattern $dont_use {
  set_dont_use [get_lib_cells */$pattern]
}
run_hook finish
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

proc extract {} {
  global build kit_dir
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $build/8_final.spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $build/8_final.spef
  }
}

# Repair hold on the extracted wires, moving only the new cells
# The estimate at global route differs from the routed wires by up to 11 ps on
# the SRAM write data, so hold is repaired again on the extracted wires. A level
# that sets finish_hold_repair to 0 leaves that to an ECO stage instead, and
# extracts only after writing, since extraction drops the router's patches.
close [open $build/reports/finish_eco.rpt w]
set ::flow_scan_free 1
set added 0
if {![info exists finish_hold_repair] || $finish_hold_repair} {
  extract
  read_constraints 1
  check_constraints
  report_line $build/reports/finish_eco.rpt [format "routed hold WNS at ff %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  set count [llength [$block getInsts]]
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin
  set added [expr {[llength [$block getInsts]] - $count}]
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  report_line $build/reports/finish_eco.rpt "hold repair added $added cells"
}

# Route again from the updated guides
# The router does not keep the wires of a database that it did not route in
# the same session, so every signal wire is removed first.
if {$added} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  file delete $build/reports/finish_drc.rpt
  detailed_route -output_drc $build/reports/finish_drc.rpt -verbose 1
  set violations 0
  if {[file exists $build/reports/finish_drc.rpt]} {
    set violations [llength [regexp -all -inline {violation type} [exec cat $build/reports/finish_drc.rpt]]]
  }
  report_line $build/reports/finish_eco.rpt "router violations after the repair $violations"
  if {$violations} {
    write_db $build/8_final_failed.odb
    error "finish: $violations violations remain, see $build/reports/finish_drc.rpt"
  }
}

# Fill the rows, then connect the supplies of the new cells
# Decap cells carry M1 shapes that can break spacing to routed wires, so only
# plain fillers go in after routing.
set fillers {}
foreach vt $vts {
  foreach name {FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_[dict get $vt_suffix $vt]
  }
}
filler_placement $fillers
connect_supplies
if {[catch check_placement message]} {
  write_db $build/8_final_failed.odb
  error $message
}

# Write before extraction, which drops the router's patches
write_stage 8_final.odb
write_def $build/8_final.def.tmp
file rename -force $build/8_final.def.tmp $build/8_final.def

# Report timing on the final wires
extract
read_constraints 1
check_constraints
stage_report finish
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} > $build/reports/finish_paths.rpt
report_checks -path_delay min -group_path_count 20 -scenes ff > $build/reports/finish_hold_paths.rpt
