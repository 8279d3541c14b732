# Changes of the path ECO (flow/eco_paths.tcl) made on a fresh copy of the
# routed database. The incremental global route gives the new and changed
# nets their guides, and their wires come off for the route of those nets
# alone. Made by odb alone, without guides, the route left 17 nets unrouted.
source flow/load.tcl
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_TRUNK_LAYER)-$::env(MAX_ROUTING_LAYER)
set eco_name $::env(ECO_NAME)

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no cell $name in the routed database"
  }
  return $inst
}
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name in the routed database"
  }
  return $net
}

# one change a line, fields between tabs
set sizes {net 2 remove 2 drop 2 cell 6 pin 4 route 2}
set changes {}
set file [open $::env(RESULTS_DIR)/${eco_name}_changes.txt]
foreach line [split [read $file] \n] {
  if {$line eq ""} continue
  set fields [split $line \t]
  set kind [lindex $fields 0]
  if {![dict exists $sizes $kind] || [llength $fields] != [dict get $sizes $kind]} {
    error "ECO: unparsed line in ${eco_name}_changes.txt: $line"
  }
  lappend changes $fields
}
close $file

set routed {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set routed [$net getName] 1
  }
}

# A threshold-voltage swap of a cell that keeps its place waits for a
# session without the router (flow/eco_apply.py): under the incremental
# route a swapped cell's nets lost their wires (590 of them).
proc vt_base {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master {} base
  return $base
}
set swaps [open $::env(RESULTS_DIR)/${eco_name}_vt_swaps.txt w]
set kept {}
foreach change $changes {
  lassign $change kind name master_name x y orient
  set inst [$block findInst $name]
  if {$kind eq "cell" && $inst ne "NULL" && [$inst getLocation] eq [list $x $y] && [$inst getOrient] eq $orient} {
    set old_master [[$inst getMaster] getName]
    if {$old_master ne $master_name && [vt_base $old_master] eq [vt_base $master_name]} {
      puts $swaps "$name $old_master $master_name"
    }
    if {[vt_base $old_master] eq [vt_base $master_name]} continue
  }
  lappend kept $change
}
close $swaps
set changes $kept

global_route -start_incremental

# new nets, cells, their pins, then nets left without pins
foreach change $changes {
  if {[lindex $change 0] eq "net"} {
    odb::dbNet_create $block [lindex $change 1]
  }
}
set added 0
set unpinned {}
foreach change $changes {
  lassign $change kind name master_name x y orient
  if {$kind eq "remove"} {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set unpinned [[$iterm getNet] getName] 1
      }
    }
    odb::dbInst_destroy $inst
  } elseif {$kind eq "cell"} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "ECO: no master $master_name"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [odb::dbInst_create $block $master $name]
      incr added
    } elseif {[[$inst getMaster] getName] ne $master_name} {
      $inst swapMaster $master
    }
    if {[$inst getOrient] ne $orient || [$inst getLocation] ne [list $x $y] || [$inst getPlacementStatus] ne "PLACED"} {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}
foreach change $changes {
  lassign $change kind name pin net_name
  if {$kind ne "pin"} continue
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: no pin $pin on $name"
  }
  set net [find_net $net_name]
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}
foreach change $changes {
  lassign $change kind name
  if {$kind ne "drop"} continue
  set net [find_net $name]
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
    error "ECO: net $name still has pins and cannot go"
  }
  odb::dbNet_destroy $net
}
global_connect
global_route -end_incremental

# the wires of the changed nets and of those that lost a removed cell's
# pin come off, every other wire stays
set rerouted {}
foreach change $changes {
  lassign $change kind name
  if {$kind eq "route"} {
    dict set rerouted $name 1
  }
}
dict for {name -} $unpinned {
  if {[$block findNet $name] ne "NULL"} {
    dict set rerouted $name 1
  }
}
dict for {name -} $rerouted {
  set wire [[find_net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set lost {}
dict for {name -} $routed {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL" && ![dict exists $rerouted $name]} {
    lappend lost $name
  }
}
if {[llength $lost]} {
  error "ECO: [llength $lost] nets lost their wires, [lrange $lost 0 4]"
}
puts "ECO: $added cells added, [dict size $rerouted] nets to route again, every other wire kept"
write_db $::env(RESULTS_DIR)/${eco_name}_unrouted.odb
