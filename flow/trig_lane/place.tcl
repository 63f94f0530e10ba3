# trig_lane placement screens

set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]

# Leave room east of the history pair, above the NCO log
# The limit tester sits there, and a later change of about 2% more instances
# must fit without moving the rest, so placement fills it only thinly.
set pair {}
set log {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend pair [$inst getBBox] }
    fakeram_256x64 { set log [$inst getBBox] }
  }
}
set halo [expr {$macro_halo * $dbu}]
set x1 [expr {max([[lindex $pair 0] xMax], [[lindex $pair 1] xMax]) + $halo}]
set y1 [expr {[$log yMax] + $halo}]
set y2 [expr {max([[lindex $pair 0] yMax], [[lindex $pair 1] yMax])}]
set x2 [expr {$x1 + $screen_width * $dbu}]
set screen [odb::dbBlockage_create $block [expr {round($x1)}] [expr {round($y1)}] [expr {round($x2)}] [expr {round($y2)}]]
$screen setMaxDensity $screen_density
lappend density_screens $screen
puts [format "place: density screen %.1f %.1f %.1f %.1f at %d%%" {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {double($value) / $dbu} }] $screen_density]
