// Four-state check of the control outputs during and after reset
`timescale 1ns/1ps
module xprop_tb;
  logic         clk = 0;
  logic         rst_n = 0;
  logic         pclk = 0;
  logic         presetn = 0;
  logic         req_valid = 0;
  logic         req_ready;
  logic         req_write = 0;
  logic [2:0]   req_size = 0;
  logic [39:0]  req_addr = 0;
  logic [5:0]   req_id = 0;
  logic [255:0] req_wdata = 0;
  logic         rsp_valid;
  logic [5:0]   rsp_id;
  logic [255:0] rsp_data;
  logic         rsp_err;
  logic [3:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awlock;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic [3:0]   axi_awqos;
  logic         axi_awvalid;
  logic         axi_awready = 0;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready = 0;
  logic [3:0]   axi_bid = 0;
  logic [1:0]   axi_bresp = 0;
  logic         axi_bvalid = 0;
  logic         axi_bready;
  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arlock;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic [3:0]   axi_arqos;
  logic         axi_arvalid;
  logic         axi_arready = 0;
  logic [3:0]   axi_rid = 0;
  logic [127:0] axi_rdata = 0;
  logic [1:0]   axi_rresp = 0;
  logic         axi_rlast = 0;
  logic         axi_rvalid = 0;
  logic         axi_rready;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = 0;
  logic [31:0]  apb_pwdata = 0;
  logic [3:0]   apb_pstrb = 0;
  logic [2:0]   apb_pprot = 0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [15:0]  scan_in = 0;
  logic [15:0]  scan_out;

  l1d dut (.*);

  always #0.588 clk = ~clk;
  always #5 pclk = ~pclk;

  logic [8:0] controls;
  assign controls = {req_ready, rsp_valid, axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready,
                     apb_pready, apb_pslverr};
  string names [9] = '{"req_ready", "rsp_valid", "axi_awvalid", "axi_wvalid", "axi_arvalid", "axi_bready",
                       "axi_rready", "apb_pready", "apb_pslverr"};

  // Both resets are held for three pclk periods, so that every synchroniser
  // has seen them, and checking starts once the first pclk period is over.
  integer unknown = 0;
  integer samples = 0;
  initial begin
    #10.5;
    forever begin
      @(negedge clk);
      samples = samples + 1;
      for (int index = 0; index < 9; index++) begin
        if (controls[8 - index] !== 1'b0 && controls[8 - index] !== 1'b1) begin
          if (unknown < 20) $display("unknown %s at %0t ps", names[index], $realtime);
          unknown = unknown + 1;
        end
      end
    end
  end

  initial begin
    #30 rst_n = 1;
    presetn = 1;
    #200;
    if (samples == 0) $display("XPROP FAIL: no samples");
    else if (unknown) $display("XPROP FAIL: %0d unknown control outputs in %0d samples", unknown, samples);
    else $display("XPROP PASS: %0d samples of 9 control outputs", samples);
    $finish;
  end
endmodule
