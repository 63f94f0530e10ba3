# Stage set-up

source flow/scripts/asap7.tcl
set level $::env(LEVEL)
set build $::env(BUILD)
source flow/$level/config.tcl

set_thread_count $::env(THREADS)

# Silence the kit's Liberty notes: output timing groups, and the fast RVT
# library, a later release whose XOR arcs differ from the other corners'
suppress_message STA 1212
suppress_message STA 1111

# SRAMs have one typical view, read once for every corner
suppress_message STA 1140

proc run_hook {name} {
  set hook flow/$::level/$name.tcl
  if {[file exists $hook]} {
    puts "hook: $hook"
    uplevel #0 [list source $hook]
  }
}

# Read Liberty for each corner; SRAMs have one typical view for all
proc read_corners {corners} {
  global vts macro_masters
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [kit_libs $vts $corner] [macro_libs $macro_masters]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_lefs {} {
  global tech_lef vts macro_masters
  read_lef $tech_lef
  foreach lef [concat [kit_cell_lefs $vts] [macro_lefs $macro_masters]] {
    read_lef $lef
  }
}

# Wire RC from the kit, with the clock on M5
proc set_parasitics {} {
  global rc_script clock_rc_layer
  source $rc_script
  set_wire_rc -clock -layer $clock_rc_layer
}

proc load_stage {stage_file {corners {ss ff}}} {
  read_corners $corners
  read_db $::build/$stage_file
  set_parasitics
}

# Read the SDC, failing on a pattern that matches nothing
proc read_constraints {{tree_built 0}} {
  set ::clock_tree_built $tree_built
  utl::teeStringBegin
  set failed [catch {uplevel #0 [list source $::sdc]} message options]
  set text [utl::teeStringEnd]
  if {$failed} {
    return -options $options $message
  }
  set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\] .* not found\.?$} $text]
  if {[llength $unmatched]} {
    error "constraints: patterns in $::sdc that match nothing: [llength $unmatched]"
  }
}

# Fail on an unconstrained endpoint, an unclocked register or a loop, once the netlist is complete
proc check_constraints {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops]} {
    error "constraints: check_setup finds unconstrained endpoints, unclocked registers or loops"
  }
}

# Check that every macro is placed and fixed inside the core, with its signal pins on routing tracks
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set failures {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "$name lies outside the core"
    }
    set off_track 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer shape
        if {[$layer getType] ne "ROUTING"} continue
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} continue
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set axis Y
          set centre [expr {([$shape yMin] + [$shape yMax]) / 2.0}]
        } else {
          set axis X
          set centre [expr {([$shape xMin] + [$shape xMax]) / 2.0}]
        }
        set on_track 0
        for {set index 0} {$index < [$grid getNumGridPatterns$axis]} {incr index} {
          lassign [$grid getGridPattern$axis $index] origin count step
          set steps [expr {($centre - $origin) / $step}]
          if {$steps >= 0 && $steps < $count && $steps == floor($steps)} {
            set on_track 1
          }
        }
        if {!$on_track} {
          incr off_track
        }
      }
    }
    if {$off_track} {
      lappend failures "$name has $off_track pin shapes off the routing tracks"
    }
  }
  if {[llength $failures]} {
    error "macros: [join $failures {; }]"
  }
}

# Connect the supply pins of new cells, and fail on any that stays open
proc connect_supplies {} {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "supplies: supply pins without their net: [llength $open], first [lrange $open 0 4]"
  }
}

proc stage_report {stage} {
  set report $::build/reports/$stage.rpt
  set channel [open $report w]
  puts $channel "$::level $stage"
  close $channel
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    report_line $report [format "%-3s setup WNS %8.1f ps  TNS %10.1f ps   hold WNS %8.1f ps  TNS %10.1f ps" $corner \
      [sta::time_sta_ui [expr {min(0, [sta::worst_slack_scene $scene max])}]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [expr {min(0, [sta::worst_slack_scene $scene min])}]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  set block [ord::get_db_block]
  set dbu [[$block getDb] getDbuPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  set vts {}
  set cells 0
  set fillers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
      incr fillers
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt] && ![string match TAPCELL* [$master getName]]} {
      dict incr vts $vt
      incr cells
    }
  }
  report_line $report [format "core %.0f um2, cells %.0f um2, SRAMs %.0f um2, utilization %.1f%%" $core_area \
    $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  set shares {}
  dict for {vt count} $vts {
    lappend shares [format "%s %.1f%%" $vt [expr {100.0 * $count / max(1, $cells)}]]
  }
  report_line $report "standard cells $cells, Vt share: [join $shares {, }]"
  if {$fillers} {
    report_line $report "filler cells $fillers"
  }
}

proc report_line {report text} {
  set channel [open $report a]
  puts $channel $text
  close $channel
  puts $text
}

proc write_stage {stage_file} {
  write_db $::build/$stage_file.tmp
  file rename -force $::build/$stage_file.tmp $::build/$stage_file
}

# Route in detail, and fail on any violation that the router leaves
proc route_detail {name report failed {label "router violations"}} {
  set drc $::build/reports/${name}_drc.rpt
  file delete $drc
  detailed_route -output_drc $drc -verbose 1
  set violations 0
  if {[file exists $drc]} {
    set violations [llength [regexp -all -inline {violation type} [exec cat $drc]]]
  }
  report_line $report "$label $violations"
  if {$violations} {
    write_db $::build/$failed
    error "$name: $violations violations remain, see $drc"
  }
}

# Fill the rows, then connect the supplies of the new cells
# Decap cells carry M1 shapes that can break spacing to routed wires, so only
# plain fillers go in after routing.
proc fill_rows {failed} {
  global vts vt_suffix
  set fillers {}
  foreach vt $vts {
    foreach name {FILLER FILLERxp5} {
      lappend fillers ${name}_ASAP7_75t_[dict get $vt_suffix $vt]
    }
  }
  filler_placement $fillers
  connect_supplies
  if {[catch check_placement message]} {
    write_db $::build/$failed
    error $message
  }
}

# Write the database and DEF before extraction, which drops the router's patches
proc write_routed {stage} {
  write_stage $stage.odb
  write_def $::build/$stage.def.tmp
  file rename -force $::build/$stage.def.tmp $::build/$stage.def
}

# Extract the routed wires and read them at every corner
proc extract_wires {spef} {
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}
