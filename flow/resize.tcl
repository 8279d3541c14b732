# Electrical repair after global placement
source flow/load.tcl

# scan_en and scan_mode are free here, because repair_design leaves a net
# under case analysis alone, and the scan enable has ten thousand loads.
set ::l1d_scan_free 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

report_tns
report_worst_slack -max

# The port buffers keep the pins' loads and drivers off the internal nets.
buffer_ports
repair_design -slew_margin 10 -cap_margin 10
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

global_connect
estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(RESULTS_DIR)/3_2_place_resize.odb
