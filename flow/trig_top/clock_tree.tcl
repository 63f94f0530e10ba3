# trig_top clock tree

source flow/scripts/load.tcl
load_stage 4_place.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set ::flow_scan_free 1
read_constraints
foreach pattern $dont_use {
  set_dont_use [get_lib_cells */$pattern]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set suffix [dict get $vt_suffix [lindex $vts 0]]
set clock_buffer BUFx12_ASAP7_75t_$suffix

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Place a clock buffer driven by a net, and return the net it drives
proc clock_buffer {name x y input {master ""}} {
  global block dbu clock_buffer
  if {$master eq ""} { set master $clock_buffer }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  $output setNonDefaultRule $::lane_rule
  [$inst findITerm Y] connect $output
  return $output
}

# Find the lanes and the spine between their rows
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "trig_lane"} {
    regexp {(\d+)\D*$} [$inst getName] -> channel
    dict set lanes [scan $channel %d] $inst
  }
}
set south_top [um [[[dict get $lanes 0] getBBox] yMax]]
set north_bottom [um [[[dict get $lanes 1] getBBox] yMin]]
set spine_y [expr {($south_top + $north_bottom) / 2}]
set columns {}
for {set column 0} {$column < 4} {incr column} {
  lassign [[[dict get $lanes [expr {2 * $column}]] findITerm $macro_clock_pin] getAvgXY] found x y
  lappend columns [um $x]
}
set channel_x [expr {([um [[[dict get $lanes 2] getBBox] xMax]] + [um [[[dict get $lanes 4] getBBox] xMin]]) / 2}]

# Take the lane clock pins off the net
# Each lane gets a branch of its own, clocked early by the lane's own insertion delay.
set clock_net [[$block findBTerm $clock_port] getNet]
foreach channel [dict keys $lanes] {
  [[dict get $lanes $channel] findITerm $macro_clock_pin] disconnect
}

# Build the register tree
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf $clock_buffer -buf_list [lmap size $clock_buffers { string cat BUFx${size}_ASAP7_75t_$suffix }]

# Buffer the pin in the south margin
set pin_buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $clock_buffer -net [get_nets [$clock_net getName]] \
  -location [list $channel_x 2.7] -buffer_name clk_pin_buffer -net_name clk_root]]
set root [[$pin_buffer findITerm Y] getNet]
set register_heads [lmap iterm [$root getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]

# Lay repeaters along a straight run, and return the net at its far end
proc clock_run {name from to input step} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($length / $step - 1e-6)))}]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set share [expr {double($stage) / $stages}]
    set net [clock_buffer ${name}_$stage [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}] $net]
  }
  return $net
}

# Space the lane branch as the tree's own nets
# Without the rule, the east arm's two M6 nets took adjacent tracks beside signal nets once routed, and coupling
# clocked lanes 4 to 7 16 to 24 ps late at SS (top-finish-5), while the estimate had every lane within 3.2 ps.
set lane_rule [$block findNonDefaultRule CTS_NDR_0]
if {$lane_rule eq "" || $lane_rule eq "NULL"} {
  error "the clock tree left no non-default rule CTS_NDR_0 for the lane branch"
}

# Run the lane branch up the centre channel, then as an H along the spine
# Repeaters stand about 92 um apart, half a column pitch, which keeps the slew at the lane pins near 50 ps at SS.
set step 92.0
set centre [clock_run clk_lane_trunk [list $channel_x 2.7] [list $channel_x $spine_y] $root $step]
set west_x [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}]
set east_x [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]
set west [clock_run clk_lane_west [list $channel_x $spine_y] [list $west_x $spine_y] $centre $step]
set east [clock_run clk_lane_east [list $channel_x $spine_y] [list $east_x $spine_y] $centre $step]
foreach column {0 1 2 3} side {west west east east} side_x [list $west_x $west_x $east_x $east_x] {
  set column_x [lindex $columns $column]
  set net [clock_run clk_lane_column_$column [list $side_x $spine_y] [list $column_x $spine_y] [set $side] $step]
  foreach channel [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
    [[dict get $lanes $channel] findITerm $macro_clock_pin] connect $net
  }
}
detailed_placement
estimate_parasitics -placement
read_constraints 1

# Rise arrival at a pin for each corner, midway between early and late
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner]} {
        dict lappend found $corner [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  return [dict map {corner times} $found { expr {([lindex $times 0] + [lindex $times end]) / 2} }]
}

proc mean_of {pins} {
  sta::worst_slack_cmd max
  set sums {}
  foreach pin $pins {
    dict for {corner time} [clock_arrival $pin] {
      if {![dict exists $sums $corner]} { dict set sums $corner 0.0 }
      dict set sums $corner [expr {[dict get $sums $corner] + $time}]
    }
  }
  return [dict map {corner sum} $sums { expr {$sum / [llength $pins]} }]
}

set flop_pins {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "trig_lane"} { lappend flop_pins $pin }
}
set lane_clock_pins [get_pins -of_objects [get_cells -filter "ref_name==trig_lane"] -filter "name==$macro_clock_pin"]

# The input-stage registers: those that the ports of early_input_ports reach through buffers and inverters alone
# Sign-off counts each input's budget from the register nearest the mean arrival, timed early, against the capturing
# register timed late, and the two share only the tree's root: at FF about 36 ps of derate on 360 ps of insertion,
# plus the capturing register's own lateness, against about 20 ps of input path, so that every sample input took one
# or two hold buffers (783 routed in e2e-1, 1,579 after the fourth pass's ECO). These registers have about 500 ps
# of setup slack at their 376 ps input budget, so their leaves aim early_input_offset before the others' target
# (after it, for a negative offset: config.tcl gives the measured reason).
proc input_stage_registers {patterns} {
  set found [dict create]
  set front {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getIoType] eq "INPUT"} { lappend front [$bterm getNet] }
    }
  }
  if {![llength $front]} {
    error "cts: no input port matches early_input_ports"
  }
  for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
          dict set found [$inst getName] 1
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend next [$other getNet] }
          }
        }
      }
    }
    set front [lsort -unique $next]
  }
  return $found
}
set early_registers [input_stage_registers $early_input_ports]
set early_pins [lmap pin $flop_pins {
  expr {[dict exists $early_registers [[[sta::sta_to_db_pin $pin] getInst] getName]] ? $pin : [continue]}
}]
set balanced_pins [lmap pin $flop_pins { expr {$pin in $early_pins ? [continue] : $pin} }]
puts [format "cts: %d input-stage registers of %d, aimed %+.1f ps from the others' target at SS" \
  [llength $early_pins] [llength $flop_pins] [expr {-$early_input_offset}]]
if {![llength $early_pins]} {
  error "cts: early_input_ports reach no register"
}

# Balance the register tree's leaves by delay stages at their heads
# The tree builder left the top's registers spread over 77 ps at SS on placement estimates, 73 ps among the free
# registers alone, and no clustering, buffer distance or balance setting changed that by more than 5 ps (trials on
# the fourth pass's placement). Each leaf net's registers whose mean arrival is early against the latest leaf at SS
# get a copy of the leaf's driver ahead of them, one stage a round, until every leaf is within half a stage. Each
# leaf driver is then sized for the mean nearest the target at every corner, the fast corner's target being its
# median leaf mean. The registers behind clock gates are leaves too, so the gate step below finds little to do.
# A leaf's input-stage registers form a group of their own, whose target is early_input_offset earlier in the
# same proportion at every corner; a group's key is its net's name and its class.
proc leaf_groups {pins} {
  set groups [dict create]
  foreach pin $pins {
    set db_pin [sta::sta_to_db_pin $pin]
    set class [expr {[dict exists $::early_registers [[$db_pin getInst] getName]] ? "early" : "balanced"}]
    dict lappend groups [list [[$db_pin getNet] getName] $class] $pin
  }
  return $groups
}

proc group_target {key corner} {
  set target [dict get $::leaf_targets $corner]
  if {[lindex $key 1] eq "early"} {
    set target [expr {$target * (1.0 - $::early_input_offset / [dict get $::leaf_targets ss])}]
  }
  return $target
}

proc leaf_mean {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [dict get [clock_arrival $pin] $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc leaf_driver {net_name} {
  foreach iterm [[$::block findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set leaf_report {}

set leaf_stages 0
set leaf_step 0.0
for {set round 1} {$round <= $leaf_rounds} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set groups [leaf_groups $flop_pins]
  set means [dict map {key pins} $groups { leaf_mean $pins ss }]
  set sorted [lsort -real [dict values $means]]
  if {$round == 1} {
    set leaf_target [tcl::mathfunc::max {*}[dict values [dict filter $means script {key mean} {
      expr {[lindex $key 1] eq "balanced"}
    }]]]
    set leaf_targets [dict create ss $leaf_target]
  } else {
    # One stage's delay is the median that the previous round's stages added
    set deltas [lsort -real [lmap {net before} $delayed { expr {[dict get $means $net] - $before} }]]
    set leaf_step [lindex $deltas [expr {[llength $deltas] / 2}]]
  }
  lappend leaf_report [format "round %d: %d leaves at %.1f to %.1f ps at SS, target %.1f ps" $round [dict size $means] \
    [lindex $sorted 0] [lindex $sorted end] $leaf_target]
  set threshold [expr {$round == 1 ? 10.0 : max(4.0, $leaf_step / 2)}]
  set delayed {}
  dict for {key mean} $means {
    if {[group_target $key ss] - $mean <= $threshold} continue
    set net [lindex $key 0]
    set driver [leaf_driver $net]
    if {$driver eq ""} continue
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master]} { set master $clock_buffer }
    lassign [$driver getLocation] x y
    set pins [dict get $groups $key]
    insert_buffer -buffer_cell $master -net [get_nets [string map {[ \\[ ] \\]} $net]] -load_pins $pins \
      -location [list [um $x] [um $y]] -buffer_name clk_leaf_delay -net_name clk_leaf_delay
    incr leaf_stages
    dict set delayed [list [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getName] [lindex $key 1]] $mean
  }
  if {![dict size $delayed]} break
}

# Size each leaf's driver for the means nearest the targets
estimate_parasitics -placement
sta::worst_slack_cmd max
set groups [leaf_groups $flop_pins]
set fast [lsort -real [lmap {key pins} $groups { expr {[lindex $key 1] eq "balanced" ? [leaf_mean $pins ff] : [continue]} }]]
dict set leaf_targets ff [lindex $fast [expr {[llength $fast] / 2}]]
set leaf_sizes [lmap size $leaf_trim_sizes { string cat BUFx${size}_ASAP7_75t_$suffix }]
set leaf_resized 0
# A driver whose net holds both classes is sized for its balanced registers
set net_classes [dict create]
dict for {key pins} $groups {
  dict lappend net_classes [lindex $key 0] [lindex $key 1]
}
dict for {key pins} $groups {
  set net [lindex $key 0]
  if {[llength [dict get $net_classes $net]] > 1 && [lindex $key 1] eq "early"} continue
  set driver [leaf_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set name [$driver getName]
  set original [[$driver getMaster] getName]
  set best $original
  set best_error 1e9
  foreach cell $leaf_sizes {
    replace_cell $name $cell
    sta::worst_slack_cmd max
    set error [tcl::mathfunc::max {*}[lmap corner {ss ff} { expr {abs([leaf_mean $pins $corner] - [group_target $key $corner])} }]]
    if {$error < $best_error} {
      set best_error $error
      set best $cell
    }
  }
  replace_cell $name $best
  sta::worst_slack_cmd max
  if {$best ne $original} { incr leaf_resized }
}
lappend leaf_report "$leaf_stages leaf delay stages, $leaf_resized leaf drivers resized"
estimate_parasitics -placement
foreach corner {ss ff} {
  set early_mean [dict get [mean_of $early_pins] $corner]
  set balanced_mean [dict get [mean_of $balanced_pins] $corner]
  lappend leaf_report [format "%s: %d input-stage registers at a mean of %.1f ps, %.1f ps before the other registers' %.1f ps" \
    $corner [llength $early_pins] $early_mean [expr {$balanced_mean - $early_mean}] $balanced_mean]
}
detailed_placement
estimate_parasitics -placement
foreach line $leaf_report {
  puts "cts: $line"
}

# Delay the clock gates whose registers arrive early
# The tree builder balances a gate's registers against the free ones only coarsely. The readout FIFO's entries were
# clocked 52 ps before the sample registers at FF (so_top_eco1), and the port budgets count from the registers' mean,
# so every sample input needed hold buffers. Each early gate gets delay stages at its clock pin until its registers'
# mean is within half a stage of the free registers' mean at every corner.
proc remove_stage {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc clock_gate_of {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return $driver }
    if {![string match BUF* $master]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
}

proc net_pattern {net} {
  return [string map {[ \\[ ] \\]} [$net getName]]
}

estimate_parasitics -placement
set gated [dict create]
set free {}
foreach pin $balanced_pins {
  set gate [clock_gate_of $pin]
  if {$gate eq ""} {
    lappend free $pin
  } else {
    dict lappend gated [$gate getName] $pin
  }
}
set free_mean [mean_of $free]
set gate_report {}
dict for {name pins} $gated {
  set gate [$block findInst $name]
  set added 0
  while {$added < 12} {
    set mean [mean_of $pins]
    set gap [tcl::mathfunc::min {*}[lmap {corner time} $mean { expr {[dict get $free_mean $corner] - $time} }]]
    if {$added == 0} {
      set first $gap
    } elseif {$gap < $step / 2} {
      break
    }
    if {$added == 0 && $gap < 8.0} break
    set input [[$gate findITerm CLK] getNet]
    lassign [$gate getLocation] x y
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $clock_buffer -net [get_nets [net_pattern $input]] \
      -load_pins [list [sta::find_pin $name/CLK]] -location [list [um $x] [um $y]] \
      -buffer_name clk_gate_delay -net_name clk_gate_delay]]
    incr added
    estimate_parasitics -placement
    set after [tcl::mathfunc::min {*}[lmap {corner time} [mean_of $pins] { expr {[dict get $free_mean $corner] - $time} }]]
    set step [expr {max(1.0, $gap - $after)}]
    if {abs($after) > abs($gap)} {
      remove_stage $buffer
      incr added -1
      estimate_parasitics -placement
      break
    }
  }
  if {$added} {
    set final [tcl::mathfunc::min {*}[lmap {corner time} [mean_of $pins] { expr {[dict get $free_mean $corner] - $time} }]]
    lappend gate_report [format "%s: %d registers, %d delay stages, %.1f ps early before, %.1f ps after" $name \
      [llength $pins] $added $first $final]
  }
}
detailed_placement
puts "cts: [llength $free] free registers, [dict size $gated] clock gates, [llength $gate_report] delayed"
foreach line $gate_report {
  puts "cts: $line"
}

# Measure the lane's own latency from its clk pin to its flops, in a session a corner, at the slew of its pins here
sta::worst_slack_cmd max
set lane_latency {}
foreach corner [sta::scenes] {
  set slews [lmap pin $lane_clock_pins {
    [lindex [$pin vertices] 0] slew_scenes_string rise [sta::find_scene $corner] max 0 3
  }]
  set slew [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}]
  set output $build/reports/cts_lane_latency_$corner.txt
  exec env LEVEL=trig_lane BUILD=[file join [file dirname $build] trig_lane] CORNER=$corner \
    CLOCK_ODB=[file join [file dirname $build] trig_lane $lane_final.odb] \
    CLOCK_PARASITICS=[file join [file dirname $build] trig_lane $lane_final.spef] CLOCK_OUTPUT=$output CLOCK_PIN_SLEW=$slew \
    openroad -no_init -no_splash -exit scripts/top_clock_latency.tcl > $build/logs/cts_lane_latency_$corner.log 2>@1
  set sum 0.0
  set count 0
  foreach line [split [string trim [exec cat $output]] \n] {
    if {[lindex $line 0] eq "flop"} {
      set sum [expr {$sum + [lindex $line 2]}]
      incr count
    }
  }
  dict set lane_latency $corner [expr {$sum / $count}]
  puts [format "cts: lane latency at %s %.1f ps over %d flops, pin slew %.1f ps" $corner [dict get $lane_latency $corner] \
    $count $slew]
}

# Lane flops' mean less the top flops' mean, for each corner
proc lane_offsets {} {
  global balanced_pins lane_clock_pins lane_latency
  estimate_parasitics -placement
  set top [mean_of $balanced_pins]
  set lanes [mean_of $lane_clock_pins]
  return [dict map {corner time} $top { expr {[dict get $lanes $corner] + [dict get $lane_latency $corner] - $time} }]
}

proc worst {offsets} {
  return [tcl::mathfunc::max {*}[lmap {corner offset} $offsets { expr {abs($offset)} }]]
}

proc report_offsets {label offsets} {
  puts "cts: $label, lane mean less top mean [join [lmap {corner offset} $offsets { format {%s %+.1f ps} $corner $offset }] {, }]"
}

# Delay whichever side is early, the register tree or the lane branch, at its head
# Stages go in one at a time, and the last one's size is trimmed for the best fit over all corners.
proc sta_pins {iterms} {
  return [lmap iterm $iterms { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
}

set lane_heads [lmap iterm [$root getITerms] {
  expr {[$iterm isInputSignal] && [lsearch -exact $register_heads $iterm] < 0 ? $iterm : [continue]}
}]
set offsets [lane_offsets]
report_offsets "lane branch built" $offsets
if {[tcl::mathfunc::min {*}[dict values $offsets]] > 0} {
  set side register
  set heads $register_heads
  set sign 1
} else {
  set side lane
  set heads $lane_heads
  set sign -1
}
proc add_stage {} {
  global heads channel_x spine_y stage side clock_buffer
  set net [[lindex $heads 0] getNet]
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $clock_buffer -net [get_nets [$net getName]] \
    -load_pins [sta_pins $heads] -location [list [expr {$channel_x - 3.0}] [expr {$spine_y - 6.0 + 0.3 * $stage}]] \
    -buffer_name clk_${side}_delay -net_name clk_${side}_delay]]
  incr stage
  return $inst
}

# Size the chain from the first stage's delay, then step one stage at a time
set stage 0
set last ""
set before $offsets
proc early {offsets} {
  global sign
  return [tcl::mathfunc::min {*}[lmap offset [dict values $offsets] { expr {$sign * $offset} }]]
}
if {[early $offsets] > 0} {
  set last [add_stage]
  set offsets [lane_offsets]
  set step [tcl::mathfunc::min {*}[lmap {corner offset} $offsets { expr {abs([dict get $before $corner] - $offset)} }]]
  set more [expr {int(floor([early $offsets] / $step))}]
  for {set index 0} {$index < min($more, 40)} {incr index} {
    set last [add_stage]
  }
  set offsets [lane_offsets]
  report_offsets "$stage $side delay stages" $offsets
}
while {[early $offsets] > 0 && $stage < 60} {
  set last [add_stage]
  set offsets [lane_offsets]
  report_offsets "$stage $side delay stages" $offsets
}
if {$stage} {
  set best [worst $offsets]
  set best_cell $clock_buffer
  foreach cell [lmap size {2 3 4 6f 8} { string cat BUFx${size}_ASAP7_75t_$suffix }] {
    replace_cell [$last getName] $cell
    set trial [lane_offsets]
    if {[worst $trial] < $best} {
      set best [worst $trial]
      set best_cell $cell
    }
  }
  replace_cell [$last getName] $best_cell
  remove_stage $last
  incr stage -1
  if {[worst [lane_offsets]] > $best} {
    set last [add_stage]
    replace_cell [$last getName] $best_cell
  }
}
detailed_placement
set offsets [lane_offsets]
report_offsets "$stage $side delay stages" $offsets
set channel [open $build/reports/cts_clock.rpt w]
puts $channel "trig_top clock tree"
puts $channel "$stage $side delay stages"
foreach line $leaf_report {
  puts $channel "register leaves $line"
}
foreach line $gate_report {
  puts $channel "clock gate $line"
}
dict for {corner offset} $offsets {
  puts $channel [format "%s lane latency %.1f ps, lane flops' mean less the top's %+.1f ps" $corner \
    [dict get $lane_latency $corner] $offset]
}
close $channel

# Time against the built tree, with the port budgets from the registers' mean arrival
estimate_parasitics -placement
read_constraints 1
check_constraints
report_clock_skew > $build/reports/cts_skew.rpt
report_clock_latency > $build/reports/cts_latency.rpt

# Repair setup, then hold with the margin that the spine-to-lane paths keep
source flow/trig_top/lane_hold.tcl
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
source flow/trig_top/hold_sides.tcl
set sides_report $build/reports/cts_hold_sides.rpt
close [open $sides_report w]
report_line $sides_report "[llength [hold_buffers_to_driver_side $sides_report]] hold buffers moved to their drivers' side of a lane"
detailed_placement
if {[catch check_placement message]} {
  write_db $build/5_cts_failed.odb
  error $message
}
connect_supplies
estimate_parasitics -placement

stage_report cts
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} > $build/reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 20 -scenes ff > $build/reports/cts_hold_paths.rpt
write_stage 5_cts.odb
