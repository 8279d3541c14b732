# Repair on the first global routes, then global routing again
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports

source flow/repair.tcl

# Nets that the repairs leave alone keep the first routes' parasitics; new
# and changed nets get placement estimates.
estimate_parasitics -placement
read_spef -corner slow $::env(RESULTS_DIR)/5_0_grt_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_0_grt_fast.spef
set_propagated_clock [all_clocks]
timing_summary "first global routes"

# clock trees on the routes
source flow/clock_report.tcl
report_tree_arrivals $reports/5_1_clock_trees.txt

# port budgets from the reference register's arrival at SS, as after the tree
set ::l1d_port_latency [l1d_port_latency_at slow]
puts "port budgets from the reference register's late and early arrival at SS: $::l1d_port_latency ps"
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set before [cell_masters]
repair_design -slew_margin $::env(GRT_SLEW_MARGIN_PCT) -cap_margin 10
timing_summary "after repair_design"
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN_PS) -skip_buffer_removal \
  -repair_tns $::env(GRT_REPAIR_TNS_PCT) -max_iterations $::env(GRT_SETUP_ITERATIONS)
timing_summary "after setup repair"

# Hold with scan_en and scan_mode free, so that the shift paths into SI
# are repaired too, then setup again in the functional mode.
unset ::l1d_port_latency
set ::l1d_scan_free 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN_PS) -skip_buffer_removal
timing_summary "after hold repair, scan free"
unset ::l1d_scan_free
set ::l1d_port_latency [l1d_port_latency_at slow]
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN_PS) -skip_buffer_removal \
  -repair_tns $::env(GRT_REPAIR_TNS_PCT) -max_iterations $::env(GRT_SETUP_ITERATIONS)
timing_summary "after second setup repair"

legalize_changed $before 1
puts "cells added: [expr {[llength [$block getInsts]] - [dict size $before]}]"

# Second global route of the whole block. The incremental router stalled
# in its maze stage on a few thousand changed nets.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_TRUNK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose

unset ::l1d_port_latency
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_tns -digits 1 > $reports/5_global_route_timing.txt
report_wns -digits 1 >> $reports/5_global_route_timing.txt
report_worst_slack -max -digits 1 >> $reports/5_global_route_timing.txt
report_worst_slack -min -digits 1 >> $reports/5_global_route_timing.txt
report_clock_skew -digits 1 >> $reports/5_global_route_timing.txt
report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports/5_global_route_electrical.txt
puts [exec cat $reports/5_global_route_timing.txt]
timing_summary "second global routes, functional"
report_tree_arrivals $reports/5_2_clock_trees.txt
write_db $::env(RESULTS_DIR)/5_1_grt.odb
