# Trial (runs/trunk_share): route the clock trunk nets of a routed database again, all other wires kept,
# with their double-spacing rule (TRUNK_NDR=1) or without it (TRUNK_NDR=0):
# make openroad-script SCRIPT=<this file> STAGE_INPUT=<run>/5_2_route.odb TRIAL_OUTPUT=<file>.odb TRUNK_NDR=0 THREADS=4
source flow/load.tcl
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_TRUNK_LAYER)-$::env(MAX_ROUTING_LAYER)
set rerouted 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
  if {!$::env(TRUNK_NDR)} {
    $net setNonDefaultRule NULL
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "trunk nets routed again: $rerouted"
detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
if {![design_is_routed]} {
  puts "unrouted nets remain"
}
write_db $::env(TRIAL_OUTPUT)
