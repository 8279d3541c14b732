# Route of the sizing and buffering ECO (flow/eco_repair.tcl), every net
# from its guides, the clock trunk first as in flow/detail_route.tcl
#
# The database is read fresh: after the extractor had run in the same
# session, the router took existing wires for violations
# (flow/eco_reroute.tcl), and the trunk pass leaves wires for the second.
source flow/load.tcl
source flow/extract.tcl
source flow/repair.tcl
set reports $::env(REPORTS_DIR)
set summary_file $reports/5_4_eco_repair.txt

source flow/trunk_route.tcl
route_trunk_first 5_4_eco
detailed_route \
  -output_drc $reports/5_4_eco_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1
restore_guides 5_4_eco
check_antennas -report_file $reports/5_4_eco_antennas.txt
if {![design_is_routed]} {
  error "unrouted nets remain after the ECO"
}
write_db $::env(RESULTS_DIR)/5_4_eco_repair.odb

estimate_parasitics -placement
l1d_extract
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
timing_summary "after the ECO route, extracted" $summary_file
