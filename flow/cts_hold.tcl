# Hold repair on the built tree at both corners, then legal placement
source flow/load.tcl

# scan_en and scan_mode are left free, so that the shift paths from QN to
# SI, the shortest in the block, get their hold repair too.
set ::clock_tree_built 1
set ::l1d_scan_free 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports

report_worst_slack -min -digits 1
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -skip_buffer_removal

# the hold buffers of the input ports spread out from the ports (flow/repair.tcl)
source flow/repair.tcl
pad_port_chains
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $::env(RESULTS_DIR)/4_cts.odb
estimate_parasitics -placement

# hold buffers in front of the macro inputs
set macro_inputs 0
set buffered_inputs 0
set hold_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
    incr macro_inputs
    set chain 0
    set driver [[$iterm getNet] getFirstOutput]
    while {$driver ne "NULL" && ![dict exists $before [[$driver getInst] getName]]} {
      incr chain
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set driver [[$input getNet] getFirstOutput]
    }
    if {$chain} {
      incr buffered_inputs
      incr hold_buffers $chain
    }
  }
}

# macro clock arrival against the registers
set file [open $reports/4_cts_macros.txt w]
puts $file "cells added by hold repair: [expr {[llength [$block getInsts]] - [dict size $before]}]"
puts $file "macro inputs: $macro_inputs, with hold buffers: $buffered_inputs, hold buffers on them: $hold_buffers"
foreach corner {slow fast} {
  set registers [mean_clock_arrival clk $corner]
  puts $file [format "%s: mean clk arrival at the registers %.1f ps" $corner $registers]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]]
      puts $file [format "  %-40s %7.1f ps, %6.1f ps against the registers" [get_full_name $pin] $arrival \
        [expr {$arrival - $registers}]]
    }
  }
}
close $file

set file [open $reports/4_cts_timing.txt w]
puts $file "scan_en and scan_mode free, as for hold repair: setup here includes the shift paths at the functional period"
close $file
report_tns -digits 1 >> $reports/4_cts_timing.txt
report_wns -digits 1 >> $reports/4_cts_timing.txt
report_worst_slack -max -digits 1 >> $reports/4_cts_timing.txt
report_worst_slack -min -digits 1 >> $reports/4_cts_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.txt
puts [exec cat $reports/4_cts_macros.txt $reports/4_cts_timing.txt]
report_design_area
