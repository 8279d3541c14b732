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
# (flow/trunk_route.tcl). They keep twice the minimum spacing on M5 to M7,
# against the coupling of the signals beside them: without the rule, the
# clock's coupling counted at 0.5 on early and 1.5 on late paths failed
# hold at FF by 10.2 ps on 128 register endpoints in the run at fa4cdaf,
# and with it the run at 2735401 kept +1.8 ps (runs/clock_coupling). On
# the global routes of the run at fa4cdaf the trunk pass with the rule left
# 228 of 245 trunk nets at 95% on M5 to M7, against 230 without it, and
# cleared its markers in six iterations (runs/trunk_share). A rule of
# twice the width failed on ASAP7's M4 to M7, which take no width that
# is an even multiple of the minimum and no bend in a wide wire: 1,234
# router markers after seven iterations and 596 deck markers
# (runs/route_first, runs/signoff_first).
set trunk_layers $::env(MIN_CLOCK_TRUNK_LAYER):$::env(MAX_ROUTING_LAYER)
create_ndr -name clock_trunk -spacing [list $trunk_layers *2]
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      assign_ndr -ndr clock_trunk -net [$net getName]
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
