# Trial (runs/clock_coupling): timing of the final database with the clock
# nets' coupling capacitance at one factor for early paths (SPEF_MIN) and at
# another for late paths (SPEF_MAX), one corner a run (CORNERS)
# make openroad-script SCRIPT=runs/trials/clock_coupling_sta.tcl STAGE_INPUT=6_final.odb CORNERS=slow SPEF_MIN=... SPEF_MAX=...
source flow/load.tcl
# parasitics first: the port budgets count from a register's propagated
# clock arrival, which the constraints read when they are sourced
read_spef -min $::env(SPEF_MIN)
read_spef -max $::env(SPEF_MAX)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
report_parasitic_annotation
proc ps {value} { format %.1f [sta::time_sta_ui $value] }
set setup_ends [llength [sta::find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000]]
set hold_ends [llength [sta::find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000000]]
puts "coupling summary $::env(CORNERS): setup WNS [ps [sta::worst_slack_cmd max]] ps, TNS [ps [sta::total_negative_slack_cmd max]] ps,\
  failing [expr {[sta::worst_slack_cmd max] < 0 ? $setup_ends : 0}];\
  hold worst [ps [sta::worst_slack_cmd min]] ps, TNS [ps [sta::total_negative_slack_cmd min]] ps,\
  failing [expr {[sta::worst_slack_cmd min] < 0 ? $hold_ends : 0}]"
# the same between registers alone: a port's budget counts from the
# reference register's arrival, which moves with the clock too
foreach side {max min} name {setup hold} {
  set paths [sta::find_timing_paths -path_delay $side -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -slack_max 0 -group_path_count 1000000]
  set worst [sta::find_timing_paths -path_delay $side -from [all_registers -clock_pins] -to [all_registers -data_pins] -sort_by_slack]
  puts "coupling registers $::env(CORNERS): $name worst [ps [[lindex $worst 0] slack]] ps, failing [llength $paths]"
}
report_clock_latency -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
report_checks -path_delay max -digits 1
