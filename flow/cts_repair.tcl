# Setup repair on the built tree, functional mode
source flow/load.tcl

# The port budgets count from the arrival at the register nearest the mean
# once the tree is built. Here that register's late and early arrival are
# measured at the slow corner and the constraints are read again with them
# as fixed numbers (l1d_port_latency), since a repair step took four times
# as long against the reference pin.
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::l1d_port_latency [l1d_port_latency_at slow]
puts "port budgets from the reference register's late and early arrival at SS: $::l1d_port_latency ps"
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

repair_design -slew_margin 10 -cap_margin 10

# The repair's own loop took minutes a move on a netlist that missed by
# 660 ps, so it is bounded by iterations, and 0 leaves it out.
if {$::env(CTS_SETUP_ITERATIONS) > 0} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_buffer_removal \
    -repair_tns $::env(CTS_REPAIR_TNS_PCT) -max_iterations $::env(CTS_SETUP_ITERATIONS)
}

global_connect
report_tns -digits 1
report_wns -digits 1
report_design_area
write_db $::env(RESULTS_DIR)/4_2_cts_setup.odb
