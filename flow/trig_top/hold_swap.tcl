# trig_top: hold misses at FF mended by Vt swaps on the finished ECO database
#
# Sign-off times each corner in a session of its own, so its input budgets count from the register nearest the mean
# arrival at FF alone, while the ECO stage repairs with both corners loaded and so from another register. On the
# fourth pass that left 4 sample inputs 5.2 ps short at FF (rec-top-p4), behind one input buffer each. This step
# loads FF alone, as sign-off does, and swaps the LVT buffers on each missing path, then if need be its capturing
# register, for their RVT twins, which have the same footprint and pins, so no wire changes and the extracted parasitics stay valid. It then checks setup at SS
# alone on the same parasitics, and writes the database, its DEF and the swap list.

source flow/scripts/load.tcl
set corner $::env(SWAP_CORNER)
set database $build/9_eco.odb
set spef $build/9_eco.spef
set swaps $build/reports/hold_swap.rpt
set margin $hold_swap_margin

read_corners [list $corner]
read_db $database
read_spef $spef
set ::flow_scan_free 1
read_constraints 1
check_constraints

proc say {text} {
  puts "hold_swap: $text"
  flush stdout
}

# Check setup at SS on the swapped database, and stop on a miss
if {$corner eq "ss"} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  say [format "setup WNS at ss %.1f ps after the swaps" $worst]
  if {$worst < 0} {
    error "hold_swap: the swaps leave setup at SS at $worst ps"
  }
  exit 0
}

set block [ord::get_db_block]
set report [open $swaps w]
set before [sta::time_sta_ui [sta::worst_slack_cmd min]]
say [format "hold WNS at %s %.1f ps before" $corner $before]
puts $report [format "hold WNS at %s %.1f ps before" $corner $before]
set swapped 0
for {set round 0} {$round < 20} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 50 -slack_max [expr {$margin * 1e-12}]]
  if {![llength $paths]} break
  set changed 0
  foreach path $paths {
    # Swap the first LVT buffer on the data path that still has one
    set done 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {![regexp {^(BUF\w+_ASAP7_75t_)L$} $master -> stem]} continue
      set inst [sta::sta_to_db_inst $cell]
      $inst swapMaster [[ord::get_db] findMaster ${stem}R]
      puts $report "[get_full_name $cell] $master ${stem}R"
      incr swapped
      incr changed
      set done 1
      break
    }
    if {$done} continue
    # With no LVT buffer left, try the capturing register's RVT twin, and keep it only where the path gains
    set end [get_property $path endpoint]
    set cell [get_cells -of_objects $end]
    set master [get_property $cell ref_name]
    if {![regexp {^(SDFH\w+_ASAP7_75t_)L$} $master -> stem]} continue
    set slack [get_property $path slack]
    set inst [sta::sta_to_db_inst $cell]
    $inst swapMaster [[ord::get_db] findMaster ${stem}R]
    set trial [get_property [lindex [find_timing_paths -path_delay min -to $end] 0] slack]
    if {$trial > $slack} {
      puts $report "[get_full_name $cell] $master ${stem}R"
      incr swapped
      incr changed
    } else {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
  if {!$changed} break
}
set after [sta::time_sta_ui [sta::worst_slack_cmd min]]
say [format "hold WNS at %s %.1f ps after %d swaps" $corner $after $swapped]
puts $report [format "hold WNS at %s %.1f ps after %d swaps" $corner $after $swapped]
close $report
if {$after < 0} {
  error "hold_swap: hold at $corner stays at $after ps"
}
write_routed 9_eco
