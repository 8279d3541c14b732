# Hand-off views of one database: LEF abstract, netlists, the SDC of one mode, or Liberty and SPEF at one corner
source flow/load.tcl
set views $::env(VIEWS_DIR)
set view $::env(VIEW)
file mkdir $views

# layout views
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/l1d.lef

  # The writer obstructs every occupied layer whole, M9 too, which would bury
  # the supply pins and keep the chip grid off them. M9 holds nothing but
  # those pins, so its obstruction is taken out.
  set file [open $views/l1d.lef]
  set text [read $file]
  close $file
  if {![regsub {\n\s*LAYER M9 ;\n\s*RECT [^;]+;(?=\n\s*END\n)} $text "" text]} {
    puts "write_views: no M9 obstruction at the end of the abstract"
    exit 1
  }
  set file [open $views/l1d.lef w]
  puts -nonewline $file $text
  close $file
  exit
}
if {$view eq "netlist"} {
  write_verilog $views/l1d.v
  write_verilog -include_pwr_gnd $views/l1d_pg.v
  exit
}

# A routed database has its clock tree and is extracted. A placed one, on
# which this script is tried out, keeps ideal clocks and placement estimates.
set routed [expr {[[[ord::get_db_block] findNet clk] getWire] ne "NULL"}]
set ::clock_tree_built $routed

# SDC of one mode, with the reference registers of the port budgets chosen
# at all three corners at once
if {$view eq "sdc"} {
  if {$routed} {
    foreach corner $corners {
      read_spef -corner $corner $views/l1d_$corner.spef
    }
  } else {
    estimate_parasitics -placement
  }
  read_sdc $::env(VIEW_SDC)
  set sdc $views/l1d_$::env(VIEW_MODE).sdc
  write_sdc -no_timestamp $sdc
  exit
}

# The derates and the clock uncertainty are recorded as the constraints set
# them, for the Liberty headers, since write_timing_model leaves both out.
set recorded {}
proc record_calls {command} {
  rename $command l1d_$command
  proc $command {args} [format {
    set words {}
    foreach word $args {
      set objects [lsearch -all -inline -regexp $word {^_[0-9a-f]+_p_(LibertyCell|Clock)$}]
      if {[llength $objects] && [llength $objects] == [llength $word]} {
        set names [lsort -unique [lmap object $objects {get_name $object}]]
        if {[string match *LibertyCell [lindex $objects 0]]} {
          set word "\[get_lib_cells [list [lmap name $names {string cat */ $name}]]\]"
        } else {
          set word "\[get_clocks [list $names]\]"
        }
      }
      lappend words $word
    }
    lappend ::recorded "%1$s [join $words]"
    l1d_%1$s {*}$args
  } $command]
}
record_calls set_timing_derate
record_calls set_clock_uncertainty

# Liberty and SPEF at the one corner loaded
#
# The model's arcs count from the clock pins, so the port budgets are read
# as plain delays, without a reference register. write_timing_model counts
# the clock port's driving cell into every arc, which hides hold at the
# level above, so the port drivers of the constraints are left out.
set corner $::env(CORNERS)
set ::l1d_port_latency {clk {late 0 early 0} pclk {late 0 early 0}}
rename set_driving_cell l1d_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FUNC)
rename set_driving_cell {}
rename l1d_set_driving_cell set_driving_cell

if {$routed} {
  source flow/extract.tcl
  l1d_extract
  write_spef $views/l1d_$corner.spef
} else {
  estimate_parasitics -placement -spef_file $views/l1d_$corner.spef
}

set model $views/l1d_${corner}_model.lib
write_timing_model -library_name l1d_$corner -cell_name l1d $model
if {[info exists ::env(VIEW_RAW_MODEL)]} {
  file copy -force $model $::env(VIEW_RAW_MODEL)
}

# write_timing_model leaves the timer with other parasitics: timed after
# it, axi_arvalid's early clock-to-output at FF came 2.4 ps below the block's
# own timing at 4 fF (229.1 against 231.5 ps, the view of the run at
# 446764b), and neither the constraints read again nor new delays moved it.
# With the parasitics read again it is 231.5 ps.
if {$routed} {
  read_spef $views/l1d_$corner.spef
} else {
  estimate_parasitics -placement
}

# Derated arcs
#
# write_timing_model times the block without the derates. Each setup and
# hold constraint is timed again here with them, and each clock-to-output
# table is moved to the derated arrival at the constraints' 4 fF load, its
# slope scaled by the cell derate. The slow and typical views take the late
# arrival, the fast view the early one, for hold at the level above.
set reference_load 4.0
set output_side [expr {$corner eq "fast" ? "min" : "max"}]
set cell_derate ""
foreach line $recorded {
  if {[regexp {^set_timing_derate -(early|late) -cell_delay ([0-9.]+)$} $line -> side value]
      && ($side eq "late") == ($output_side eq "max")} {
    set cell_derate $value
  }
}
if {$cell_derate eq ""} {
  puts "write_views: the constraints set no [expr {$output_side eq "max" ? "late" : "early"}] cell derate"
  exit 1
}

proc derated_constraint {port clock side rf} {
  set ends [find_timing_paths -${rf}_from [get_ports $port] -to [get_clocks $clock] -path_delay $side]
  if {![llength $ends]} {
    return ""
  }
  set end [lindex $ends 0]
  set path [$end path]
  set data [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
  if {$side eq "max"} {
    return [expr {($data + [$end margin] - [$end target_clk_delay]) * 1e12}]
  }
  return [expr {([$end target_clk_delay] + [$end margin] - $data) * 1e12}]
}

proc derated_arrival {port clock side rf} {
  set ends [find_timing_paths -from [get_clocks $clock] -${rf}_to [get_ports $port] -path_delay $side]
  if {![llength $ends]} {
    return ""
  }
  return [expr {[[lindex $ends 0] data_arrival_time] * 1e12}]
}

proc table_value {indices values at} {
  set count [llength $indices]
  for {set i 1} {$i < $count - 1 && [lindex $indices $i] < $at} {incr i} {}
  set x0 [lindex $indices [expr {$i - 1}]]
  set x1 [lindex $indices $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

set file [open $model]
set lines [split [read $file] \n]
close $file
file delete $model
set patched {}
set missing {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> port]} {
  } elseif {[regexp {related_pin : "([^"]+)"} $line -> clock]} {
  } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
  } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
  } elseif {[regexp {index_1\("([^"]+)"\)} $line -> indices]} {
    set indices [split [string map {" " ""} $indices] ,]
  } elseif {[regexp {^(\s*)values\("([^"]+)"\);} $line -> indent values]} {
    set rf [expr {[string match *rise* $table] ? "rise" : "fall"}]
    set values [split [string map {" " ""} $values] ,]
    if {$type in {setup_rising hold_rising} && [llength $values] == 1} {
      set value [derated_constraint $port $clock [expr {$type eq "setup_rising" ? "max" : "min"}] $rf]
      if {$value eq ""} {
        lappend missing "$port $type $rf"
      } else {
        set line [format {%svalues("%.5f");} $indent $value]
      }
    } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall}} {
      set value [derated_arrival $port $clock $output_side $rf]
      if {$value eq ""} {
        lappend missing "$port $type $rf"
      } else {
        set base [table_value $indices $values $reference_load]
        set moved [lmap old $values {format %.5f [expr {$value + $cell_derate * ($old - $base)}]}]
        set line [format {%svalues("%s");} $indent [join $moved ,]]
      }
    }
  }
  lappend patched $line
}
if {[llength $missing]} {
  puts "write_views: no derated path for [llength $missing] arcs, first [lindex $missing 0]"
  exit 1
}

# header
set conditions [dict get {slow "SS 0.63 V 100 C" typical "TT 0.70 V 25 C" fast "FF 0.77 V 0 C"} $corner]
set header [list \
  "/* l1d timing model at $conditions, written by flow/write_views.tcl from [file tail $::env(STAGE_INPUT)]" \
  " * Parasitics: [expr {$routed ? "extracted from the routed wires" : "placement estimates, ideal clocks"}] (l1d_$corner.spef)" \
  " * Constraints as read:"]
foreach line $recorded {
  lappend header " *   $line"
}
lappend header \
  " * Setup constraints hold the late derates on the data path and the early ones on the capture clock," \
  " * hold constraints the early derates on the data path and the late ones on the clock." \
  " * Clock-to-output tables hold the [expr {$output_side eq "max" ? "late" : "early"}] derates and are exact at 4 fF." \
  " * Clock tree path arcs are the timer's, without derates." \
  " * No arc holds clock uncertainty: the chip applies its own at these pins." \
  " */"
set file [open $views/l1d_$corner.lib w]
puts $file [join [concat $header $patched] \n]
close $file
