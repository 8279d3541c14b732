# Trial (runs/trunk_share): detailed route of the clock trunk nets alone on a global-route database,
# every other net without guides so that the router leaves it alone. TRUNK_NDR=0 drops the trunk's
# double-spacing rule; WINDOW_UM > 0 blocks M2 to M4 except within that distance of a trunk pin.
# make openroad-script SCRIPT=<this file> STAGE_INPUT=<run>/5_1_grt.odb TRIAL_OUTPUT=<file>.odb \
#   TRUNK_NDR=0 TRUNK_ITER=3 WINDOW_UM=0.15 THREADS=3
# then: python3 scripts/check_trunk.py <file>.odb --list <list>
source flow/load.tcl
set block [ord::get_db_block]
write_guides $::env(TRIAL_OUTPUT).guide
set trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    if {!$::env(TRUNK_NDR)} {
      $net setNonDefaultRule NULL
    }
    lappend trunk_nets $net
  } elseif {![$net isSpecial]} {
    $net clearGuides
  }
}
# the blockages of the flow's trunk pass (flow/trunk_route.tcl)
set obstructions {}
if {$::env(WINDOW_UM) > 0} {
  source flow/trunk_route.tcl
  set ::env(TRUNK_PIN_WINDOW_UM) $::env(WINDOW_UM)
  set ::env(TRUNK_BLOCKED_LAYERS) "M2 M3 M4"
  set obstructions [lindex [trunk_blockages $trunk_nets] 1]
}
puts "trunk nets [llength $trunk_nets], blockages [llength $obstructions]"
detailed_route -droute_end_iter $::env(TRUNK_ITER) -no_pin_access -verbose 1
foreach o $obstructions {
  odb::dbObstruction_destroy $o
}
write_db $::env(TRIAL_OUTPUT)
