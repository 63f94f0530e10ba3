# Rename the nets that share a name with an instance
# insert_buffer numbers a buffer and its new net from one counter, so the tree's delay stages meet nets of the same
# name: 842 on t24's tree (839 leaf and 3 register delay stages). The Verilog netlist cannot hold them, and a SPEF
# written and read back takes such a net's inner nodes for the instance's pins: the global route stage, which reads
# its own estimate back, lost them with STA-1652 past the warning limit, and with them part of each net's wire.
proc rename_shared_net_names {stage} {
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
  puts "$stage: renamed $renamed nets that shared an instance's name"
}
