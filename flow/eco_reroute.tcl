# Resizes, new buffers and moved clock cells of the last ECO stage (planned
# by flow/eco.tcl) on the routed database, with the wires of their nets
# removed for a route of those nets alone (flow/eco_reroute_route.tcl)
#
# The route runs in a session of its own on the database written here.
# After the extractor had run in the same session, the detailed route took
# every existing wire for a violation (1.38 million markers at 30% of its
# first pass, then a crash); on a database read fresh it kept the wires and
# resolved its 17 markers in one more pass. Run in this session after the
# legalisation of the moved cells, on the run at aa55982, it stopped in its
# first pass with DRT-1231 (a flop's scan-enable pin without an access
# point, far from every changed cell).
source flow/load.tcl
source flow/extract.tcl
source flow/repair.tcl
set block [ord::get_db_block]
# A moved clock cell's nets are routed again, the trunk on its layers as in
# flow/global_route.tcl.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_TRUNK_LAYER)-$::env(MAX_ROUTING_LAYER)
set eco_name $::env(ECO_NAME)
set summary_file $::env(REPORTS_DIR)/${eco_name}_reroute.txt
set unrouted_file $::env(RESULTS_DIR)/${eco_name}_unrouted.odb
file delete $summary_file $unrouted_file

# plans written by flow/eco.tcl, one Tcl list a line
proc read_plan {suffix size} {
  set plan {}
  set file [open $::env(RESULTS_DIR)/$::eco_name$suffix]
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != $size} {
      error "ECO: unparsed line in $::eco_name$suffix: $line"
    }
    lappend plan $line
  }
  close $file
  return $plan
}
set resizes [read_plan _resizes.txt 3]
set buffers [read_plan _buffers.txt 5]
set moves [read_plan _moves.txt 4]
if {![llength $resizes] && ![llength $buffers] && ![llength $moves]} {
  set file [open $summary_file a]
  puts $file "cells resized: 0, buffers inserted: 0, cells moved: 0, nets routed again: 0"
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

# A new buffer takes every load of the net onto a net of its own. Both nets
# are routed again.
set changed {}
set index 0
foreach buffer $buffers {
  lassign $buffer driver net_name master x y
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$block findInst $driver] eq "NULL"} {
    error "ECO: net $net_name or its driver $driver is not in the routed database"
  }
  while {[$block findInst eco_buffer_$index] ne "NULL" || [$block findNet eco_net_$index] ne "NULL"} {
    incr index
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_buffer_$index]
  set new_net [odb::dbNet_create $block eco_net_$index]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $new_net
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm connect $new_net
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new_net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  dict set changed $net_name 1
  dict set changed eco_net_$index 1
}

# A moved clock cell is legalized from its new point like a new cell.
foreach move $moves {
  lassign $move name master x y
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "ECO: $name is not a $master in the routed database"
  }
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  dict unset before $name
}
legalize_changed $before

# nets of the resized and moved cells
foreach name [concat [lmap resize $resizes {lindex $resize 0}] [lmap move $moves {lindex $move 0}]] {
  foreach iterm [[$block findInst $name] getITerms] {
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
set file [open $summary_file a]
foreach resize $resizes {
  puts $file "resized [join $resize { }]"
}
foreach buffer $buffers {
  puts $file "buffered [join $buffer { }]"
}
foreach move $moves {
  lassign $move name
  lassign [[$block findInst $name] getLocation] x y
  puts $file "moved [join $move { }], legal at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}
puts $file "cells resized: [llength $resizes], buffers inserted: [llength $buffers], cells moved: [llength $moves],\
  nets routed again: [dict size $changed]"
close $file
write_db $unrouted_file
