# Trial (runs/trunk_share): detailed route of the clock trunk nets alone on a global-route database,
# every other net without guides so that the router leaves it alone. TRUNK_NDR=0 drops the trunk's
# double-spacing rule, and M2 to M4 are blocked except within WINDOW_UM of a trunk pin.
# make openroad-script SCRIPT=<this file> STAGE_INPUT=<run>/5_1_grt.odb TRIAL_OUTPUT=<file>.odb \
#   TRUNK_NDR=0 TRUNK_ITER=3 WINDOW_UM=0.15 DRT_EXTRA=-no_pin_access THREADS=3
# then: python3 scripts/check_trunk.py <file>.odb --list <list>
# The trial without blockages ran the same steps without the obstructions.
source flow/load.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
write_guides $::env(TRIAL_OUTPUT).guide
set hidden {}
set trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    if {!$::env(TRUNK_NDR)} { $net setNonDefaultRule NULL }
    lappend trunk_nets $net
    continue
  }
  if {[$net isSpecial]} continue
  $net clearGuides
  lappend hidden $net
}
# windows round the trunk pins
set margin [ord::microns_to_dbu $::env(WINDOW_UM)]
set windows {}
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
set core [$block getDieArea]
set cx0 [$core xMin]; set cy0 [$core yMin]; set cx1 [$core xMax]; set cy1 [$core yMax]
set ys [list $cy0 $cy1]
foreach w $windows { lappend ys [lindex $w 1] [lindex $w 3] }
set ys [lsort -integer -unique $ys]
set rects {}
for {set i 0} {$i < [llength $ys] - 1} {incr i} {
  set y0 [lindex $ys $i]; set y1 [lindex $ys [expr {$i + 1}]]
  if {$y0 < $cy0 || $y1 > $cy1} continue
  set spans {}
  foreach w $windows {
    lassign $w wx0 wy0 wx1 wy1
    if {$wy0 <= $y0 && $wy1 >= $y1} { lappend spans [list $wx0 $wx1] }
  }
  set spans [lsort -integer -index 0 $spans]
  set x $cx0
  foreach s $spans {
    lassign $s sx0 sx1
    if {$sx0 > $x} { lappend rects [list $x $y0 $sx0 $y1] }
    if {$sx1 > $x} { set x $sx1 }
  }
  if {$x < $cx1} { lappend rects [list $x $y0 $cx1 $y1] }
}
set obstructions {}
foreach layer_name {M2 M3 M4} {
  set layer [$tech findLayer $layer_name]
  foreach r $rects {
    lappend obstructions [odb::dbObstruction_create $block $layer {*}$r]
  }
}
puts "trunk nets [llength $trunk_nets], hidden [llength $hidden], windows [llength $windows], blockages [llength $obstructions]"
detailed_route -droute_end_iter $::env(TRUNK_ITER) -verbose 1 {*}$::env(DRT_EXTRA)
foreach o $obstructions { odb::dbObstruction_destroy $o }
write_db $::env(TRIAL_OUTPUT)
