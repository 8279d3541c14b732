// Event counters and STATUS on the core clock, read over APB through a snapshot
module l1d_counters
  import l1d_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,

  // from the core
  input  logic [EVENTS-1:0] events,
  input  logic              status_awake,
  input  logic              status_busy,
  input  logic              status_walk,

  // snapshot handshake with the APB side
  input  logic              snapshot_request,
  input  logic [3:0]        snapshot_select,
  output logic              snapshot_ack,
  output logic [31:0]       snapshot_data
);

  logic [EVENTS-1:0]            events_q;
  logic [COUNTERS-1:0][31:0]    counts;
  logic [2:0]                   live;
  logic [3:0]                   sticky;
  logic [31:0]                  status;
  logic [31:0]                  selected;
  logic                         request_synced;

  // counting
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      events_q <= '0;
      counts <= '0;
      live <= '0;
      sticky <= '0;
    end else begin
      events_q <= events;
      for (int i = 0; i < COUNTERS; i++)
        counts[i] <= counts[i] + 32'(events_q[i]);
      live <= {status_walk, status_busy, status_awake};
      sticky <= sticky | {events_q[EV_AXI_WRITE_ERR], events_q[EV_AXI_READ_ERR], events_q[EV_UNCORRECTABLE], events_q[EV_STORE_DROP]};
    end
  end

  assign status = {20'd0, sticky, 5'd0, live};

  // register selection, STATUS at the codes past the last counter
  always_comb begin
    if (snapshot_select < 4'(COUNTERS))
      selected = counts[snapshot_select];
    else
      selected = status;
  end

  // snapshot
  l1d_sync u_request_sync (
    .clk(clk),
    .async_in(snapshot_request),
    .synced(request_synced)
  );

  // The acknowledge follows the request also in reset, so that a request cut short by a core reset
  // leaves the two sides in step. The data is not reset, to keep it still while the APB side may
  // sample it.
  always_ff @(posedge clk) begin
    snapshot_ack <= request_synced;
    if (reset_n && request_synced != snapshot_ack)
      snapshot_data <= selected;
  end

endmodule
