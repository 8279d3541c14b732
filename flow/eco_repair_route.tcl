# Route of the sizing and buffering ECO (flow/eco_repair.tcl), every net
# from its guides round the clock trunk routed by flow/trunk_route.tcl
source flow/load.tcl
source flow/extract.tcl
source flow/repair.tcl
set reports $::env(REPORTS_DIR)
set summary_file $reports/5_4_eco_repair.txt

detailed_route \
  -output_drc $reports/5_4_eco_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1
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
