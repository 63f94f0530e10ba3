# trig_top final repair

source flow/trig_top/lane_hold.tcl

# Rename nets that share a name with an instance
# insert_buffer numbers a buffer and its new net from one counter, so the tree's delay stages can meet a net of the
# same name, which the Verilog netlist cannot hold.
set instance_names [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "finish: renamed $renamed nets that shared an instance's name"
