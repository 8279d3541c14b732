// Core-clock copy of the configuration registers
module l1d_cfg_copy
  import l1d_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  // held registers and handshake from the APB side
  input  logic [1:0]  held_policy,
  input  logic [15:0] held_idle_threshold,
  input  logic [15:0] held_break_even,
  input  logic [3:0]  held_way_disable,
  input  logic        request,
  output logic        acknowledge,

  // copy used by the core
  output logic [1:0]  policy,
  output logic [15:0] idle_threshold,
  output logic [15:0] break_even,
  output logic [3:0]  way_disable
);

  logic request_synced;

  l1d_sync u_request_sync (
    .clk(clk),
    .async_in(request),
    .synced(request_synced)
  );

  // The acknowledge follows the synchronised request toggle, also in reset, so that a request sent
  // just before a reset is never taken for a later one. The APB side keeps the registers still until
  // the acknowledge returns.
  always_ff @(posedge clk) begin
    acknowledge <= request_synced;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      policy <= POLICY_AWAKE;
      idle_threshold <= IDLE_THRESHOLD_RESET;
      break_even <= BREAK_EVEN_RESET;
      way_disable <= '0;
    end else if (request_synced != acknowledge) begin
      policy <= held_policy;
      idle_threshold <= held_idle_threshold;
      break_even <= held_break_even;
      way_disable <= held_way_disable;
    end
  end

endmodule
