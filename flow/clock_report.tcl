# Insertion delay of each clock tree at SS and FF: register tree, each
# clock gate's tree, and the macro clock pins

proc clock_report_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# sinks below a net, through buffers and inverters, by the clock gate they
# hang under ("" for none)
proc clock_report_sinks {net gate} {
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      set below [clock_report_output $inst]
      if {$below ne "NULL"} {
        lappend found {*}[clock_report_sinks $below $gate]
      }
    } elseif {[string match ICG* $master]} {
      if {[[$load getMTerm] getName] ne "CLK"} continue
      set below [clock_report_output $inst]
      if {$below ne "NULL"} {
        lappend found {*}[clock_report_sinks $below [$inst getName]]
      }
    } else {
      lappend found [list $load $gate]
    }
  }
  return $found
}

proc clock_report_arrival {iterm corner} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk $corner]} {
    return ""
  }
  return [expr {[dict get $times clk $corner] * 1e12}]
}

# One line a group: sinks, mean, least and greatest arrival at each corner.
# Groups are the register tree, the gated registers (all gates, then each
# gate with at least ten registers) and the macros.
proc report_tree_arrivals {file_name} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set groups [dict create "register tree" {} "gated registers" {} "macro clock pins" {}]
  foreach entry [clock_report_sinks [$block findNet clk] ""] {
    lassign $entry iterm gate
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend groups "macro clock pins" $iterm
    } elseif {$gate eq ""} {
      dict lappend groups "register tree" $iterm
    } else {
      dict lappend groups "gated registers" $iterm
      dict lappend groups "gate $gate" $iterm
    }
  }
  set out [open $file_name w]
  puts $out [format "%-60s %6s %26s %26s" group sinks "SS mean / min / max (ps)" "FF mean / min / max (ps)"]
  dict for {name iterms} $groups {
    if {[string match "gate *" $name] && [llength $iterms] < 10} continue
    set line [format "%-60s %6d" $name [llength $iterms]]
    foreach corner {slow fast} {
      set times {}
      foreach iterm $iterms {
        set time [clock_report_arrival $iterm $corner]
        if {$time ne ""} {
          lappend times $time
        }
      }
      if {[llength $times]} {
        append line [format " %8.1f %8.1f %8.1f" [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
          [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
      } else {
        append line [format " %26s" "no arrival"]
      }
    }
    puts $out $line
  }
  close $out
  puts [exec cat $file_name]
}
