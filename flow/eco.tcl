# Timing and electrical ECO on the routed database
source flow/load.tcl
source flow/extract.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports
l1d_extract

# Setup is repaired with the port budgets at the mean arrival as a fixed
# number, as in the clock-tree stage (a repair step is about four times
# faster than against the reference pins).
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set ::l1d_port_latency [dict create clk [mean_clock_arrival clk slow] pclk [mean_clock_arrival pclk slow]]
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

proc timing_summary {label} {
  set file [open $::env(REPORTS_DIR)/5_3_eco_timing.txt a]
  puts $file "$label: setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps,\
    hold worst [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
    slew misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count]"
  close $file
}
file delete $reports/5_3_eco_timing.txt
timing_summary "routed, extracted"

# what each instance was before the repairs
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# slew, capacitance and fanout on the routed loads
repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT)
timing_summary "after electrical repair"

# Setup first, in the functional mode with scan held.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_buffer_removal \
  -repair_tns $::env(ECO_REPAIR_TNS_PCT) -max_iterations $::env(ECO_SETUP_ITERATIONS)
timing_summary "after setup repair"

# Hold against the reference pins, which are right at both corners, with
# scan_en and scan_mode free as in the clock-tree stage, so that the shift
# paths keep their hold too. These two bounds are the constraints' own for
# a scan-free session (l1d_scan_free).
unset ::l1d_port_latency
set ::clock_tree_built 1
set ::l1d_scan_free 1
read_sdc $::env(SDC_FUNC)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -skip_buffer_removal
timing_summary "after hold repair, scan free (setup then includes the shift paths at the functional period)"
set_case_analysis 0 [get_ports {scan_en scan_mode}]
timing_summary "after hold repair, functional mode"

# Only new and resized cells may move. Legalising everything moved 43,241
# cells by a little and sent 70,077 nets back to the router.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set legal [expr {![catch {detailed_placement} message]}]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {!$legal} {
  puts "ECO: legalising around locked cells failed ($message), legalising all cells"
  detailed_placement
}
check_placement -verbose

# Nets of every new, resized or moved instance lose their wires and are
# routed again.
set changed_nets {}
set changed_insts 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed_insts
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $changed_insts instances new, resized or moved; [dict size $changed_nets] nets routed again"
global_route -end_incremental

detailed_route \
  -output_drc $reports/5_3_eco_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1
if {![design_is_routed]} {
  error "unrouted nets remain after the ECO"
}

l1d_extract
timing_summary "after the ECO's routing, extracted, functional mode"
write_db $::env(RESULTS_DIR)/5_3_eco.odb
