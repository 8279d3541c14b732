# Trial (runs/trunk_share): after trunk_alone.tcl, the detailed route of every net in a fresh session
# from the saved global routes, the trunk nets with their guides, so that the router keeps their wires
# but may move them for a marker (the flow's order from flow/trunk_route.tcl)
# make openroad-script SCRIPT=<this file> STAGE_INPUT=<trunk>.odb TRIAL_GUIDES=<trunk>.odb.guide \
#   TRIAL_OUTPUT=<file>.odb ROUTE_ITERATIONS=20 THREADS=8
source flow/load.tcl
set block [ord::get_db_block]
foreach net [$block getNets] { $net clearGuides }
read_guides $::env(TRIAL_GUIDES)
detailed_route -output_drc $::env(TRIAL_OUTPUT).drc -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
if {![design_is_routed]} { puts "unrouted nets remain" }
write_db $::env(TRIAL_OUTPUT)
