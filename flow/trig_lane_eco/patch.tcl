# trig_lane late change: the changed cones copied into the closed database

set eco_stage patch
set eco_output 9_patch
set closed $::env(CLOSED_LANE)
set eco_database $closed/9_eco.odb
source flow/trig_lane_eco/common.tcl

# Time the closed lane on its extracted wires
time_on $closed/9_eco.spef
report_timing_line closed
report_select_paths $build/reports/patch_select_closed.rpt
set nets_before [net_snapshot]

# Dump a netlist for the cone copy: cells with their places and pins, ports and nets
proc dump_netlist {path} {
  set block [ord::get_db_block]
  set channel [open $path w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set fields [list inst [$inst getName] [$master getName] [join [$inst getLocation]]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      lappend fields [[$iterm getMTerm] getName] [$net getName]
    }
    puts $channel [join $fields \t]
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    puts $channel [join [list port [$bterm getName] [$bterm getIoType] [[$bterm getNet] getName]] \t]
  }
  foreach net [$block getNets] {
    puts $channel [join [list net [$net getName]] \t]
  }
  close $channel
}
dump_netlist $build/eco_closed.tsv
set closed_masters [closed_cells]

# Compute the patch from the closed and the new synthesis netlists
set liberty [concat [kit_libs $vts ss] [macro_libs $macro_masters]]
puts [exec python3 scripts/eco_cones.py --closed $build/eco_closed.tsv --synth $build/1_synth.v --liberty {*}$liberty \
  --inserted {*}$eco_inserted_ports --patch $build/eco_patch.tcl --ends $build/eco_ends.txt \
  --report $build/reports/eco_cones.rpt 2>@1]

# Net references of the patch: a closed or new net, a pin's net, or a port's net
proc eco_find_net {reference} {
  set block [ord::get_db_block]
  switch [lindex $reference 0] {
    net {
      set net [$block findNet [lindex $reference 1]]
    }
    pin {
      set inst [$block findInst [lindex $reference 1]]
      if {$inst eq "NULL"} {
        error "eco: no cell [lindex $reference 1]"
      }
      set iterm [$inst findITerm [lindex $reference 2]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_net_[llength [$block getNets]]]
        $iterm connect $net
      }
    }
    port {
      set net [[$block findBTerm [lindex $reference 1]] getNet]
    }
  }
  if {$net eq "NULL"} {
    error "eco: no net for $reference"
  }
  return $net
}

proc eco_net {name} {
  if {[odb::dbNet_create [ord::get_db_block] $name] eq "NULL"} {
    error "eco: net $name exists"
  }
}

proc eco_cell {master_name name connections} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "eco: cell $name exists"
  }
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [eco_find_net $reference]
  }
  lappend ::eco_cells $inst
}

proc eco_connect {name pin reference} {
  set iterm [[[ord::get_db_block] findInst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [eco_find_net $reference]
}

proc eco_remove {name} {
  set inst [[ord::get_db_block] findInst $name]
  set nets [lmap iterm [$inst getITerms] { expr {[$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  incr ::eco_removed
}

# Cells whose outputs drive nothing, the tree's dummy loads among them
proc unloaded_cells {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {![llength $outputs]} continue
    set used 0
    foreach iterm $outputs {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        set used 1
      }
    }
    if {!$used} {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}
set unloaded_before [unloaded_cells]

# Apply the patch with the rows free of fillers
# The incremental global route opens first, so that it routes every new net:
# a net made before it opens and left in place by the legalizer got no guide,
# and the detailed router left 73 such nets open without a violation (run
# lane-late-patch-1).
remove_fillers
global_route -start_incremental
set eco_cells {}
set eco_removed 0
source $build/eco_patch.tcl
connect_supplies
report_line $report "patch: [llength $eco_cells] cells added, $eco_removed dead cells removed"

# Fail on a closed gate that the patch leaves without loads
set floating {}
foreach name [unloaded_cells] {
  if {[dict exists $closed_masters $name] && [lsearch -exact -sorted $unloaded_before $name] < 0} {
    lappend floating $name
  }
}
if {[llength $floating]} {
  write_db $build/9_patch_failed.odb
  error "patch: cells without loads after the sweep: [llength $floating], first [lrange $floating 0 4]"
}

# Check that the patched database now matches the new synthesis netlist
dump_netlist $build/eco_patched.tsv
puts [exec python3 scripts/eco_cones.py --check --closed $build/eco_patched.tsv --synth $build/1_synth.v \
  --liberty {*}$liberty --inserted {*}$eco_inserted_ports 2>@1]
write_stage 9_patch_cones.odb

# Density screen beside the history SRAMs, as the lane's placement drew it
set dbu [$block getDbUnitsPerMicron]
set pair {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend pair [$inst getBBox] }
    fakeram_256x64 { set log [$inst getBBox] }
  }
}
set halo [expr {round($macro_halo * $dbu)}]
set screen_x1 [expr {max([[lindex $pair 0] xMax], [[lindex $pair 1] xMax]) + $halo}]
set screen_y1 [expr {[$log yMax] + $halo}]
set screen_x2 [expr {$screen_x1 + round($screen_width * $dbu)}]
set screen_y2 [expr {max([[lindex $pair 0] yMax], [[lindex $pair 1] yMax])}]
report_line $report [format "density screen %.2f %.2f %.2f %.2f um" {*}[lmap value \
  [list $screen_x1 $screen_y1 $screen_x2 $screen_y2] { expr {double($value) / $dbu} }]]

# Start each new cell at the mean of its placed neighbours, inside the screen
proc neighbour_mean {inst placed} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed $neighbour]} continue
      lassign [dict get $placed $neighbour] nx ny
      set x [expr {$x + $nx}]
      set y [expr {$y + $ny}]
      incr count
    }
  }
  return [expr {$count ? [list [expr {$x / $count}] [expr {$y / $count}]] : {}}]
}
set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed $inst [$inst getLocation]
  }
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $eco_cells {
    set mean [neighbour_mean $inst $placed]
    if {[llength $mean]} {
      lassign $mean x y
      set x [expr {min(max($x, $screen_x1), $screen_x2 - [[$inst getMaster] getWidth])}]
      set y [expr {min(max($y, $screen_y1), $screen_y2 - [[$inst getMaster] getHeight])}]
      dict set placed $inst [list $x $y]
    }
  }
}
foreach inst $eco_cells {
  if {![dict exists $placed $inst]} {
    error "eco: [$inst getName] has no placed neighbour"
  }
  lassign [dict get $placed $inst] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells among the held closed ones
legalize_changed $closed_masters
set inside 0
foreach inst $eco_cells {
  set box [$inst getBBox]
  if {[$box xMin] >= $screen_x1 && [$box xMax] <= $screen_x2 && [$box yMin] >= $screen_y1 && [$box yMax] <= $screen_y2} {
    incr inside
  }
}
report_line $report "placed: $inside of [llength $eco_cells] new cells inside the density screen"
lassign [count_changed $closed_masters] added resized
report_line $report "cells: $added new, $resized resized, $eco_removed removed"
write_stage 9_patch_placed.odb

# Route the patch, fill, write and extract
route_changed $nets_before
finish_database
stage_report patch
report_timing_line "$eco_output routed"
report_select_paths $build/reports/patch_select.rpt
