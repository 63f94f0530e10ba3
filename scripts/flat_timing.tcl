# Flat timing of the top with every lane linked in

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set step [setting FLAT_STEP run]
set build_root [setting BUILD_ROOT build]
set estimate [setting FLAT_ESTIMATE 0]
set script [info script]
# Build folders of the two levels, the closed design's unless named
set lane_level [setting FLAT_LANE_LEVEL trig_lane]
set top_level [setting FLAT_TOP_LEVEL trig_top]
set levels [list $lane_level $top_level]
set lane_count 8
set ::env(KIT_LIB_DIR) [setting KIT_LIB_DIR $build_root/kit/lib]
source flow/scripts/asap7.tcl

proc say {text} {
  puts "flat: $text"
  flush stdout
}

proc fail {text} {
  puts "flat_timing: FAIL, $text"
  exit 1
}

proc check_dir {level} {
  return $::build_root/$level/checks
}

# Liberty of one corner: every flavour of the kit, and the SRAMs' single view
proc corner_libs {corner} {
  set libs [concat [kit_libs {LVT RVT SLVT} $corner] [macro_libs {fakeram_256x128 fakeram_256x64}]]
  foreach lib $libs {
    if {![file exists $lib]} {
      fail "missing Liberty $lib"
    }
  }
  return $libs
}

# Write one level's netlist, and its parasitics where asked (openroad)
if {$step eq "write"} {
  set level $::env(FLAT_LEVEL)
  set work [check_dir $level]
  read_db $::env(FLAT_ODB)
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $work/flat_netlist.v
  if {$estimate} {
    foreach lib [corner_libs ss] {
      read_liberty $lib
    }
    source $rc_script
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $work/flat_estimated.spef
  } elseif {[setting FLAT_EXTRACT 0]} {
    # The kit has one extraction model, so both corners get the same file
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $work/ss.spef
    file copy -force $work/ss.spef $work/ff.spef
  }
  exit 0
}

# The words '-clock CLOCK -reference_pin PIN' for the top's register nearest the mean of the top's own registers
# It ranks as the sign-off command's at_mean_arrival does, leaving out the lanes' registers and the SRAMs, which the
# top's sign-off sees as views.
proc flat_top_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    error "flat: clock $clock reaches no register with a propagated arrival"
  }
  set own {}
  set times {}
  dict for {pin corners} $pins {
    if {[string match u_lane* [get_full_name $pin]] || [string match fakeram* [[[$pin instance] cell] name]]} continue
    dict set own $pin $corners
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  if {![dict size $own]} {
    error "flat: no register of the top's own is clocked by $clock"
  }
  set own_means [dict map {corner values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
  set ranked {}
  dict for {pin corners} $own {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $own_means $corner]))}]
    }
    lappend ranked [list $off [get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "flat: $name reaches every register of the top inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  # The session loads one corner, which sta names default
  dict for {corner mean} $own_means {
    puts [format "flat: %s mean register arrival %.1f ps over all %d registers, %.1f ps over the top's %d;\
      reference %s" $::env(FLAT_CORNER) [sta::time_sta_ui [dict get $means $corner]] [dict size $pins] \
      [sta::time_sta_ui $mean] [dict size $own] $label]
  }
  return [list -clock $name -reference_pin $pin]
}

# Time one corner in one mode (sta)
if {$step eq "session"} {
  set corner $::env(FLAT_CORNER)
  set mode $::env(SIGNOFF_MODE)
  sta::set_thread_count [setting THREADS 4]
  suppress_msg 1212 1111 1140

  # Read the cells and link the lane netlist under the top
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_verilog $::env(FLAT_LANE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design trig_top

  # Check every lane instance before reading the flat parasitics
  # Look every lane instance up first, so that a renamed instance stops the run here with its name.
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    set instance [get_cells -quiet u_lane$lane]
    if {![llength $instance] || [get_property $instance ref_name] ne "trig_lane"} {
      error "the top netlist has no trig_lane instance u_lane$lane, so the flat parasitics of u_lane$lane match nothing"
    }
  }
  read_spef $::env(FLAT_SPEF)

  # Check that every driver has its whole net's parasitics
  # A driver whose output pin is left unconnected, or whose net has no load, has no wire to extract, so it is left
  # out; the clock tree's dummy loads are such drivers. Any other driver without parasitics, or with a net only
  # partly annotated, stops the run.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "cannot read the parasitic annotation report"
  }
  set listed [lmap line [split $annotation \n] {
    expr {[regexp {^ (\S+)$} $line -> pin] ? $pin : [continue]}
  }]
  if {[llength $listed] != $unannotated + $partial} {
    error "the parasitic annotation report lists [llength $listed] drivers, not $unannotated + $partial"
  }
  set unconnected 0
  set unloaded 0
  set missing {}
  foreach name [lrange $listed 0 [expr {$unannotated - 1}]] {
    # get_nets names an unconnected pin's net NULL
    set pin [get_pins -quiet $name]
    set nets [lsearch -all -inline -not -exact [get_nets -quiet -of_objects $pin] NULL]
    if {[llength $pin] && ![llength $nets]} {
      incr unconnected
      continue
    }

    # Count a driver whose net has no load, which has no wire and starts no path
    set loads {}
    if {[llength $nets]} {
      set loads [get_pins -quiet -of_objects [lindex $nets 0] -filter "direction == input"]
    }
    if {[llength $pin] && ![llength $loads]} {
      incr unloaded
    } else {
      lappend missing $name
    }
  }
  set missing [concat $missing [lrange $listed $unannotated end]]
  set wired [expr {$unannotated - $unconnected - $unloaded}]
  puts "flat: $corner $mode: $wired drivers without parasitics, $partial partly annotated,\
    $unconnected unconnected, $unloaded without a load"
  if {[llength $missing]} {
    puts "flat: stop, [llength $missing] drivers of a load lack parasitics, first [lrange $missing 0 4]"
    error "[llength $missing] drivers of a load lack parasitics"
  }

  # Constrain with propagated clocks, counting the port budgets from the top's own registers
  # The top's sign-off sees each lane and SRAM as a view without registers, so its at_mean_arrival names the register
  # nearest the mean of the top's own registers, and the hand-off SDC names that register. Flat, the same procedure
  # takes every lane's registers in as well, and on the fourth pass named a register 12.8 ps earlier at FF than
  # the top's sign-off did (flat-p4-eco), so the sample inputs' hold read that much worse than in the contract.
  # The session reads the top's constraints with that one call replaced by flat_top_arrival, which ranks the
  # registers as at_mean_arrival does but over the top's own registers, and reports both means.
  # In shift, scan_en is left free, as the flow leaves it: held at 1 it holds each clock gate's SE at 1, and such
  # a gate passes no rising edge in OpenSTA, so the shift session left the 9,182 registers behind the gates
  # untimed and out of the mean (flat-p4swap-topref: 31,325 of 40,507 registers). Free, it times shift and
  # functional hold paths together at the shift period, and sign-off's mean arrival in shift equals that in func
  # (so-top-p4swap2).
  set ::clock_tree_built 1
  if {$mode eq "shift"} {
    set ::flow_scan_free 1
  }
  set sdc [read [set channel [open flow/sdc/trig_top.sdc]]][close $channel]
  if {[regsub -all {\[at_mean_arrival clk\]} $sdc {[flat_top_arrival clk]} sdc] != 1} {
    error "flow/sdc/trig_top.sdc does not call at_mean_arrival clk exactly once"
  }
  eval $sdc

  # Report slack, and the worst paths through a lane pin
  set boundary [get_pins -quiet u_lane*/*]
  if {![llength $boundary]} {
    error "no lane pins to report paths across"
  }
  set sides [expr {$corner eq "ss" ? {max min} : {min}}]
  foreach side $sides {
    set check [dict get {max setup min hold} $side]
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    puts [format "flat: result %s %s %s %.1f %.1f" $corner $mode $check $worst $total]
    puts "flat: $corner $mode $check, worst endpoints of paths through a lane pin"
    sta::redirect_string_begin
    report_checks -path_delay $side -through $boundary -group_path_count 5 -format end
    foreach line [split [string trim [sta::redirect_string_end]] \n] {
      puts "flat: | $line"
    }
    report_checks -path_delay $side -through $boundary -fields {capacitance slew}
  }
  puts "flat: session complete"
  exit 0
}

# Find each level's database and parasitics
set stages [expr {$estimate ? {9_eco 8_final 7_route 5_cts 4_place} : {9_eco 8_final}}]
set corners [setting FLAT_CORNERS {ss ff}]
set modes [setting FLAT_MODES {func shift}]
set top_netlist [setting FLAT_TOP_NETLIST ""]
set given_spef [setting FLAT_SPEF ""]
if {$estimate} {
  say "ESTIMATED parasitics: wires from placement by set_wire_rc, not extracted; for trial runs only"
}
foreach level $levels {
  set build $build_root/$level
  set odb ""
  foreach stage $stages {
    if {[file exists $build/$stage.odb]} {
      set odb $build/$stage.odb
      break
    }
  }
  if {$odb eq ""} {
    fail "$build/8_final.odb (or 9_eco.odb) is missing, so $level is not finished (FLAT_ESTIMATE=1 times earlier stages)"
  }
  dict set databases $level $odb
  if {[string match 4_* [file tail $odb]]} {
    say "note: $odb has no clock tree, so its propagated clock times mean little"
  }
  file mkdir [check_dir $level]

  # Take the newest parasitics that are not older than the layout
  set extract 0
  foreach corner $corners {
    set spef ""
    if {$estimate} {
      set spef [check_dir $level]/flat_estimated.spef
    } else {
      foreach candidate [list $build_root/signoff/$level/parasitics/$corner.spef [file rootname $odb].spef \
          [check_dir $level]/$corner.spef] {
        if {[file exists $candidate] && [file mtime $candidate] >= [file mtime $odb]} {
          set spef $candidate
          break
        }
      }
      if {$spef eq ""} {
        set spef [check_dir $level]/$corner.spef
        set extract 1
      }
    }
    dict set parasitics $level $corner $spef
  }

  set ::env(FLAT_STEP) write
  set ::env(FLAT_LEVEL) $level
  set ::env(FLAT_ODB) $odb
  set ::env(FLAT_EXTRACT) $extract
  set log [check_dir $level]/flat_write.log
  set action [expr {$estimate ? "estimating" : ($extract ? "extracting" : "reading")}]
  say "writing the netlist of $odb, $action its parasitics"
  if {[catch {exec openroad -no_init -no_splash -exit $script >& $log}]} {
    fail "writing $level from $odb failed, see $log"
  }
}
if {[setting FLAT_WRITE_ONLY 0]} {
  say "netlists and parasitics written"
  exit 0
}
set lane_netlist [check_dir $lane_level]/flat_netlist.v
if {$top_netlist eq ""} {
  set top_netlist [check_dir $top_level]/flat_netlist.v
}

# Stitch one flat SPEF for each pair of parasitics
# A net through a lane pin has its driver's part in one level's SPEF and its loads' part in the other's, and
# OpenSTA keeps only one of them. The stitched file has each lane's nets under its instance and each such net as
# one, joined at the lane pin.
set work [check_dir $top_level]
set instances {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lappend instances --instance u_lane$lane
}
set stitched {}
foreach corner $corners {
  set pair [list [dict get $parasitics $lane_level $corner] [dict get $parasitics $top_level $corner]]
  if {$given_spef ne ""} {
    say "taking $given_spef as the flat parasitics for $corner, without stitching"
    dict set stitched $pair $given_spef
  }
  if {![dict exists $stitched $pair]} {
    set flat $work/flat_$corner.spef
    set log $work/flat_stitch_$corner.log
    say "stitching [lindex $pair 1] and $lane_count x [lindex $pair 0] into $flat"
    if {[catch {exec python3 scripts/stitch_spef.py --top [lindex $pair 1] --lane [lindex $pair 0] {*}$instances \
        --output $flat >& $log}]} {
      puts [join [lrange [split [string trim [read [set channel [open $log]]][close $channel]] \n] end-5 end] \n]
      fail "stitching the flat parasitics for $corner failed, see $log"
    }
    dict set stitched $pair $flat
  }
  dict set flat_parasitics $corner [dict get $stitched $pair]
}

# Run one session a corner and mode
set results {}
foreach corner $corners {
  foreach mode $modes {
    set ::env(FLAT_STEP) session
    set ::env(FLAT_CORNER) $corner
    set ::env(SIGNOFF_MODE) $mode
    set ::env(FLAT_LANE_NETLIST) $lane_netlist
    set ::env(FLAT_TOP_NETLIST) $top_netlist
    set ::env(FLAT_LANE_SPEF) [dict get $parasitics $lane_level $corner]
    set ::env(FLAT_TOP_SPEF) [dict get $parasitics $top_level $corner]
    set ::env(FLAT_SPEF) [dict get $flat_parasitics $corner]
    set log $work/flat_${corner}_$mode.log
    say "timing $corner in $mode: $top_netlist with $lane_count x $lane_netlist, parasitics $::env(FLAT_SPEF)\
      from $::env(FLAT_TOP_SPEF) and $::env(FLAT_LANE_SPEF)"
    set start [clock seconds]
    set failed [catch {exec sta -no_init -no_splash -exit $script >& $log}]
    set text [read [set channel [open $log]]][close $channel]
    set found [regexp -all -inline -line {^flat: result .*$} $text]
    if {$failed || ![llength $found] || ![regexp -line {^flat: session complete$} $text]} {
      puts [join [lrange [split [string trim $text] \n] end-15 end] \n]
      if {[regexp -line {^flat: stop, (.*)$} $text -> reason]} {
        fail "the $corner $mode session stopped: $reason; see $log"
      }
      fail "the $corner $mode session stopped, see $log"
    }
    foreach line $found {
      lappend results [lrange $line 2 end]
    }
    set summary {^flat: (?:\S+ \S+: \d+ drivers|\S+ \S+ \w+, worst endpoints|\S+ mean register arrival|\|).*$}
    foreach line [regexp -all -inline -line $summary $text] {
      puts $line
    }
    say "$corner $mode took [expr {[clock seconds] - $start}] s, log $log"
  }
}

# Tabulate and judge
puts [format "%-6s %-6s %-6s %10s %12s" corner mode check "WNS ps" "TNS ps"]
set negative 0
set worst {}
foreach result $results {
  lassign $result corner mode check wns tns
  puts [format "%-6s %-6s %-6s %10.1f %12.1f" $corner $mode $check $wns $tns]
  if {$wns < 0} {
    incr negative
  }
  if {![dict exists $worst $check] || $wns < [dict get $worst $check]} {
    dict set worst $check $wns
  }
}
set source [expr {$estimate ? "ESTIMATED parasitics" : "extracted parasitics"}]
set figures "[join [lmap level $levels { file tail [dict get $databases $level] }] { and }], $source"
dict for {check wns} $worst {
  append figures ", worst $check [format %.1f $wns] ps"
}
if {$negative} {
  fail "$negative of [llength $results] checks have negative slack; $figures"
}
puts "flat_timing: PASS, [llength $results] checks; $figures"
