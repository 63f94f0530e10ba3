# Hand-off netlist and constraints

# Load the level's final database
source flow/scripts/load.tcl
read_corners {ss}
read_db $::build/$::env(SOURCE).odb

# Write the netlist
write_verilog $::env(HANDOFF)/$level.v

# Write the constraints of each mode as the tools read them
foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_constraints 1
  write_sdc $::env(HANDOFF)/${level}_$mode.sdc
  puts "handoff: $level $mode constraints written"
}
