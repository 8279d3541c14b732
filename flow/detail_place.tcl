# Legal placement and the placed design's figures
source flow/load.tcl
read_sdc $::env(SDC_FUNC)

# The channel density caps steer global placement only. The legalizer
# treats them as hard, so they are lifted first.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
utl::teeStringBegin
report_design_area
set area [utl::teeStringEnd]
set file [open $reports/3_place_area.txt w]
puts $file $area
close $file
report_tns -digits 1 > $reports/3_place_timing.txt
report_wns -digits 1 >> $reports/3_place_timing.txt
report_worst_slack -max -digits 1 >> $reports/3_place_timing.txt
report_worst_slack -min -digits 1 >> $reports/3_place_timing.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 >> $reports/3_place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt
report_tns -digits 1
report_wns -digits 1
write_db $::env(RESULTS_DIR)/3_place.odb
