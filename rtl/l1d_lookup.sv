// Lookup pipeline: request capture, admission, macro arbitration, compare, way select and alignment.
// req_ready is raised only while every resource that the next request may need at S3 is reserved,
// so S1 takes each accepted request in the following cycle and gives the macros that the request
// leaves free to fills, evictions, replays, probes and drains. S2 registers the macro outputs and the
// tag compares, S3 forms the hit, forwards from the store buffer and decides, S4 aligns load data.
module l1d_lookup
  import l1d_pkg::*;
  import l1d_core_pkg::*;
#(
  parameter int SB_ENTRIES = 6,
  localparam int SB_INDEX_W = $clog2(SB_ENTRIES)
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // west: requests
  input  logic                    req_valid,
  output logic                    req_ready,
  input  logic                    req_write,
  input  logic [2:0]              req_size,
  input  logic [ADDR_W-1:0]       req_addr,
  input  logic [ID_W-1:0]         req_id,
  input  logic [ROW_W-1:0]        req_wdata,

  // east: responses
  output logic                    rsp_valid,
  output logic [ID_W-1:0]         rsp_id,
  output logic [ROW_W-1:0]        rsp_data,
  output logic                    rsp_err,

  input  logic [WAYS-1:0]         way_disable,

  // data macros
  output logic [WAYS-1:0]         data_enable,
  output logic [WAYS-1:0]         data_write,
  output logic [7:0]              data_address,
  output logic [ROW_W-1:0]        data_write_data,
  input  logic [ROW_W-1:0]        data_read_data [WAYS],
  output logic [ROW_W-1:0]        data_row [WAYS],

  // tag macros
  output logic                    tag_enable,
  output logic [1:0]              tag_write,
  output logic [INDEX_W-1:0]      tag_address,
  output logic [63:0]             tag_write_data,
  input  logic [63:0]             tag_read_data [2],
  output logic [63:0]             tag_row [2],

  // store buffer
  output logic                    sb_s2_valid,
  output logic [INDEX_W-1:0]      sb_s2_set,
  output logic                    sb_s2_half,
  output logic                    sb_s2_replay,
  output logic [SB_ENTRIES-1:0]   sb_s2_older,
  input  logic [WAYS-1:0]         sb_full_hit,
  input  logic [SB_ENTRIES-1:0]   sb_full_select [WAYS],
  input  logic [MISS_ENTRIES-1:0] sb_wait_hit,
  input  logic [SB_ENTRIES-1:0]   sb_wait_select [MISS_ENTRIES],
  output logic [SB_ENTRIES-1:0]   sb_read_select,
  input  logic [ROW_W-1:0]        sb_read_image,
  input  logic [ROW_BYTES-1:0]    sb_read_mask,
  input  logic                    sb_read_open,
  output logic [INDEX_W-1:0]      sb_s3_set,
  output logic                    sb_s3_half,
  output logic                    sb_commit_valid,
  output logic                    sb_commit_new,
  output logic [SB_ENTRIES-1:0]   sb_commit_select,
  output logic                    sb_commit_full,
  output logic [1:0]              sb_commit_way,
  output logic [MISS_W-1:0]       sb_commit_miss,
  output logic [ROW_W-1:0]        sb_commit_image,
  output logic [ROW_BYTES-1:0]    sb_commit_mask,
  input  logic [SB_INDEX_W-1:0]   sb_alloc_index,
  output logic                    sb_close_valid,
  output logic [SB_ENTRIES-1:0]   sb_close_select,
  input  logic                    sb_drain_valid,
  input  logic [INDEX_W-1:0]      sb_drain_set,
  input  logic                    sb_drain_half,
  input  logic [1:0]              sb_drain_way,
  input  logic [ROW_W-1:0]        sb_drain_image,
  output logic                    sb_drain_grant,
  input  logic [SB_ENTRIES-1:0]   sb_entry_valid,
  input  logic [3:0]              sb_free_count,
  input  logic [3:0]              sb_free_soon_count,

  // miss entries as seen by admission and S3
  input  logic [MISS_ENTRIES-1:0] miss_claimed,
  input  logic [MISS_ENTRIES-1:0] miss_pending,
  input  logic [MISS_ENTRIES-1:0] miss_joinable,
  input  logic [LINE_W-1:0]       miss_line [MISS_ENTRIES],
  input  logic [1:0]              miss_way [MISS_ENTRIES],
  input  logic [2:0]              miss_free_slots [MISS_ENTRIES],
  input  logic [3:0]              miss_free_count,
  input  logic [MISS_W-1:0]       miss_alloc_index,

  // S3 results to the miss entries
  output logic                    s3_allocate,
  output logic                    s3_allocate_refill,
  output logic                    s3_way_pending,
  output logic                    s3_claim_done,
  output logic                    s3_claim,
  output logic [MISS_W-1:0]       s3_claim_index,
  output logic                    s3_join,
  output logic [MISS_W-1:0]       s3_join_index,
  output logic [LINE_W-1:0]       s3_line,
  output logic [1:0]              s3_victim,
  output logic                    s3_victim_valid,
  output logic [TAG_W-1:0]        s3_victim_tag,
  output logic                    s3_load,
  output logic                    s3_store,
  output logic [ID_W-1:0]         s3_id,
  output logic [5:0]              s3_offset,
  output logic [2:0]              s3_size,
  output logic [SB_ENTRIES-1:0]   s3_older,
  output logic [WAYS-1:0]         s3_enabled,
  output logic                    s3_replay_done,
  output logic [MISS_W-1:0]       s3_replay_miss,
  output logic [SLOT_W-1:0]       s3_replay_slot,
  output logic                    wake,

  // replays
  input  logic                    replay_valid,
  input  logic [MISS_W-1:0]       replay_miss,
  input  logic [SLOT_W-1:0]       replay_slot,
  input  logic [ADDR_W-1:0]       replay_addr,
  input  logic [2:0]              replay_size,
  input  logic [ID_W-1:0]         replay_id,
  input  logic [SB_ENTRIES-1:0]   replay_older,
  input  logic                    replay_error,
  output logic                    replay_grant,

  // way-disable walk probes
  input  logic                    probe_valid,
  input  logic                    probe_claim,
  input  logic [MISS_W-1:0]       probe_miss,
  input  logic [WAYS-1:0]         probe_enabled,
  input  logic [INDEX_W-1:0]      probe_set,
  input  logic [1:0]              probe_way,
  output logic                    probe_grant,
  input  logic [INDEX_W-1:0]      walk_set,
  input  logic [1:0]              walk_way,
  output logic                    walk_line_valid,

  // eviction row reads
  input  logic                    evict_read,
  input  logic [1:0]              evict_way,
  input  logic [7:0]              evict_address,
  output logic                    evict_grant,

  // fill engine
  input  logic                    fill_request,
  input  logic [INDEX_W-1:0]      fill_set,
  output logic                    fill_engage,
  output logic                    fill_quiet,
  output logic                    request_waiting,
  input  logic                    fill_own,
  input  logic                    fill_tag_read,
  input  logic                    fill_tag_write,
  input  logic                    fill_tag_macro,
  input  logic [63:0]             fill_tag_data,
  input  logic                    fill_data_write,
  input  logic [1:0]              fill_way,
  input  logic                    fill_half,
  input  logic [ROW_W-1:0]        fill_data,
  input  logic                    fill_done,
  input  logic                    fill_dirty,

  // store buffer drains the miss path is waiting for
  input  logic                    drain_wanted,

  // line state for the miss path
  input  logic [INDEX_W-1:0]      state_set,
  input  logic [1:0]              state_way,
  output logic                    state_dirty,
  input  logic                    evict_clean,

  // events
  output logic                    event_load_hit,
  output logic                    event_load_miss,
  output logic                    event_store_hit,
  output logic                    event_store_miss,
  output logic                    event_parity,
  output logic                    event_uncorrectable
);

  // operation kinds in the pipeline
  typedef enum logic [1:0] {
    OP_REQUEST = 2'd0,
    OP_REPLAY = 2'd1,
    OP_PROBE = 2'd2
  } op_kind_t;

  typedef struct packed {
    logic              write;
    logic [2:0]        size;
    logic [ADDR_W-1:0] addr;
    logic [ID_W-1:0]   id;
    logic [ROW_W-1:0]  wdata;
  } request_t;

  typedef struct packed {
    logic valid;
    op_kind_t              kind;
    logic                  error;
    logic                  write;
    logic [2:0]            size;
    logic [ADDR_W-1:0]     addr;
    logic [ID_W-1:0]       id;
    logic [WAYS-1:0]       enabled;
    logic [MISS_W-1:0]     miss;
    logic [SLOT_W-1:0]     slot;
    logic [SB_ENTRIES-1:0] older;
    logic [1:0]            probe_way;
    logic                  claim;
  } stage_t;

  // valid, dirty and replacement state
  logic [WAYS-1:0] line_valid [SETS];
  logic [WAYS-1:0] line_dirty [SETS];
  logic [2:0]      line_lru [SETS];

  // ------------------------------------------------------------------
  // S0: request capture
  // ------------------------------------------------------------------
  logic     ready_q;
  logic     head_valid;
  request_t head;
  logic     accept;

  assign accept = req_valid & ready_q;
  assign req_ready = ready_q & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_valid <= 1'b0;
    else
      head_valid <= accept;
  end

  // Request fields hold no reset, they are qualified by the valid bit. They load under the
  // registered ready alone, so that req_valid drives the valid bit and the ready selects but not the
  // enables of the whole request word: the input budget leaves too little for that fan-out. With
  // ready high and req_valid low the fields take a word that head_valid marks as empty.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      head.write <= req_write;
      head.size <= req_size;
      head.addr <= req_addr;
      head.id <= req_id;
      head.wdata <= req_wdata;
    end
  end

  // ------------------------------------------------------------------
  // S1: admission
  // ------------------------------------------------------------------
  stage_t s2;
  stage_t s3;

  logic [INDEX_W-1:0] head_set;
  logic [LINE_W-1:0]  head_line;
  logic               head_error;
  logic               head_needs_data;

  assign head_set = head.addr[12:6];
  assign head_line = head.addr[ADDR_W-1:6];
  assign head_error = head.size > 3'd5 || (head.addr[4:0] & ((5'd1 << head.size[2:0]) - 5'd1)) != 5'd0;
  assign head_needs_data = !head_error && !(head.write && head.size == 3'd5);

  // requests ahead that may still take a miss entry or a store buffer entry
  logic s2_may_allocate;
  logic s3_may_allocate;
  logic s2_may_store;
  logic s3_may_store;

  assign s2_may_allocate = s2.valid && !s2.error && (s2.kind == OP_REQUEST || (s2.kind == OP_PROBE && !s2.claim));
  assign s3_may_allocate = s3.valid && !s3.error && (s3.kind == OP_REQUEST || (s3.kind == OP_PROBE && !s3.claim));
  assign s2_may_store = s2.valid && !s2.error && s2.kind == OP_REQUEST && s2.write;
  assign s3_may_store = s3.valid && !s3.error && s3.kind == OP_REQUEST && s3.write;

  logic [1:0] ahead_allocate;
  logic [1:0] ahead_store;
  logic [1:0] ahead_same_line_load;

  assign ahead_allocate = 2'(s2_may_allocate) + 2'(s3_may_allocate);
  assign ahead_store = 2'(s2_may_store) + 2'(s3_may_store);
  assign ahead_same_line_load = 2'(s2_may_allocate && !s2.write && s2.addr[ADDR_W-1:6] == head_line)
                              + 2'(s3_may_allocate && !s3.write && s3.addr[ADDR_W-1:6] == head_line);

  // Every accepted request is taken at S1 in the next cycle, since req_ready was raised only with a
  // miss entry, a store buffer entry and a load slot reserved for it. The checks below restate that.
  logic head_slots_ok;

  always_comb begin
    head_slots_ok = 1'b1;
    for (int m = 0; m < MISS_ENTRIES; m++)
      if (miss_joinable[m] && miss_line[m] == head_line && miss_free_slots[m] <= 3'(ahead_same_line_load))
        head_slots_ok = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst_n && head_valid && !head_error) begin
      assert (!fill_own);
      assert (miss_free_count > 4'(ahead_allocate));
      assert (!head.write || sb_free_count > 4'(ahead_store));
      assert (head.write || head_slots_ok);
    end
  end

  // ------------------------------------------------------------------
  // S1: macro arbitration
  // ------------------------------------------------------------------
  logic slot_free;
  logic fill_gap;
  logic replay_go;
  logic probe_go;
  logic data_busy;

  // Replays and probes also take the fill cycles that touch neither macro. They read lines that the
  // fill leaves alone: their own filled line, or a way that the fill does not hold.
  assign fill_gap = fill_own && !fill_tag_read && !fill_tag_write && !fill_data_write;
  assign slot_free = !head_valid && (!fill_own || fill_gap);
  assign replay_go = slot_free && replay_valid;
  assign replay_grant = replay_go;

  // a probe may take a miss entry, so it leaves the ones reserved for accepted requests alone
  logic [2:0] queued_allocate;

  assign queued_allocate = 3'(head_valid) + 3'(ready_q);
  assign probe_go = slot_free && !replay_valid && probe_valid
                 && (probe_claim || miss_free_count > 4'(ahead_allocate) + 4'(queued_allocate));
  assign probe_grant = probe_go;

  // the fill engine writes rows in two of its five cycles, the others are left to the rest
  assign data_busy = (fill_own && fill_data_write) || (head_valid && head_needs_data) || (replay_go && !replay_error);
  assign evict_grant = evict_read && !data_busy;
  assign sb_drain_grant = sb_drain_valid && !data_busy && !evict_read;

  logic [ROW_W-1:0]     head_wdata;
  logic [ROW_BYTES-1:0] head_wmask;

  assign head_wdata = head.wdata << {head.addr[4:0], 3'b000};
  assign head_wmask = byte_mask(head.size, head.addr[4:0]);

  always_comb begin
    data_enable = '0;
    data_write = '0;
    data_address = {head_set, head.addr[5]};
    data_write_data = sb_drain_image;
    tag_enable = 1'b0;
    tag_write = '0;
    tag_address = head_set;
    tag_write_data = fill_tag_data;
    if (fill_own && !fill_gap) begin
      tag_address = fill_set;
      tag_enable = fill_tag_read | fill_tag_write;
      tag_write[fill_tag_macro] = fill_tag_write;
    end else begin
      if (head_valid) begin
        tag_enable = !head_error;
        if (head_needs_data)
          data_enable = '1;
      end else if (replay_go) begin
        tag_address = replay_addr[12:6];
        data_address = replay_addr[12:5];
        tag_enable = !replay_error;
        if (!replay_error)
          data_enable = '1;
      end else if (probe_go) begin
        tag_address = probe_set;
        tag_enable = 1'b1;
      end
    end
    if (fill_own && fill_data_write) begin
      data_address = {fill_set, fill_half};
      data_write_data = fill_data;
      data_enable[fill_way] = 1'b1;
      data_write[fill_way] = 1'b1;
    end else if (evict_grant) begin
      data_address = evict_address;
      data_enable[evict_way] = 1'b1;
    end else if (sb_drain_grant) begin
      data_address = {sb_drain_set, sb_drain_half};
      data_enable[sb_drain_way] = 1'b1;
      data_write[sb_drain_way] = 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // S1 to S2 stage register
  // ------------------------------------------------------------------
  logic [ROW_W-1:0]     s2_wdata;
  logic [ROW_BYTES-1:0] s2_wmask;
  logic [ROW_W-1:0]     s3_wdata;
  logic [ROW_BYTES-1:0] s3_wmask;

  // a store buffer entry taken at this edge is younger than the replayed load
  logic [SB_ENTRIES-1:0] new_entry;

  assign new_entry = (sb_commit_valid && sb_commit_new) ? SB_ENTRIES'(1) << sb_alloc_index : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2 <= '0;
    end else begin
      s2.valid <= head_valid | replay_go | probe_go;
      if (head_valid) begin
        s2.kind <= OP_REQUEST;
        s2.error <= head_error;
        s2.write <= head.write;
        s2.size <= head.size;
        s2.addr <= head.addr;
        s2.id <= head.id;
        s2.enabled <= ~way_disable;
      end else if (replay_go) begin
        s2.kind <= OP_REPLAY;
        s2.error <= replay_error;
        s2.write <= 1'b0;
        s2.size <= replay_size;
        s2.addr <= replay_addr;
        s2.id <= replay_id;
        s2.miss <= replay_miss;
        s2.slot <= replay_slot;
        s2.older <= replay_older & ~new_entry;
      end else if (probe_go) begin
        s2.kind <= OP_PROBE;
        s2.error <= 1'b0;
        s2.write <= 1'b0;
        s2.addr <= {{(ADDR_W - 13){1'b0}}, probe_set, 6'b0};
        s2.probe_way <= probe_way;
        s2.claim <= probe_claim;
        s2.miss <= probe_miss;
        s2.enabled <= probe_claim ? probe_enabled : ~way_disable;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid && head.write) begin
      s2_wdata <= head_wdata;
      s2_wmask <= head_wmask;
    end
  end

  // ------------------------------------------------------------------
  // S2: macro outputs registered at the pins
  // ------------------------------------------------------------------
  logic [WAYS-1:0] data_read_q;
  logic            tag_read_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_read_q <= '0;
      tag_read_q <= 1'b0;
    end else begin
      data_read_q <= data_enable & ~data_write;
      tag_read_q <= tag_enable & (tag_write == 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WAYS; w++)
      if (data_read_q[w])
        data_row[w] <= data_read_data[w];
    for (int t = 0; t < 2; t++)
      if (tag_read_q)
        tag_row[t] <= tag_read_data[t];
  end

  assign sb_s2_valid = s2.valid;
  assign sb_s2_set = s2.addr[12:6];
  assign sb_s2_half = s2.addr[5];
  assign sb_s2_replay = s2.kind == OP_REPLAY;
  assign sb_s2_older = s2.older;

  // S2 rows compared with the request ahead, for the store buffer bypass at S3
  logic same_row_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3 <= '0;
      same_row_ahead <= 1'b0;
    end else begin
      s3 <= s2;
      same_row_ahead <= s2.addr[12:5] == s3.addr[12:5];
    end
  end

  // Miss entry lines and sets are compared at S2. An entry taken at this edge gets the line of the
  // request in S3, so its compare is the one with S3.
  logic [MISS_ENTRIES-1:0] line_match;
  logic [MISS_ENTRIES-1:0] set_match;

  always_ff @(posedge clk) begin
    for (int m = 0; m < MISS_ENTRIES; m++) begin
      if (s3_allocate && miss_alloc_index == MISS_W'(m)) begin
        line_match[m] <= s2.addr[ADDR_W-1:6] == s3.addr[ADDR_W-1:6];
        set_match[m] <= s2.addr[12:6] == s3.addr[12:6];
      end else begin
        line_match[m] <= s2.addr[ADDR_W-1:6] == miss_line[m];
        set_match[m] <= s2.addr[12:6] == miss_line[m][6:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s2_may_store) begin
      s3_wdata <= s2_wdata;
      s3_wmask <= s2_wmask;
    end
  end

  // ------------------------------------------------------------------
  // S3: compare, select, forward and decide
  // ------------------------------------------------------------------
  logic [INDEX_W-1:0] s3_set;
  logic [31:0]        field [WAYS];
  logic [WAYS-1:0]    tag_equal;
  logic [WAYS-1:0]    parity_ok;
  logic [WAYS-1:0]    valid_now;
  logic [WAYS-1:0]    dirty_now;
  logic [2:0]         lru_now;
  logic [WAYS-1:0]    hit_way;
  logic               hit;
  logic [WAYS-1:0]    parity_bad;
  logic               lookup;

  assign s3_set = s3.addr[12:6];
  assign lookup = s3.valid && !s3.error && s3.kind != OP_PROBE;

  assign field[0] = tag_row[0][31:0];
  assign field[1] = tag_row[0][63:32];
  assign field[2] = tag_row[1][31:0];
  assign field[3] = tag_row[1][63:32];

  // Valid, dirty and LRU of the set are read at S2 and registered together with the updates made at
  // the same edge, so S3 sees exactly the flops of its own cycle without a 128-way mux behind its
  // compare. A claim, fill or parity clear made at an earlier edge is therefore always seen.
  logic [INDEX_W-1:0] s2_set;

  assign s2_set = s2.addr[12:6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_now <= '0;
      dirty_now <= '0;
      lru_now <= '0;
    end else begin
      valid_now <= next_valid(line_valid[s2_set], s3_set == s2_set, fill_set == s2_set);
      dirty_now <= next_dirty(line_dirty[s2_set], s3_set == s2_set, state_set == s2_set, fill_set == s2_set);
      lru_now <= next_lru(line_lru[s2_set], s3_set == s2_set, fill_set == s2_set);
    end
  end

  // The compare and the parity check run on the macro outputs in S2 and are registered with the
  // row, which leaves S3 with a two-gate hit.
  always_ff @(posedge clk) begin
    if (tag_read_q) begin
      for (int w = 0; w < WAYS; w++) begin
        logic [31:0] read_field;
        read_field = tag_read_data[w / 2][(w % 2) * 32 +: 32];
        tag_equal[w] <= read_field[TAG_W-1:0] == s2.addr[ADDR_W-1:13];
        parity_ok[w] <= tag_parity_ok(read_field);
      end
    end
  end

  assign parity_bad = valid_now & ~parity_ok & {WAYS{s3.valid && !s3.error}};
  assign hit_way = tag_equal & valid_now & parity_ok;
  assign hit = |hit_way;

  // miss entries of this set and line
  logic [WAYS-1:0]   claimed;
  logic              queued;
  logic [MISS_ENTRIES-1:0] join_match;
  logic              join_found;
  logic [MISS_W-1:0] join_index;
  logic [1:0]        join_way;

  always_comb begin
    claimed = '0;
    queued = 1'b0;
    join_found = 1'b0;
    join_index = '0;
    for (int m = 0; m < MISS_ENTRIES; m++) begin
      if (miss_claimed[m] && set_match[m])
        claimed[miss_way[m]] = 1'b1;
      if (miss_pending[m] && set_match[m])
        queued = 1'b1;
      join_match[m] = miss_joinable[m] && line_match[m];
      if (join_match[m]) begin
        join_found = 1'b1;
        join_index = MISS_W'(m);
      end
    end
  end

  assign join_way = miss_way[join_index];

  // A miss whose set has no way left takes its entry now and claims a way later. A request miss
  // also waits when an older miss of the set is already waiting, so that one gets the next way.
  logic [1:0] victim;
  logic       victim_found;

  assign victim = victim_way(lru_now, valid_now & ~parity_bad, s3.enabled & ~claimed);
  assign victim_found = (s3.enabled & ~claimed) != '0 && !(s3.kind == OP_REQUEST && queued);

  // store buffer candidates as one-hot entry selects, with the store committed one cycle ahead
  // bypassed in
  logic                  last_commit_new;
  logic                  last_commit_full;
  logic [1:0]            last_commit_way;
  logic [MISS_W-1:0]     last_commit_miss;
  logic [SB_ENTRIES-1:0] last_commit_select;
  logic [WAYS-1:0]       full_hit;
  logic [SB_ENTRIES-1:0] full_select [WAYS];
  logic                  wait_hit;
  logic [SB_ENTRIES-1:0] wait_select;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic bypass;
      bypass = last_commit_new && last_commit_full && same_row_ahead && last_commit_way == 2'(w)
            && s3.kind != OP_REPLAY;
      full_hit[w] = sb_full_hit[w] || bypass;
      full_select[w] = bypass ? last_commit_select : sb_full_select[w];
    end
  end

  // waiting entries belong to a miss entry, the one this request joins
  always_comb begin
    logic bypass;
    bypass = last_commit_new && !last_commit_full && same_row_ahead && join_match[last_commit_miss];
    wait_hit = bypass;
    wait_select = '0;
    for (int m = 0; m < MISS_ENTRIES; m++) begin
      wait_hit = wait_hit | (join_match[m] && sb_wait_hit[m]);
      wait_select = wait_select | (join_match[m] ? sb_wait_select[m] : '0);
    end
    if (bypass)
      wait_select = last_commit_select;
  end

  // hit row: the youngest store buffer image of the row, else the macro row
  logic                  forward;
  logic [SB_ENTRIES-1:0] forward_select;
  logic [ROW_W-1:0]      macro_row;
  logic [ROW_W-1:0]      hit_row;

  always_comb begin
    forward = 1'b0;
    forward_select = '0;
    macro_row = '0;
    for (int w = 0; w < WAYS; w++) begin
      forward = forward | (hit_way[w] && full_hit[w]);
      forward_select = forward_select | (hit_way[w] ? full_select[w] : '0);
      macro_row = macro_row | (hit_way[w] ? data_row[w] : '0);
    end
  end

  // a store miss reads its waiting entry instead
  logic store_miss;

  assign store_miss = lookup && s3.write && !hit;
  assign sb_read_select = store_miss ? wait_select : forward_select;
  assign hit_row = forward ? sb_read_image : macro_row;

  // store merge
  logic [ROW_W-1:0] store_bits;
  logic             wait_base;

  assign store_bits = expand_mask(s3_wmask);
  assign wait_base = join_found && wait_hit;

  always_comb begin
    sb_commit_valid = lookup && s3.write;
    sb_commit_way = hit ? encode4(hit_way) : (join_found ? join_way : victim);
    sb_commit_miss = join_found ? join_index : miss_alloc_index;
    sb_commit_select = sb_read_select;
    if (hit) begin
      sb_commit_full = 1'b1;
      sb_commit_new = !(forward && sb_read_open);
      sb_commit_image = (hit_row & ~store_bits) | (s3_wdata & store_bits);
      sb_commit_mask = s3_wmask | (forward ? sb_read_mask : '0);
    end else begin
      sb_commit_full = 1'b0;
      sb_commit_new = !(wait_base && sb_read_open);
      sb_commit_image = ((wait_base ? sb_read_image : '0) & ~store_bits) | (s3_wdata & store_bits);
      sb_commit_mask = s3_wmask | (wait_base ? sb_read_mask : '0);
    end
  end

  assign sb_s3_set = s3_set;
  assign sb_s3_half = s3.addr[5];

  // a load that waits closes the open waiting entry of its row
  assign sb_close_valid = lookup && !s3.write && !hit && s3.kind == OP_REQUEST && join_found && wait_hit;
  assign sb_close_select = wait_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_commit_new <= 1'b0;
      last_commit_full <= 1'b0;
      last_commit_way <= '0;
      last_commit_miss <= '0;
      last_commit_select <= '0;
    end else begin
      last_commit_new <= sb_commit_valid && sb_commit_new;
      last_commit_full <= sb_commit_full;
      last_commit_way <= sb_commit_way;
      last_commit_miss <= sb_commit_miss;
      last_commit_select <= sb_commit_new ? SB_ENTRIES'(1) << sb_alloc_index : sb_commit_select;
    end
  end

  // miss entry updates
  logic request_miss;
  logic probe_take;

  assign request_miss = lookup && s3.kind == OP_REQUEST && !hit;
  assign probe_take = s3.valid && s3.kind == OP_PROBE && !s3.claim
                    && valid_now[s3.probe_way] && parity_ok[s3.probe_way];

  assign s3_allocate = (request_miss && !join_found) || probe_take;
  assign s3_allocate_refill = s3.kind == OP_REQUEST;
  assign s3_way_pending = s3.kind == OP_REQUEST && !victim_found;
  assign s3_claim_done = s3.valid && s3.kind == OP_PROBE && s3.claim;
  assign s3_claim = s3_claim_done && victim_found;
  assign s3_claim_index = s3.miss;
  assign s3_join = request_miss && join_found;
  assign s3_join_index = join_index;
  assign s3_line = s3.addr[ADDR_W-1:6];
  assign s3_victim = (s3.kind == OP_PROBE && !s3.claim) ? s3.probe_way : victim;
  assign s3_victim_valid = (s3.kind == OP_PROBE && !s3.claim) ? 1'b1 : valid_now[victim] && !parity_bad[victim];
  assign s3_victim_tag = field[s3_victim][TAG_W-1:0];
  assign s3_load = !s3.write;
  assign s3_store = s3.write;
  assign s3_id = s3.id;
  assign s3_offset = s3.addr[5:0];
  assign s3_size = s3.size;
  assign s3_older = sb_entry_valid;
  assign s3_enabled = s3.enabled;
  assign s3_replay_done = s3.valid && s3.kind == OP_REPLAY;
  assign s3_replay_miss = s3.miss;
  assign s3_replay_slot = s3.slot;

  // wake the miss path for the edge that allocates
  assign wake = request_miss || probe_take;

  // events, counted for requests at their first lookup only
  assign event_load_hit = lookup && s3.kind == OP_REQUEST && !s3.write && hit;
  assign event_load_miss = request_miss && !s3.write;
  assign event_store_hit = lookup && s3.kind == OP_REQUEST && s3.write && hit;
  assign event_store_miss = request_miss && s3.write;
  assign event_parity = |parity_bad;
  assign event_uncorrectable = |(parity_bad & dirty_now);

  // ------------------------------------------------------------------
  // valid, dirty and LRU flops
  // ------------------------------------------------------------------
  logic [1:0]      touch_way;
  logic [WAYS-1:0] valid_clear;
  logic [WAYS-1:0] dirty_mark;
  logic [WAYS-1:0] evict_mark;
  logic [WAYS-1:0] fill_mark;
  logic            lru_touch;

  assign touch_way = encode4(hit_way);
  assign valid_clear = parity_bad
                     | ((s3_claim || probe_take || (s3_allocate && victim_found)) ? WAYS'(1) << s3_victim : '0);
  assign dirty_mark = (sb_commit_valid && hit) ? hit_way : '0;
  assign evict_mark = evict_clean ? WAYS'(1) << state_way : '0;
  assign fill_mark = fill_done ? WAYS'(1) << fill_way : '0;
  assign lru_touch = lookup && s3.kind == OP_REQUEST && hit;

  // next state of one set, shared by the flops and the S3 read
  function automatic logic [WAYS-1:0] next_valid(input logic [WAYS-1:0] row, input logic s3_match,
                                                 input logic fill_match);
    return (row & ~(s3_match ? valid_clear : '0)) | (fill_match ? fill_mark : '0);
  endfunction

  function automatic logic [WAYS-1:0] next_dirty(input logic [WAYS-1:0] row, input logic s3_match,
                                                 input logic state_match, input logic fill_match);
    return (row & ~(s3_match ? parity_bad : '0) & ~(state_match ? evict_mark : '0) & ~(fill_match ? fill_mark : '0))
         | (s3_match ? dirty_mark : '0) | (fill_match && fill_dirty ? fill_mark : '0);
  endfunction

  function automatic logic [2:0] next_lru(input logic [2:0] row, input logic s3_match, input logic fill_match);
    if (fill_match && fill_done)
      return plru_touch(row, fill_way);
    if (s3_match && lru_touch)
      return plru_touch(row, touch_way);
    return row;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SETS; s++) begin
        line_valid[s] <= '0;
        line_dirty[s] <= '0;
        line_lru[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SETS; s++) begin
        line_valid[s] <= next_valid(line_valid[s], s3_set == INDEX_W'(s), fill_set == INDEX_W'(s));
        line_dirty[s] <= next_dirty(line_dirty[s], s3_set == INDEX_W'(s), state_set == INDEX_W'(s),
                                    fill_set == INDEX_W'(s));
        line_lru[s] <= next_lru(line_lru[s], s3_set == INDEX_W'(s), fill_set == INDEX_W'(s));
      end
    end
  end

  logic [WAYS-1:0] walk_row;
  logic [WAYS-1:0] state_row;

  assign walk_row = line_valid[walk_set];
  assign walk_line_valid = walk_row[walk_way];
  assign state_row = line_dirty[state_set];
  assign state_dirty = state_row[state_way];

  // ------------------------------------------------------------------
  // S3 to S4, then alignment into the output flops
  // ------------------------------------------------------------------
  logic             s4_valid;
  logic [ID_W-1:0]  s4_id;
  logic             s4_error;
  logic             s4_load;
  logic [4:0]       s4_offset;
  logic [2:0]       s4_size;
  logic [ROW_W-1:0] s4_row;
  logic             respond;
  logic             respond_error;

  // a replay that misses can only have lost its line to a parity error, so it is answered with an error
  assign respond = s3.valid && s3.kind != OP_PROBE && (s3.kind == OP_REQUEST ? (s3.error || s3.write || hit) : 1'b1);
  assign respond_error = s3.error || (s3.kind == OP_REPLAY && !hit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_error <= 1'b0;
      s4_load <= 1'b0;
    end else begin
      s4_valid <= respond;
      s4_error <= respond_error;
      s4_load <= !s3.write && !respond_error;
    end
  end

  always_ff @(posedge clk) begin
    if (respond) begin
      s4_id <= s3.id;
      s4_offset <= s3.addr[4:0];
      s4_size <= s3.size;
    end
    if (respond && !s3.write && !respond_error)
      s4_row <= hit_row;
  end

  logic [ROW_W-1:0] aligned;
  logic [ROW_W-1:0] size_bits;

  assign aligned = s4_row >> {s4_offset, 3'b000};
  assign size_bits = expand_mask(byte_mask(s4_size, 5'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_err <= 1'b0;
      rsp_id <= '0;
      rsp_data <= '0;
    end else begin
      rsp_valid <= s4_valid;
      rsp_err <= s4_valid && s4_error;
      if (s4_valid) begin
        rsp_id <= s4_id;
        rsp_data <= s4_load ? (aligned & size_bits) : '0;
      end
    end
  end

  // ------------------------------------------------------------------
  // req_ready for the next cycle
  // ------------------------------------------------------------------
  // Ready keeps a store buffer entry, a miss entry and a load slot for every request that may still
  // claim one at S3: the ones in S1 and S2, the one in S3 unless it hits, the one taken at this edge
  // and the next one. The S3 hit and the pins of the one taken now come late, so every count is
  // compared ahead for each of their outcomes and they only select.
  logic s3_load_miss;
  logic s3_takes_entry;

  assign s3_load_miss = s3.valid && !s3.error && s3.kind == OP_REQUEST && !s3.write && !hit;
  assign s3_takes_entry = s3_may_allocate && !(s3.kind == OP_REQUEST && hit);

  // store buffer entries and miss entries
  logic [2:0] early_store;
  logic [2:0] early_allocate;
  logic [1:0] store_low_by;
  logic [2:0] miss_low_by;

  assign early_store = 3'(s2_may_store) + 3'(s3_may_store) + 3'(head_valid && head.write);
  assign early_allocate = 3'(s2_may_allocate) + 3'(head_valid) + 3'(probe_go && !probe_claim);

  always_comb begin
    for (int k = 0; k < 2; k++)
      store_low_by[k] = sb_free_soon_count < 4'(early_store) + 4'(k + 1);
    for (int k = 0; k < 3; k++)
      miss_low_by[k] = miss_free_count < 4'(early_allocate) + 4'(k + 1);
  end

  // Load slots: each line holds four waiting loads, counted per joinable entry and for a line that
  // the load in S3 opens now. Each entry is judged twice from the flops and the S3 hit, full
  // whatever the candidate is and full if it joins, so the candidate's set only picks entries.
  logic                    s2_load;
  logic                    head_load;
  logic [LINE_W-1:0]       s2_line;
  logic [MISS_ENTRIES-1:0] full_always;
  logic [MISS_ENTRIES-1:0] full_if_joins;
  logic                    new_line_if_joins;
  logic                    slots_full;

  assign s2_load = s2.valid && !s2.error && s2.kind == OP_REQUEST && !s2.write;
  assign head_load = head_valid && !head.write && !head_error;
  assign s2_line = s2.addr[ADDR_W-1:6];

  always_comb begin
    for (int m = 0; m < MISS_ENTRIES; m++) begin
      logic [3:0] count;
      count = 4'(LOADS_PER_MISS) - 4'(miss_free_slots[m]) + 4'd1
            + 4'(s2_load && s2_line == miss_line[m])
            + 4'(head_load && head_line == miss_line[m]);
      full_always[m] = (miss_joinable[m] && count > 4'(LOADS_PER_MISS))
                    || (s3_load_miss && join_match[m] && count >= 4'(LOADS_PER_MISS));
      full_if_joins[m] = (miss_joinable[m] && count == 4'(LOADS_PER_MISS))
                      || (s3_load_miss && join_match[m] && count == 4'(LOADS_PER_MISS - 1));
    end
  end

  // five loads to one line need S3, S2, S1 and the candidate all on it, with the one in S3 missing
  assign new_line_if_joins = s3_load_miss && s2_load && head_load && s2_line == s3.addr[ADDR_W-1:6]
                          && head_line == s3.addr[ADDR_W-1:6];
  assign slots_full = |full_always;

  // the candidate's set against every entry's line and the line that S3 opens
  logic [MISS_ENTRIES-1:0] candidate_match;
  (* keep *) logic         candidate_full;

  always_comb begin
    for (int m = 0; m < MISS_ENTRIES; m++)
      candidate_match[m] = req_addr[12:6] == miss_line[m][6:0];
  end

  assign candidate_full = |(full_if_joins & candidate_match) || (new_line_if_joins && req_addr[12:6] == s3_set);

  // Replays, probes and eviction reads first try the cycles that requests leave free, mostly the
  // gaps of a fill. Ready falls only for one that has already waited a cycle.
  logic waited_q;
  logic starved;

  assign starved = waited_q && (replay_valid || probe_valid || evict_read || drain_wanted);

  always_ff @(posedge clk) begin
    if (!rst_n)
      waited_q <= 1'b0;
    else
      waited_q <= (replay_valid && !replay_go) || (probe_valid && !probe_go) || (evict_read && !evict_grant)
               || drain_wanted;
  end

  // Outcomes for no request, a store and a load, from flops and the S3 hit. The pins of the request
  // taken now (req_valid, req_write and, for a load, candidate_full) select among them last, so that
  // a path from a request pin passes the set compares and a few gates. The outcomes and
  // candidate_full carry keep, because ABC times every input at zero and otherwise merges the flop
  // terms in behind the late pins.
  logic ready_base;
  (* keep *) logic ready_idle;
  (* keep *) logic ready_store;
  (* keep *) logic ready_load;
  logic ready_next;

  assign ready_base = !fill_request && !fill_own && !starved && !slots_full;
  assign ready_idle = ready_base && !store_low_by[0] && !miss_low_by[2'(s3_takes_entry)];
  assign ready_store = ready_base && !store_low_by[1] && !miss_low_by[2'd1 + 2'(s3_takes_entry)];
  assign ready_load = ready_base && !store_low_by[0] && !miss_low_by[2'd1 + 2'(s3_takes_entry)];

  always_comb begin
    if (!accept)
      ready_next = ready_idle;
    else if (req_write)
      ready_next = ready_store;
    else
      ready_next = ready_load && !candidate_full;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= ready_next;
  end

  // The fill engine takes the macros once no request of its set is in flight and none can arrive.
  // Replays and probes in flight read lines that the fill leaves alone, so only requests count here.
  // A fill that follows another one at once only needs the pipeline free of requests.
  logic s2_request;
  logic s3_request;

  assign s2_request = s2.valid && s2.kind == OP_REQUEST;
  assign s3_request = s3.valid && s3.kind == OP_REQUEST;
  assign fill_engage = fill_request && !ready_q && !head_valid
                    && !(s2_request && s2.addr[12:6] == fill_set) && !(s3_request && s3.addr[12:6] == fill_set);
  assign fill_quiet = !ready_q && !head_valid && !s2_request && !s3_request;

  // A refused request that could not join a line waiting for its fill. Its line is registered
  // before the compare with the miss entries, so req_addr drives only flops here and the admission
  // path keeps its load.
  logic                    refused_valid;
  logic [LINE_W-1:0]       refused_line;
  logic [MISS_ENTRIES-1:0] refused_match;

  always_ff @(posedge clk) begin
    if (!rst_n)
      refused_valid <= 1'b0;
    else
      refused_valid <= req_valid && !ready_q;
  end

  always_ff @(posedge clk) begin
    refused_line <= req_addr[ADDR_W-1:6];
  end

  always_comb begin
    for (int m = 0; m < MISS_ENTRIES; m++)
      refused_match[m] = refused_line == miss_line[m];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_waiting <= 1'b0;
    else
      request_waiting <= refused_valid && (refused_match & miss_joinable) == '0;
  end

endmodule
