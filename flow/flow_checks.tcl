# Checks that stop CI: constraints that match nothing, unconstrained
# endpoints, illegal macros and supply pins off the grid
source flow/load.tcl
set mode $::env(CHECK_MODE)
set report [open $::env(REPORTS_DIR)/flow_checks_$mode.txt w]
set failures 0

# every constraint matches
set sdc [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {WARNING STA|ERROR STA} $line]} {
    puts $report "$sdc: $line"
    incr failures
  }
}

# check_setup, in the functional mode only. In shift, scan_en holds the
# clock gates' SE at 1, and OpenSTA then passes no clock edge through them,
# so every register behind a gate would be reported unclocked.
estimate_parasitics -placement
if {$mode eq "func"} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set messages [string trim [utl::teeStringEnd]]
  if {$messages ne ""} {
    puts $report "check_setup:\n$messages"
    incr failures
  }
}

if {$mode eq "shift"} {
  puts $report "failures: $failures"
  close $report
  if {$failures} {
    puts "flow checks: $failures failures, see $::env(REPORTS_DIR)/flow_checks_$mode.txt"
    exit 1
  }
  exit 0
}

# macros inside the core, on the manufacturing grid, apart, and fixed
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts $report "macro $name lies outside the core"
    incr failures
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts $report "macro $name is off the manufacturing grid"
    incr failures
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts $report "macro $name is not fixed ([$inst getPlacementStatus])"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts $report "macro $name overlaps [$other getName]"
      incr failures
    }
  }
  lappend macros $inst
}

# Every supply pin on its net, and each grid connected to its pins. The
# cells are not legal yet, so the grid is checked without them.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts $report "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr failures
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/power_grid_$net.rpt} message]} {
    puts $report "power grid $net: $message"
    incr failures
  }
}

puts $report "failures: $failures"
close $report
if {$failures} {
  puts "flow checks: $failures failures, see $::env(REPORTS_DIR)/flow_checks_$mode.txt"
  exit 1
}
puts "flow checks: clean"
