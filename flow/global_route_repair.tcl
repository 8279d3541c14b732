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

# The clock tree stage balances each register clock gate on placement
# estimates, which do not see the trunk's way round macros: the AXI gate's
# tree crosses the line buffer macros, and its trunk nets ran up to 2.7 times
# their spans (runs/signoff_ready_path). On the first global routes of
# that run its registers still came 34.5 ps after the register tree at
# SS, and 47.0 ps in the routed database. A clock gate of registers whose
# registers come more than GRT_GATE_BALANCE_PS after the register tree's
# on average at SS on these routes moves its clock pin one tree cell up,
# as in flow/cts.tcl, before any repair; the second global route below
# routes the changed nets.
proc mean_slow_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set time [clock_report_arrival $iterm slow]
    if {$time eq ""} {
      error "no clk arrival at SS at [[$iterm getInst] getName]"
    }
    set sum [expr {$sum + $time}]
  }
  return [expr {$sum / [llength $iterms]}]
}
proc gate_registers {} {
  set found [dict create "" {}]
  foreach entry [clock_report_sinks [[ord::get_db_block] findNet clk] ""] {
    lassign $entry iterm gate
    if {![[[$iterm getInst] getMaster] isBlock]} {
      dict lappend found $gate $iterm
    }
  }
  return $found
}
sta::worst_slack_cmd max
set registers [gate_registers]
set register_mean [mean_slow_arrival [dict get $registers ""]]
dict for {gate iterms} $registers {
  if {$gate eq ""} continue
  set gap [expr {[mean_slow_arrival $iterms] - $register_mean}]
  puts [format "%s: %d registers %.1f ps after the register tree (SS, first global routes)" $gate [llength $iterms] $gap]
  if {$gap <= $::env(GRT_GATE_BALANCE_PS)} continue
  set clock_pin [[$block findInst $gate] findITerm CLK]
  set net [$clock_pin getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
    error "$gate: its clock net [$net getName] has no tree buffer above it to move past"
  }
  set driver [$driver getInst]
  set upper [[$driver findITerm A] getNet]
  $clock_pin connect $upper
  set left 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      incr left
    }
  }
  if {!$left} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  sta::worst_slack_cmd max
  puts [format "%s: clock pin moved up to %s, registers now %.1f ps after the register tree" $gate \
    [$upper getName] [expr {[mean_slow_arrival $iterms] - [mean_slow_arrival [dict get $registers ""]]}]]
}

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
