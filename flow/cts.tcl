# Clock trees of clk and pclk
source flow/load.tcl
set ::l1d_scan_free 1
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]

proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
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

# The tree is built without non-default rules. The trunk gets its own
# rule before global routing, because repair_timing after the tree stops
# with ODB-0445 on the builder's rules.
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr none \
  -dont_use_dummy_load
repair_clock_nets

# The builder puts the root buffer at the centre of the sinks, far from the
# pin at the north edge, and the port's own net then breaks the clock slew
# limit. Each clock port gets a buffer just inside the core.
set core [$block getCoreArea]
foreach port {clk pclk} {
  set pin [lindex [[$block findBTerm $port] getBPins] 0]
  set box [$pin getBBox]
  set x [expr {[$box xMin] / 2 + [$box xMax] / 2}]
  set y [expr {min([$box yMin], [$core yMax] - 2000)}]
  insert_buffer -net $port -buffer_cell $::env(CTS_ROOT_BUFFER) -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkbuf_port_$port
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
        set deeper 0
        foreach sink [$below getITerms] {
          if {[$sink isInputSignal] && [is_tree_cell [$sink getInst]]} {
            set deeper 1
          }
        }
        if {$deeper} {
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

# Each macro gets a buffer of its own on the input net of the tree buffer
# MACRO_CLOCK_LEVELS above its nearest leaf buffer, so its clock pin sits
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
  set best ""
  set best_distance 1e18
  foreach leaf [dict get $leaves $root_name] {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer under $root_name for [[$pin getInst] getName]"
  }
  set driver $best
  for {set level 0} {$level < $levels} {incr level} {
    set upper [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
    if {![is_tree_cell $upper]} break
    set driver $upper
  }
  set upper_net [[$driver findITerm A] getNet]

  # The buffer stands beside the leaf buffer, which the trunk reaches
  # already, and drives the rest of the way to the pin.
  set inst [$pin getInst]
  if {[[$inst getMaster] isBlock]} {
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$index"]
    set net [odb::dbNet_create $block "clknet_macro_$index"]
    $buffer setLocation {*}[$best getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $upper_net
    [$buffer findITerm Y] connect $net
    $pin connect $net
    incr index
  } else {
    # A clock gate that clocks two macros takes the place of that buffer,
    # sized up and followed by a buffer between the two macro pins, so the
    # line buffer is clocked with the flops.
    $inst swapMaster $gate_master
    $pin connect $upper_net
    set gated [output_net $inst]
    set xs {}
    set ys {}
    foreach load [$gated getITerms] {
      if {[$load isInputSignal]} {
        lassign [$load getAvgXY] - load_x load_y
        lappend xs $load_x
        lappend ys $load_y
      }
    }
    set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    insert_buffer -net [$gated getName] -buffer_cell $::env(MACRO_CLOCK_BUFFER) -buffer_name clkbuf_macro_$index \
      -location [lmap value $middle {ord::dbu_to_microns $value}]
    incr index
  }
  puts [format "%s/%s from %s (above %s, %.1f um away)" [$inst getName] [[$pin getMTerm] getName] \
    [$upper_net getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# The port buffers and the early sinks lengthen some trunk nets, so long
# clock wires are buffered once more.
repair_clock_nets -max_wire_length $::env(CTS_MAX_WIRE_UM)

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

global_connect
detailed_placement
check_placement -verbose

write_db $::env(RESULTS_DIR)/4_1_cts.odb
