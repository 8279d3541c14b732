# Blantyre-L1D scan shift (ps, fF)
set l1d_mode shift

# core clock, at the tester's shift rate
create_clock -name clk -period 10000 [get_ports clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]

# Shift holds scan_en high, which selects SI on every scan flop and
# opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Test mode bypasses the reset synchronisers during shift.
set_case_analysis 1 [get_ports scan_mode]

# The tester holds both resets inactive while shifting. Timed as inputs at
# half the shift period instead, rst_n met the bypass into the pclk
# registers and the reset gating of the outputs combinationally, with no
# budget left.
set_case_analysis 1 [get_ports {rst_n presetn}]

source [file join [file dirname [info script]] l1d_common.sdc]
