# Blantyre-L1D functional mode (ps, fF)
set l1d_mode func

# core clock
create_clock -name clk -period 1176 [get_ports clk]

# APB clock, asynchronous to clk
create_clock -name pclk -period 10000 [get_ports pclk]

# Scan enable and test mode are low in functional operation. A flow step
# may leave them free (l1d_scan_free), so that repair_design buffers their
# nets and hold repair sees the shift paths.
if {!([info exists ::l1d_scan_free] && $::l1d_scan_free)} {
  # test mode off, so the reset synchronisers stay in circuit
  set_case_analysis 0 [get_ports scan_mode]
  # scan enable low outside shift
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] l1d_common.sdc]
