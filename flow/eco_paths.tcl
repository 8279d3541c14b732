# Path ECO on the routed database after the swaps: the enable logic of a
# register clock gate that misses setup is cloned beside the gate, then
# slew, setup and hold are repaired with a margin on the extracted wires.
# The changes are written out and made on a fresh copy of the database,
# where only the nets whose pins changed lose their wires, for a route of
# those nets alone (flow/eco_paths_apply.tcl, flow/eco_reroute_route.sh).
#
# On the routed run at e2497cd (runs/signoff_clock_gates) the miss-path
# and line-buffer gates at about (128, 46) and (152, 64) took their enable
# from status_awake, whose last four gates the placer had put beside that
# signal's status logic at about (45, 141), 130 um from the gates. The
# enable ran from the fill logic at (107, 10) up to them and back down
# through six buffers (186 ps), and missed setup at SS by 22 ps. The gates
# get a copy of those four gates of their own, so the status logic keeps
# its wires and the enable goes the short way.
source flow/load.tcl
source flow/extract.tcl
source flow/repair.tcl
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_TRUNK_LAYER)-$::env(MAX_ROUTING_LAYER)
set eco_name $::env(ECO_NAME)
set summary_file $::env(REPORTS_DIR)/${eco_name}_reroute.txt
file delete $summary_file $::env(RESULTS_DIR)/${eco_name}_changes.txt
set margin $::env(ECO_PATHS_SETUP_MARGIN_PS)
set radius [ord::microns_to_dbu $::env(ECO_GATE_CONE_RADIUS_UM)]

# Nets that the ECO leaves alone keep their extracted parasitics; new and
# changed nets get placement estimates (as in flow/eco_repair.tcl).
estimate_parasitics -placement
l1d_extract
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set ::l1d_port_latency [l1d_port_latency_at slow]
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
timing_summary "routed, extracted" $summary_file

# signal connections of every cell, as pin and net pairs
proc connections {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
    dict set result [$inst getName] $pins
  }
  return $result
}

set before [cell_masters]
set connections_before [connections]
set places_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [$inst getLocation]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}
global_route -start_incremental

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc pin_slack {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_max]
}
# a register, latch, clock gate or macro ends the walk back
proc is_state {inst} {
  return [expr {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"}]
}
# the cell that drives a net through any chain of buffers, or NULL at a port
proc source_cell {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![buffer_cell $inst]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}
proc median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  error "ECO: [$inst getName] drives no net"
}
# the point itself, or the nearest point outside every macro and its halo,
# inside the core
proc free_point {point} {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + 1.0}]]
  lassign $point x y
  for {set round 0} {$round < 4} {incr round} {
    set moved 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      set x0 [expr {[$box xMin] - $halo}]
      set x1 [expr {[$box xMax] + $halo}]
      set y0 [expr {[$box yMin] - $halo}]
      set y1 [expr {[$box yMax] + $halo}]
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
      set way [lsort -integer -index 0 [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]]
      lassign [lindex $way 0] - x y
      set moved 1
    }
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1000)}]
    if {!$moved} {
      return [list $x $y]
    }
  }
  error "ECO: no free point near [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]"
}
# nets named by the markers of a router's report
proc marker_nets {report} {
  if {![file exists $report]} {
    error "ECO: no marker report $report"
  }
  set nets {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      dict set nets $name 1
    }
  }
  close $file
  return [dict keys $nets]
}

# Register clock gates whose enable has less than the margin, grouped by
# the cell that drives their enable through its buffers.
set groups {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set ena [$inst findITerm ENA]
  if {[$ena getNet] eq "NULL"} continue
  set slack [pin_slack $ena]
  if {$slack >= $margin} continue
  set root [source_cell [$ena getNet]]
  if {$root eq "NULL" || [is_state $root]} {
    puts "ECO: [$inst getName] enable ([format %.1f $slack] ps) comes from a register or port: nothing to clone"
    continue
  }
  dict lappend groups [$root getName] $inst
  puts "ECO: [$inst getName] enable [format %.1f $slack] ps, from [$root getName]"
}

# Each group's cone: from the enable's source back along the input with the
# least slack, through buffers, every gate that lies farther than the
# radius from the group's gates. The walk stops at the first gate within
# the radius (the source of the copy), a register or a port.
set index 0
set clones 0
set removed 0
dict for {root_name gates} $groups {
  set xs [lmap gate $gates {lindex [centre $gate] 0}]
  set ys [lmap gate $gates {lindex [centre $gate] 1}]
  set here [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set cone {}
  set inst [$block findInst $root_name]
  set source_net NULL
  while {1} {
    if {[distance [centre $inst] $here] <= $radius || [llength $cone] >= $::env(ECO_GATE_CONE_DEPTH)} {
      set source_net [[output_of $inst] getNet]
      break
    }
    set worst ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set slack [pin_slack $iterm]
      if {$worst eq "" || $slack < [lindex $worst 1]} {
        set worst [list $iterm $slack]
      }
    }
    lappend cone [list $inst [lindex $worst 0]]
    set next [source_cell [[lindex $worst 0] getNet]]
    if {$next eq "NULL" || [is_state $next]} {
      # the copy starts from the net at the last gate's input
      set source_net [[lindex $worst 0] getNet]
      break
    }
    set inst $next
  }
  if {![llength $cone]} {
    puts "ECO: the enable source $root_name lies within the radius of its gates: nothing to clone"
    continue
  }

  # one point for the copy: the median of the source, the drivers of the
  # other inputs and the gates
  set points [list]
  set driver [$source_net getFirstOutput]
  if {$driver ne "NULL"} {
    lappend points [centre [$driver getInst]]
  }
  foreach entry $cone {
    lassign $entry inst critical
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $iterm eq $critical} continue
      set side [[$iterm getNet] getFirstOutput]
      if {$side ne "NULL"} {
        lappend points [centre [$side getInst]]
      }
    }
  }
  foreach gate $gates {
    lappend points [centre $gate]
  }
  set point [list [median [lmap p $points {lindex $p 0}]] [median [lmap p $points {lindex $p 1}]]]
  set point [free_point $point]

  # the copy, from the source end: each gate's critical input takes the
  # copy before it, the others the original's nets
  set net $source_net
  foreach entry [lreverse $cone] {
    lassign $entry inst critical
    while {[$block findInst eco_clone_$index] ne "NULL" || [$block findNet eco_clone_net_$index] ne "NULL"} {
      incr index
    }
    set copy [odb::dbInst_create $block [$inst getMaster] eco_clone_$index]
    set copy_net [odb::dbNet_create $block eco_clone_net_$index]
    incr clones
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
      set pin [$copy findITerm [[$iterm getMTerm] getName]]
      if {$iterm eq $critical} {
        $pin connect $net
      } elseif {[$iterm isOutputSignal]} {
        $pin connect $copy_net
      } else {
        $pin connect [$iterm getNet]
      }
    }
    $copy setLocation [lindex $point 0] [lindex $point 1]
    $copy setPlacementStatus PLACED
    puts [format "ECO: %s (%s) copied as %s at %.1f %.1f" [$inst getName] [[$inst getMaster] getName] \
      [$copy getName] [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]]
    set net $copy_net
  }

  # the gates move to the copy; buffers left without a load go
  foreach gate $gates {
    set ena [$gate findITerm ENA]
    set old [$ena getNet]
    $ena disconnect
    $ena connect $net
    while {$old ne "NULL" && ![llength [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] \
             && ![llength [$old getBTerms]]} {
      set driver [$old getFirstOutput]
      if {$driver eq "NULL" || ![buffer_cell [$driver getInst]]} break
      set buffer [$driver getInst]
      set upper [[$buffer findITerm A] getNet]
      puts "ECO: [$buffer getName] drives nothing now and is removed"
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old
      incr removed
      set old $upper
    }
  }
}
# The nets whose pins the copies changed lose their wires in this session,
# which writes no database, so that they get placement estimates and the
# rest their extracted wires again. Timed on their old wires, the side
# inputs of the copies kept their short routes and came out of the route
# at up to 219 ps of slew. On the parasitics of before the copies,
# repair_design stopped with EST-0104 (inconsistent parasitics state).
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [net_pins $net]} {
    odb::dbWire_destroy [$net getWire]
  }
}
estimate_parasitics -placement
l1d_extract
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
timing_summary "after copies of the gate enable logic" $summary_file

repair_design -slew_margin $::env(ECO_PATHS_SLEW_MARGIN_PCT) -cap_margin 10
timing_summary "after slew repair" $summary_file

# Loads that repair_design leaves over the slew limit: the driver takes its
# SLVT twin, or else the next stronger cell of its family in SLVT. The run
# at e2497cd signed off with two loads at 70.15 and 70.10 ps at SS.
proc slew_violators {} {
  set report [file join $::env(RESULTS_DIR) ${::eco_name}_slew.txt]
  report_check_types -max_slew -violators > $report
  set pins {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      dict set pins $pin 1
    }
  }
  close $file
  return [dict keys $pins]
}
proc faster_master {master} {
  set name [$master getName]
  if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin] && [[ord::get_db] findMaster $twin] ne "NULL"} {
    return [[ord::get_db] findMaster $twin]
  }
  if {![regexp {^(.+)x([0-9]+)(f?)_ASAP7_75t_SL$} $name -> family size]} {
    return NULL
  }
  set best NULL
  foreach library [[ord::get_db] getLibs] {
    foreach other [$library getMasters] {
      if {![regexp "^${family}x(\[0-9\]+)f?_ASAP7_75t_SL\$" [$other getName] -> other_size]} continue
      if {$other_size <= $size || [llength [$other getMTerms]] != [llength [$master getMTerms]]} continue
      set unused 0
      foreach pattern $::env(DONT_USE) {
        if {[string match $pattern [$other getName]]} {
          set unused 1
        }
      }
      if {$unused} continue
      if {$best eq "NULL" || [$other getWidth] < [$best getWidth]} {
        set best $other
      }
    }
  }
  return $best
}
foreach pin_name [slew_violators] {
  set net [get_nets -of_objects [get_pins $pin_name]]
  set driver [[[ord::get_db_block] findNet [get_full_name $net]] getFirstOutput]
  if {$driver eq "NULL"} {
    puts "ECO: the slow load $pin_name has no driving cell"
    continue
  }
  set inst [$driver getInst]
  set faster [faster_master [$inst getMaster]]
  if {$faster eq "NULL"} {
    puts "ECO: [$inst getName] ([[$inst getMaster] getName]) drives the slow load $pin_name and has no faster cell"
    continue
  }
  puts "ECO: [$inst getName] drives the slow load $pin_name and becomes a [$faster getName]"
  $inst swapMaster $faster
}
timing_summary "after the drivers of slow loads" $summary_file
repair_timing -setup -setup_margin $margin -skip_buffer_removal \
  -repair_tns $::env(ECO_REPAIR_TNS_PCT) -max_iterations $::env(ECO_SETUP_ITERATIONS)
timing_summary "after setup repair" $summary_file

# Useful skew: a register that still has less than ECO_PATHS_SKEW_BELOW_PS
# of setup gets a delay buffer on its clock pin, where the paths that it
# launches keep the margin and twice the buffer's delay, and its data and
# scan inputs keep the hold margin and the buffer's delay at SS, which is
# more than at FF. On the run at
# e2497cd the repair left ready_q at +6.0 ps on estimates, -2.9 ps once
# routed, with 257 ps of setup after it and 53 ps of hold before it.
set skew_master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
set skewed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF)} $master] || [$inst findITerm CLK] eq "NULL"} continue
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
  set slack [pin_slack $data]
  if {$slack >= $::env(ECO_PATHS_SKEW_BELOW_PS)} continue
  set name [$inst getName]
  set launch INF
  foreach pin {Q QN} {
    if {[$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
      set launch [get_property [get_pins $name/$pin] slack_max]
    }
  }
  set hold INF
  foreach pin {D SI} {
    if {[$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
      set hold [expr {min($hold, [get_property [get_pins $name/$pin] slack_min])}]
    }
  }
  if {$launch < $margin + 2 * $::env(ECO_PATHS_SKEW_PS) || $hold < $::env(HOLD_MARGIN_PS) + $::env(ECO_PATHS_SKEW_PS) \
        || $skewed >= $::env(ECO_PATHS_SKEW_LIMIT)} {
    puts [format "ECO: %s has %.1f ps of setup, but %.1f ps after it and %.1f ps of hold: no clock delay" $name $slack $launch $hold]
    continue
  }
  while {[$block findInst eco_skew_$skewed] ne "NULL" || [$block findNet eco_skew_net_$skewed] ne "NULL"} {
    incr skewed
  }
  set clock_pin [$inst findITerm CLK]
  set leaf [$clock_pin getNet]
  set buffer [odb::dbInst_create $block $skew_master eco_skew_$skewed]
  set delayed [odb::dbNet_create $block eco_skew_net_$skewed]
  $delayed setSigType CLOCK
  $clock_pin disconnect
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm Y] connect $delayed
  $clock_pin connect $delayed
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "ECO: %s (%.1f ps of setup, %.1f ps after it, %.1f ps of hold) gets %s on its clock pin" \
    $name $slack $launch $hold [$buffer getName]]
  incr skewed
}
timing_summary "after $skewed clock delays" $summary_file
unset ::l1d_port_latency
set ::l1d_scan_free 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -skip_buffer_removal
timing_summary "after hold repair, scan free" $summary_file

# A swap between threshold-voltage twins keeps outline and pins, so such a
# cell stays where it is and its nets keep their wires.
proc vt_base {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master {} base
  return $base
}
set unmoved $before
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [vt_base [dict get $before $name]] eq [vt_base [[$inst getMaster] getName]]} {
    dict set unmoved $name [[$inst getMaster] getName]
  }
}
legalize_changed $unmoved

# cells added, resized, moved or connected anew, and nets to route again
set after [connections]
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [vt_base [dict get $before $name]] ne [vt_base [[$inst getMaster] getName]] \
        || [dict get $places_before $name] ne [$inst getLocation] \
        || [dict get $connections_before $name] ne [dict get $after $name]} {
    dict set changed_cells $name 1
  }
}
# A cell that is new, resized or moved has every net routed again; one
# that only changed connections has the nets of those pins, so that a
# flop's new hold buffer does not take its scan enable net along.
set changed {}
dict for {name -} $changed_cells {
  set inst [$block findInst $name]
  set whole [expr {![dict exists $before $name] || [dict get $places_before $name] ne [$inst getLocation] \
    || [vt_base [dict get $before $name]] ne [vt_base [[$inst getMaster] getName]]}]
  set old_pins [expr {[dict exists $connections_before $name] ? [dict get $connections_before $name] : {}}]
  foreach {pin net} [dict get $after $name] {
    if {$whole || ![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net} {
      dict set changed $net 1
    }
  }
  foreach {pin net} $old_pins {
    if {[$block findNet $net] eq "NULL"} continue
    if {$whole || ![dict exists [dict get $after $name] $pin] || [dict get [dict get $after $name] $pin] ne $net} {
      dict set changed $net 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [net_pins $net]} {
    dict set changed [$net getName] 1
  }
}
foreach name [marker_nets $::env(ECO_PATHS_MARKERS)] {
  if {[$block findNet $name] ne "NULL" && ![[$block findNet $name] isSpecial]} {
    dict set changed $name 1
    puts "ECO: $name is named by a marker of the last route and is routed again"
  }
}
global_route -end_incremental

# The changes are written one to a line, with tabs between the fields, and
# made on a fresh copy of the routed database (flow/eco_paths_apply.tcl). A
# database written from this session, where the extractor had run, gave the
# router 1.56 million violations on its first pass over the kept wires.
set file [open $::env(RESULTS_DIR)/${eco_name}_changes.txt w]
foreach net [$block getNets] {
  if {![dict exists $pins_before [$net getName]]} {
    puts $file [join [list net [$net getName]] \t]
  }
}
dict for {name -} $connections_before {
  if {[$block findInst $name] eq "NULL"} {
    puts $file [join [list remove $name] \t]
  }
}
dict for {name -} $pins_before {
  if {[$block findNet $name] eq "NULL"} {
    puts $file [join [list drop $name] \t]
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $master && ![dict exists $changed_cells $name]} continue
  lassign [$inst getLocation] x y
  puts $file [join [list cell $name $master $x $y [$inst getOrient]] \t]
  if {[dict exists $changed_cells $name]} {
    foreach {pin net} [dict get $after $name] {
      puts $file [join [list pin $name $pin $net] \t]
    }
  }
}
dict for {name -} $changed {
  puts $file [join [list route $name] \t]
}
close $file

set cells_added [expr {[llength [$block getInsts]] - [dict size $before]}]
set file [open $summary_file a]
puts $file "enable cells copied: $clones, buffers removed: $removed, cells added in all: $cells_added,\
  cells placed or connected anew: [dict size $changed_cells], nets routed again: [dict size $changed]"
close $file
if {[dict size $changed] > $::env(ECO_MAX_NETS)} {
  error "ECO: [dict size $changed] nets to route again, more than ECO_MAX_NETS ($::env(ECO_MAX_NETS))"
}
