# Timing and physical views

source flow/scripts/load.tcl
set corner [string tolower $::env(CORNER)]
set source $::env(SOURCE)
load_stage $source.odb $corner

source flow/scripts/view_constraints.tcl
set tree_built [expr {[string index $source 0] >= 5}]
switch [string index $source 0] {
  8 - 9 { read_spef $build/$source.spef }
  6 - 7 { estimate_parasitics -global_routing }
  default { estimate_parasitics -placement }
}
read_view_constraints $tree_built
check_constraints

file mkdir $build/views
write_view ${design}_$corner $design $build/views/${design}_$corner.lib
if {$corner eq "tt"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
