# Resizes of the last ECO stage on the routed database, with a route of
# their nets alone
#
# The database is read without extraction. After the extractor had run in
# the same session, the detailed route took every existing wire for a
# violation (1.38 million markers at 30% of its first pass, then a crash);
# on a database read fresh it kept the wires and resolved its 17 markers in
# one more pass.
source flow/load.tcl
source flow/extract.tcl
source flow/repair.tcl
set block [ord::get_db_block]
set eco_name $::env(ECO_NAME)
set summary_file $::env(REPORTS_DIR)/${eco_name}_reroute.txt
file delete $summary_file

set resizes {}
set file [open $::env(RESULTS_DIR)/${eco_name}_resizes.txt]
foreach line [split [read $file] \n] {
  if {[llength $line] == 3} {
    lappend resizes $line
  }
}
close $file
if {![llength $resizes]} {
  set file [open $summary_file a]
  puts $file "cells resized: 0, nets routed again: 0"
  close $file
  exit
}

set before [cell_masters]
global_route -start_incremental
foreach resize $resizes {
  lassign $resize name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
    error "ECO: $name is not a $old in the routed database"
  }
  $inst swapMaster [[ord::get_db] findMaster $new]
}
legalize_changed $before

# nets of the resized cells
set changed {}
foreach resize $resizes {
  foreach iterm [[$block findInst [lindex $resize 0]] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] 1
    }
  }
}
global_route -end_incremental
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
detailed_route \
  -output_drc $::env(REPORTS_DIR)/${eco_name}_reroute_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/${eco_name}_reroute_antennas.txt
if {![design_is_routed]} {
  error "unrouted nets remain after the ECO route"
}
write_db $::env(RESULTS_DIR)/${eco_name}.odb

# timing on the new wires
l1d_extract
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set ::l1d_port_latency [l1d_port_latency_at slow]
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set file [open $summary_file a]
foreach resize $resizes {
  puts $file "resized [join $resize { }]"
}
puts $file "cells resized: [llength $resizes], nets routed again: [dict size $changed]"
close $file
timing_summary "after the route of the resized cells, extracted" $summary_file
