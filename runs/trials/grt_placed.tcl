# Trial (runs/route_detours): global routes of a placed database, clock nets left out,
# make openroad-script SCRIPT=<this file> STAGE_INPUT=<build>/3_place.odb RESULTS_DIR=<dir> THREADS=4.
source flow/load.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_TRUNK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set n 0
foreach net [[ord::get_db_block] getNets] { if {[$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 500} { $net setSpecial; incr n } }
puts "clock or large nets left out: $n"
pin_access
global_route -congestion_iterations 50
write_db $::env(RESULTS_DIR)/grt_only.odb
