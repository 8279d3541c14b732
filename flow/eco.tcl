# Timing ECO on the routed database: threshold-voltage swaps only
#
# An LVT cell and its SLVT twin share outline and pins, so a swap needs no
# new routing. Slew and hold repair insert buffers, and the routed block
# then goes back through the router: on the first routed database the
# incremental global route alone had not finished after 75 minutes, and a
# full global route sent every net back to detailed routing. Those repairs
# stay open until a faster route of the changed nets exists.
#
# It runs twice: after detailed routing (ECO_NAME 5_3_eco), and after the
# sizing and buffering ECO and its route (ECO_NAME 5_5_eco_final), where it
# also swaps the drivers of nets whose loads see too slow a transition.
source flow/load.tcl
source flow/extract.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports
set eco_name $::env(ECO_NAME)
set timing_file $reports/${eco_name}_timing.txt
l1d_extract

# Port budgets at the reference register's late and early arrival as fixed
# numbers, as in the clock-tree stage (a repair step is about four times
# faster than against the reference pin).
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set ::l1d_port_latency [l1d_port_latency_at slow]
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

proc timing_summary {label} {
  set file [open $::timing_file a]
  puts $file "$label: setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps,\
    hold worst [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
    slew misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count]"
  close $file
}
file delete $timing_file
timing_summary "routed, extracted"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# A swap notifies the global router, which must be set up: without it the
# first swap crashed in grt::GlobalRouter::addDirtyNet. Nothing is routed
# again, so the incremental route is never ended.
global_route -start_incremental

# Slew: the driver of a net with a load over its limit takes its SLVT twin,
# whose stronger drive sharpens the edge at the same outline. After the
# route of the sizing and buffering ECO, four loads were left between 70.5
# and 74.4 ps on the trial of the run at f0e4934.
proc slvt_twin {master} {
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}
if {$::env(ECO_SLEW_SWAPS)} {
  set slew_report [file join $::env(RESULTS_DIR) ${eco_name}_slew.txt]
  report_check_types -max_slew -violators > $slew_report
  set drivers {}
  set file [open $slew_report]
  foreach line [split [read $file] \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
      error "ECO: slew report names $pin_name, which is not a pin"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  close $file
  set slew_swaps 0
  dict for {name -} $drivers {
    set inst [$block findInst $name]
    # clock cells keep their masters: a faster tree buffer moves the skew
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    if {$clock_cell} {
      puts "ECO: $name drives a slow clock net and is left as it is"
      continue
    }
    set twin [slvt_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      puts "ECO: $name ([[$inst getMaster] getName]) drives a slow net and has no SLVT twin"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $twin]
    incr slew_swaps
  }
  puts "ECO: $slew_swaps drivers of slow nets swapped to SLVT"
  timing_summary "after $slew_swaps swaps of drivers of slow nets"
}

repair_timing -setup -sequence vt_swap -setup_margin $::env(SETUP_MARGIN_PS) \
  -repair_tns $::env(ECO_REPAIR_TNS_PCT) -max_iterations $::env(ECO_SETUP_ITERATIONS)
timing_summary "after threshold-voltage swaps"

# Every change must be a swap between twins of one outline. The swaps are
# written out and applied to the routed database by flow/eco_apply.py. The
# swap move also sizes a cell up where no faster twin exists (a BUFx3 in
# SLVT became a BUFx4f); such a change is taken back, since it would need
# routing.
set swaps [open $::env(RESULTS_DIR)/${eco_name}_swaps.txt w]
set swapped 0
set reverted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "ECO added $name, which would need routing"
  }
  set old [dict get $before $name]
  set new [[$inst getMaster] getName]
  if {$old eq $new} continue
  regsub {_ASAP7_75t_(L|SL)$} $old {} old_base
  regsub {_ASAP7_75t_(L|SL)$} $new {} new_base
  if {$old_base ne $new_base} {
    $inst swapMaster [[ord::get_db] findMaster $old]
    puts "ECO: $name resized from $old to $new, taken back"
    incr reverted
    continue
  }
  puts $swaps "$name $old $new"
  incr swapped
}
close $swaps
if {[llength [$block getInsts]] != [dict size $before]} {
  error "ECO removed cells"
}
puts "ECO: $swapped cells swapped to another threshold voltage, $reverted resizes taken back"
if {$reverted} {
  timing_summary "after taking back $reverted resizes"
}
set file [open $timing_file a]
puts $file "cells swapped to another threshold voltage: $swapped, resizes taken back: $reverted"
close $file
