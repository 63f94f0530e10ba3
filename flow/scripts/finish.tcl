# Fill and final database

source flow/scripts/load.tcl
load_stage 7_route.odb
run_hook finish

# Fill the rows, then connect the supplies of the new cells
# Decap cells carry M1 shapes that can break spacing to routed wires, so only
# plain fillers go in after routing.
filler_placement [lmap name {FILLER FILLERxp5} {
  string cat ${name}_ASAP7_75t_[dict get $vt_suffix [lindex $vts 0]]
}]
connect_supplies
if {[catch check_placement message]} {
  write_db $build/8_final_failed.odb
  error $message
}

# Write before extraction, which drops the router's patches
write_stage 8_final.odb
write_def $build/8_final.def.tmp
file rename -force $build/8_final.def.tmp $build/8_final.def

# Extract and report timing on the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/8_final.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $build/8_final.spef
}
set ::flow_scan_free 1
read_constraints 1
check_constraints
stage_report finish
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} > $build/reports/finish_paths.rpt
report_checks -path_delay min -group_path_count 20 -scenes ff > $build/reports/finish_hold_paths.rpt
