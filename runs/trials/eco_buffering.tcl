# Trial (runs/route_detours): buffering ECO on the full rebuild's routed database (5_3_eco.odb),
# make openroad-script SCRIPT=<this file> STAGE_INPUT=<rebuild>/5_3_eco.odb RESULTS_DIR=/tmp/l1d/eco6 THREADS=4.
# Stopped by hand in global_route -end_incremental (see the record).
# trial: buffering ECO on the routed database (recipe: incremental global route around the edits)
source flow/load.tcl
source flow/extract.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
proc stamp {what} { puts "ECO6 [clock format [clock seconds] -format %H:%M:%S] $what" }
stamp start
estimate_parasitics -placement
l1d_extract
stamp extracted
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set ::l1d_port_latency [dict create clk [mean_clock_arrival clk slow] pclk [mean_clock_arrival pclk slow]]
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
proc summary {label} {
  stamp "$label: setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps,\
    hold worst [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
    slew misses [sta::max_slew_violation_count], cap misses [sta::max_capacitance_violation_count]"
}
summary "routed, extracted"
report_check_types -max_slew -violators -digits 1 > $reports/slew_before.txt

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_TRUNK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental
grt::set_allow_congestion 1
grt::set_verbose 1
stamp "incremental started"
repair_design -slew_margin 10
summary "after repair_design 1"
repair_design -slew_margin 10
summary "after repair_design"
report_check_types -max_slew -violators -digits 1 > $reports/slew_after.txt
repair_timing -setup -setup_margin 0 -skip_buffer_removal -repair_tns 100 -max_iterations 150
summary "after setup"
unset ::l1d_port_latency
set ::clock_tree_built 1
set ::l1d_scan_free 1
read_sdc $::env(SDC_FUNC)
repair_timing -hold -hold_margin 10 -skip_buffer_removal
summary "after hold, scan free"
set_case_analysis 0 [get_ports {scan_en scan_mode}]
summary "after hold, functional"
report_checks -path_delay max -digits 1 -group_path_count 5 -format end
repair_timing -setup -setup_margin 0 -skip_buffer_removal -repair_tns 100 -max_iterations 150
summary "after setup 2, functional"
set_case_analysis 1 [get_ports {scan_en scan_mode}]
summary "shift (scan held 1)"
unset_case_analysis [get_ports {scan_en scan_mode}]
summary "scan free"

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set legal [expr {![catch {detailed_placement} message]}]
foreach inst $locked { $inst setPlacementStatus PLACED }
stamp "legal $legal"
if {!$legal} { puts "ECO6: $message"; exit 1 }
check_placement -verbose
set changed_nets {}
set changed_insts 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed_insts
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed_nets [$net getName] $net }
  }
}
set unwired 0
foreach net [$block getNets] { if {![$net isSpecial] && [$net getWire] eq "NULL"} {incr unwired} }
stamp "$changed_insts insts changed, [dict size $changed_nets] nets; nets without wire before destroy: $unwired"
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
stamp "incremental global route done"
write_db $::env(RESULTS_DIR)/eco_grt.odb
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 20 -verbose 1
stamp "detailed route done"
write_db $::env(RESULTS_DIR)/eco_route.odb
l1d_extract
summary "after ECO route, extracted (scan free hold)"
set_case_analysis 0 [get_ports {scan_en scan_mode}]
summary "after ECO route, extracted, functional"
report_check_types -max_slew -violators -digits 1 > $reports/slew_routed.txt
