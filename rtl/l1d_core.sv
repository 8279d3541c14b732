// Core-clock side of the cache: lookup pipeline, store buffer, miss path and AXI master
module l1d_core
  import l1d_pkg::*;
#(
  parameter int SB_ENTRIES = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // west: requests
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_write,
  input  logic [2:0]   req_size,
  input  logic [39:0]  req_addr,
  input  logic [5:0]   req_id,
  input  logic [255:0] req_wdata,

  // east: responses
  output logic         rsp_valid,
  output logic [5:0]   rsp_id,
  output logic [255:0] rsp_data,
  output logic         rsp_err,

  // south: AXI4 write address
  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awlock,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic [3:0]   axi_awqos,
  output logic         axi_awvalid,
  input  logic         axi_awready,

  // AXI4 write data
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,

  // AXI4 write response
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,

  // AXI4 read address
  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arlock,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  output logic [3:0]   axi_arqos,
  output logic         axi_arvalid,
  input  logic         axi_arready,

  // AXI4 read data
  input  logic [3:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  // configuration, core-clock copy
  input  logic [1:0]   cfg_policy,
  input  logic [15:0]  cfg_idle_threshold,
  input  logic [15:0]  cfg_break_even,
  input  logic [3:0]   cfg_way_disable,

  // events and status
  output logic [EVENTS-1:0] events,
  output logic         status_awake,
  output logic         status_busy,
  output logic         status_walk
);

endmodule
