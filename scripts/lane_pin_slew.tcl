# Slew at the lanes' input pins

source flow/scripts/load.tcl
set stage $::env(SLEW_STAGE)
set output $::env(SLEW_OUTPUT)

# Load the slow corner and the stage's wires
set corner ss
read_corners [list $corner]
read_db $build/$stage.odb
set_parasitics
switch -glob $stage {
  8_* - 9_* {
    set parasitics $build/$stage.spef
    read_spef $parasitics
  }
  6_* - 7_* {
    set parasitics global_routing
    estimate_parasitics -global_routing
  }
  default {
    set parasitics placement
    estimate_parasitics -placement
  }
}
set ::flow_scan_free 1
read_constraints [expr {[string index $stage 0] >= 5}]

# Note the drivers whose nets the extraction misses in whole or in part
set unannotated {}
if {[string match *.spef $parasitics]} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "lane pin slew: the annotation report does not give its counts"
  }
  foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      dict set unannotated $name 1
    }
  }
  if {[dict size $unannotated] != $missing + $partial} {
    error "lane pin slew: the annotation report lists [dict size $unannotated] drivers, not [expr {$missing + $partial}]"
  }
}

set channel [open $output.tmp w]
puts $channel "level $level"
puts $channel "stage $stage"
puts $channel "parasitics $parasitics"
puts $channel "view [lindex [macro_libs trig_lane] 0]"
puts $channel "lef [lindex [macro_lefs trig_lane] 0]"
puts $channel "time_unit_ps [sta::time_sta_ui 1e-12]"

# Write the worse of the rising and falling slew at every input pin of every lane
set count 0
foreach lane [get_cells -filter "ref_name==trig_lane"] {
  puts $channel "lane [get_full_name $lane]"
  foreach pin [get_pins -of_objects $lane -filter "direction==input"] {
    set name [get_full_name $pin]
    incr count
    # get_nets names an unconnected pin's net NULL
    set net [lsearch -all -inline -not -exact [get_nets -quiet -of_objects $pin] NULL]
    if {![llength $net]} {
      puts $channel "open $name"
      continue
    }
    set drivers [concat [get_pins -quiet -of_objects $net -filter "direction==output"] \
      [get_ports -quiet -of_objects $net -filter "direction==input"]]
    foreach driver $drivers {
      if {[dict exists $unannotated [get_full_name $driver]]} {
        puts $channel "unannotated $name [get_full_name $driver]"
      }
    }
    puts $channel [format "pin %s %.2f %.2f" $name [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
  }
}
puts $channel "end $count"
close $channel
file rename -force $output.tmp $output
puts "lane pin slew: $count lane input pins at $corner on $stage with $parasitics"
