# Hand-off views of the routed block: LEF abstract, SPEF, or Liberty at one corner
source flow/load.tcl
set results $::env(RESULTS_DIR)
set view $::env(VIEW)

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $results/l1d.lef
  exit
}

# write_timing_model counts the clock port's driving cell into every arc,
# which hides hold at the level above, so the Liberty views are written
# without the port drivers of the constraints.
set ::clock_tree_built 1
if {$view eq "lib"} {
  rename set_driving_cell l1d_set_driving_cell
  proc set_driving_cell {args} {}
}
read_sdc $::env(SDC_FUNC)
if {$view eq "lib"} {
  rename set_driving_cell {}
  rename l1d_set_driving_cell set_driving_cell
}

source flow/extract.tcl
l1d_extract

if {$view eq "spef"} {
  write_spef $results/l1d.spef
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  exit
}

# Liberty at the one corner loaded
set corner $::env(CORNERS)
write_timing_model -library_name l1d_$corner -cell_name l1d $results/l1d_$corner.lib
