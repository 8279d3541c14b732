# Blantyre-L1D clock-domain crossings, the same in both modes
#
# Every crossing is bounded by one core period, counted without clock
# latency. Each handshake toggle is sampled two receiving edges after its
# held data were written, so this bound on the data paths is enough.
# Registers go by their names in the flat netlist, where a register that
# drives a port of its module takes the name of the net above it
# (u_config.policy is cfg_policy).

# Configuration request toggle, pclk to clk, caught by its synchroniser
set_max_delay -ignore_clock_latency 1176 -from [get_cells config_request*] -to [get_cells u_config.u_request_sync.first_stage*]
# Configuration request toggle: no hold check across asynchronous clocks
set_false_path -hold -from [get_cells config_request*] -to [get_cells u_config.u_request_sync.first_stage*]

# Snapshot request toggle, pclk to clk, caught by its synchroniser
set_max_delay -ignore_clock_latency 1176 -from [get_cells snapshot_request*] -to [get_cells u_counters.u_request_sync.first_stage*]
# Snapshot request toggle: no hold check across asynchronous clocks
set_false_path -hold -from [get_cells snapshot_request*] -to [get_cells u_counters.u_request_sync.first_stage*]

# Configuration acknowledge toggle, clk to pclk, caught by its synchroniser
set_max_delay -ignore_clock_latency 1176 -from [get_cells config_ack*] -to [get_cells u_apb.u_config_ack_sync.first_stage*]
# Configuration acknowledge toggle: no hold check across asynchronous clocks
set_false_path -hold -from [get_cells config_ack*] -to [get_cells u_apb.u_config_ack_sync.first_stage*]

# Snapshot acknowledge toggle, clk to pclk, caught by its synchroniser
set_max_delay -ignore_clock_latency 1176 -from [get_cells snapshot_ack*] -to [get_cells u_apb.u_snapshot_ack_sync.first_stage*]
# Snapshot acknowledge toggle: no hold check across asynchronous clocks
set_false_path -hold -from [get_cells snapshot_ack*] -to [get_cells u_apb.u_snapshot_ack_sync.first_stage*]

# Held configuration, pclk to clk, stable while the request toggle crosses
set_max_delay -ignore_clock_latency 1176 -from [get_cells held_*] -to [get_cells cfg_*]
# Held configuration: no hold check across asynchronous clocks
set_false_path -hold -from [get_cells held_*] -to [get_cells cfg_*]

# Held snapshot select, pclk to clk through the counter mux, stable while the request crosses
set_max_delay -ignore_clock_latency 1176 -from [get_cells snapshot_select*] -to [get_cells snapshot_data*]
# Held snapshot select: no hold check across asynchronous clocks
set_false_path -hold -from [get_cells snapshot_select*] -to [get_cells snapshot_data*]

# Held snapshot, clk to pclk, stable while the acknowledge toggle crosses
set_max_delay -ignore_clock_latency 1176 -from [get_cells snapshot_data*] -to [get_cells u_apb.prdata_q*]
# Held snapshot: no hold check across asynchronous clocks
set_false_path -hold -from [get_cells snapshot_data*] -to [get_cells u_apb.prdata_q*]
