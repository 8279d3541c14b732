// Two-flop synchroniser, for single control bits only
module l1d_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] synced
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  always_ff @(posedge clk) begin
    first_stage <= async_in;
    second_stage <= first_stage;
  end

  assign synced = second_stage;

endmodule
