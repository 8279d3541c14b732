# Detailed route of the clock trunk nets alone, before the other nets
#
# The trunk nets are the clock nets that drive a buffer or inverter of the
# tree, as in flow/global_route.tcl. The router joins trunk pins up to
# about 5 um apart on M2 to M4, outside the nets' guides, because a hop
# over M5 and M6 costs it more vias. It does so with the signals routed
# beside them and also alone: on the run at 2735401, 131 of 245 trunk nets
# held less than 95% of their wire on M5 to M7, and routed alone on that
# run's global routes 120 did (runs/trunk_share). For this pass M2 to M4
# are blocked everywhere but within TRUNK_PIN_WINDOW_UM of a trunk pin,
# which leaves a trunk net its via stacks to the pins and the upper layers
# between them; on the same global routes 21 nets then stayed under 95%.
# The other nets have no guides during the pass, so the router leaves them
# alone, and every net gets its guides back from a file after it.
#
# The route of the other nets (flow/detail_route.tcl,
# flow/eco_repair_route.tcl) reads the result in a session of its own, as
# the final ECO route does, which keeps existing wires on a database read
# fresh (flow/eco_reroute.tcl). The trunk nets keep their guides for it, so
# that it can still move a trunk wire for a marker: without them, a trial
# on the run at 2735401 kept the trunk wires but could not clear a short
# between one and a signal pin (3 markers left after 20 iterations).
source flow/load.tcl
set block [ord::get_db_block]

# trunk nets, the others held back
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      lappend nets $net
      break
    }
  }
}
if {![llength $nets]} {
  error "no clock trunk nets: the clock tree stage marks the tree's nets as clock nets"
}
set guide_file [file rootname $::env(TRUNK_OUTPUT)].guide
write_guides $guide_file
set trunk {}
foreach net $nets {
  dict set trunk [$net getName] 1
}
set others 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $trunk [$net getName]]} {
    $net clearGuides
    incr others
  }
}

# blockages on the die less the pin windows, in bands between the
# windows' lower and upper edges
set margin [ord::microns_to_dbu $::env(TRUNK_PIN_WINDOW_UM)]
set windows {}
foreach net $nets {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
set die [$block getDieArea]
set edges [list [$die yMin] [$die yMax]]
foreach window $windows {
  lappend edges [lindex $window 1] [lindex $window 3]
}
set edges [lsort -integer -unique $edges]
set boxes {}
for {set index 0} {$index < [llength $edges] - 1} {incr index} {
  set y0 [lindex $edges $index]
  set y1 [lindex $edges [expr {$index + 1}]]
  if {$y0 < [$die yMin] || $y1 > [$die yMax]} continue
  set spans {}
  foreach window $windows {
    lassign $window wx0 wy0 wx1 wy1
    if {$wy0 <= $y0 && $wy1 >= $y1} {
      lappend spans [list $wx0 $wx1]
    }
  }
  set x [$die xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span sx0 sx1
    if {$sx0 > $x} {
      lappend boxes [list $x $y0 $sx0 $y1]
    }
    set x [expr {max($x, $sx1)}]
  }
  if {$x < [$die xMax]} {
    lappend boxes [list $x $y0 [$die xMax] $y1]
  }
}
set blockages {}
foreach layer_name $::env(TRUNK_BLOCKED_LAYERS) {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  foreach box $boxes {
    lappend blockages [odb::dbObstruction_create $block $layer {*}$box]
  }
}
puts "trunk pass: [llength $nets] trunk nets with [llength $windows] pins, $others other nets held back,\
  [llength $blockages] blockages on $::env(TRUNK_BLOCKED_LAYERS)"

# The pass uses the pin access stored by the global route stage: with its
# own, the router crashed while writing access points back when the other
# nets were special.
detailed_route \
  -output_drc $::env(REPORTS_DIR)/[file tail [file rootname $::env(TRUNK_OUTPUT)]]_drc.rpt \
  -droute_end_iter $::env(TRUNK_ROUTE_ITERATIONS) \
  -no_pin_access \
  -verbose 1
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
set unrouted {}
foreach net $nets {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "trunk pass: nets without wire: $unrouted"
}

# every net's guides back
foreach net [$block getNets] {
  $net clearGuides
}
read_guides $guide_file
write_db $::env(TRUNK_OUTPUT)
