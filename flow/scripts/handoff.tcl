# Hand-off views

source flow/scripts/load.tcl
set handoff $::env(HANDOFF)
set source $::env(SOURCE)
set step $::env(STEP)

# Stop unless make names the level's own design and constraints
# Make names the folder's files and stamps the constraints from its own variables, while this script reads the
# level's config.tcl, which an ECO level takes from its closed level.
if {$::env(DESIGN) ne $design || [file normalize $::env(SDC)] ne [file normalize $sdc]} {
  error "handoff: make names $::env(DESIGN) with $::env(SDC), but flow/$level/config.tcl names $design with $sdc"
}

proc say {text} {
  puts "handoff: $::level $text"
  flush stdout
}

# Write the netlists, without and with supply pins
# Leave the fillers out of both, as they hold no devices and number about 620,000 at the top.
if {$step eq "netlist"} {
  read_db $build/$source.odb
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $handoff/$design.v
  say "netlist $design.v written"
  write_verilog -include_pwr_gnd -remove_cells {FILLER*} $handoff/${design}_power.v
  say "netlist ${design}_power.v written"
  exit 0
}

# Write the timing model of one corner, and the abstract in the typical session
# Load one corner only, since with several loaded the fast model takes the slow clock-to-output. Leave clk
# undriven, every input without its driving cell and load, and scan_en free, and take setup at the inputs' slew
# limit (view_constraints.tcl).
if {$step eq "liberty"} {
  source flow/scripts/view_constraints.tcl
  set corner $::env(CORNER)
  load_stage $source.odb [list $corner]
  read_spef $build/$source.spef
  read_view_constraints
  check_constraints
  write_view ${design}_$corner $design $handoff/${design}_$corner.lib
  say "timing model ${design}_$corner.lib written"
  if {$corner eq "tt"} {
    write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
    say "abstract $design.lef written"
  }
  exit 0
}

# Write the constraints of one mode at one corner with the reference pin resolved
# Load that corner alone with the extracted wires, as sign-off does, so that at_mean_arrival names the register that
# sign-off names there. Written from SS, TT and FF loaded together, one SDC a mode named the register nearest the mean
# at all three, and read alone it gave the fourth pass's top 1.0 ps less hold at FF than sign-off (run hcmp-p4).
if {$step eq "constraints"} {
  set mode $::env(MODE)
  set corner $::env(CORNER)
  read_corners [list $corner]
  read_db $build/$source.odb
  read_spef $build/$source.spef
  set ::env(SIGNOFF_MODE) $mode
  read_constraints 1
  write_sdc -no_timestamp $handoff/${design}_${mode}_$corner.sdc
  say "constraints ${design}_${mode}_$corner.sdc written"

  # Report the mean register arrival and the register named for it
  set report [open $handoff/${design}_${mode}_${corner}_clock.rpt w]
  puts $report "$design clock in mode $mode at $corner, $source with extracted parasitics"
  set reference [lindex [at_mean_arrival clk] end]
  puts $report "reference pin [get_full_name $reference]"
  puts $report [format "%s mean register arrival %.1f ps" $corner [mean_clock_arrival clk $corner]]
  close $report
  say "clock report ${design}_${mode}_${corner}_clock.rpt written"
  exit 0
}

error "handoff: unknown step $step"
