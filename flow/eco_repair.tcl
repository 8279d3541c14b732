# Timing ECO on the routed database with sizing and buffering, after the
# threshold-voltage swaps: slew, setup and hold repair on the extracted
# wires; flow/eco_repair_route.tcl then routes every net again from the
# updated guides
source flow/load.tcl
source flow/extract.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports
set summary_file $reports/5_4_eco_repair.txt
file delete $summary_file
source flow/repair.tcl

# Nets that the repairs leave alone keep their extracted parasitics; new and
# changed nets get placement estimates. Without the estimates the timer gave
# the nets of new buffers no wire at all, and in the run at f0e4934
# (runs/signoff_release) the ECO route left 48 slew misses where the repair
# had left 14, 33 of them on the nets of buffers that the ECO had added.
estimate_parasitics -placement
l1d_extract
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set ::l1d_port_latency [l1d_port_latency_at slow]
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
timing_summary "routed, extracted" $summary_file

set before [cell_masters]
set pins_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

# The router watches the changes from here on, so that the end of the
# incremental route knows which nets to route again.
global_route -start_incremental

repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -cap_margin 10
timing_summary "after slew repair" $summary_file
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_buffer_removal \
  -repair_tns $::env(ECO_REPAIR_TNS_PCT) -max_iterations $::env(ECO_SETUP_ITERATIONS)
timing_summary "after setup repair" $summary_file
unset ::l1d_port_latency
set ::l1d_scan_free 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -skip_buffer_removal
timing_summary "after hold repair, scan free" $summary_file

legalize_changed $before

# nets whose pins changed, or that touch a cell that was added or resized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne $pins} {
    dict set changed [$net getName] 1
  }
}
set cells_added [expr {[llength [$block getInsts]] - [dict size $before]}]
set file [open $summary_file a]
puts $file "cells added: $cells_added, nets to route again: [dict size $changed]"
close $file
if {[dict size $changed] > $::env(ECO_MAX_NETS)} {
  error "ECO: [dict size $changed] nets to route again, more than ECO_MAX_NETS ($::env(ECO_MAX_NETS))"
}
global_route -end_incremental

# The router takes every net from its guides again, so all signal wires
# come off. With the wires of the changed nets alone removed, it routed
# every net once more over the old wires and stood at 3.47 million
# violations after its first pass (9 minutes), where a full route starts
# near 30,000.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# The route runs in sessions of their own, the trunk first
# (flow/trunk_route.tcl, flow/eco_repair_route.tcl): after the extractor
# had run in a session, the router took existing wires for violations
# (flow/eco_reroute.tcl), and the trunk pass leaves wires for the route
# after it.
write_db $::env(RESULTS_DIR)/5_4_eco_unrouted.odb
