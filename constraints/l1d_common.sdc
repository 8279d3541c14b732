# Blantyre-L1D constraints shared by both modes, sourced after the clocks

# clock uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OCV and aging
set_timing_derate -late -cell_delay 1.113
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95

# The macros have a typical view only, so they carry 10% for the corner
# on top of OCV and aging.
foreach macro {fakeram7_256x256 fakeram7_128x64 fakeregfile_64x64} {
  set_timing_derate -late -cell_delay 1.166 [get_lib_cells */$macro]
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
}

# electrical limits
set_max_transition 70 [current_design]
set_max_transition -clock_path 45 [all_clocks]
set_max_fanout 24 [current_design]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# port groups
proc l1d_inputs {pattern} {
  return [get_ports -filter "direction == input" $pattern]
}
proc l1d_outputs {pattern} {
  return [get_ports -filter "direction == output" $pattern]
}

# chains 0 to 14 run on clk and chain 15 on pclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports [concat $core_scan_in scan_en scan_mode]]
set core_scan_out [get_ports $core_scan_out]
set apb_scan_in [get_ports {scan_in[15]}]
set apb_scan_out [get_ports {scan_out[15]}]

source /opt/signoff/sdc.tcl
# Port budgets count from the clock arrival at the register nearest the
# mean (a reference pin). A flow step that repairs setup after the tree may
# give that register's arrival as numbers instead (l1d_port_latency: by
# clock, the late and early arrival in ps at one corner), since the timer
# updates a fixed delay much faster than one with a reference pin (12 s
# against 3 s a repair step on this block). The timer takes the reference
# pin's late arrival for every -max budget, input or output, and its early
# arrival for every -min one; the numbers follow that (on the routed run
# at b0a18b6 they gave the same setup slack as the reference pin on input
# and output paths at SS). Sign-off never sets it.
if {[info exists ::l1d_port_latency]} {
  set core [list -clock clk]
  set apb [list -clock pclk]
} else {
  set core [at_mean_arrival clk]
  set apb [at_mean_arrival pclk]
}
proc l1d_in {clock side value} {
  if {[info exists ::l1d_port_latency]} {
    set edge [expr {$side eq "max" ? "late" : "early"}]
    return [expr {$value + [dict get $::l1d_port_latency $clock $edge]}]
  }
  return $value
}
proc l1d_out {clock side value} {
  if {[info exists ::l1d_port_latency]} {
    set edge [expr {$side eq "max" ? "late" : "early"}]
    return [expr {$value - [dict get $::l1d_port_latency $clock $edge]}]
  }
  return $value
}
# The numbers for l1d_port_latency at one corner: the late and early
# rising arrival at the reference pin that at_mean_arrival picks, in ps.
# Read the SDC without l1d_port_latency first, with the tree propagated.
proc l1d_port_latency_at {corner} {
  set found {}
  foreach clock {clk pclk} {
    set words [at_mean_arrival $clock]
    set at [lsearch $words -reference_pin]
    if {$at < 0} {
      dict set found $clock {late 0.0 early 0.0}
      continue
    }
    set vertex [lindex [[lindex $words [expr {$at + 1}]] vertices] 0]
    foreach side {max min} edge {late early} {
      set times [::clock_arrival::edges $vertex rise $side]
      set key [list $clock $corner rise]
      if {![dict exists $times $key]} {
        error "l1d_port_latency_at: no $edge arrival of $clock at corner $corner"
      }
      dict set found $clock $edge [sta::time_sta_ui [dict get $times $key]]
    }
  }
  return $found
}
set core_half [expr {[get_property [get_clocks clk] period] / 2.0}]
set apb_half [expr {[get_property [get_clocks pclk] period] / 2.0}]

if {$l1d_mode eq "func"} {
  # west: requests
  set_input_delay {*}$core -max [l1d_in clk max 530] [l1d_inputs req_*]
  set_input_delay {*}$core -min [l1d_in clk min 0] [l1d_inputs req_*]
  set_output_delay {*}$core -max [l1d_out clk max 470] [l1d_outputs req_*]
  set_output_delay {*}$core -min [l1d_out clk min 0] [l1d_outputs req_*]

  # east: responses
  set_output_delay {*}$core -max [l1d_out clk max 470] [l1d_outputs rsp_*]
  set_output_delay {*}$core -min [l1d_out clk min 0] [l1d_outputs rsp_*]

  # south: AXI4 master
  set_input_delay {*}$core -max [l1d_in clk max 640] [l1d_inputs axi_*]
  set_input_delay {*}$core -min [l1d_in clk min 0] [l1d_inputs axi_*]
  set_output_delay {*}$core -max [l1d_out clk max 640] [l1d_outputs axi_*]
  set_output_delay {*}$core -min [l1d_out clk min 0] [l1d_outputs axi_*]

  # north: APB4 slave
  set_input_delay {*}$apb -max [l1d_in pclk max 5000] [l1d_inputs apb_*]
  set_input_delay {*}$apb -min [l1d_in pclk min 0] [l1d_inputs apb_*]
  set_output_delay {*}$apb -max [l1d_out pclk max 5000] [l1d_outputs apb_*]
  set_output_delay {*}$apb -min [l1d_out pclk min 0] [l1d_outputs apb_*]

  # resets, timed from their own clock's edge
  set_input_delay 0 -clock clk [get_ports rst_n]
  set_input_delay 0 -clock pclk [get_ports presetn]

  # The resets assert asynchronously and are released through their own
  # synchronisers, so only a bound on their wire delay applies.
  set_max_delay -ignore_clock_latency 1176 -from [get_ports {rst_n presetn}]
  # Hold is meaningless on an asynchronous assertion.
  set_false_path -hold -from [get_ports {rst_n presetn}]

  # rst_n also turns a completing STATUS or counter read into an error with
  # zero data, through the clear of the pclk-side core reset synchroniser.
  # The timer does not trace a clear-to-output arc as a data path, so no
  # exception can name it. From the synchroniser's output on, the path to
  # apb_pslverr and apb_prdata is a pclk path under the APB output budget.
} else {
  # every functional data port at half the shift period
  set_input_delay {*}$core -max [l1d_in clk max $core_half] [l1d_inputs {req_* axi_*}]
  set_input_delay {*}$core -min [l1d_in clk min 0] [l1d_inputs {req_* axi_*}]
  set_output_delay {*}$core -max [l1d_out clk max $core_half] [l1d_outputs {req_* rsp_* axi_*}]
  set_output_delay {*}$core -min [l1d_out clk min 0] [l1d_outputs {req_* rsp_* axi_*}]
  set_input_delay {*}$apb -max [l1d_in pclk max $apb_half] [l1d_inputs apb_*]
  set_input_delay {*}$apb -min [l1d_in pclk min 0] [l1d_inputs apb_*]

  set_output_delay {*}$apb -max [l1d_out pclk max $apb_half] [l1d_outputs apb_*]
  set_output_delay {*}$apb -min [l1d_out pclk min 0] [l1d_outputs apb_*]
}

# north: scan, half the period of each chain's clock
set_input_delay {*}$core -max [l1d_in clk max $core_half] $core_scan_in
set_input_delay {*}$core -min [l1d_in clk min 0] $core_scan_in
set_output_delay {*}$core -max [l1d_out clk max $core_half] $core_scan_out
set_output_delay {*}$core -min [l1d_out clk min 0] $core_scan_out
set_input_delay {*}$apb -max [l1d_in pclk max $apb_half] $apb_scan_in
set_input_delay {*}$apb -min [l1d_in pclk min 0] $apb_scan_in
set_output_delay {*}$apb -max [l1d_out pclk max $apb_half] $apb_scan_out
set_output_delay {*}$apb -min [l1d_out pclk min 0] $apb_scan_out

# clock-domain crossings
source [file join [file dirname [info script]] l1d_crossings.sdc]

if {[info exists ::l1d_scan_free] && $::l1d_scan_free} {
  # With scan_en and scan_mode free, they also reach the APB registers (SE
  # pins, and the reset bypass muxes) from clk-timed ports. Bound them to
  # one core period.
  set_max_delay -ignore_clock_latency 1176 -from [get_ports {scan_en scan_mode}] -to [get_clocks pclk]
  # No hold check across asynchronous clocks.
  set_false_path -hold -from [get_ports {scan_en scan_mode}] -to [get_clocks pclk]
}
