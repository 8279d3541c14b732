// Behavioural model of the 128x64 single-port RAM, with tag fault injection from the bench
module fakeram7_128x64 (
  output reg [63:0] rd_out,
  input      [6:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:127];
  int macro_index;

  // the second tag macro is the one whose path names u_tag1
  initial begin
    string path;
    path = $sformatf("%m");
    macro_index = 0;
    for (int i = 0; i + 6 <= path.len(); i++)
      if (path.substr(i, i + 5) == "u_tag1")
        macro_index = 1;
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
    if (l1d_fault_pkg::tag_flip_arm && l1d_fault_pkg::tag_flip_macro == macro_index && !(ce_in && we_in && addr_in == 7'(l1d_fault_pkg::tag_flip_row)))
      mem[l1d_fault_pkg::tag_flip_row] <= mem[l1d_fault_pkg::tag_flip_row] ^ l1d_fault_pkg::tag_flip_mask;
  end

endmodule
