# Global-route parasitic estimates of a routed top, one layer at a time, for scripts/layer_rc_fit.py
#
# Run from the project's root with LEVEL, BUILD, THREADS and KIT_LIB_DIR set, and RC_OUT naming a folder:
#   openroad -no_splash -exit scripts/layer_rc_estimates.tcl
# It loads 6_grt.odb, whose guides the detailed route followed, and writes the estimate of every net at SS with the
# kit's layer RC (all.spef), and once for each routing layer with only that layer's RC and every other layer's and
# via's at a millionth (M2.spef ... M7.spef), and once with the vias alone (vias.spef).

source flow/scripts/load.tcl
load_stage 6_grt.odb {ss}
if {![grt::have_routes]} {
  error "layer_rc_estimates: 6_grt.odb holds no global routes"
}
set out $::env(RC_OUT)
file mkdir $out
set routing_levels [lmap layer [[ord::get_db_tech] getLayers] {
  expr {[$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7 ? [$layer getName] : [continue]}
}]
set vias {V1 V2 V3 V4 V5 V6 V7}

# The kit's values, read back from its script
set kit_rc [dict create]
set kit_via [dict create]
foreach line [split [exec cat $rc_script] \n] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
    dict set kit_rc $layer [list $r $c]
  } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via r]} {
    dict set kit_via $via $r
  }
}
foreach layer $routing_levels {
  if {![dict exists $kit_rc $layer]} { error "layer_rc_estimates: no kit RC for $layer in $rc_script" }
}

proc set_rc {layer_scale via_scale} {
  global kit_rc kit_via routing_levels vias
  foreach layer $routing_levels {
    lassign [dict get $kit_rc $layer] r c
    set k [dict get $layer_scale $layer]
    set_layer_rc -layer $layer -resistance [expr {$r * $k}] -capacitance [expr {$c * $k}]
  }
  foreach via $vias {
    set_layer_rc -via $via -resistance [expr {[dict get $kit_via $via] * $via_scale}]
  }
}

proc estimate {name} {
  global out
  estimate_parasitics -global_routing -spef_file $out/$name.spef
  # With more than one corner loaded the writer adds the corner's name
  if {[file exists $out/${name}_ss.spef]} {
    file rename -force $out/${name}_ss.spef $out/$name.spef
  }
  if {![file exists $out/$name.spef]} {
    error "layer_rc_estimates: no $out/$name.spef written"
  }
  puts "layer_rc_estimates: wrote $out/$name.spef"
}

set ones [dict create]
foreach layer $routing_levels { dict set ones $layer 1.0 }
set_rc $ones 1.0
estimate all
foreach target $routing_levels {
  set scale [dict create]
  foreach layer $routing_levels { dict set scale $layer [expr {$layer eq $target ? 1.0 : 1e-6}] }
  set_rc $scale 1e-6
  estimate $target
}
set tiny [dict create]
foreach layer $routing_levels { dict set tiny $layer 1e-6 }
set_rc $tiny 1.0
estimate vias
