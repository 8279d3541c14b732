# Clock trees of clk and pclk
source flow/load.tcl
set ::l1d_scan_free 1
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]

proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

proc drives_tree_cell {net} {
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [is_tree_cell [$load getInst]]} {
      return 1
    }
  }
  return 0
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The scan stitch gives each chain's enable buffer and its net one name,
# which a Verilog netlist can't hold, so such nets are renamed.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# Early sinks: the macro clock pins on the root and the clock gates that
# clock only macros. They are taken off the net here, so that the builder
# balances the flops alone, and are hung one level higher after the tree.
set early_sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin [$inst findITerm clk]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      lappend early_sinks [list $pin [[$pin getNet] getName]]
    }
  } elseif {[string match ICG* [$master getName]]} {
    set gated [output_net $inst]
    set macro_only 1
    foreach load [$gated getITerms] {
      if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
        set macro_only 0
      }
    }
    if {$macro_only} {
      set pin [$inst findITerm CLK]
      lappend early_sinks [list $pin [[$pin getNet] getName]]
    }
  }
}
foreach sink $early_sinks {
  [lindex $sink 0] disconnect
}
puts "early clock sinks taken off the tree: [llength $early_sinks]"

# The clock gates of registers (the miss path and the AXI master) drive
# the root buffer of their own tree, which the trunk rule below stands
# about CTS_MIN_TRUNK_UM away. The RTL's ICGx1 drove the AXI root over
# 21 um with 102 ps of slew at SS in the run of the RTL mends
# (runs/signoff_rtl_mends), and its registers came 44 ps after the
# register tree: the setup, hold and port skew misses of that run. Each
# such gate is sized to CTS_GATE; the gates of macros are sized below.
set register_gate_master [[ord::get_db] findMaster $::env(CTS_GATE)]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  # a macro gate's clock pin is off the net until it is hung again below
  if {[[$inst findITerm CLK] getNet] eq "NULL"} continue
  puts "[$inst getName]: [[$inst getMaster] getName] sized to $::env(CTS_GATE)"
  $inst swapMaster $register_gate_master
}

# The tree is built without non-default rules. The trunk gets its own
# rule before global routing, because repair_timing after the tree stops
# with ODB-0445 on the builder's rules.
# Leaves are driven by CTS_LEAF_BUFFER: twenty scan flops and 30 um of
# wire under a BUFx8 gave 45 to 51 ps at the clock pins at SS, over the
# 45 ps limit.
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_buffer $::env(CTS_LEAF_BUFFER) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr none \
  -dont_use_dummy_load

# Buffers and inverters of the two clock trees, found from the ports
# through tree cells and the clock pins of clock gates. Data buffers are
# never touched by the passes below.
proc find_clock_cells {} {
  set cells {}
  set nets [list [$::block findNet clk] [$::block findNet pclk]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[is_tree_cell $inst]} {
          dict set cells [$inst getName] 1
        } elseif {!([string match ICG* $master] && [[$load getMTerm] getName] eq "CLK")} {
          continue
        }
        set below [output_net $inst]
        if {$below ne "NULL"} {
          lappend next $below
        }
      }
    }
    set nets $next
  }
  set ::clock_cells $cells
}
find_clock_cells

# macro outlines, and the same with their halos
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set macro_boxes {}
set halo_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend halo_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
# A wire from (x0, y0) to (x1, y1) must go round a macro when both of its
# L-shaped routes run through one.
proc segment_blocked {x0 y0 x1 y1} {
  set low_x [expr {min($x0, $x1)}]
  set high_x [expr {max($x0, $x1)}]
  set low_y [expr {min($y0, $y1)}]
  set high_y [expr {max($y0, $y1)}]
  foreach box $::macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$low_x < $bx1 && $bx0 < $high_x && $low_y < $by1 && $by0 < $high_y} {
      return 1
    }
  }
  return 0
}
proc crosses_macro {x0 y0 x1 y1} {
  set first [expr {[segment_blocked $x0 $y0 $x1 $y0] || [segment_blocked $x1 $y0 $x1 $y1]}]
  set second [expr {[segment_blocked $x0 $y0 $x0 $y1] || [segment_blocked $x0 $y1 $x1 $y1]}]
  return [expr {$first && $second}]
}
# The builder places its buffers without regard to macros, and
# legalisation then moves one that lands on a macro to the nearest free
# row, which may lie on the far side: a pclk leaf buffer over way 1 ended
# in the gap while its 16 flops sit in channel A, 115 ps of clock slew on
# the first global routes. Such a buffer moves just outside the macro, to
# the side nearest the centre of its loads.
proc move_out_of_macros {} {
  set core [$::block getCoreArea]
  set step [expr {[ord::microns_to_dbu $::env(MACRO_HALO)] + 500}]
  set moved 0
  foreach inst [$::block getInsts] {
    if {![dict exists $::clock_cells [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set inside ""
    foreach box $::halo_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
        set inside $box
      }
    }
    if {$inside eq ""} continue
    set below [output_net $inst]
    set sx 0
    set sy 0
    set loads 0
    if {$below ne "NULL"} {
      foreach load [$below getITerms] {
        if {[$load isInputSignal]} {
          lassign [$load getAvgXY] - lx ly
          set sx [expr {$sx + $lx}]
          set sy [expr {$sy + $ly}]
          incr loads
        }
      }
    }
    if {$loads} {
      set cx [expr {$sx / $loads}]
      set cy [expr {$sy / $loads}]
    } else {
      set cx $x
      set cy $y
    }
    lassign $inside bx0 by0 bx1 by1
    set best ""
    # straight out of each side, and each side at the level of the loads
    set lx [expr {min(max($cx, $bx0), $bx1)}]
    set ly [expr {min(max($cy, $by0), $by1)}]
    foreach candidate [list [list [expr {$bx0 - $step}] $y] [list [expr {$bx1 + $step}] $y] \
                         [list $x [expr {$by0 - $step}]] [list $x [expr {$by1 + $step}]] \
                         [list [expr {$bx0 - $step}] $ly] [list [expr {$bx1 + $step}] $ly] \
                         [list $lx [expr {$by0 - $step}]] [list $lx [expr {$by1 + $step}]]] {
      lassign $candidate nx ny
      if {$nx < [$core xMin] || $nx > [$core xMax] || $ny < [$core yMin] || $ny > [$core yMax]} continue
      set blocked 0
      foreach box $::halo_boxes {
        lassign $box ox0 oy0 ox1 oy1
        if {$nx > $ox0 && $nx < $ox1 && $ny > $oy0 && $ny < $oy1} {
          set blocked 1
        }
      }
      if {$blocked} continue
      set distance [expr {abs($nx - $cx) + abs($ny - $cy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      $inst setLocation {*}$best
      incr moved
    }
  }
  return $moved
}
puts "tree buffers moved off macros: [move_out_of_macros]"

# The builder ends its H-tree with up to 15 leaf buffers on a branch net,
# and such a net spans up to 50 um: its far leaf buffers saw up to 96 ps
# of clock slew at SS on placement estimates. Every branch net gets one
# more level. Its leaf buffers are split by place into groups of at most
# CTS_LEAF_GROUP, and each group is driven by a buffer of its own at the
# group's centre. All branches get the level, so the trees stay balanced.
proc split_by_place {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [$a getAvgXY] $axis] < [lindex [$b getAvgXY] $axis] ? -1 : 1}
  }} $axis] $iterms]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_place [lrange $sorted $half end] $size]]
}
set leaf_master [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER)]
set group_master [[ord::get_db] findMaster $::env(CTS_GROUP_BUFFER)]
set branch_nets {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $leaf_master || ![dict exists $::clock_cells [$inst getName]]} continue
  set below [output_net $inst]
  if {$below ne "NULL" && ![drives_tree_cell $below]} {
    dict lappend branch_nets [[[$inst findITerm A] getNet] getName] [$inst findITerm A]
  }
}
set group_index 0
set moved_flops 0
dict for {name leaf_inputs} $branch_nets {
  set branch_net [$block findNet $name]

  # The builder hangs some flops on a branch net directly. Left there, one
  # saw 96 ps of clock slew at the end of 99 um of routed branch wire. In
  # a group they made the group net a leaf net, which the global router
  # keeps off the trunk layers (clknet_group_67: 53.7 um on M2 and M3,
  # runs/signoff_clean), and they were clocked one buffer early. Each
  # moves to the output of the nearest leaf buffer of its branch instead.
  set flops {}
  foreach iterm [$branch_net getITerms] {
    if {[$iterm isInputSignal] && ![is_tree_cell [$iterm getInst]]} {
      lappend flops $iterm
    }
  }
  foreach flop $flops {
    lassign [$flop getAvgXY] - fx fy
    set nearest ""
    foreach leaf_input $leaf_inputs {
      lassign [$leaf_input getAvgXY] - lx ly
      set distance [expr {abs($lx - $fx) + abs($ly - $fy)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $leaf_input
        set nearest_distance $distance
      }
    }
    $flop connect [output_net [$nearest getInst]]
    incr moved_flops
  }
  foreach group [split_by_place $leaf_inputs $::env(CTS_LEAF_GROUP)] {
    set sx 0
    set sy 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] - x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set buffer [odb::dbInst_create $block $group_master clkbuf_group_$group_index]
    set net [odb::dbNet_create $block clknet_group_$group_index]
    $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $branch_net
    [$buffer findITerm Y] connect $net
    foreach iterm $group {
      $iterm connect $net
    }
    incr group_index
  }
}
puts "leaf groups: $group_index buffers on [dict size $branch_nets] branch nets; $moved_flops sinks moved from branch nets to leaf nets"

# The builder clusters sinks by distance, across macros too: a leaf net
# under data way 2 ran 115.7 um to flops on both sides of the macro and
# gave 49.9 ps of clock slew at TT (runs/signoff_clean). A sink that its
# leaf buffer reaches only round a macro moves to the nearest leaf buffer
# that reaches it directly, if that leaf has room.
# A sink may only move between leaves of one clock and one clock gate: the
# net above the first buffer of the tree names them.
proc tree_source {inst} {
  set inversions 0
  while {[is_tree_cell $inst]} {
    if {[string match *INV* [[$inst getMaster] getName]]} {
      incr inversions
    }
    set above [[$inst findITerm A] getNet]
    set driver [$above getFirstOutput]
    if {$driver eq "NULL"} {
      return "[$above getName] [expr {$inversions % 2}]"
    }
    set inst [$driver getInst]
  }
  return "[$inst getName] [expr {$inversions % 2}]"
}
find_clock_cells
set leaf_nets {}
foreach inst [$block getInsts] {
  if {![dict exists $::clock_cells [$inst getName]]} continue
  set below [output_net $inst]
  if {$below ne "NULL" && ![drives_tree_cell $below]} {
    lassign [$inst getLocation] x y
    dict set leaf_nets [$below getName] [list $x $y [tree_source $inst]]
  }
}
set room [expr {$::env(CTS_CLUSTER_SIZE) + 4}]
set moved_sinks 0
set stuck {}
dict for {name place} $leaf_nets {
  lassign $place x y source
  foreach sink [[$block findNet $name] getITerms] {
    if {![$sink isInputSignal]} continue
    lassign [$sink getAvgXY] - sx sy
    if {![crosses_macro $x $y $sx $sy]} continue
    set nearest ""
    dict for {other other_place} $leaf_nets {
      lassign $other_place ox oy other_source
      if {$other eq $name || $other_source ne $source || [crosses_macro $ox $oy $sx $sy]} continue
      if {[llength [[$block findNet $other] getITerms]] > $room} continue
      set distance [expr {abs($ox - $sx) + abs($oy - $sy)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $other
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} {
      dict lappend stuck "$name [expr {$sx < $x ? "west" : "east"}] [expr {$sy < $y ? "south" : "north"}]" $sink
      continue
    }
    $sink connect [$block findNet $nearest]
    incr moved_sinks
  }
}

# Sinks that no leaf of their clock and gate reaches directly get a leaf
# buffer of their own beside them, a sibling of their old leaf buffer.
set split_index 0
set split_sinks 0
proc new_leaf {name sinks} {
  global block leaf_nets split_index split_sinks
  set leaf [[[$block findNet $name] getFirstOutput] getInst]
  set sx 0
  set sy 0
  foreach sink $sinks {
    lassign [$sink getAvgXY] - x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / [llength $sinks]}]
  set cy [expr {$sy / [llength $sinks]}]

  # The new leaf hangs on the net above the nearest leaf of the same clock
  # and gate, which reaches that spot already. On the net above the old
  # leaf, pclk branch nets ran 110 to 135 um to new leaves across the
  # block (82 ps of slew at their far loads).
  set source [lindex [dict get $leaf_nets $name] 2]
  set sibling $leaf
  set sibling_distance 1e18
  dict for {other other_place} $leaf_nets {
    lassign $other_place ox oy other_source
    if {$other_source ne $source || [crosses_macro $ox $oy $cx $cy]} continue
    set distance [expr {abs($ox - $cx) + abs($oy - $cy)}]
    if {$distance < $sibling_distance} {
      set sibling [[[$block findNet $other] getFirstOutput] getInst]
      set sibling_distance $distance
    }
  }

  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_split_$split_index]
  set net [odb::dbNet_create $block clknet_split_$split_index]
  $buffer setLocation $cx $cy
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$sibling findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach sink $sinks {
    $sink connect $net
  }
  incr split_index
  incr split_sinks [llength $sinks]
}
dict for {key sinks} $stuck {
  new_leaf [lindex $key 0] $sinks
}
puts "leaf nets across macros: $moved_sinks sinks moved to another leaf, $split_sinks to $split_index new leaf buffers"

# The builder's clusters may still hold groups of sinks far apart, and a
# leaf then drives the empty wire between them too. On the tree of the run
# in runs/signoff_ready_path, five of 539 leaf nets held groups of sinks
# more than 25 um apart (nearest sinks of two groups). One was
# clknet_leaf_22_u_core.axi_clk (26.8 um): nine flops west of the line
# buffer macros and eleven east of them, 125 ps of clock slew at SS on its
# detailed route. Another, clknet_leaf_34_u_core.miss_clk (25.3 um), gave
# 29.3 ps at TT after route, the highest of the other leaves. Where the sinks
# of a leaf net fall into groups more than CTS_LEAF_GAP_UM apart (a
# single-linkage cut of their Manhattan distances), the group nearest the
# leaf buffer keeps it, and each other group gets a leaf buffer of its own
# at its centre, hung as above.
proc sink_groups {sinks gap} {
  set groups {}
  set left $sinks
  while {[llength $left]} {
    set group [list [lindex $left 0]]
    set left [lrange $left 1 end]
    for {set index 0} {$index < [llength $group]} {incr index} {
      lassign [[lindex $group $index] getAvgXY] - x y
      set keep {}
      foreach sink $left {
        lassign [$sink getAvgXY] - sx sy
        if {abs($sx - $x) + abs($sy - $y) <= $gap} {
          lappend group $sink
        } else {
          lappend keep $sink
        }
      }
      set left $keep
    }
    lappend groups $group
  }
  return $groups
}
find_clock_cells
set leaf_nets {}
foreach inst [$block getInsts] {
  if {![dict exists $::clock_cells [$inst getName]]} continue
  set below [output_net $inst]
  if {$below ne "NULL" && ![drives_tree_cell $below]} {
    lassign [$inst getLocation] x y
    dict set leaf_nets [$below getName] [list $x $y [tree_source $inst]]
  }
}
set gap [ord::microns_to_dbu $::env(CTS_LEAF_GAP_UM)]
set gap_leaves 0
set first_split $split_index
set first_sinks $split_sinks
dict for {name place} $leaf_nets {
  lassign $place x y
  set sinks {}
  foreach sink [[$block findNet $name] getITerms] {
    if {[$sink isInputSignal]} {
      lappend sinks $sink
    }
  }
  set groups [sink_groups $sinks $gap]
  if {[llength $groups] < 2} continue
  incr gap_leaves
  set nearest ""
  foreach group $groups {
    foreach sink $group {
      lassign [$sink getAvgXY] - sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $group
        set nearest_distance $distance
      }
    }
  }
  foreach group $groups {
    if {$group ne $nearest} {
      new_leaf $name $group
    }
  }
}
puts "leaf nets with sink groups over $::env(CTS_LEAF_GAP_UM) um apart: $gap_leaves;\
 [expr {$split_sinks - $first_sinks}] sinks to [expr {$split_index - $first_split}] new leaf buffers"

# The builder puts the root buffer at the centre of the sinks, far from the
# pin at the north edge, and the port's own net then breaks the clock slew
# limit. Each clock port gets a chain of root buffers from just inside the
# core towards the centre of the port net's sinks, one every CTS_MAX_WIRE_UM
# at most, and every sink of the port net hangs on the last of them. Left
# to repair_clock_nets, that wire got five BUFx3 on the branch to the
# clock gates alone, 125 ps that the builder's balancing did not see.
set core [$block getCoreArea]
set root_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set max_wire [ord::microns_to_dbu $::env(CTS_MAX_WIRE_UM)]
foreach port {clk pclk} {
  set port_net [$block findNet $port]
  set pin [lindex [[$block findBTerm $port] getBPins] 0]
  set box [$pin getBBox]
  set x0 [expr {[$box xMin] / 2 + [$box xMax] / 2}]
  set y0 [expr {min([$box yMin], [$core yMax] - 2000)}]
  set sinks {}
  set sx 0
  set sy 0
  foreach load [$port_net getITerms] {
    if {![$load isInputSignal]} continue
    lappend sinks $load
    lassign [$load getAvgXY] - lx ly
    set sx [expr {$sx + $lx}]
    set sy [expr {$sy + $ly}]
  }
  set x1 [expr {$sx / [llength $sinks]}]
  set y1 [expr {$sy / [llength $sinks]}]
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil(double($distance) / $max_wire)))}]
  set driver_net $port_net
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $root_master clkbuf_port_${port}_$index]
    set net [odb::dbNet_create $block clknet_port_${port}_$index]
    $buffer setLocation [expr {$x0 + ($x1 - $x0) * $index / $count}] [expr {$y0 + ($y1 - $y0) * $index / $count}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $net
    set driver_net $net
  }
  foreach load $sinks {
    $load connect $driver_net
  }
  puts [format "%s: %d root buffers over %.1f um to the centre of %d sinks" $port $count \
    [ord::dbu_to_microns $distance] [llength $sinks]]
}

# early sinks on the net above the nearest leaf buffer
proc leaf_buffers {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || ![is_tree_cell $inst]} continue
        set below [output_net $inst]
        if {$below eq "NULL"} continue
        if {[drives_tree_cell $below]} {
          lappend next $below
        } else {
          lappend found $inst
        }
      }
    }
    set nets $next
  }
  return $found
}

# Each macro gets a buffer of its own on the input net of a tree buffer
# MACRO_CLOCK_LEVELS above a leaf buffer, so its clock pin sits
# that many levels above the flops. A macro clock pin loads as much as
# fifty flops, so it is never hung on a trunk net directly.
set levels $::env(MACRO_CLOCK_LEVELS)
set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set gate_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_GATE)]
set leaves {}
foreach root_name [lsort -unique [lmap sink $early_sinks {lindex $sink 1}]] {
  dict set leaves $root_name [leaf_buffers [$block findNet $root_name]]
}
set index 0
foreach sink $early_sinks {
  lassign $sink pin root_name
  lassign [$pin getAvgXY] - x y

  # The tree buffer MACRO_CLOCK_LEVELS above a leaf that stands nearest to
  # the pin, whose input net the macro buffer taps
  set best ""
  set best_distance 1e18
  foreach leaf [dict get $leaves $root_name] {
    set driver $leaf
    for {set level 0} {$level < $levels} {incr level} {
      set upper [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
      if {![is_tree_cell $upper]} break
      set driver $upper
    }
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer under $root_name for [[$pin getInst] getName]"
  }
  set upper_net [[$best findITerm A] getNet]

  # The buffer stands beside that tree buffer, which its input net reaches
  # already. Beside the nearest leaf instead, the net above grew by the
  # way from its own buffer to that leaf: 116 um on the run at b0a18b6,
  # with 92 ps of slew at the macro buffers. A pin more than half of
  # CTS_MAX_WIRE_UM away gets a second buffer at the pin, so that the long
  # wire carries a buffer input and not the pin's 25 fF: from the leaf
  # alone, a data macro 56 um away saw 108 ps at its clock pin, and with
  # the second buffer halfway, 61 ps.
  set inst [$pin getInst]
  if {[[$inst getMaster] isBlock]} {
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$index"]
    set net [odb::dbNet_create $block "clknet_macro_$index"]
    lassign [$best getLocation] leaf_x leaf_y
    $buffer setLocation $leaf_x $leaf_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $upper_net
    [$buffer findITerm Y] connect $net
    if {$best_distance > [ord::microns_to_dbu $::env(CTS_MAX_WIRE_UM)] / 2} {
      set repeater [odb::dbInst_create $block $buffer_master "clkbuf_macro_${index}_far"]
      set far_net [odb::dbNet_create $block "clknet_macro_${index}_far"]
      $repeater setLocation $x $y
      $repeater setPlacementStatus PLACED
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $far_net
      set net $far_net
    }
    $pin connect $net
    incr index
  } else {
    # A clock gate that clocks two macros takes the place of that buffer,
    # sized up and followed by a buffer at each macro pin, so the line
    # buffer is clocked with the flops. One buffer between the two pins of
    # the line buffer, 16.7 um apart, drove 67 um of routed wire in the run
    # of the RTL mends (runs/signoff_rtl_mends), 84 ps of slew at TT at
    # one pin; a buffer at the pin leaves a few microns.
    $inst swapMaster $gate_master
    $pin connect $upper_net
    set gated [output_net $inst]
    set part 0
    foreach load [$gated getITerms] {
      if {![$load isInputSignal]} continue
      lassign [$load getAvgXY] - load_x load_y
      set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_${index}_$part"]
      set net [odb::dbNet_create $block "clknet_macro_${index}_$part"]
      $buffer setLocation $load_x $load_y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $gated
      [$buffer findITerm Y] connect $net
      $load connect $net
      incr part
    }
    incr index
  }
  puts [format "%s/%s from %s (input of %s, %.1f um away)" [$inst getName] [[$pin getMTerm] getName] \
    [$upper_net getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# A pclk branch net longer than CTS_MAX_WIRE_UM gets a repeater at the centre of
# its loads that lie more than half of that from the driver. The pclk
# branch to the APB flops in the north-west ran 97 um from its driver at
# the middle of the north edge, with 100 to 104 ps of slew at five leaf
# buffers on the first global routes. Only pclk gets them: a repeater
# delays its subtree by a stage, and the clk trees are balanced within a
# few ps for hold and setup, where the APB domain has a 10 ns period.
find_clock_cells
set repeater_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set repeaters 0
foreach name [lsort [dict keys $::clock_cells]] {
  set inst [$block findInst $name]
  set net [output_net $inst]
  if {$net eq "NULL" || ![string match "pclk *" [tree_source $inst]]} continue
  lassign [$inst getLocation] dx dy
  set xs [list $dx]
  set ys [list $dy]
  set far {}
  set branch 1
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    if {![is_tree_cell [$load getInst]]} {
      set branch 0
      break
    }
    lassign [$load getAvgXY] - lx ly
    lappend xs $lx
    lappend ys $ly
    if {abs($lx - $dx) + abs($ly - $dy) > $max_wire / 2} {
      lappend far $load
    }
  }
  if {!$branch || ![llength $far]} continue
  set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$length <= $max_wire} continue
  set sx 0
  set sy 0
  foreach load $far {
    lassign [$load getAvgXY] - lx ly
    set sx [expr {$sx + $lx}]
    set sy [expr {$sy + $ly}]
  }
  set repeater [odb::dbInst_create $block $repeater_master "clkbuf_repeat_$repeaters"]
  set repeat_net [odb::dbNet_create $block "clknet_repeat_$repeaters"]
  $repeater setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
  $repeater setPlacementStatus PLACED
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $repeat_net
  foreach load $far {
    $load connect $repeat_net
  }
  puts [format "%s: %.1f um, repeater for %d of its loads" [$net getName] [ord::dbu_to_microns $length] [llength $far]]
  incr repeaters
}
puts "branch net repeaters: $repeaters"

# The builder balances the gated trees (miss and AXI gates) against the
# register tree only roughly: on the placed block their flops came 27 ps
# after the ungated ones on average at SS, and flop-to-flop paths from the
# gated trees into the register tree took that as lost slack. Moving the
# gates up the tree spends their enable's cycle instead (ENA slack -164 ps),
# so the register tree is delayed: delay buffers go in front of its root
# until its flops' mean arrival at SS is within CTS_BALANCE_PS of that of
# the gated flops.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set ::register_pins {}
foreach pin [sta::all_registers -clock_pins] {
  dict set ::register_pins [sta::sta_to_db_pin $pin] $pin
}
proc slow_arrival {iterm} {
  if {[dict exists $::register_pins $iterm]} {
    set pin [dict get $::register_pins $iterm]
  } else {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk slow]} {
    error "no clk arrival at [get_full_name $pin]"
  }
  return [expr {[dict get $times clk slow] * 1e12}]
}
# register clock pins below a net, through tree cells and, when asked, gates
proc register_sinks {net through_gates} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[is_tree_cell $inst] || ($through_gates && [string match ICG* $master] && [[$load getMTerm] getName] eq "CLK")} {
          set below [output_net $inst]
          if {$below ne "NULL"} {
            lappend next $below
          }
        } elseif {![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
          lappend found $load
        }
      }
    }
    set nets $next
  }
  return $found
}
proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [slow_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}
proc gated_sinks {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated_net [output_net $inst]
    if {[[$inst findITerm CLK] getNet] eq "NULL" || $gated_net eq "NULL"} continue
    lappend found {*}[register_sinks $gated_net 1]
  }
  return $found
}
set register_root [$block findInst $::env(CTS_REGISTER_ROOT)]
if {$register_root eq "NULL"} {
  error "no register tree root $::env(CTS_REGISTER_ROOT)"
}
set delay_master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
set ungated_sinks [register_sinks [$block findNet clk] 0]
set gated_sinks [gated_sinks]
for {set index 0} {$index < $::env(CTS_MAX_DELAY_BUFFERS)} {incr index} {
  sta::worst_slack_cmd max
  set ungated [mean_arrival $ungated_sinks]
  set gated [mean_arrival $gated_sinks]
  puts [format "register tree: %d ungated flops at %.1f ps, %d gated flops at %.1f ps (SS)" \
    [llength $ungated_sinks] $ungated [llength $gated_sinks] $gated]
  set gap [expr {$gated - $ungated}]
  # Stop within CTS_BALANCE_PS, or where one more buffer would overshoot by
  # more than the gap left.
  if {$gap < $::env(CTS_BALANCE_PS) || ($index > 0 && $gap < ($last_gap - $gap) / 2)} break
  set last_gap $gap
  set input [$register_root findITerm A]
  set upper [$input getNet]
  set buffer [odb::dbInst_create $block $delay_master "clkbuf_balance_$index"]
  set net [odb::dbNet_create $block "clknet_balance_$index"]
  $buffer setLocation {*}[$register_root getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $upper
  [$buffer findITerm Y] connect $net
  $input connect $net
  estimate_parasitics -placement
}
# A clock gate of registers whose registers come more than
# CTS_GATE_BALANCE_PS after the register tree's on average at SS moves its
# clock pin one tree cell up, and a tree cell left without loads goes. In
# the run of the RTL mends (runs/signoff_rtl_mends) the AXI gate hung
# below three delay buffers of the builder and a leaf buffer of its own:
# on this stage's estimates its registers came 35 ps after the register
# tree, and 44 ps after it on the first global routes (port skew of clk
# 63.6 ps at SS, hold misses into the AXI master). The miss-path gate's
# registers came 27 ps after on estimates and 10 ps on the routes, and
# stay: an enable path to either gate was then 170 to 220 ps short of a
# cycle before repair, so a gate only moves up where its tree is a stage
# late.
set register_mean [mean_arrival $ungated_sinks]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set gated_net [output_net $inst]
  if {[$clock_pin getNet] eq "NULL" || $gated_net eq "NULL"} continue
  set sinks [register_sinks $gated_net 1]
  if {![llength $sinks]} continue
  set gap [expr {[mean_arrival $sinks] - $register_mean}]
  puts [format "%s: %d registers %.1f ps after the register tree (SS)" [$inst getName] [llength $sinks] $gap]
  if {$gap <= $::env(CTS_GATE_BALANCE_PS)} continue
  set net [$clock_pin getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} continue
  set driver [$driver getInst]
  set upper [[$driver findITerm A] getNet]
  $clock_pin connect $upper
  set left 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      incr left
    }
  }
  if {!$left} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  puts [format "%s: clock pin moved up to %s, registers now %.1f ps after the register tree" [$inst getName] \
    [$upper getName] [expr {[mean_arrival $sinks] - [mean_arrival $ungated_sinks]}]]
}
unset_propagated_clock [all_clocks]
estimate_parasitics -placement

# No repair_clock_nets here: on the root net it put a BUFx3 and a BUFx2 on
# the branch to the clock gates alone (82 ps), and the root chain and the
# macro buffers above already keep each edited net within CTS_MAX_WIRE_UM.

# Every net of both trees is marked as a clock net, so that global
# routing gives the trunk its clock layers.
set clock_nets 0
foreach port {clk pclk} {
  set nets [list [$block findNet $port]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      $net setSigType CLOCK
      incr clock_nets
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && ([is_tree_cell $inst] || [string match ICG* [[$inst getMaster] getName]])} {
          if {[string match ICG* [[$inst getMaster] getName]] && [[$load getMTerm] getName] ne "CLK"} continue
          set below [output_net $inst]
          if {$below ne "NULL"} {
            lappend next $below
          }
        }
      }
    }
    set nets $next
  }
}
puts "clock nets: $clock_nets"

find_clock_cells
puts "tree buffers added later and moved off macros: [move_out_of_macros]"

# A trunk net between two cells that stand side by side can't keep 95% of
# its wire on M5 to M7: the via stacks at its two pins are as long as the
# wire between them. On the run at 2735401 six such nets held 0 to 83%:
# the register tree's two root buffers (0.4 um apart), the AXI and line
# buffer clock gates beside the buffers they drive (1.1 to 1.5 um), the
# builder's two delay buffers (1.5 um) and the pclk port beside its first
# root buffer (2.8 um). A tree cell that is the only load of its input net,
# and stands nearer than 80% of CTS_MIN_TRUNK_UM to the driver of that net,
# moves from the driver towards the centre of its own loads until it is
# CTS_MIN_TRUNK_UM away, or to that centre if it is nearer; the 20% leave
# room for legalisation. A cell whose loads are no farther from the driver
# than the cell itself stays. This runs after the last move off the
# macros, which put the two line-buffer macro buffers beside their clock
# gates, and once more after legalisation.
proc spread_from_drivers {} {
  set min_trunk [ord::microns_to_dbu $::env(CTS_MIN_TRUNK_UM)]
  find_clock_cells
  set spread 0
  foreach name [lsort [dict keys $::clock_cells]] {
    set inst [$::block findInst $name]
    set input [$inst findITerm A]
    set above [$input getNet]
    set below [output_net $inst]
    if {$above eq "NULL" || $below eq "NULL"} continue
    set sole 1
    foreach iterm [$above getITerms] {
      if {[$iterm isInputSignal] && $iterm ne $input} {
        set sole 0
      }
    }
    if {!$sole} continue
    set driver [$above getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [$driver getAvgXY] - dx dy
    } elseif {[llength [$above getBTerms]] == 1} {
      set box [[lindex [$above getBTerms] 0] getBBox]
      set dx [expr {([$box xMin] + [$box xMax]) / 2}]
      set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      continue
    }
    lassign [$input getAvgXY] - ax ay
    if {abs($ax - $dx) + abs($ay - $dy) >= 0.8 * $min_trunk} continue
    set sx 0
    set sy 0
    set loads 0
    foreach load [$below getITerms] {
      if {[$load isInputSignal]} {
        lassign [$load getAvgXY] - lx ly
        set sx [expr {$sx + $lx}]
        set sy [expr {$sy + $ly}]
        incr loads
      }
    }
    if {!$loads} continue
    set cx [expr {$sx / $loads}]
    set cy [expr {$sy / $loads}]
    set reach [expr {abs($cx - $dx) + abs($cy - $dy)}]
    if {$reach <= abs($ax - $dx) + abs($ay - $dy)} {
      puts "[$inst getName]: its loads stand no farther from [$above getName]'s driver than it does; not moved"
      continue
    }
    # The point that far on the way to the loads, or else the one of eight
    # points that far round the driver that lies nearest the loads, inside
    # the core by a micron (a port's first buffer on the top row was taken
    # 35 um away by the legaliser) and off the macros and their halos.
    set share [expr {min(1.0, double($min_trunk) / $reach)}]
    set half [expr {$min_trunk / 2}]
    set candidates [list [list [expr {round($dx + ($cx - $dx) * $share)}] [expr {round($dy + ($cy - $dy) * $share)}]]]
    foreach {ox oy} [list $min_trunk 0 -$min_trunk 0 0 $min_trunk 0 -$min_trunk $half $half $half -$half -$half $half -$half -$half] {
      lappend candidates [list [expr {$dx + $ox}] [expr {$dy + $oy}]]
    }
    set inset [ord::microns_to_dbu 1.0]
    set core [$::block getCoreArea]
    set best ""
    foreach candidate $candidates {
      lassign $candidate px py
      if {$px < [$core xMin] + $inset || $px > [$core xMax] - $inset || $py < [$core yMin] + $inset || $py > [$core yMax] - $inset} continue
      set blocked 0
      foreach box $::halo_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$px > $bx0 && $px < $bx1 && $py > $by0 && $py < $by1} {
          set blocked 1
        }
      }
      if {$blocked} continue
      set distance [expr {abs($px - $cx) + abs($py - $cy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts "[$inst getName]: no free point [ord::dbu_to_microns $min_trunk] um from [$above getName]'s driver; not moved"
      continue
    }
    lassign $best nx ny
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $nx - $ax}] [expr {$y + $ny - $ay}]
    puts [format "%s: moved %.1f um from the driver of %s towards its %d loads" [$inst getName] \
      [ord::dbu_to_microns [expr {abs($nx - $ax) + abs($ny - $ay)}]] [$above getName] $loads]
    incr spread
  }
  return $spread
}
puts "tree cells moved away from their drivers: [spread_from_drivers]"


global_connect
detailed_placement
# Legalisation took the AXI gate's first buffer from a macro's edge to the
# gate's side (trial on the placement of the run at 2735401), so the pass
# runs once more on the legal places.
if {[set spread [spread_from_drivers]]} {
  puts "tree cells moved away from their drivers after legalisation: $spread"
  detailed_placement
}
check_placement -verbose

write_db $::env(RESULTS_DIR)/4_1_cts.odb
