# Clock arrival at one level's registers

source flow/scripts/load.tcl
set corner $::env(CORNER)
set parasitics $::env(CLOCK_PARASITICS)
set output $::env(CLOCK_OUTPUT)

# Load one corner and the wires of the database's stage
read_corners [list $corner]
read_db $::env(CLOCK_ODB)
set_parasitics
switch -glob $parasitics {
  placement { estimate_parasitics -placement }
  global { estimate_parasitics -global_routing }
  default { read_spef $parasitics }
}
set ::flow_scan_free 1
set ::timing_view [expr {$level eq "trig_lane"}]
read_constraints 1

# Drive the lane's clock with the slew that the top gives its pins
if {[info exists ::env(CLOCK_PIN_SLEW)]} {
  set_input_transition $::env(CLOCK_PIN_SLEW) [get_ports $clock_port]
}

# Take the midpoint of the early and late rise at a pin
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2.0}]
}

set channel [open $output.tmp w]
puts $channel "level $level"
puts $channel "corner $corner"

# The late arrival at a flop's clock pin less that at its leaf buffer's input: the tree's last stage
proc leaf_stage {pin} {
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
  if {$driver eq ""} {
    return 0.0
  }
  set input [lindex [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"] 0]
  if {$input eq ""} {
    return 0.0
  }
  return [expr {[get_property $pin arrival_max_rise] - [get_property $input arrival_max_rise]}]
}

# List every flop's arrival and its last stage, clock gates and SRAMs left out
set count 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
  if {[regexp {^fakeram|^trig_lane$} [get_property [get_cells -of_objects $pin] ref_name]]} continue
  puts $channel [format "flop %s %.2f %.2f" [get_full_name $pin] [arrival $pin] [leaf_stage $pin]]
  incr count
}
puts "latency: $count flops at $corner"

# Add the clock pin of every lane
foreach inst [get_cells -filter "ref_name==trig_lane"] {
  set pin [get_pins [get_full_name $inst]/$clock_port]
  puts $channel [format "lane %s %.2f %.2f" [get_full_name $inst] [arrival $pin] [get_property $pin slew_max_rise]]
}

close $channel
file rename -force $output.tmp $output
