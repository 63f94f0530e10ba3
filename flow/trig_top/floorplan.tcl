# trig_top floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value grid {direction floor}} {
  set steps [expr {$value / $grid}]
  set steps [expr {$direction eq "floor" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  return [expr {$steps * $grid}]
}

# Find the eight lanes by master, channel k from the last number in the name
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "trig_lane"} continue
  if {![regexp {(\d+)\D*$} [$inst getName] -> channel]} {
    error "floorplan: no channel number in lane instance [$inst getName]"
  }
  dict set lanes [scan $channel %d] $inst
}
if {[lsort -integer [dict keys $lanes]] ne {0 1 2 3 4 5 6 7}} {
  error "floorplan: expected lanes 0 to 7, found [lsort [dict keys $lanes]]"
}
set lane_master [[dict get $lanes 0] getMaster]
set lane_width [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]

# Take the outline frozen with the RTL, and check that the lanes fill it
# Columns step on a 0.432 um grid, the common multiple of the site and the M5 pitch, and round down so that
# no channel is wider than 12 um.
set edge 6.0
set spine 26.0
set column_pitch [snap [expr {$lane_width + 12.0}] 0.432]
lassign $die_size die_width die_height
set fitted_width [snap [expr {2 * $edge + 3 * $column_pitch + $lane_width}] 0.432 ceil]
set fitted_height [snap [expr {2 * $edge + 2 * $lane_height + $spine}] 0.54 ceil]
if {abs($fitted_width - $die_width) > 1e-3 || abs($fitted_height - $die_height) > 1e-3} {
  error "floorplan: lanes of $lane_width x $lane_height um need a die of $fitted_width x $fitted_height um, not $die_width x $die_height"
}

# Inset the core by two rows, so that the outer rails lie inside the die
set inset 0.54
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $inset $inset [expr {$die_width - $inset}] [expr {$die_height - $inset}]]
source $tracks_script

# Place the lanes, south row R0 with pins north, north row mirrored
foreach channel [dict keys $lanes] {
  set inst [dict get $lanes $channel]
  set column [expr {$channel / 2}]
  set x [expr {$edge + $column * $column_pitch}]
  if {$channel % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $edge] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$die_height - $edge - $lane_height}]] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# Measure the placed lanes
set south_top 0
set north_bottom $die_height
foreach channel [dict keys $lanes] {
  set box [[dict get $lanes $channel] getBBox]
  set column [expr {$channel / 2}]
  dict set column_left $column [um [$box xMin]]
  dict set column_right $column [um [$box xMax]]
  if {$channel % 2 == 0} {
    set south_bottom [um [$box yMin]]
    set south_top [um [$box yMax]]
  } else {
    set north_bottom [um [$box yMin]]
  }
}
set channels {}
for {set column 0} {$column < 3} {incr column} {
  lappend channels [format %.3f [expr {[dict get $column_left [expr {$column + 1}]] - [dict get $column_right $column]}]]
}
puts "floorplan: die $die_width x $die_height um, aspect [format %.2f [expr {$die_width / $die_height}]], lane $lane_width x $lane_height um"
puts "floorplan: channels $channels um, spine [format %.3f [expr {$north_bottom - $south_top}]] um, south margin $south_bottom um"
foreach width $channels {
  if {$width > 12.0 + 1e-6} { error "floorplan: channel of $width um, wider than 12 um" }
}

# Keep rows to the south margin, the spine and the centre channel
# Rows stop 1.08 um short of every lane so that the lanes' edge pins keep their access.
set halo 1.08
set centre_left [expr {[dict get $column_right 1] + $halo}]
set centre_right [expr {[dict get $column_left 2] - $halo}]
set zones [list \
  [list $inset $inset [expr {$die_width - $inset}] [expr {$south_bottom - $halo}]] \
  [list $inset [expr {$south_top + $halo}] [expr {$die_width - $inset}] [expr {$north_bottom - $halo}]] \
  [list $centre_left [expr {$south_bottom - $halo}] $centre_right [expr {$south_top + $halo}]]]
set site_master [[lindex [$block getRows] 0] getSite]
set row_step [$site_master getHeight]
set site_step [$site_master getWidth]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set count 0
foreach zone $zones {
  lassign $zone x0 y0 x1 y1
  set left [expr {int(ceil(round($x0 * $dbu) / double($site_step))) * $site_step}]
  set sites [expr {(int(round($x1 * $dbu)) - $left) / $site_step}]
  set first [expr {int(ceil(round($y0 * $dbu) / double($row_step)))}]
  set last [expr {int(floor(round($y1 * $dbu) / double($row_step)))}]
  for {set index $first} {$index < $last} {incr index} {
    set orient [expr {$index % 2 == 0 ? "R0" : "MX"}]
    odb::dbRow_create $block ROW_$count $site_master $left [expr {$index * $row_step}] $orient HORIZONTAL $sites $site_step
    incr count
  }
}
puts "floorplan: $count rows"

# Read the pin order, or the list named by TOP_PIN_ORDER
set order_file flow/trig_top/pin_order.txt
if {[info exists ::env(TOP_PIN_ORDER)]} {
  set order_file $::env(TOP_PIN_ORDER)
}
set groups {}
set listed {}
set handle [open $order_file]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lassign $line group pin
  dict lappend groups $group $pin
  lappend listed $pin
}
close $handle
set ports [lmap term [$block getBTerms] { $term getName }]
set missing {}
foreach pin $ports {
  if {$pin ni $listed} { lappend missing $pin }
}
set extra {}
foreach pin $listed {
  if {$pin ni $ports} { lappend extra $pin }
}
if {[llength $missing] || [llength $extra]} {
  error "floorplan: pin order and ports differ, unlisted [lrange $missing 0 9], not ports [lrange $extra 0 9]"
}

# Place pins on the south edge along M7 tracks
set track_offset 0.016
set track_pitch 0.064
set pin_size [list 0.032 0.256]
proc place_row {pins first steps} {
  upvar pin_layer layer pin_size size
  set x $first
  set index 0
  foreach pin $pins {
    place_pin -pin_name $pin -layer $layer -location [list $x [expr {[lindex $size 1] / 2}]] -pin_size $size
    set x [expr {$x + [lindex $steps [expr {$index % [llength $steps]}]]}]
    incr index
  }
}
proc track {x} {
  upvar track_offset offset track_pitch pitch
  return [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
}

# Centre the control group on the centre channel, clk at its middle
# Steps of three and four tracks alternate, for a group about 60 um wide.
set control [dict get $groups control]
set control_steps [list [expr {3 * $track_pitch}] [expr {4 * $track_pitch}]]
set centre [track [expr {([dict get $column_right 1] + [dict get $column_left 2]) / 2}]]
set clk_index [lsearch $control clk]
set control_left [expr {$centre - ($clk_index / 2) * 7 * $track_pitch - ($clk_index % 2) * 3 * $track_pitch}]
set last [expr {[llength $control] - 1}]
set control_right [expr {$control_left + ($last / 2) * 7 * $track_pitch + ($last % 2) * 3 * $track_pitch}]
place_row $control $control_left $control_steps
puts "floorplan: control pins from [format %.3f $control_left] to [format %.3f $control_right] um, clk at [format %.3f $centre] um"

# Centre each column's two channels under it, clear of the control group
for {set column 0} {$column < 4} {incr column} {
  set pins [concat [dict get $groups ch[expr {2 * $column}]] [dict get $groups ch[expr {2 * $column + 1}]]]
  set left [dict get $column_left $column]
  set right [dict get $column_right $column]
  if {$column == 1} { set right [expr {$control_left - $track_pitch}] }
  if {$column == 2} { set left [expr {$control_right + $track_pitch}] }
  set tracks [expr {int(($right - $left) / $track_pitch / ([llength $pins] - 1))}]
  set tracks [expr {min($tracks, 8)}]
  if {$tracks < 2} { error "floorplan: column $column has no room for [llength $pins] pins" }
  set step [expr {$tracks * $track_pitch}]
  set first [track [expr {($left + $right - ([llength $pins] - 1) * $step) / 2}]]
  place_row $pins $first [list $step]
  puts "floorplan: column $column pins from [format %.3f $first] um, pitch [format %.3f $step] um"
}

# Keep each channel's sample registers in the spine above its column, beside its lane's pins
# A register counts as a sample register when it is the first flop behind a smp port or the last flop ahead
# of a lane's smp pins, searched through at most three gates.
proc sample_flops {start direction} {
  set found {}
  set front [list $start]
  for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        if {[$master isSequential]} {
          dict set found [$inst getName] $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {$direction eq "forward" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
          if {[$other getNet] ne "NULL"} { lappend next [$other getNet] }
        }
      }
    }
    set front $next
  }
  return [dict values $found]
}

# The placer keeps other cells out of a region, so each channel's band holds eight rows along its lane's pins.
set band [expr {8 * $row_height}]
foreach channel [dict keys $lanes] {
  set members {}
  foreach term [$block getBTerms] {
    if {[string match "smp${channel}_*" [$term getName]]} {
      lappend members {*}[sample_flops [$term getNet] forward]
    }
  }
  foreach iterm [[dict get $lanes $channel] getITerms] {
    if {[string match "smp_*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend members {*}[sample_flops [$iterm getNet] backward]
    }
  }
  set members [lsort -unique $members]
  set box [[dict get $lanes $channel] getBBox]
  if {$channel % 2 == 0} {
    set bottom [snap [expr {$south_top + $halo}] $row_height ceil]
    set top [expr {$bottom + $band}]
  } else {
    set top [snap [expr {$north_bottom - $halo}] $row_height]
    set bottom [expr {$top - $band}]
  }
  set region [odb::dbRegion_create $block samples_$channel]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] [expr {round($bottom * $dbu)}] [$box xMax] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region samples_$channel]
  foreach inst $members { $group addInst $inst }
  puts "floorplan: channel $channel holds [llength $members] sample registers in [format %.2f $bottom] to [format %.2f $top] um"
}
