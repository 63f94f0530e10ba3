# Power grid

source flow/scripts/load.tcl
load_stage 2_floorplan.odb ss

# Connect supplies and build the grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS
run_hook pdn
pdngen

set report $build/reports/pdn.rpt
set channel [open $report w]
puts $channel "$level pdn"
close $channel
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build/reports/pdn_$net.rpt
  report_line $report "$net grid connected"
}

write_stage 3_pdn.odb
