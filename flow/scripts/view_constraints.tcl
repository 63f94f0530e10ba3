# Constraints for a block's timing view
# write_timing_model counts each input's driving cell into the arcs from that input, and the input's set_load into its
# pin capacitance, while at the top the top's own driver and wire stand in front of the pin as well. On the rebuilt
# lane's final database at FF, the hold arcs of smp_data[73], cfg_wdata[3] and rdo_pull were 9.2, 9.1 and 11.5 ps
# short, their pin capacitance 5 fF high, and rdo_data[5]'s clock-to-output 7.0 ps long (run view-drive-1), all on
# the side that hides hold misses at the top. The view's session reads the level's constraints with set_driving_cell
# and set_load left out, the clock undriven (timing_view) and scan_en free, so that the scan arcs stay.
proc read_view_constraints {{tree_built 1}} {
  set ::timing_view 1
  set ::flow_scan_free 1
  rename ::set_driving_cell ::view_set_driving_cell
  rename ::set_load ::view_set_load
  proc ::set_driving_cell {args} {}
  proc ::set_load {args} {}
  try {
    read_constraints $tree_built
  } finally {
    rename ::set_driving_cell {}
    rename ::set_load {}
    rename ::view_set_driving_cell ::set_driving_cell
    rename ::view_set_load ::set_load
  }
}
