# Timing ECO on the routed database: threshold-voltage swaps only
#
# An LVT cell and its SLVT twin share outline and pins, so a swap needs no
# new routing. Sizing and buffering follow in flow/eco_repair.tcl, and the
# drivers that no swap can speed up are resized in flow/eco_reroute.tcl.
#
# It runs twice: after detailed routing (ECO_NAME 5_3_eco), and after the
# sizing and buffering ECO and its route (ECO_NAME 5_5_eco_final), where it
# also swaps the drivers of nets whose loads see too slow a transition.
source flow/load.tcl
source flow/extract.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports
set eco_name $::env(ECO_NAME)
set timing_file $reports/${eco_name}_timing.txt
l1d_extract

# Port budgets at the reference register's late and early arrival as fixed
# numbers, as in the clock-tree stage (a repair step is about four times
# faster than against the reference pin).
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set ::l1d_port_latency [l1d_port_latency_at slow]
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

proc timing_summary {label} {
  set file [open $::timing_file a]
  puts $file "$label: setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps,\
    hold worst [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
    slew misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count]"
  close $file
}
file delete $timing_file
timing_summary "routed, extracted"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# A swap notifies the global router, which must be set up: without it the
# first swap crashed in grt::GlobalRouter::addDirtyNet. Nothing is routed
# again, so the incremental route is never ended.
global_route -start_incremental

# Slew: the driver of a net with a load over its limit takes its SLVT twin,
# whose stronger drive sharpens the edge at the same outline. After the
# route of the sizing and buffering ECO, four loads were left between 70.5
# and 74.4 ps on the trial of the run at f0e4934.
proc slvt_twin {master} {
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# drivers of nets with a load over its slew limit
proc slow_drivers {report} {
  report_check_types -max_slew -violators > $report
  set drivers {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
      error "ECO: slew report names $pin_name, which is not a pin"
    }
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName] $net
    }
  }
  close $file
  return $drivers
}

# clock cells keep their masters: a faster tree buffer moves the skew
proc is_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

if {$::env(ECO_SLEW_SWAPS)} {
  set drivers [slow_drivers [file join $::env(RESULTS_DIR) ${eco_name}_slew.txt]]
  set slew_swaps 0
  dict for {name -} $drivers {
    set inst [$block findInst $name]
    if {[is_clock_cell $inst]} {
      puts "ECO: $name drives a slow clock net and keeps its master (its place is planned below)"
      continue
    }
    set twin [slvt_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      puts "ECO: $name ([[$inst getMaster] getName]) drives a slow net and has no SLVT twin"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $twin]
    incr slew_swaps
  }
  puts "ECO: $slew_swaps drivers of slow nets swapped to SLVT"
  timing_summary "after $slew_swaps swaps of drivers of slow nets"
}

repair_timing -setup -sequence vt_swap -setup_margin $::env(SETUP_MARGIN_PS) \
  -repair_tns $::env(ECO_REPAIR_TNS_PCT) -max_iterations $::env(ECO_SETUP_ITERATIONS)
timing_summary "after threshold-voltage swaps"

# Every change must be a swap between twins of one outline. The swaps are
# written out and applied to the routed database by flow/eco_apply.py. The
# swap move also sizes a cell up where no faster twin exists (a BUFx3 in
# SLVT became a BUFx4f); such a change is taken back, since it would need
# routing.
set swaps [open $::env(RESULTS_DIR)/${eco_name}_swaps.txt w]
set swapped 0
set reverted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "ECO added $name, which would need routing"
  }
  set old [dict get $before $name]
  set new [[$inst getMaster] getName]
  if {$old eq $new} continue
  regsub {_ASAP7_75t_(L|SL)$} $old {} old_base
  regsub {_ASAP7_75t_(L|SL)$} $new {} new_base
  if {$old_base ne $new_base} {
    $inst swapMaster [[ord::get_db] findMaster $old]
    puts "ECO: $name resized from $old to $new, taken back"
    incr reverted
    continue
  }
  puts $swaps "$name $old $new"
  incr swapped
}
close $swaps
if {[llength [$block getInsts]] != [dict size $before]} {
  error "ECO removed cells"
}
puts "ECO: $swapped cells swapped to another threshold voltage, $reverted resizes taken back"
if {$reverted} {
  timing_summary "after taking back $reverted resizes"
}
set file [open $timing_file a]
puts $file "cells swapped to another threshold voltage: $swapped, resizes taken back: $reverted"
close $file

# Drivers that are SLVT already have no faster twin of their outline. Each
# takes the smallest stronger cell of its family in SLVT that brings every
# load under the slew limit less ECO_SLEW_MARGIN_PCT on the net's present
# extracted wire, the margin being for its new route. The resizes are
# written out and routed by flow/eco_reroute.tcl.
proc stronger_masters {master} {
  if {![regexp {^(.+)x[0-9]+f?_ASAP7_75t_(L|SL)$} [$master getName] -> family]} {
    return {}
  }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set candidates {}
  foreach library [[ord::get_db] getLibs] {
    foreach other [$library getMasters] {
      set name [$other getName]
      if {![regexp "^${family}x\[0-9\]+f?_ASAP7_75t_SL\$" $name]} continue
      if {[$other getWidth] * [$other getHeight] <= $area} continue
      if {[lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} continue
      set unused 0
      foreach pattern $::env(DONT_USE) {
        if {[string match $pattern $name]} {
          set unused 1
        }
      }
      if {$unused} continue
      lappend candidates [list [expr {[$other getWidth] * [$other getHeight]}] $other]
    }
  }
  return [lmap candidate [lsort -integer -index 0 $candidates] {lindex $candidate 1}]
}

proc worst_load_slew {net} {
  set worst 0.0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  return $worst
}

# Where no stronger cell meets the aim, the wire itself is too long for one
# driver. The run at 446764b left four such nets of 69 to 87 um (ECO wire
# buffers, three of them on scan-enable branches across data way 2) and a
# clock branch of 88.8 um whose driver the tree had left at the south end
# of the gap between ways 1 and 2, below all of its loads. A data net gets
# a buffer of its driver's master; a clock net's driver moves instead,
# since a new stage would delay its subtree against the rest of the tree.
# Either goes to the legal point (in the core, off every macro and its
# halo) that makes the longer of the two nets it joins the shortest, each
# net measured by the half perimeter of its pins. Both are written out and
# routed by flow/eco_reroute.tcl.
proc pin_point {object} {
  if {[string match *dbBTerm* $object]} {
    lassign [$object getFirstPinLocation] ok x y
  } else {
    lassign [$object getAvgXY] ok x y
  }
  if {!$ok} {
    error "ECO: no pin location for [$object getName]"
  }
  return [list $x $y]
}

# pins of a net other than those of inst, and whether they drive it
proc net_points {net {skip_inst ""}} {
  set points {}
  foreach iterm [$net getITerms] {
    if {$skip_inst ne "" && [[$iterm getInst] getName] eq $skip_inst} continue
    lappend points [pin_point $iterm]
  }
  foreach bterm [$net getBTerms] {
    lappend points [pin_point $bterm]
  }
  return $points
}

proc half_perimeter {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc balanced_point {upper lower} {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  set core [$block getCoreArea]
  set points [concat $upper $lower]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x0 [expr {max([tcl::mathfunc::min {*}$xs], [$core xMin])}]
  set x1 [expr {min([tcl::mathfunc::max {*}$xs], [$core xMax] - 2000)}]
  set y0 [expr {max([tcl::mathfunc::min {*}$ys], [$core yMin])}]
  set y1 [expr {min([tcl::mathfunc::max {*}$ys], [$core yMax] - 1000)}]
  set step [ord::microns_to_dbu 0.5]
  set best ""
  for {set x $x0} {$x <= $x1} {incr x $step} {
    for {set y $y0} {$y <= $y1} {incr y $step} {
      set blocked 0
      foreach box $keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
          set blocked 1
          break
        }
      }
      if {$blocked} continue
      set cost [expr {max([half_perimeter [concat $upper [list [list $x $y]]]], \
                          [half_perimeter [concat $lower [list [list $x $y]]]])}]
      if {$best eq "" || $cost < [lindex $best 2]} {
        set best [list $x $y $cost]
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no legal point between the pins of a slow net"
  }
  return $best
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  error "ECO: [$inst getName] drives no net"
}

proc input_iterm {inst} {
  set inputs [lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
  }]
  if {[llength $inputs] != 1} {
    error "ECO: clock cell [$inst getName] has [llength $inputs] connected inputs"
  }
  return [lindex $inputs 0]
}

if {$::env(ECO_SLEW_SWAPS)} {
  set slew_limit [expr {70.0 * (100 - $::env(ECO_SLEW_MARGIN_PCT)) / 100}]
  set resizes [open $::env(RESULTS_DIR)/${eco_name}_resizes.txt w]
  set buffers [open $::env(RESULTS_DIR)/${eco_name}_buffers.txt w]
  set moves [open $::env(RESULTS_DIR)/${eco_name}_moves.txt w]
  dict for {name net} [slow_drivers $::env(RESULTS_DIR)/${eco_name}_slew_left.txt] {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    # A clock gate stays where it is, since a move would lengthen its
    # enable path.
    if {[is_clock_cell $inst] && [string match ICG* [$master getName]]} {
      puts "ECO: clock gate $name drives a slow clock net and keeps its place"
      continue
    }
    set below [[output_iterm $inst] getNet]
    set lower [net_points $below $name]
    if {[is_clock_cell $inst]} {
      set above [[input_iterm $inst] getNet]
      set upper [net_points $above $name]
      lassign [balanced_point $upper $lower] x y cost
      lassign [pin_point [output_iterm $inst]] px py
      set before_cost [expr {max([half_perimeter [concat $upper [list [list $px $py]]]], \
                                 [half_perimeter [concat $lower [list [list $px $py]]]])}]
      puts [format "ECO: clock cell %s moves from %.1f %.1f to %.1f %.1f; longer of its nets %.1f um, was %.1f um" \
        $name [ord::dbu_to_microns $px] [ord::dbu_to_microns $py] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
        [ord::dbu_to_microns $cost] [ord::dbu_to_microns $before_cost]]
      puts $moves [list $name [$master getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      continue
    }
    set chosen ""
    foreach candidate [stronger_masters $master] {
      $inst swapMaster $candidate
      set slew [worst_load_slew $net]
      puts "ECO: $name as [$candidate getName], worst load slew [format %.1f $slew] ps"
      if {$slew <= $slew_limit} {
        set chosen $candidate
        break
      }
    }
    $inst swapMaster $master
    if {$chosen eq ""} {
      # The new cell repeats the driver's output. A buffer driver is copied,
      # and an inverter or a gate gets a BUFx6f of its threshold voltage:
      # a copy of an inverter inverted every load behind it.
      set buffer_master $master
      if {![string match BUF* [$master getName]]} {
        if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
          error "ECO: no threshold-voltage flavour in [$master getName]"
        }
        set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$flavour]
      }
      set upper [list [pin_point [output_iterm $inst]]]
      lassign [balanced_point $upper $lower] x y cost
      puts [format "ECO: %s (%s) has no stronger cell that meets %.1f ps; its net %s (%.1f um across) gets a %s at %.1f %.1f, %.1f um to the farther side" \
        $name [$master getName] $slew_limit [$below getName] [ord::dbu_to_microns [half_perimeter [concat $upper $lower]]] \
        [$buffer_master getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $cost]]
      puts $buffers [list $name [$below getName] [$buffer_master getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      continue
    }
    puts $resizes [list $name [$master getName] [$chosen getName]]
  }
  close $resizes
  close $buffers
  close $moves
}
