// Reset synchroniser: asserts at once, releases on the second clock edge
module l1d_reset_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic async_reset_n,
  output logic reset_n
);

  logic first_stage;
  logic second_stage;

  // These two are the only flops with an asynchronous clear. The kit has no scan flop with a
  // clear, so they stay off the scan chains and scan_mode routes the pin reset around them.
  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign reset_n = scan_mode ? async_reset_n : second_stage;

endmodule
