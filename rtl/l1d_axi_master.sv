// AXI4 master: line refills on AR and R, write-backs on AW, W and B
module l1d_axi_master
  import l1d_pkg::*;
  import l1d_core_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // refill requests from the miss entries
  input  logic              read_request,
  input  logic [MISS_W-1:0] read_id,
  input  logic [LINE_W-1:0] read_line,
  output logic              read_taken,

  // R beats, registered
  input  logic              beat_taken,
  output logic              beat_valid,
  output logic [MISS_W-1:0] beat_id,
  output logic [BEAT_W-1:0] beat_data,
  output logic              beat_error,

  // write-backs, queued for AW when the victim is known dirty
  input  logic              write_push,
  input  logic [MISS_W-1:0] write_slot,
  input  logic              write_done,
  output logic [MISS_W-1:0] address_slot,
  input  logic [LINE_W-1:0] address_line,
  output logic              write_data_read,
  output logic [5:0]        write_data_address,
  input  logic              write_data_grant,
  input  logic [BEAT_W-1:0] write_data,

  // W beats straight from the eviction staging register
  output logic              direct_ready,
  input  logic              direct_valid,
  input  logic [BEAT_W-1:0] direct_data,

  // B responses, registered
  output logic              response_valid,
  output logic [MISS_W-1:0] response_id,
  output logic              response_error,
  output logic              writeback_issued,
  output logic              idle,

  // AXI4 pins
  output logic [3:0]        axi_awid,
  output logic [ADDR_W-1:0] axi_awaddr,
  output logic [7:0]        axi_awlen,
  output logic [2:0]        axi_awsize,
  output logic [1:0]        axi_awburst,
  output logic              axi_awlock,
  output logic [3:0]        axi_awcache,
  output logic [2:0]        axi_awprot,
  output logic [3:0]        axi_awqos,
  output logic              axi_awvalid,
  input  logic              axi_awready,
  output logic [BEAT_W-1:0] axi_wdata,
  output logic [15:0]       axi_wstrb,
  output logic              axi_wlast,
  output logic              axi_wvalid,
  input  logic              axi_wready,
  input  logic [3:0]        axi_bid,
  input  logic [1:0]        axi_bresp,
  input  logic              axi_bvalid,
  output logic              axi_bready,
  output logic [3:0]        axi_arid,
  output logic [ADDR_W-1:0] axi_araddr,
  output logic [7:0]        axi_arlen,
  output logic [2:0]        axi_arsize,
  output logic [1:0]        axi_arburst,
  output logic              axi_arlock,
  output logic [3:0]        axi_arcache,
  output logic [2:0]        axi_arprot,
  output logic [3:0]        axi_arqos,
  output logic              axi_arvalid,
  input  logic              axi_arready,
  input  logic [3:0]        axi_rid,
  input  logic [BEAT_W-1:0] axi_rdata,
  input  logic [1:0]        axi_rresp,
  input  logic              axi_rlast,
  input  logic              axi_rvalid,
  output logic              axi_rready
);

  // fixed burst attributes: four 16-byte beats, write-back cacheable
  assign axi_awlen = 8'd3;
  assign axi_awsize = 3'd4;
  assign axi_awburst = 2'b01;
  assign axi_awlock = 1'b0;
  assign axi_awcache = 4'b1111;
  assign axi_awprot = 3'b000;
  assign axi_awqos = 4'd0;
  assign axi_arlen = 8'd3;
  assign axi_arsize = 3'd4;
  assign axi_arburst = 2'b01;
  assign axi_arlock = 1'b0;
  assign axi_arcache = 4'b1111;
  assign axi_arprot = 3'b000;
  assign axi_arqos = 4'd0;
  assign axi_wstrb = '1;

  // read address
  logic ar_valid_q;

  assign axi_arvalid = ar_valid_q & rst_n;
  assign read_taken = read_request && (!ar_valid_q || axi_arready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid_q <= 1'b0;
      axi_arid <= '0;
      axi_araddr <= '0;
    end else if (!ar_valid_q || axi_arready) begin
      ar_valid_q <= read_request;
      if (read_request) begin
        axi_arid <= 4'(read_id);
        axi_araddr <= {read_line, 6'b0};
      end
    end
  end

  // read data: two beats of room, so a beat that meets an eviction write waits here
  logic              r_ready_q;
  logic [1:0]        r_count;
  logic [1:0]        r_count_next;
  logic              r_accept;
  logic              r_spare_valid;
  logic [MISS_W-1:0] r_spare_id;
  logic [BEAT_W-1:0] r_spare_data;
  logic              r_spare_error;

  assign axi_rready = r_ready_q & rst_n;
  assign r_accept = axi_rvalid && r_ready_q;
  assign r_count = 2'(beat_valid) + 2'(r_spare_valid);
  assign r_count_next = r_count + 2'(r_accept) - 2'(beat_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_ready_q <= 1'b0;
      beat_valid <= 1'b0;
      r_spare_valid <= 1'b0;
    end else begin
      r_ready_q <= r_count_next <= 2'd1;
      if (!beat_valid || beat_taken) begin
        beat_valid <= r_spare_valid || r_accept;
        r_spare_valid <= r_spare_valid && r_accept;
      end else begin
        r_spare_valid <= r_spare_valid || r_accept;
      end
    end
  end

  // the spare is full only behind a held beat, and no beat is accepted then
  always_ff @(posedge clk) begin
    if (rst_n && r_spare_valid)
      assert (beat_valid && !r_ready_q);
  end

  // The beat fields load from the pins whenever their register is free, and only the valid bits
  // follow axi_rvalid, so that it drives two flops and not the enables of 2 x 128 data flops. A word
  // taken without a beat lands in a register whose valid bit stays low. The spare is full only when
  // the beat register is (it fills behind a held beat), and then r_ready_q is low, so no beat
  // arrives while the spare moves up and the spare need not load in that cycle.
  always_ff @(posedge clk) begin
    if (!beat_valid || beat_taken) begin
      if (r_spare_valid) begin
        beat_id <= r_spare_id;
        beat_data <= r_spare_data;
        beat_error <= r_spare_error;
      end else begin
        beat_id <= MISS_W'(axi_rid);
        beat_data <= axi_rdata;
        beat_error <= axi_rresp[1];
      end
    end
    if (beat_valid && !beat_taken && !r_spare_valid) begin
      r_spare_id <= MISS_W'(axi_rid);
      r_spare_data <= axi_rdata;
      r_spare_error <= axi_rresp[1];
    end
  end

  // Write-back queue of slots, in AW order, which W follows. The line address stays in the slot's
  // miss entry until its B, so only the slot is queued. A slot enters at tail when its victim is
  // known dirty and passes w_tail once all four beats have gone to W or into the buffer. The W
  // reader takes the buffered beats between w_head and w_tail, from w_beat on.
  logic [MISS_W-1:0] queue_slot [MISS_ENTRIES];
  logic [MISS_W:0]   tail;
  logic [MISS_W:0]   w_tail;
  logic [MISS_W:0]   aw_head;
  logic [MISS_W:0]   w_head;
  logic [1:0]        w_beat;

  always_ff @(posedge clk) begin
    if (write_push)
      queue_slot[tail[MISS_W-1:0]] <= write_slot;
  end

  assign address_slot = queue_slot[aw_head[MISS_W-1:0]];

  // write address
  logic aw_valid_q;
  logic aw_load;

  assign axi_awvalid = aw_valid_q & rst_n;
  assign aw_load = (!aw_valid_q || axi_awready) && aw_head != tail;
  assign writeback_issued = aw_valid_q && axi_awready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid_q <= 1'b0;
      aw_head <= '0;
      axi_awid <= '0;
      axi_awaddr <= '0;
    end else begin
      if (!aw_valid_q || axi_awready)
        aw_valid_q <= aw_head != tail;
      if (aw_load) begin
        axi_awid <= 4'(address_slot);
        axi_awaddr <= {address_line, 6'b0};
        aw_head <= aw_head + 1'b1;
      end
    end
  end

  // write data: buffer reads or direct beats into the output flop and one spare
  logic              w_valid_q;
  logic              w_last_q;
  logic              spare_valid;
  logic [BEAT_W-1:0] spare_data;
  logic              spare_last;
  logic              in_flight;
  logic              in_flight_last;
  logic              w_pop;
  logic [1:0]        w_count;
  logic              w_incoming;
  logic [BEAT_W-1:0] w_incoming_data;
  logic              w_incoming_last;

  assign axi_wvalid = w_valid_q & rst_n;
  assign axi_wlast = w_last_q;
  assign w_pop = w_valid_q && axi_wready;
  assign w_count = 2'(w_valid_q) + 2'(spare_valid) + 2'(in_flight);

  assign write_data_read = w_head != w_tail && w_count < 2'd2;
  assign write_data_address = {1'b1, queue_slot[w_head[MISS_W-1:0]], w_beat};

  // A direct beat is taken only with nothing buffered ahead of it and room for one more beat whether
  // or not wready is high, so that the choice between W and the buffer starts from flops.
  assign direct_ready = w_head == w_tail && !in_flight && !(w_valid_q && spare_valid);
  assign w_incoming = in_flight || direct_valid;
  assign w_incoming_data = in_flight ? write_data : direct_data;
  assign w_incoming_last = in_flight ? in_flight_last : w_beat == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_head <= '0;
      w_beat <= '0;
      in_flight <= 1'b0;
      in_flight_last <= 1'b0;
      w_valid_q <= 1'b0;
      w_last_q <= 1'b0;
      spare_valid <= 1'b0;
      tail <= '0;
      w_tail <= '0;
    end else begin
      if (write_push)
        tail <= tail + 1'b1;
      if (write_done)
        w_tail <= w_tail + 1'b1;

      in_flight <= write_data_read && write_data_grant;
      in_flight_last <= w_beat == 2'd3;
      if ((write_data_read && write_data_grant) || direct_valid) begin
        w_beat <= w_beat + 1'b1;
        if (w_beat == 2'd3)
          w_head <= w_head + 1'b1;
      end

      if (!w_valid_q || w_pop) begin
        if (spare_valid) begin
          w_valid_q <= 1'b1;
          w_last_q <= spare_last;
          axi_wdata <= spare_data;
          spare_valid <= w_incoming;
          spare_data <= w_incoming_data;
          spare_last <= w_incoming_last;
        end else begin
          w_valid_q <= w_incoming;
          w_last_q <= w_incoming_last;
          axi_wdata <= w_incoming_data;
        end
      end else if (w_incoming) begin
        spare_valid <= 1'b1;
        spare_data <= w_incoming_data;
        spare_last <= w_incoming_last;
      end
    end
  end

  // write response
  logic b_ready_q;

  assign axi_bready = b_ready_q & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_ready_q <= 1'b0;
      response_valid <= 1'b0;
      response_id <= '0;
      response_error <= 1'b0;
    end else begin
      b_ready_q <= 1'b1;
      response_valid <= axi_bvalid & b_ready_q;
      response_id <= MISS_W'(axi_bid);
      response_error <= axi_bresp[1];
    end
  end

  // a direct beat never meets a buffer read, and its burst's AW is already queued
  always_ff @(posedge clk) begin
    if (rst_n && direct_valid)
      assert (!in_flight && !write_data_read && w_head == w_tail && w_head != tail);
  end

  assign idle = !beat_valid && !r_spare_valid && !ar_valid_q && !aw_valid_q && !w_valid_q && !spare_valid
             && !in_flight && tail == aw_head && tail == w_head && tail == w_tail;

endmodule
