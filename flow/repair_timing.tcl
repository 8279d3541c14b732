# Setup repair at the slow corner on placement estimates
source flow/load.tcl
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

# Repair of all 6,000 failing endpoints ran past 15 minutes here, so only
# the worst 5% are taken. Buffer removal is skipped because each trial
# scans the whole timing graph.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_buffer_removal -repair_tns $::env(REPAIR_TNS_PCT) -max_passes 10

global_connect
estimate_parasitics -placement
report_design_area
write_db $::env(RESULTS_DIR)/3_3_place_timing.odb
