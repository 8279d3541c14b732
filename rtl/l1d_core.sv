// Core-clock side of the cache: lookup pipeline, store buffer, miss path and AXI master
module l1d_core
  import l1d_pkg::*;
  import l1d_core_pkg::*;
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

  localparam int SB_INDEX_W = $clog2(SB_ENTRIES);

  // ------------------------------------------------------------------
  // miss-path clock gates
  // ------------------------------------------------------------------
  logic busy;
  logic wake;
  logic lookup_wake;
  logic walk_request;
  logic gate_enable;
  logic awake;
  logic sleep_event;
  logic sleep_cycle;
  logic short_sleep;
  logic miss_clk;
  logic axi_clk;
  logic buffer_write_clk;
  logic buffer_read_clk;

  assign wake = lookup_wake | walk_request;

  l1d_sleep_ctrl u_sleep_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .policy(cfg_policy),
    .idle_threshold(cfg_idle_threshold),
    .break_even(cfg_break_even),
    .busy(busy),
    .wake(wake),
    .gate_enable(gate_enable),
    .awake(awake),
    .sleep_event(sleep_event),
    .sleep_cycle(sleep_cycle),
    .short_sleep(short_sleep)
  );

  l1d_clock_gate u_gate_miss (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(miss_clk)
  );

  l1d_clock_gate u_gate_axi (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(axi_clk)
  );

  l1d_clock_gate u_gate_buffer_write (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(buffer_write_clk)
  );

  l1d_clock_gate u_gate_buffer_read (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(buffer_read_clk)
  );

  // ------------------------------------------------------------------
  // macros
  // ------------------------------------------------------------------
  logic [WAYS-1:0]  data_enable;
  logic [WAYS-1:0]  data_write;
  logic [7:0]       data_address;
  logic [ROW_W-1:0] data_write_data;
  logic [ROW_W-1:0] data_read_data [WAYS];
  logic [ROW_W-1:0] data_row [WAYS];
  logic             tag_enable;
  logic [1:0]       tag_write;
  logic [6:0]       tag_address;
  logic [63:0]      tag_write_data;
  logic [63:0]      tag_read_data [2];
  logic [63:0]      tag_row [2];

  l1d_data_ram u_data0 (
    .clk(clk),
    .enable(data_enable[0]),
    .write(data_write[0]),
    .address(data_address),
    .write_data(data_write_data),
    .read_data(data_read_data[0])
  );

  l1d_data_ram u_data1 (
    .clk(clk),
    .enable(data_enable[1]),
    .write(data_write[1]),
    .address(data_address),
    .write_data(data_write_data),
    .read_data(data_read_data[1])
  );

  l1d_data_ram u_data2 (
    .clk(clk),
    .enable(data_enable[2]),
    .write(data_write[2]),
    .address(data_address),
    .write_data(data_write_data),
    .read_data(data_read_data[2])
  );

  l1d_data_ram u_data3 (
    .clk(clk),
    .enable(data_enable[3]),
    .write(data_write[3]),
    .address(data_address),
    .write_data(data_write_data),
    .read_data(data_read_data[3])
  );

  l1d_tag_ram u_tag0 (
    .clk(clk),
    .enable(tag_enable | tag_write[0]),
    .write(tag_write[0]),
    .address(tag_address),
    .write_data(tag_write_data),
    .read_data(tag_read_data[0])
  );

  l1d_tag_ram u_tag1 (
    .clk(clk),
    .enable(tag_enable | tag_write[1]),
    .write(tag_write[1]),
    .address(tag_address),
    .write_data(tag_write_data),
    .read_data(tag_read_data[1])
  );

  logic              buffer_write;
  logic [5:0]        buffer_write_address;
  logic [BEAT_W-1:0] buffer_write_data;
  logic              buffer_read;
  logic [5:0]        buffer_read_address;
  logic [BEAT_W-1:0] buffer_read_data;

  l1d_line_buffer u_line_buffer (
    .write_clk(buffer_write_clk),
    .write(buffer_write),
    .write_address(buffer_write_address),
    .write_data(buffer_write_data),
    .read_clk(buffer_read_clk),
    .read(buffer_read),
    .read_address(buffer_read_address),
    .read_data(buffer_read_data)
  );

  // ------------------------------------------------------------------
  // lookup pipeline
  // ------------------------------------------------------------------
  logic                    sb_s2_valid;
  logic [6:0]              sb_s2_set;
  logic                    sb_s2_half;
  logic                    sb_s2_replay;
  logic [SB_ENTRIES-1:0]   sb_s2_older;
  logic [WAYS-1:0]         sb_full_hit;
  logic [SB_ENTRIES-1:0]   sb_full_select [WAYS];
  logic [MISS_ENTRIES-1:0] sb_wait_hit;
  logic [SB_ENTRIES-1:0]   sb_wait_select [MISS_ENTRIES];
  logic [SB_ENTRIES-1:0]   sb_read_select;
  logic [ROW_W-1:0]        sb_read_image;
  logic [ROW_BYTES-1:0]    sb_read_mask;
  logic                    sb_read_open;
  logic [6:0]              sb_s3_set;
  logic                    sb_s3_half;
  logic                    sb_commit_valid;
  logic                    sb_commit_new;
  logic [SB_ENTRIES-1:0]   sb_commit_select;
  logic                    sb_commit_full;
  logic [1:0]              sb_commit_way;
  logic [MISS_W-1:0]       sb_commit_miss;
  logic [ROW_W-1:0]        sb_commit_image;
  logic [ROW_BYTES-1:0]    sb_commit_mask;
  logic [SB_INDEX_W-1:0]   sb_alloc_index;
  logic                    sb_alloc_valid;
  logic                    sb_close_valid;
  logic [SB_ENTRIES-1:0]   sb_close_select;
  logic                    sb_drain_valid;
  logic [6:0]              sb_drain_set;
  logic                    sb_drain_half;
  logic [1:0]              sb_drain_way;
  logic [ROW_W-1:0]        sb_drain_image;
  logic                    sb_drain_grant;
  logic [SB_ENTRIES-1:0]   sb_entry_valid;
  logic [3:0]              sb_free_count;
  logic [3:0]              sb_free_soon_count;
  logic [6:0]              query_set;
  logic [1:0]              query_way;
  logic                    query_pending;
  logic [MISS_ENTRIES-1:0] miss_rows_pending;
  logic                    take_valid;
  logic [MISS_W-1:0]       take_miss;
  logic                    take_half;
  logic [1:0]              take_way;
  logic [ROW_W-1:0]        take_row;
  logic                    drop_valid;
  logic [MISS_W-1:0]       drop_miss;

  logic [MISS_ENTRIES-1:0] miss_valid;
  logic [MISS_ENTRIES-1:0] miss_claimed;
  logic [MISS_ENTRIES-1:0] miss_pending;
  logic [MISS_ENTRIES-1:0] miss_joinable;
  logic [LINE_W-1:0]       miss_line [MISS_ENTRIES];
  logic [1:0]              miss_way [MISS_ENTRIES];
  logic [6:0]              miss_set [MISS_ENTRIES];
  logic [2:0]              miss_free_slots [MISS_ENTRIES];
  logic [1:0]              miss_loads_waiting [MISS_ENTRIES];
  logic [3:0]              miss_free_count;
  logic [MISS_W-1:0]       miss_alloc_index;

  logic                  s3_allocate;
  logic                  s3_allocate_refill;
  logic                  s3_way_pending;
  logic [WAYS-1:0]       s3_enabled;
  logic                  s3_claim_done;
  logic                  s3_claim;
  logic [MISS_W-1:0]     s3_claim_index;
  logic                  s3_join;
  logic [MISS_W-1:0]     s3_join_index;
  logic [LINE_W-1:0]     s3_line;
  logic [1:0]            s3_victim;
  logic                  s3_victim_valid;
  logic [TAG_W-1:0]      s3_victim_tag;
  logic                  s3_load;
  logic                  s3_store;
  logic [ID_W-1:0]       s3_id;
  logic [5:0]            s3_offset;
  logic [2:0]            s3_size;
  logic [SB_ENTRIES-1:0] s3_older;
  logic                  s3_replay_done;
  logic [MISS_W-1:0]     s3_replay_miss;
  logic [SLOT_W-1:0]     s3_replay_slot;

  logic                  replay_valid;
  logic [MISS_W-1:0]     replay_miss;
  logic [SLOT_W-1:0]     replay_slot;
  logic [ADDR_W-1:0]     replay_addr;
  logic [2:0]            replay_size;
  logic [ID_W-1:0]       replay_id;
  logic [SB_ENTRIES-1:0] replay_older;
  logic                  replay_error;
  logic                  replay_grant;
  logic                  probe_valid;
  logic                  probe_claim;
  logic [MISS_W-1:0]     probe_miss;
  logic [WAYS-1:0]       probe_enabled;
  logic [6:0]            probe_set;
  logic [1:0]            probe_way;
  logic [6:0]            walk_set;
  logic [1:0]            walk_way;
  logic                  walk_line_valid;
  logic                  probe_grant;
  logic                  evict_read;
  logic [1:0]            evict_way;
  logic [7:0]            evict_address;
  logic                  evict_grant;
  logic [6:0]            state_set;
  logic [1:0]            state_way;
  logic                  state_dirty;
  logic                  evict_clean;
  logic                  fill_request;
  logic [6:0]            fill_set;
  logic                  fill_engage;
  logic                  fill_quiet;
  logic                  request_waiting;
  logic                  fill_own;
  logic                  fill_tag_read;
  logic                  fill_tag_write;
  logic                  fill_tag_macro;
  logic [63:0]           fill_tag_data;
  logic                  fill_data_write;
  logic [1:0]            fill_way;
  logic                  fill_half;
  logic [ROW_W-1:0]      fill_data;
  logic                  fill_done;
  logic                  fill_dirty;
  logic                  drain_wanted;

  l1d_lookup #(
    .SB_ENTRIES(SB_ENTRIES)
  ) u_lookup (
    .clk(clk),
    .rst_n(rst_n),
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
    .way_disable(cfg_way_disable),
    .data_enable(data_enable),
    .data_write(data_write),
    .data_address(data_address),
    .data_write_data(data_write_data),
    .data_read_data(data_read_data),
    .data_row(data_row),
    .tag_enable(tag_enable),
    .tag_write(tag_write),
    .tag_address(tag_address),
    .tag_write_data(tag_write_data),
    .tag_read_data(tag_read_data),
    .tag_row(tag_row),
    .sb_s2_valid(sb_s2_valid),
    .sb_s2_set(sb_s2_set),
    .sb_s2_half(sb_s2_half),
    .sb_s2_replay(sb_s2_replay),
    .sb_s2_older(sb_s2_older),
    .sb_full_hit(sb_full_hit),
    .sb_full_select(sb_full_select),
    .sb_wait_hit(sb_wait_hit),
    .sb_wait_select(sb_wait_select),
    .sb_read_select(sb_read_select),
    .sb_read_image(sb_read_image),
    .sb_read_mask(sb_read_mask),
    .sb_read_open(sb_read_open),
    .sb_s3_set(sb_s3_set),
    .sb_s3_half(sb_s3_half),
    .sb_commit_valid(sb_commit_valid),
    .sb_commit_new(sb_commit_new),
    .sb_commit_select(sb_commit_select),
    .sb_commit_full(sb_commit_full),
    .sb_commit_way(sb_commit_way),
    .sb_commit_miss(sb_commit_miss),
    .sb_commit_image(sb_commit_image),
    .sb_commit_mask(sb_commit_mask),
    .sb_alloc_index(sb_alloc_index),
    .sb_close_valid(sb_close_valid),
    .sb_close_select(sb_close_select),
    .sb_drain_valid(sb_drain_valid),
    .sb_drain_set(sb_drain_set),
    .sb_drain_half(sb_drain_half),
    .sb_drain_way(sb_drain_way),
    .sb_drain_image(sb_drain_image),
    .sb_drain_grant(sb_drain_grant),
    .sb_entry_valid(sb_entry_valid),
    .sb_free_count(sb_free_count),
    .sb_free_soon_count(sb_free_soon_count),
    .miss_claimed(miss_claimed),
    .miss_pending(miss_pending),
    .miss_joinable(miss_joinable),
    .miss_line(miss_line),
    .miss_way(miss_way),
    .miss_free_slots(miss_free_slots),
    .miss_free_count(miss_free_count),
    .miss_alloc_index(miss_alloc_index),
    .s3_allocate(s3_allocate),
    .s3_allocate_refill(s3_allocate_refill),
    .s3_way_pending(s3_way_pending),
    .s3_claim_done(s3_claim_done),
    .s3_claim(s3_claim),
    .s3_claim_index(s3_claim_index),
    .s3_join(s3_join),
    .s3_join_index(s3_join_index),
    .s3_line(s3_line),
    .s3_victim(s3_victim),
    .s3_victim_valid(s3_victim_valid),
    .s3_victim_tag(s3_victim_tag),
    .s3_load(s3_load),
    .s3_store(s3_store),
    .s3_id(s3_id),
    .s3_offset(s3_offset),
    .s3_size(s3_size),
    .s3_older(s3_older),
    .s3_enabled(s3_enabled),
    .s3_replay_done(s3_replay_done),
    .s3_replay_miss(s3_replay_miss),
    .s3_replay_slot(s3_replay_slot),
    .wake(lookup_wake),
    .replay_valid(replay_valid),
    .replay_miss(replay_miss),
    .replay_slot(replay_slot),
    .replay_addr(replay_addr),
    .replay_size(replay_size),
    .replay_id(replay_id),
    .replay_older(replay_older),
    .replay_error(replay_error),
    .replay_grant(replay_grant),
    .probe_valid(probe_valid),
    .probe_claim(probe_claim),
    .probe_miss(probe_miss),
    .probe_enabled(probe_enabled),
    .probe_set(probe_set),
    .probe_way(probe_way),
    .probe_grant(probe_grant),
    .walk_set(walk_set),
    .walk_way(walk_way),
    .walk_line_valid(walk_line_valid),
    .evict_read(evict_read),
    .evict_way(evict_way),
    .evict_address(evict_address),
    .evict_grant(evict_grant),
    .fill_request(fill_request),
    .fill_set(fill_set),
    .fill_engage(fill_engage),
    .fill_quiet(fill_quiet),
    .request_waiting(request_waiting),
    .fill_own(fill_own),
    .fill_tag_read(fill_tag_read),
    .fill_tag_write(fill_tag_write),
    .fill_tag_macro(fill_tag_macro),
    .fill_tag_data(fill_tag_data),
    .fill_data_write(fill_data_write),
    .fill_way(fill_way),
    .fill_half(fill_half),
    .fill_data(fill_data),
    .fill_done(fill_done),
    .fill_dirty(fill_dirty),
    .drain_wanted(drain_wanted),
    .state_set(state_set),
    .state_way(state_way),
    .state_dirty(state_dirty),
    .evict_clean(evict_clean),
    .event_load_hit(events[EV_LOAD_HIT]),
    .event_load_miss(events[EV_LOAD_MISS]),
    .event_store_hit(events[EV_STORE_HIT]),
    .event_store_miss(events[EV_STORE_MISS]),
    .event_parity(events[EV_PARITY]),
    .event_uncorrectable(events[EV_UNCORRECTABLE])
  );

  // ------------------------------------------------------------------
  // store buffer
  // ------------------------------------------------------------------
  l1d_store_buffer #(
    .SB_ENTRIES(SB_ENTRIES)
  ) u_store_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .s2_valid(sb_s2_valid),
    .s2_set(sb_s2_set),
    .s2_half(sb_s2_half),
    .s2_replay(sb_s2_replay),
    .s2_older(sb_s2_older),
    .s3_full_hit(sb_full_hit),
    .s3_full_select(sb_full_select),
    .s3_wait_hit(sb_wait_hit),
    .s3_wait_select(sb_wait_select),
    .read_select(sb_read_select),
    .read_image(sb_read_image),
    .read_mask(sb_read_mask),
    .read_open(sb_read_open),
    .s3_set(sb_s3_set),
    .s3_half(sb_s3_half),
    .commit_valid(sb_commit_valid),
    .commit_new(sb_commit_new),
    .commit_select(sb_commit_select),
    .commit_full(sb_commit_full),
    .commit_way(sb_commit_way),
    .commit_miss(sb_commit_miss),
    .commit_image(sb_commit_image),
    .commit_mask(sb_commit_mask),
    .alloc_index(sb_alloc_index),
    .close_valid(sb_close_valid),
    .close_select(sb_close_select),
    .miss_valid(miss_valid),
    .miss_claimed(miss_claimed),
    .miss_set(miss_set),
    .miss_way(miss_way),
    .miss_loads_waiting(miss_loads_waiting),
    .take_valid(take_valid),
    .take_miss(take_miss),
    .take_half(take_half),
    .take_way(take_way),
    .take_row(take_row),
    .drop_valid(drop_valid),
    .drop_miss(drop_miss),
    .drain_valid(sb_drain_valid),
    .drain_set(sb_drain_set),
    .drain_half(sb_drain_half),
    .drain_way(sb_drain_way),
    .drain_image(sb_drain_image),
    .drain_grant(sb_drain_grant),
    .query_set(query_set),
    .query_way(query_way),
    .query_pending(query_pending),
    .miss_rows_pending(miss_rows_pending),
    .entry_valid(sb_entry_valid),
    .free_count(sb_free_count),
    .free_soon_count(sb_free_soon_count),
    .alloc_valid(sb_alloc_valid)
  );

  // ------------------------------------------------------------------
  // miss path
  // ------------------------------------------------------------------
  logic              read_request;
  logic [MISS_W-1:0] read_id;
  logic [LINE_W-1:0] read_line;
  logic              read_taken;
  logic              beat_taken;
  logic              beat_valid;
  logic [MISS_W-1:0] beat_id;
  logic [BEAT_W-1:0] beat_data;
  logic              beat_error;
  logic              write_push;
  logic [MISS_W-1:0] write_slot;
  logic              write_done;
  logic [MISS_W-1:0] address_slot;
  logic [LINE_W-1:0] address_line;
  logic              write_data_read;
  logic [5:0]        write_data_address;
  logic              write_data_grant;
  logic              direct_ready;
  logic              direct_valid;
  logic [BEAT_W-1:0] direct_data;
  logic              response_valid;
  logic [MISS_W-1:0] response_id;
  logic              response_error;
  logic              axi_idle;
  logic              walk_active;

  l1d_miss_unit #(
    .SB_ENTRIES(SB_ENTRIES)
  ) u_miss_unit (
    .clk(clk),
    .gated_clk(miss_clk),
    .rst_n(rst_n),
    .way_disable(cfg_way_disable),
    .s3_allocate(s3_allocate),
    .s3_allocate_refill(s3_allocate_refill),
    .s3_way_pending(s3_way_pending),
    .s3_claim_done(s3_claim_done),
    .s3_claim(s3_claim),
    .s3_claim_index(s3_claim_index),
    .s3_join(s3_join),
    .s3_join_index(s3_join_index),
    .s3_line(s3_line),
    .s3_victim(s3_victim),
    .s3_victim_valid(s3_victim_valid),
    .s3_victim_tag(s3_victim_tag),
    .s3_load(s3_load),
    .s3_store(s3_store),
    .s3_id(s3_id),
    .s3_offset(s3_offset),
    .s3_size(s3_size),
    .s3_older(s3_older),
    .s3_enabled(s3_enabled),
    .s3_replay_done(s3_replay_done),
    .s3_replay_miss(s3_replay_miss),
    .s3_replay_slot(s3_replay_slot),
    .miss_valid(miss_valid),
    .miss_claimed(miss_claimed),
    .miss_pending(miss_pending),
    .miss_joinable(miss_joinable),
    .miss_line(miss_line),
    .miss_way(miss_way),
    .miss_set(miss_set),
    .miss_free_slots(miss_free_slots),
    .miss_loads_waiting(miss_loads_waiting),
    .miss_free_count(miss_free_count),
    .miss_alloc_index(miss_alloc_index),
    .sb_alloc_valid(sb_alloc_valid),
    .sb_alloc_index(sb_alloc_index),
    .query_set(query_set),
    .query_way(query_way),
    .query_pending(query_pending),
    .miss_rows_pending(miss_rows_pending),
    .take_valid(take_valid),
    .take_miss(take_miss),
    .take_half(take_half),
    .take_way(take_way),
    .take_row(take_row),
    .drop_valid(drop_valid),
    .drop_miss(drop_miss),
    .drain_wanted(drain_wanted),
    .replay_valid(replay_valid),
    .replay_miss(replay_miss),
    .replay_slot(replay_slot),
    .replay_addr(replay_addr),
    .replay_size(replay_size),
    .replay_id(replay_id),
    .replay_older(replay_older),
    .replay_error(replay_error),
    .replay_grant(replay_grant),
    .probe_valid(probe_valid),
    .probe_claim(probe_claim),
    .probe_miss(probe_miss),
    .probe_enabled(probe_enabled),
    .probe_set(probe_set),
    .probe_way(probe_way),
    .probe_grant(probe_grant),
    .walk_set(walk_set),
    .walk_way(walk_way),
    .walk_line_valid(walk_line_valid),
    .evict_read(evict_read),
    .evict_way(evict_way),
    .evict_address(evict_address),
    .evict_grant(evict_grant),
    .data_row(data_row),
    .state_set(state_set),
    .state_way(state_way),
    .state_dirty(state_dirty),
    .evict_clean(evict_clean),
    .fill_request(fill_request),
    .fill_set(fill_set),
    .fill_engage(fill_engage),
    .fill_quiet(fill_quiet),
    .request_waiting(request_waiting),
    .fill_own(fill_own),
    .fill_tag_read(fill_tag_read),
    .fill_tag_write(fill_tag_write),
    .fill_tag_macro(fill_tag_macro),
    .fill_tag_data(fill_tag_data),
    .tag_row(tag_row),
    .fill_data_write(fill_data_write),
    .fill_way(fill_way),
    .fill_half(fill_half),
    .fill_data(fill_data),
    .fill_done(fill_done),
    .fill_dirty(fill_dirty),
    .buffer_write(buffer_write),
    .buffer_write_address(buffer_write_address),
    .buffer_write_data(buffer_write_data),
    .buffer_read(buffer_read),
    .buffer_read_address(buffer_read_address),
    .buffer_read_data(buffer_read_data),
    .read_request(read_request),
    .read_id(read_id),
    .read_line(read_line),
    .read_taken(read_taken),
    .beat_taken(beat_taken),
    .beat_valid(beat_valid),
    .beat_id(beat_id),
    .beat_data(beat_data),
    .beat_error(beat_error),
    .write_push(write_push),
    .write_slot(write_slot),
    .write_done(write_done),
    .address_slot(address_slot),
    .address_line(address_line),
    .write_data_read(write_data_read),
    .write_data_address(write_data_address),
    .write_data_grant(write_data_grant),
    .direct_ready(direct_ready),
    .direct_valid(direct_valid),
    .direct_data(direct_data),
    .response_valid(response_valid),
    .response_id(response_id),
    .response_error(response_error),
    .axi_idle(axi_idle),
    .busy(busy),
    .walk_active(walk_active),
    .walk_request(walk_request),
    .event_refill(events[EV_REFILL]),
    .event_read_error(events[EV_AXI_READ_ERR]),
    .event_write_error(events[EV_AXI_WRITE_ERR]),
    .event_store_drop(events[EV_STORE_DROP])
  );

  l1d_axi_master u_axi_master (
    .clk(axi_clk),
    .rst_n(rst_n),
    .read_request(read_request),
    .read_id(read_id),
    .read_line(read_line),
    .read_taken(read_taken),
    .beat_taken(beat_taken),
    .beat_valid(beat_valid),
    .beat_id(beat_id),
    .beat_data(beat_data),
    .beat_error(beat_error),
    .write_push(write_push),
    .write_slot(write_slot),
    .write_done(write_done),
    .address_slot(address_slot),
    .address_line(address_line),
    .write_data_read(write_data_read),
    .write_data_address(write_data_address),
    .write_data_grant(write_data_grant),
    .write_data(buffer_read_data),
    .direct_ready(direct_ready),
    .direct_valid(direct_valid),
    .direct_data(direct_data),
    .response_valid(response_valid),
    .response_id(response_id),
    .response_error(response_error),
    .writeback_issued(events[EV_WRITEBACK]),
    .idle(axi_idle),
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
    .axi_rready(axi_rready)
  );

  // ------------------------------------------------------------------
  // events and status
  // ------------------------------------------------------------------
  assign events[EV_SLEEP] = sleep_event;
  assign events[EV_SLEEP_CYCLE] = sleep_cycle;
  assign events[EV_SHORT_SLEEP] = short_sleep;

  assign status_awake = awake;
  assign status_busy = busy;
  assign status_walk = walk_active;

endmodule
