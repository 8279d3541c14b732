# The block's own timing reports for the arcs that check_liberty.py compares
source flow/load.tcl

# Ports are timed as the Liberty view sees them: plain budgets from the
# clock pins and no port drivers, with the view's parasitics.
set ::clock_tree_built [expr {[[[ord::get_db_block] findNet clk] getWire] ne "NULL"}]
set ::l1d_port_latency {clk {late 0 early 0} pclk {late 0 early 0}}
rename set_driving_cell l1d_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FUNC)
rename set_driving_cell {}
rename l1d_set_driving_cell set_driving_cell
read_spef $::env(LIBERTY_SPEF)

foreach port $::env(LIBERTY_INPUTS) {
  foreach side {max min} {
    puts "REPORT input $port $side"
    report_checks -from [get_ports $port] -path_delay $side -format full -digits 4
  }
}
foreach port $::env(LIBERTY_OUTPUTS) {
  foreach side {max min} {
    puts "REPORT output $port $side"
    report_checks -to [get_ports $port] -path_delay $side -format full -digits 4
  }
}
puts "REPORT end"
