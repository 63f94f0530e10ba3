# Floorplan

source flow/scripts/load.tcl
source flow/scripts/scan.tcl

read_lefs
read_corners ss
read_verilog $build/1_synth.v
link_design $design

# Swap flops for scan flops before the area is counted
scan_swap $scan_enable

# Size the core from the cell and SRAM area
set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area * $place_growth + $macro_area) / $core_utilization}]
set row_pair [expr {2 * $row_height}]
set core_height [expr {ceil(sqrt($core_area / $core_aspect) / $row_pair) * $row_pair}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]

# Take a frozen outline where the level gives one
# Synthesis then no longer moves the outline; the utilization above is only reported.
if {[info exists die_size]} {
  lassign $die_size die_width die_height
  set core_width [expr {$die_width - 2 * $core_margin}]
  set core_height [expr {$die_height - 2 * $core_margin}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script

set report $build/reports/floorplan.rpt
set channel [open $report w]
puts $channel "$level floorplan"
puts $channel [format "synthesized cell area %.1f um2 (scan flops included), SRAM area %.1f um2" $cell_area $macro_area]
puts $channel [format "placement growth %.2f, utilization %.2f, aspect %.1f" $place_growth $core_utilization $core_aspect]
puts $channel [format "core %.3f x %.3f um = %.0f um2, die %.3f x %.3f um" $core_width $core_height \
  [expr {$core_width * $core_height}] $die_width $die_height]
close $channel
puts [exec cat $report]

# Place SRAMs and pins
run_hook floorplan

# Cut rows around the SRAMs and add taps
set halo_x [expr {ceil($macro_halo / $site_width) * $site_width}]
set halo_y [expr {ceil($macro_halo / $row_height) * $row_height}]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Spread tie cells over their loads
foreach pin {TIELOx1_ASAP7_75t_*/L TIEHIx1_ASAP7_75t_*/H} {
  repair_tie_fanout [lindex [get_lib_pins */$pin] 0]
}

check_macros
report_line $report [format "instances %d" [llength [$block getInsts]]]
write_stage 2_floorplan.odb
