# Placement

source flow/scripts/load.tcl
source flow/scripts/scan.tcl
load_stage 3_pdn.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set ::flow_scan_free 1
read_constraints
foreach pattern $dont_use {
  set_dont_use [get_lib_cells */$pattern]
}
set density_screens {}
run_hook place

# Buffer the ports
buffer_ports

# Place for timing
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# Lift the density screens, which the legalizer would take for hard blockages
foreach screen $density_screens {
  odb::dbBlockage_destroy $screen
}

# Stitch the scan chains by location
set unbuffered [scan_stitch $scan_chains $scan_in $scan_out $scan_sync_pattern $build/reports/scan_chains.txt]
estimate_parasitics -placement
foreach port $unbuffered {
  port_buffer $port BUFx2_ASAP7_75t_[dict get $vt_suffix [lindex $vts 0]]
}

# Repair slew, load and setup, below the slew limit by the level's margin
repair_design {*}[expr {[info exists slew_margin] ? [list -slew_margin $slew_margin] : {}}]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# Legalize
detailed_placement
optimize_mirroring
if {[catch check_placement message]} {
  write_db $build/4_place_failed.odb
  error $message
}
check_macros
connect_supplies
estimate_parasitics -placement
check_constraints

stage_report place
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} \
  > $build/reports/place_paths.rpt
write_stage 4_place.odb
