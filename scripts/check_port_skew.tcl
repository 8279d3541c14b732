# Clock arrival, skew and clock pin transition at the port registers and over each tree
source flow/load.tcl
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(PORT_SKEW_SDC)
set max_clock_slew_ps $::env(PORT_SKEW_MAX_SLEW_PS)

# A routed database is extracted, a placed one estimated. A netlist has
# pin loads only.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  source flow/extract.tcl
  l1d_extract
} elseif {[llength [$block getRows]]} {
  estimate_parasitics -placement
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# port registers by edge
set groups {
  west_in {input req_*}
  west_out {output req_*}
  east_out {output rsp_*}
  south_in {input axi_*}
  south_out {output axi_*}
  north_in {input apb_*}
  north_out {output apb_*}
}
puts [format "%-10s %-6s %6s %9s %9s %9s %8s %9s" group corner regs "min ps" "mean ps" "max ps" "skew ps" "slew ps"]
set macros [::clock_arrival::macros]
dict for {group selection} $groups {
  lassign $selection direction pattern
  set ports [get_ports -quiet -filter "direction == $direction" $pattern]
  if {![llength $ports]} continue
  # The fan-in and fan-out also hold the ports themselves, which are left
  # out by name, since reading a property of a port's pin here crashes.
  if {$direction eq "input"} {
    set cells {}
    foreach pin [get_fanout -from $ports -endpoints_only -flat] {
      if {[string first / [get_full_name $pin]] >= 0} {
        lappend cells [get_cells -of_objects $pin]
      }
    }
    set pins [get_pins -quiet -of_objects [lsort -unique $cells] -filter "is_clock"]
  } else {
    set pins {}
    foreach pin [get_fanin -to $ports -startpoints_only -flat] {
      if {[string first / [get_full_name $pin]] >= 0} {
        lappend pins $pin
      }
    }
  }
  # Macros are left out: their clock pins are early by design.
  set registers {}
  foreach pin $pins {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macros && [get_property $pin is_clock]} {
      lappend registers $pin
    }
  }
  if {![llength $registers]} {
    fail "$group: no registers on the paths of $pattern"
    continue
  }
  # A pin's largest transition over the corners is the slow corner's.
  set slew 0
  foreach pin $registers {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  foreach corner $corners {
    set arrivals {}
    foreach pin $registers {
      dict for {clock times} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        if {[dict exists $times $corner]} {
          lappend arrivals [sta::time_sta_ui [dict get $times $corner]]
        }
      }
    }
    if {![llength $arrivals]} {
      fail "$group: no propagated clock at its registers at $corner"
      continue
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "%-10s %-6s %6d %9.1f %9.1f %9.1f %8.1f %9s" $group $corner [llength $registers] $low $mean $high \
      [expr {$high - $low}] [expr {$corner eq "slow" ? [format %.1f $slew] : "-"}]]
  }
  if {$slew > $max_clock_slew_ps} {
    fail [format "%s: clock pin transition %.1f ps at the slow corner, over %s ps" $group $slew $max_clock_slew_ps]
  }
}

# every register of each clock, for the tree's own skew and transition
set latencies [::clock_arrival::latencies $macros]
dict for {clock pins} $latencies {
  set slew 0
  dict for {pin times} $pins {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  foreach corner $corners {
    set arrivals {}
    dict for {pin times} $pins {
      if {[dict exists $times $corner]} {
        lappend arrivals [sta::time_sta_ui [dict get $times $corner]]
      }
    }
    if {![llength $arrivals]} continue
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "%-10s %-6s %6d %9.1f %9.1f %9.1f %8.1f %9s" "all_$clock" $corner [dict size $pins] $low $mean $high \
      [expr {$high - $low}] [expr {$corner eq "slow" ? [format %.1f $slew] : "-"}]]
  }
  if {$slew > $max_clock_slew_ps} {
    fail [format "all_%s: clock pin transition %.1f ps at the slow corner, over %s ps" $clock $slew $max_clock_slew_ps]
  }
}

puts "port registers and clock pins: [llength $failures] failures"
if {[llength $failures]} {
  exit 1
}
