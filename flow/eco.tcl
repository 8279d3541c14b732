# Timing ECO on the routed database: threshold-voltage swaps only
#
# An LVT cell and its SLVT twin share outline and pins, so a swap needs no
# new routing. Slew and hold repair insert buffers, and the routed block
# then goes back through the router: on the first routed database the
# incremental global route alone had not finished after 75 minutes, and a
# full global route sent every net back to detailed routing. Those repairs
# stay open until a faster route of the changed nets exists.
source flow/load.tcl
source flow/extract.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports
l1d_extract

# Port budgets at the reference register's late and early arrival as fixed
# numbers, as in the clock-tree stage (a repair step is about four times
# faster than against the reference pin).
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set ::l1d_port_latency [l1d_port_latency_at slow]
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

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# A swap notifies the global router, which must be set up: without it the
# first swap crashed in grt::GlobalRouter::addDirtyNet. Nothing is routed
# again, so the incremental route is never ended.
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin $::env(SETUP_MARGIN_PS) \
  -repair_tns $::env(ECO_REPAIR_TNS_PCT) -max_iterations $::env(ECO_SETUP_ITERATIONS)
timing_summary "after threshold-voltage swaps"

# Every change must be a swap between twins of one outline. The swaps are
# written out and applied to the routed database by flow/eco_apply.py. The
# swap move also sizes a cell up where no faster twin exists (a BUFx3 in
# SLVT became a BUFx4f); such a change is taken back, since it would need
# routing.
set swaps [open $::env(RESULTS_DIR)/5_3_eco_swaps.txt w]
set swapped 0
set reverted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "ECO added $name, which would need routing"
  }
  set old [dict get $before $name]
  set new [[$inst getMaster] getName]
  if {$old eq $new} continue
  regsub {_ASAP7_75t_(L|SL)$} $old {} old_base
  regsub {_ASAP7_75t_(L|SL)$} $new {} new_base
  if {$old_base ne $new_base} {
    $inst swapMaster [[ord::get_db] findMaster $old]
    puts "ECO: $name resized from $old to $new, taken back"
    incr reverted
    continue
  }
  puts $swaps "$name $old $new"
  incr swapped
}
close $swaps
if {[llength [$block getInsts]] != [dict size $before]} {
  error "ECO removed cells"
}
puts "ECO: $swapped cells swapped to another threshold voltage, $reverted resizes taken back"
if {$reverted} {
  timing_summary "after taking back $reverted resizes"
}
set file [open $reports/5_3_eco_timing.txt a]
puts $file "cells swapped to another threshold voltage: $swapped, resizes taken back: $reverted"
close $file
