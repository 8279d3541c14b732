# Timing-driven global placement
source flow/load.tcl
read_sdc $::env(SDC_FUNC)

# ABC's buffer trees are taken out, so that the placer's timing repair
# buffers by location. Keeping them cost over ten minutes in rebuffering.
remove_buffers

# One timing-driven pass, at 40% overflow, keeps the stage to minutes.
global_placement -timing_driven -timing_driven_net_reweight_overflow {40} \
  -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

global_connect
estimate_parasitics -placement
report_design_area
report_tns
report_worst_slack -max
write_db $::env(RESULTS_DIR)/3_0_place_gp_unstitched.odb
