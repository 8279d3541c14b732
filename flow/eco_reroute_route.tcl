# Route of the nets of the last ECO stage's changed cells (flow/eco_reroute.tcl),
# in a session of its own on the database written there, which keeps every
# other wire, then their timing on the extracted wires
source flow/load.tcl
source flow/extract.tcl
source flow/repair.tcl
set eco_name $::env(ECO_NAME)
set summary_file $::env(REPORTS_DIR)/${eco_name}_reroute.txt

detailed_route \
  -output_drc $::env(REPORTS_DIR)/${eco_name}_reroute_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/${eco_name}_reroute_antennas.txt
if {![design_is_routed]} {
  error "unrouted nets remain after the ECO route"
}
write_db $::env(RESULTS_DIR)/${eco_name}.odb

# timing on the new wires
l1d_extract
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set ::l1d_port_latency [l1d_port_latency_at slow]
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
timing_summary "after the route of the changed cells' nets, extracted" $summary_file
