# Global routing, with the clock trunk on the upper layers, first pass
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Trunk nets are the clock nets that drive another buffer or inverter of
# the tree. The global router gives the clock layer range only to clock
# nets that are not leaves, and the detailed route takes these nets first
# (flow/trunk_route.tcl). They have no spacing rule: twice the minimum
# spacing on M5 to M7 kept the router on M4 near the pins more often
# (trunk nets routed again on the run at 2735401: 113 of 245 at 95% on
# M5 to M7 with the rule, 127 without, runs/trunk_share), and routed
# alone with M2 to M4 blocked it took longer and left more markers. A rule
# of twice the width failed on ASAP7's M4 to M7, which take no width that
# is an even multiple of the minimum and no bend in a wide wire: 1,234
# router markers after seven iterations and 596 deck markers
# (runs/route_first, runs/signoff_first).
set trunk_layers $::env(MIN_CLOCK_TRUNK_LAYER):$::env(MAX_ROUTING_LAYER)
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      incr trunk_nets
      break
    }
  }
}
puts "clock trunk nets: $trunk_nets on $trunk_layers"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_TRUNK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/5_congestion.rpt -verbose

# The clock tree stage balances each register clock gate on placement
# estimates, which do not see a trunk net go round a macro: the AXI gate's
# tree crosses the line buffer macros, and its trunk nets ran up to 2.7
# times their spans (runs/signoff_ready_path). On the first global routes
# of that run its registers still came 34.5 ps after the register tree at
# SS, and 47.0 ps in the routed database. A clock gate of registers whose
# registers come more than GRT_GATE_BALANCE_PS after the register tree's
# on average at SS on these routes moves its clock pin one tree cell up,
# and the global router routes the changed nets again incrementally.
# Unlike the move in flow/cts.tcl, the gate does not join the upper net:
# it takes a copy of that net's driver, placed beside the driver. Joined
# to delaynet_1_clk, the AXI gate drew that net across the line buffer
# macros (112 um routed), and the line buffer gates on it then saw 58.9 ps
# at their clock pins and their far macro buffer 80.4 ps at SS
# (runs/signoff_clock_mend); with the copy they saw 15.9 ps and 53.0 ps
# after detailed routing on a trial.
source flow/clock_report.tcl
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
# register clock pins by the clock gate above them ("" for none)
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
proc gate_gaps {registers} {
  estimate_parasitics -global_routing
  sta::worst_slack_cmd max
  set register_mean [mean_slow_arrival [dict get $registers ""]]
  set gaps {}
  dict for {gate iterms} $registers {
    if {$gate ne ""} {
      dict set gaps $gate [expr {[mean_slow_arrival $iterms] - $register_mean}]
    }
  }
  return $gaps
}
set registers [gate_registers]
set moved {}
global_route -start_incremental
dict for {gate gap} [gate_gaps $registers] {
  puts [format "%s: %d registers %.1f ps after the register tree (SS, first global routes)" \
    $gate [llength [dict get $registers $gate]] $gap]
  if {$gap <= $::env(GRT_GATE_BALANCE_PS)} continue
  set clock_pin [[$block findInst $gate] findITerm CLK]
  set net [$clock_pin getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
    error "$gate: its clock net [$net getName] has no tree buffer above it to move past"
  }
  set driver [$driver getInst]
  set upper [[$driver findITerm A] getNet]
  # The gate takes a driver of its own, a copy of the upper net's driver
  # beside it, so that the upper net's other loads keep their wire.
  set upper_driver [$upper getFirstOutput]
  if {$upper_driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$upper_driver getInst] getMaster] getName]]} {
    error "$gate: [$upper getName] has no tree buffer driving it"
  }
  set upper_driver [$upper_driver getInst]
  set copy [odb::dbInst_create $block [$upper_driver getMaster] clkbuf_gate_[dict size $moved]]
  set copy_net [odb::dbNet_create $block clknet_gate_[dict size $moved]]
  $copy_net setSigType CLOCK
  $copy setLocation {*}[$upper_driver getLocation]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$upper_driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  $clock_pin connect $copy_net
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
  dict set moved $gate [$copy getName]
}
if {[dict size $moved]} {
  detailed_placement
}
global_route -end_incremental -congestion_report_file $reports/5_congestion_incremental.rpt
if {[dict size $moved]} {
  set gaps [gate_gaps $registers]
  dict for {gate upper} $moved {
    puts [format "%s: clock pin moved up to %s, registers now %.1f ps after the register tree" \
      $gate $upper [dict get $gaps $gate]]
  }
}

# ASAP7's technology has no antenna rules, so this only confirms it.
check_antennas -report_file $reports/5_antennas.txt

# The routes' parasitics go to SPEF for the repair stage, which reads them
# back over placement estimates. Repairs timed on the routes themselves
# reroute the net of every buffer they try (over 16 minutes in the maze
# router for one repair_design).
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_0_grt.spef
report_tns -digits 1 > $reports/5_0_global_route_timing.txt
report_wns -digits 1 >> $reports/5_0_global_route_timing.txt
report_worst_slack -max -digits 1 >> $reports/5_0_global_route_timing.txt
report_worst_slack -min -digits 1 >> $reports/5_0_global_route_timing.txt
report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports/5_0_global_route_electrical.txt
puts [exec cat $reports/5_0_global_route_timing.txt]
puts "slew misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count]"
write_db $::env(RESULTS_DIR)/5_0_grt.odb
