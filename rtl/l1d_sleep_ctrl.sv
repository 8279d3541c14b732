// Sleep control of the miss-path clock gates
module l1d_sleep_ctrl
  import l1d_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  policy,
  input  logic [15:0] idle_threshold,
  input  logic [15:0] break_even,
  input  logic        busy,
  input  logic        wake,
  output logic        gate_enable,
  output logic        awake,
  output logic        sleep_event,
  output logic        sleep_cycle,
  output logic        short_sleep
);

endmodule
