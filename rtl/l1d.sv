// Blantyre-L1D: 32 KiB four-way write-back L1 data cache
module l1d #(
  parameter int SB_ENTRIES = 7
) (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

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

  // north: APB4 slave
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // north: scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic        core_reset_n;
  logic        apb_reset_n;
  logic        core_reset_pclk_n;
  logic        config_reset_n;

  logic [1:0]  held_policy;
  logic [15:0] held_idle_threshold;
  logic [15:0] held_break_even;
  logic [3:0]  held_way_disable;
  logic        config_request;
  logic        config_ack;

  logic [1:0]  cfg_policy;
  logic [15:0] cfg_idle_threshold;
  logic [15:0] cfg_break_even;
  logic [3:0]  cfg_way_disable;

  logic        snapshot_request;
  logic [3:0]  snapshot_select;
  logic        snapshot_ack;
  logic [31:0] snapshot_data;

  logic [l1d_pkg::EVENTS-1:0] events;
  logic        status_awake;
  logic        status_busy;
  logic        status_walk;

  // resets
  l1d_reset_sync u_core_reset_sync (
    .clk(clk),
    .scan_mode(scan_mode),
    .async_reset_n(rst_n),
    .reset_n(core_reset_n)
  );

  l1d_reset_sync u_apb_reset_sync (
    .clk(pclk),
    .scan_mode(scan_mode),
    .async_reset_n(presetn),
    .reset_n(apb_reset_n)
  );

  // The APB side watches the core reset on its own clock. The asynchronous clear stretches even a
  // short rst_n pulse to a full pclk cycle, so a snapshot read never waits on a core side in reset.
  l1d_reset_sync u_core_reset_pclk_sync (
    .clk(pclk),
    .scan_mode(scan_mode),
    .async_reset_n(rst_n),
    .reset_n(core_reset_pclk_n)
  );

  // The configuration copy is reset by presetn alone, taken to clk with no asynchronous clear, so
  // that rst_n leaves it equal to the APB registers.
  l1d_sync u_config_reset_sync (
    .clk(clk),
    .async_in(presetn),
    .synced(config_reset_n)
  );

  // registers
  l1d_apb_slave u_apb (
    .pclk(pclk),
    .reset_n(apb_reset_n),
    .core_reset_n(core_reset_pclk_n),
    .psel(apb_psel),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .pstrb(apb_pstrb),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .policy(held_policy),
    .idle_threshold(held_idle_threshold),
    .break_even(held_break_even),
    .way_disable(held_way_disable),
    .config_request(config_request),
    .config_ack(config_ack),
    .snapshot_request(snapshot_request),
    .snapshot_select(snapshot_select),
    .snapshot_ack(snapshot_ack),
    .snapshot_data(snapshot_data)
  );

  l1d_cfg_copy u_config (
    .clk(clk),
    .reset_n(config_reset_n),
    .held_policy(held_policy),
    .held_idle_threshold(held_idle_threshold),
    .held_break_even(held_break_even),
    .held_way_disable(held_way_disable),
    .request(config_request),
    .acknowledge(config_ack),
    .policy(cfg_policy),
    .idle_threshold(cfg_idle_threshold),
    .break_even(cfg_break_even),
    .way_disable(cfg_way_disable)
  );

  l1d_counters u_counters (
    .clk(clk),
    .reset_n(core_reset_n),
    .events(events),
    .status_awake(status_awake),
    .status_busy(status_busy),
    .status_walk(status_walk),
    .snapshot_request(snapshot_request),
    .snapshot_select(snapshot_select),
    .snapshot_ack(snapshot_ack),
    .snapshot_data(snapshot_data)
  );

  // cache
  l1d_core #(
    .SB_ENTRIES(SB_ENTRIES)
  ) u_core (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_write(req_write),
    .req_size(req_size),
    .req_addr(req_addr),
    .req_id(req_id),
    .req_wdata(req_wdata),
    .rsp_valid(rsp_valid),
    .rsp_id(rsp_id),
    .rsp_data(rsp_data),
    .rsp_err(rsp_err),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awlock(axi_awlock),
    .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot),
    .axi_awqos(axi_awqos),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arlock(axi_arlock),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_arqos(axi_arqos),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .cfg_policy(cfg_policy),
    .cfg_idle_threshold(cfg_idle_threshold),
    .cfg_break_even(cfg_break_even),
    .cfg_way_disable(cfg_way_disable),
    .events(events),
    .status_awake(status_awake),
    .status_busy(status_busy),
    .status_walk(status_walk)
  );

  // Scan chains are stitched after synthesis, which connects scan_in and scan_out.
  assign scan_out = '0;

endmodule
