# The last ECO stages: flow/eco.tcl with pin swaps left out of its repair.
# The stage applies threshold-voltage swaps alone to the routed database,
# so a pin swap is dropped, yet the slews that the stage then fixes were
# judged with it in place. On the run at 251cd84 one pin swap left
# _120345_/C at 71.7 ps in the final database, where the stage had seen
# no slew miss.
rename repair_timing repair_timing_with_pin_swaps
proc repair_timing {args} {
  repair_timing_with_pin_swaps -skip_pin_swap {*}$args
}
source flow/eco.tcl
