# clock and port budgets of the slow-clock case (ps, fF)
create_clock -name clk -period 1176 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay -clock clk 530 [get_ports req_data*]
set_output_delay -clock clk 470 [get_ports rsp_data*]
set_load 4 [all_outputs]
