# Trial (runs/trunk_share): the trunk nets left under the share after the trunk pass routed
# again, with M2 to M4 open only close to their pins' stored access points (along each layer's
# direction FIX_ALONG_UM, across it FIX_ACROSS_UM) and within TRUNK_PIN_WINDOW_UM of the other
# trunk pins, whose wires stay. FIX_APS is the file of runs/trials/trunk_access_points.py.
# make openroad-script SCRIPT=runs/trials/trunk_fix.tcl STAGE_INPUT=5_2_route_trunk.odb FIX_APS=... \
#   FIX_ALONG_UM=0.075 FIX_ACROSS_UM=0.15 TRUNK_OUTPUT=...
source flow/load.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set fix {}
set file [open $::env(FIX_APS)]
foreach line [split [read $file] \n] {
  if {[llength $line] != 5} continue
  lassign $line net inst pin x y
  dict lappend fix $net [list $x $y]
}
close $file

# trunk nets as in flow/trunk_route.tcl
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
set guide_file [file rootname $::env(TRUNK_OUTPUT)].guide
write_guides $guide_file
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[dict exists $fix [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  } else {
    $net clearGuides
  }
}

set margin [ord::microns_to_dbu $::env(TRUNK_PIN_WINDOW_UM)]
set along [ord::microns_to_dbu $::env(FIX_ALONG_UM)]
set across [ord::microns_to_dbu $::env(FIX_ACROSS_UM)]
proc blockages_outside {block layer windows} {
  set die [$block getDieArea]
  set edges [list [$die yMin] [$die yMax]]
  foreach window $windows {
    lappend edges [lindex $window 1] [lindex $window 3]
  }
  set edges [lsort -integer -unique $edges]
  set made {}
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
        lappend made [odb::dbObstruction_create $block $layer $x $y0 $sx0 $y1]
      }
      set x [expr {max($x, $sx1)}]
    }
    if {$x < [$die xMax]} {
      lappend made [odb::dbObstruction_create $block $layer $x $y0 [$die xMax] $y1]
    }
  }
  return $made
}
set blockages {}
foreach layer_name $::env(TRUNK_BLOCKED_LAYERS) {
  set layer [$tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set dx [expr {$horizontal ? $along : $across}]
  set dy [expr {$horizontal ? $across : $along}]
  set windows {}
  foreach net $nets {
    if {[dict exists $fix [$net getName]]} {
      foreach point [dict get $fix [$net getName]] {
        lassign $point x y
        lappend windows [list [expr {$x - $dx}] [expr {$y - $dy}] [expr {$x + $dx}] [expr {$y + $dy}]]
      }
      continue
    }
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set blockages [concat $blockages [blockages_outside $block $layer $windows]]
}
puts "trunk fix: [dict size $fix] nets again, [llength $blockages] blockages"

detailed_route \
  -output_drc $::env(REPORTS_DIR)/trunk_fix_drc.rpt \
  -droute_end_iter $::env(TRUNK_ROUTE_ITERATIONS) \
  -no_pin_access \
  -verbose 1
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
foreach net [$block getNets] {
  $net clearGuides
}
read_guides $guide_file
write_db $::env(TRUNK_OUTPUT)
