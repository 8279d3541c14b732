# Fill, the final database and its netlist, DEF and constraints
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Sign-off extracts its own parasitics, and the SPEF view is written from
# this database in a session of its own.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_sdc -no_timestamp $results/6_final.sdc

utl::teeStringBegin
report_design_area
set area [utl::teeStringEnd]
set file [open $reports/6_final_area.txt w]
puts $file $area
close $file
