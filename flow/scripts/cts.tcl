# Clock tree

source flow/scripts/load.tcl
source flow/scripts/sram_clock.tcl
load_stage 4_place.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set ::flow_scan_free 1
read_constraints
foreach pattern $dont_use {
  set_dont_use [get_lib_cells */$pattern]
}
run_hook cts
set block [ord::get_db_block]

# Take the SRAM clock pins off the net
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well apart from their registers, so they join the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm $macro_clock_pin]
    lappend sram_clocks $pin
    $pin disconnect
  }
}

# Build the tree
set suffix [dict get $vt_suffix [lindex $vts 0]]
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx12_ASAP7_75t_$suffix -buf_list [lmap size $clock_buffers { string cat BUFx${size}_ASAP7_75t_$suffix }]

# Hang each SRAM beside the nearest ungated leaf of the register tree
proc ungated {net clock_net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq $clock_net} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF|^INV|^CKINV} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
set clock_net [[$block findBTerm $clock_port] getNet]
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH|^DFF} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && ![dict exists $leaves [$net getName]] && [ungated $net $clock_net]} {
    dict set leaves [$net getName] $net
  }
}
set index 0
foreach pin $sram_clocks {
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  dict for {name net} $leaves {
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  buffer_sram_clock $pin $best $index
  incr index
  puts [format "cts: %s beside %s, %.1f um from its driver, on %s" [[$pin getInst] getName] [$best getName] \
    [expr {double($best_distance) / [[ord::get_db] getDbuPerMicron]}] [[$pin getNet] getName]]
}

estimate_parasitics -placement
detailed_placement

# Time against the built tree
# The port budgets count from the registers' mean clock arrival, which only
# exists now, so the constraints are read again.
estimate_parasitics -placement
read_constraints 1
check_constraints
report_clock_skew > $build/reports/cts_skew.rpt
report_clock_latency > $build/reports/cts_latency.rpt

# Repair setup, then hold with the margin kept for flat timing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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
