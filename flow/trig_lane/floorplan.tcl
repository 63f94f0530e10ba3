# trig_lane SRAMs and pins

set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Find the SRAMs by master
set history {}
set log {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend history $inst }
    fakeram_256x64 { lappend log $inst }
  }
}
if {[llength $history] != 2 || [llength $log] != 1} {
  error "floorplan: expected two history SRAMs and one NCO log, found [llength $history] and [llength $log]"
}
lassign [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $history] sram_a sram_b
set sram_log [lindex $log 0]

# Raise the SRAMs onto the M4 track grid
# Their M4 pins lie 0.060 um above the origin on a 0.288 um pitch, so an origin
# on the 0.048 um M4 pitch puts every pin on a track.
set m4_pitch [expr {round(0.048 * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
proc snap_up {value grid {origin 0}} {
  return [expr {$origin + (($value - $origin + $grid - 1) / $grid) * $grid}]
}
set y [snap_up [$core yMin] $m4_pitch]

# Place the history pair against the west edge, pins facing the channel
set halo [expr {round($macro_halo * $dbu)}]
$sram_a setOrient MY
$sram_a setLocation [$core xMin] $y
set x [snap_up [expr {[[$sram_a getBBox] xMax] + round($sram_channel * $dbu)}] $site_step [$core xMin]]
$sram_b setOrient R0
$sram_b setLocation $x $y

# Place the NCO log east of the pair on the south edge, pins facing east
set x [snap_up [expr {[[$sram_b getBBox] xMax] + 2 * $halo}] $site_step [$core xMin]]
$sram_log setOrient MY
$sram_log setLocation $x $y

foreach inst [list $sram_a $sram_b $sram_log] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBox_create $inst $halo $halo $halo $halo
  if {[$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] reaches above the core"
  }
  puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Pins on the north edge, each group in bus order
proc bus_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND}} {
        regexp {^(.*?)(?:\[(\d+)\])?$} $name -> base index
        lappend found [list $base [expr {$index eq "" ? 0 : $index}] $name]
      }
    }
    foreach entry [lsort -integer -index 1 [lsort -index 0 $found]] {
      lappend pins [lindex $entry 2]
    }
  }
  return $pins
}

set pitch [expr {0.240 * $dbu}]
set track_offset [expr {0.012 * $dbu}]
set track_pitch [expr {0.048 * $dbu}]
set top [$die yMax]
set width [expr {[$die xMax] - [$die xMin]}]

proc place_group {pins first} {
  global pitch track_offset track_pitch top pin_layer dbu placed_pins
  set x $first
  foreach pin $pins {
    set snapped [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $pin -layer $pin_layer -pin_size {0.024 0.240} -force_to_die_boundary \
      -location [list [expr {double($snapped) / $dbu}] [expr {double($top) / $dbu}]]
    lappend placed_pins [list $pin $snapped]
    set x [expr {$x + $pitch}]
  }
  return $x
}

set placed_pins {}

# Readout over the SRAM pair
set readout [bus_pins {rdo_*}]
set pair_middle [expr {([[$sram_a getBBox] xMin] + [[$sram_b getBBox] xMax]) / 2}]
set readout_end [place_group $readout [expr {$pair_middle - [llength $readout] * $pitch / 2}]]

# Configuration, freeze, clock, reset, scan and violations in the middle, clk at the centre
set west [bus_pins {cfg_* frz_*}]
set east [bus_pins {rst_n scan_* vio_*}]
set middle [expr {[$die xMin] + $width / 2}]
set west_start [expr {$middle - ([llength $west] + 1) * $pitch}]
if {$west_start < $readout_end} {
  error "floorplan: middle pins run into the readout group"
}
place_group $west [expr {$middle - [llength $west] * $pitch}]
place_group clk $middle
set middle_end [place_group $east [expr {$middle + $pitch}]]

# Samples in the east
set samples [bus_pins {smp_*}]
set samples_start [expr {[$die xMax] - ([$die xMax] - $middle_end) / 2 - [llength $samples] * $pitch / 2}]
if {$samples_start < $middle_end || $samples_start + [llength $samples] * $pitch > [$die xMax]} {
  error "floorplan: sample pins do not fit east of the middle group"
}
place_group $samples $samples_start

set unplaced [expr {[llength [$block getBTerms]] - [llength $placed_pins]}]
if {$unplaced} {
  error "floorplan: $unplaced pins belong to no group"
}
