# Trial ECO on the routed database of the run of the RTL mends
# (runs/signoff_clock_gates): register clock gates sized to CTS_GATE and a
# buffer beside each macro clock pin of a tree buffer that drove two, with
# the wires of their nets removed for flow/eco_reroute_route.sh. The flow
# does not run it.
#
# Each register clock gate that is not yet a CTS_GATE is sized to it, and a
# tree buffer that drives the clock pins of two macros keeps the first and
# gets a twin beside the other, on the same input net, so that each pin is
# driven from a few microns at the same tree level.
source flow/load.tcl
source flow/repair.tcl
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_TRUNK_LAYER)-$::env(MAX_ROUTING_LAYER)
set eco_name $::env(ECO_NAME)
set summary_file $::env(REPORTS_DIR)/${eco_name}_reroute.txt
set unrouted_file $::env(RESULTS_DIR)/${eco_name}_unrouted.odb
file delete $summary_file $unrouted_file
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set gap [ord::microns_to_dbu 0.5]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# lower-left corner for a cell of the given width just outside the macro
# edge that the pin sits on
proc beside_pin {pin width height} {
  set macro [[$pin getInst] getBBox]
  lassign [$pin getAvgXY] - x y
  set distances [list [expr {$x - [$macro xMin]}] [expr {[$macro xMax] - $x}] \
    [expr {$y - [$macro yMin]}] [expr {[$macro yMax] - $y}]]
  set side [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
  switch $side {
    0 { return [list [expr {[$macro xMin] - $::halo - $::gap - $width}] [expr {$y - $height / 2}]] }
    1 { return [list [expr {[$macro xMax] + $::halo + $::gap}] [expr {$y - $height / 2}]] }
    2 { return [list [expr {$x - $width / 2}] [expr {[$macro yMin] - $::halo - $::gap - $height}]] }
    3 { return [list [expr {$x - $width / 2}] [expr {[$macro yMax] + $::halo + $::gap}]] }
  }
}

set before [cell_masters]
global_route -start_incremental
set changed {}
set resized {}
set moved {}

# register clock gates
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE)]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master] || $master eq $::env(CTS_GATE)} continue
  if {[[$inst findITerm CLK] getNet] eq "NULL"} continue
  $inst swapMaster $gate_master
  lappend resized [list [$inst getName] $master $::env(CTS_GATE)]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set changed [[$iterm getNet] getName] 1
    }
  }
}

# tree buffers that drive two or more macro clock pins
set twins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^BUF} [$master getName]]} continue
  set net [output_net $inst]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set pins {}
  set others 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    if {[[[$load getInst] getMaster] isBlock]} {
      lappend pins $load
    } else {
      incr others
    }
  }
  if {[llength $pins] < 2 || $others} continue
  lappend twins [list $inst $pins]
}
foreach entry $twins {
  lassign $entry inst pins
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set input_net [[$inst findITerm A] getNet]
  set output [output_net $inst]
  dict set changed [$input_net getName] 1
  dict set changed [$output getName] 1

  # the buffer moves beside the first pin, a twin stands beside each other
  $inst setLocation {*}[beside_pin [lindex $pins 0] $width $height]
  dict unset before [$inst getName]
  lappend moved [$inst getName]
  set index 0
  foreach pin [lrange $pins 1 end] {
    while {[$block findInst [$inst getName]_twin_$index] ne "NULL"} {
      incr index
    }
    set twin [odb::dbInst_create $block $master [$inst getName]_twin_$index]
    set twin_net [odb::dbNet_create $block [$output getName]_twin_$index]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect $input_net
    [$twin findITerm Y] connect $twin_net
    $pin connect $twin_net
    $twin setLocation {*}[beside_pin $pin $width $height]
    $twin setPlacementStatus PLACED
    dict set changed [$twin_net getName] 1
    lappend moved [$twin getName]
  }
}
legalize_changed $before

global_route -end_incremental
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set file [open $summary_file a]
foreach resize $resized {
  puts $file "resized [join $resize { }]"
}
foreach name $moved {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $file [format "placed %s (%s) at %.2f %.2f" $name [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts $file "gates resized: [llength $resized], macro clock buffers placed: [llength $moved],\
  nets routed again: [dict size $changed]"
close $file
write_db $unrouted_file
