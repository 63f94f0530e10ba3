# trig_lane_eco session and shared steps

source flow/scripts/load.tcl
read_corners {ss ff}
read_db $eco_database
set_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach pattern $dont_use {
  set_dont_use [get_lib_cells */$pattern]
}
set block [ord::get_db_block]
set report $build/reports/late_change_$eco_stage.rpt
close [open $report w]

# Worst setup slack at ss into the select stage's registers
proc select_slack {} {
  global eco_select_registers
  set pins [get_pins -of_objects [get_cells $eco_select_registers] -filter "direction == input"]
  set ends [lmap pin $pins { expr {[get_property $pin lib_pin_name] eq "D" ? $pin : [continue]} }]
  set worst 1e9
  foreach pin $ends {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  return [list [llength $ends] $worst]
}

proc report_timing_line {when} {
  lassign [select_slack] ends select
  report_line $::report [format "%s: select stage setup at ss %.1f ps (%d registers), setup WNS at ss %.1f ps, hold WNS at ff %.1f ps" \
    $when $select $ends \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]]
}

proc report_select_paths {file} {
  global eco_select_registers
  report_checks -path_delay max -to [get_pins -of_objects [get_cells $eco_select_registers] -filter "direction == input"] \
    -scenes ss -fields {fanout capacitance slew} > $file
}

# Time the database on a parasitics file, clocks propagated
proc time_on {spef} {
  set ::flow_scan_free 1
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  read_constraints 1
  check_constraints
}

# Names and masters of the closed lane's cells, from the cone copy's dump
proc closed_cells {} {
  set cells [dict create]
  set channel [open $::build/eco_closed.tsv]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "inst"} {
      dict set cells [lindex $fields 1] [lindex $fields 2]
    }
  }
  close $channel
  return $cells
}

# Every net's pins with their cells' masters and places
proc net_snapshot {} {
  set snapshot [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient]]
    }
    dict set snapshot [$net getName] [lsort $pins]
  }
  return $snapshot
}

# Legalize new and resized cells with every unchanged cell held
proc legalize_changed {masters} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters [$inst getName]] \
        && [dict get $masters [$inst getName]] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Count new and resized cells against the closed lane, fillers aside
proc count_changed {closed} {
  set added 0
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set name [$inst getName]
    if {![dict exists $closed $name]} {
      incr added
    } elseif {[dict get $closed $name] ne [$master getName]} {
      incr resized
    }
  }
  return [list $added $resized]
}

# Route again the nets whose pins, cells or places changed since a snapshot
# Their stored wires are removed first. The router keeps the other stored
# wires, except those of the clock trunks and some neighbours, which it draws anew.
proc route_changed {before} {
  global build report
  set block [ord::get_db_block]
  set touched {}
  dict for {name pins} [net_snapshot] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend touched [$block findNet $name]
    }
  }
  global_route -end_incremental
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  report_line $report "nets routed again: [llength $touched]"
  file delete $build/reports/$::eco_stage\_drc.rpt
  detailed_route -output_drc $build/reports/$::eco_stage\_drc.rpt -verbose 1
  set violations 0
  if {[file exists $build/reports/$::eco_stage\_drc.rpt]} {
    set violations [llength [regexp -all -inline {violation type} [exec cat $build/reports/$::eco_stage\_drc.rpt]]]
  }
  report_line $report "router violations $violations"
  if {$violations} {
    write_db $build/${::eco_output}_failed.odb
    error "$::eco_stage: $violations violations remain, see $build/reports/$::eco_stage\_drc.rpt"
  }

  check_wires
}

# Fail on a net that has pins to join and no wires
# The router skips a net that has no guide, and reports no violation for it.
proc check_wires {} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  report_line $::report "nets without wires [llength $open]"
  if {[llength $open]} {
    error "$::eco_stage: [llength $open] nets have pins to join and no wires, first [lrange $open 0 4]"
  }
}

# Fill the rows, write the database and DEF, then extract
# Only plain fillers go in after routing, as in the lane's finish stage. The
# database is written before extraction, which drops the router's patches.
proc finish_database {} {
  global build vts vt_suffix kit_dir eco_output
  set fillers {}
  foreach vt $vts {
    foreach name {FILLER FILLERxp5} {
      lappend fillers ${name}_ASAP7_75t_[dict get $vt_suffix $vt]
    }
  }
  filler_placement $fillers
  connect_supplies
  if {[catch check_placement message]} {
    write_db $build/${eco_output}_failed.odb
    error $message
  }
  write_stage $eco_output.odb
  write_def $build/$eco_output.def.tmp
  file rename -force $build/$eco_output.def.tmp $build/$eco_output.def
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $build/$eco_output.spef
  time_on $build/$eco_output.spef
}
