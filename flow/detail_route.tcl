# Detailed routing on the signal layers, round the clock trunk routed by
# flow/trunk_route.tcl
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# The grid owns M8 and M9, so signals stop at M7 (set_routing_layers in
# load.tcl; this version of detailed_route refuses its own layer options).
detailed_route \
  -output_drc $reports/5_route_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1

check_antennas -report_file $reports/5_route_antennas.txt
if {![design_is_routed]} {
  error "unrouted nets remain"
}
write_db $::env(RESULTS_DIR)/5_2_route.odb
