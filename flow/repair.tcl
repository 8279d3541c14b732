# Shared steps of the repair stages on routed parasitics

proc timing_summary {label {file_name ""}} {
  set line [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold worst %.1f ps, slew misses %d, capacitance misses %d" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts $line
  if {$file_name ne ""} {
    set file [open $file_name a]
    puts $file $line
    close $file
  }
}

# masters of every placed cell, before the repairs
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Port chains: the buffers between a port and the first cell that is not
# a buffer. Hold repair puts the buffers of an input port's path at the
# port, and on the run at fc4408c the west edge held four or five of them
# for each request pin (1,407 on the request and AXI read chains), packed
# to 100% of the rows in 3 um bins under the first supply stack column; the
# first detailed route left 23 markers there after 20 iterations. Each
# buffer of a port chain gets PORT_CHAIN_PADDING free sites on each side
# when it is legalized, so that a field of the smallest buffers fills to at
# most about 56% of its rows.
proc buffer_cell {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  return [expr {$inputs == 1 && $outputs == 1 && [string match BUF* [[$inst getMaster] getName]]}]
}

proc port_chain_cells {} {
  set block [ord::get_db_block]
  set cells {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set seen 0
    # inputs: forward along buffers with a single load
    while {$net ne "NULL" && $seen < 64} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set driver [$net getFirstOutput]
      if {[$bterm getIoType] eq "INPUT"} {
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![buffer_cell $inst] || [$inst getPlacementStatus] ne "PLACED"} break
        lappend cells $inst
        set net [[$inst findITerm Y] getNet]
      } else {
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![buffer_cell $inst] || [$inst getPlacementStatus] ne "PLACED"} break
        lappend cells $inst
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL" || [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] != 1} break
      }
      incr seen
    }
  }
  return $cells
}

proc pad_port_chains {} {
  set cells [port_chain_cells]
  foreach inst $cells {
    dpl::set_padding_inst $inst $::env(PORT_CHAIN_PADDING) $::env(PORT_CHAIN_PADDING)
  }
  puts "port chains: [llength $cells] buffers padded by $::env(PORT_CHAIN_PADDING) sites a side"
  return $cells
}

# Legal placement in which only new and resized cells move, and with
# port_chains 1 the padded buffers of the port chains as well
proc legalize_changed {before {port_chains 0}} {
  set free {}
  if {$port_chains} {
    foreach inst [pad_port_chains] {
      dict set free [$inst getName] 1
    }
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name] || [dict exists $free $name]} continue
    if {[dict get $before $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}
