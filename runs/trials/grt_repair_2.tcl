# Trial, second session (runs/route_detours): from grt_base.odb of grt_repair_1.tcl,
# make openroad-script SCRIPT=<this file> STAGE_INPUT=/tmp/l1d/grt2/grt_base.odb RESULTS_DIR=/tmp/l1d/grt3 THREADS=6.
# The labels 'incremental route' below are left from the first version: the
# route after the repairs is a full global route.
# Global routing, with the clock trunk on the upper layers
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Trunk nets are the clock nets that drive another buffer or inverter of
# the tree. They get double spacing at the minimum width, and the clock
# layer range, which the global router gives only to clock nets that are
# not leaves. ASAP7's M4 to M7 take no width that is an even multiple of
# the minimum and no bend in a wide wire: a rule of twice the width left
# 1,234 router markers after seven iterations and 596 deck markers
# (runs/route_first, runs/signoff_first).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_TRUNK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
proc stamp {what} { puts "GRT3 [clock format [clock seconds] -format %H:%M:%S] $what" }
proc summary {label} {
  stamp "$label: setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps,\
    hold worst [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
    slew misses [sta::max_slew_violation_count], cap misses [sta::max_capacitance_violation_count]"
}
estimate_parasitics -placement
read_spef -corner slow /tmp/l1d/grt2/grt_est_slow.spef
read_spef -corner fast /tmp/l1d/grt2/grt_est_fast.spef
summary "placement estimates overridden by the global-route SPEF"
set_case_analysis 0 [get_ports {scan_en scan_mode}]
summary "global route, functional"
report_check_types -max_slew -violators -digits 1 > $reports/grt_slew_before.txt
set_propagated_clock [all_clocks]
set ::l1d_port_latency [dict create clk [mean_clock_arrival clk slow] pclk [mean_clock_arrival pclk slow]]
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
repair_design -slew_margin 20 -cap_margin 10
summary "after repair_design"
repair_timing -setup -setup_margin 0 -skip_buffer_removal -repair_tns 100 -max_iterations 150
summary "after setup"
unset ::l1d_port_latency
set ::l1d_scan_free 1
read_sdc $::env(SDC_FUNC)
repair_timing -hold -hold_margin 15 -skip_buffer_removal
summary "after hold, scan free"
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 0 -skip_buffer_removal -repair_tns 100 -max_iterations 150
summary "after setup 2, functional"
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[dict get $before $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
stamp "legal"
global_connect
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/grt_second.rpt
stamp "second global route done"
estimate_parasitics -global_routing
summary "after incremental route, functional"
report_check_types -max_slew -violators -digits 1 > $reports/grt_slew_after.txt
unset_case_analysis [get_ports {scan_en scan_mode}]
summary "after incremental route, scan free"
write_db $::env(RESULTS_DIR)/5_1_grt.odb
