# Timing-driven global placement
source flow/load.tcl
read_sdc $::env(SDC_FUNC)

# ABC's buffer trees are taken out, so that the placer's timing repair
# buffers by location. Keeping them cost over ten minutes in rebuffering.
remove_buffers

# Three timing-driven passes. With one, at 40% overflow, the store buffer's
# forwarding path from the hit way to s4_row crossed the block twice, and
# placement repair ended at -105.9 ps against +1.1 ps with three.
global_placement -timing_driven -timing_driven_net_reweight_overflow {60 40 20} \
  -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

global_connect
estimate_parasitics -placement
report_design_area
report_tns
report_worst_slack -max
write_db $::env(RESULTS_DIR)/3_0_place_gp_unstitched.odb
