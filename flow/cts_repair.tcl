# Setup repair on the built tree, functional mode
source flow/load.tcl

# The port budgets count from the mean arrival at the registers once the
# tree is built, so the constraints are read with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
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
