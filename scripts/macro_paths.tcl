# Setup and hold slack at the macro pins, by macro and pin class, with the
# clock arrival at each macro against the registers. Shifting a macro's
# clock earlier by d takes d from the setup slack of its inputs and adds d
# to that of the paths from its outputs, and adds d to its input hold
# slack; the report shows where that balance stands.
source flow/load.tcl
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(MACRO_PATHS_SDC)

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  error "macro_paths: [file tail $::env(STAGE_INPUT)] holds no routed wires"
}
source flow/extract.tcl
l1d_extract

proc worst {pins property} {
  set value 1e30
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$slack < $value} {
      set value $slack
    }
  }
  if {$value == 1e30} {
    return "-"
  }
  # in the timer's user unit, ps
  return [format "%.1f" $value]
}

# clock arrival at each macro clock pin against the mean of the registers
set macro_masters [::clock_arrival::macros]
set latencies [::clock_arrival::latencies $macro_masters]
set corners [lsort [dict keys [lindex [dict values [dict get $latencies clk]] 0]]]
set register_mean {}
foreach corner $corners {
  set sum 0.0
  set count 0
  dict for {pin times} [dict get $latencies clk] {
    if {[dict exists $times $corner]} {
      set sum [expr {$sum + [sta::time_sta_ui [dict get $times $corner]]}]
      incr count
    }
  }
  if {!$count} {
    error "macro_paths: no clk arrival at the registers at $corner"
  }
  dict set register_mean $corner [expr {$sum / $count}]
  puts [format "%-6s mean clk arrival at the registers %.1f ps" $corner [dict get $register_mean $corner]]
}
set macro_cells [get_cells -quiet -filter "ref_name =~ fake*" *]
if {![llength $macro_cells]} {
  error "macro_paths: no macro cell"
}
set macro_clocks [lsort [lmap pin [get_pins -of_objects $macro_cells -filter "is_clock"] {get_full_name $pin}]]
if {![llength $macro_clocks]} {
  error "macro_paths: no clock pin on the macros"
}
foreach pin $macro_clocks {
  set line [format "  %-42s" $pin]
  dict for {clock times} [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise] {
    foreach corner $corners {
      if {![dict exists $times $corner]} {
        error "macro_paths: no $corner arrival at $pin"
      }
      set arrival [sta::time_sta_ui [dict get $times $corner]]
      append line [format " %s %6.1f ps (%+6.1f)" $corner $arrival [expr {$arrival - [dict get $register_mean $corner]}]]
    }
  }
  puts $line
}

puts [format "%-28s %-6s %5s %12s %12s" macro class pins "setup ps" "hold ps"]
set macros 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set name [$inst getName]
  set classes {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set mterm [[$iterm getMTerm] getName]
    regsub {\[.*} $mterm {} class
    set pin [get_pins -quiet "$name/$mterm"]
    if {![llength $pin]} {
      error "macro_paths: no timing pin $name/$mterm"
    }
    if {[get_property $pin is_clock]} continue
    dict lappend classes $class $pin
  }
  dict for {class pins} $classes {
    set hold [expr {[string match *_out $class] ? "-" : [worst $pins slack_min]}]
    puts [format "%-28s %-6s %5d %12s %12s" $name $class [llength $pins] [worst $pins slack_max] $hold]
  }
}
if {!$macros} {
  error "macro_paths: no macro in the design"
}
