// Miss entries with their fill, eviction and way-disable walk engines, on the gated miss-path clock.
// An entry is taken at S3 by a miss and holds its victim way until its last waiting load has
// replayed. If the set has no way left, the entry claims one later through a probe. The eviction
// engine sends each dirty victim from its staging register straight to W, or through the line buffer
// while W is busy. The fill engine writes each refilled line into the macros while it owns them, and
// the walk probes every line of a newly disabled way.
module l1d_miss_unit
  import l1d_pkg::*;
  import l1d_core_pkg::*;
#(
  parameter int SB_ENTRIES = 6,
  localparam int SB_INDEX_W = $clog2(SB_ENTRIES)
) (
  input  logic                    clk,
  input  logic                    gated_clk,
  input  logic                    rst_n,

  input  logic [WAYS-1:0]         way_disable,

  // S3 results
  input  logic                    s3_allocate,
  input  logic                    s3_allocate_refill,
  input  logic                    s3_way_pending,
  input  logic [WAYS-1:0]         s3_enabled,
  input  logic                    s3_claim_done,
  input  logic                    s3_claim,
  input  logic [MISS_W-1:0]       s3_claim_index,
  input  logic                    s3_join,
  input  logic [MISS_W-1:0]       s3_join_index,
  input  logic [LINE_W-1:0]       s3_line,
  input  logic [1:0]              s3_victim,
  input  logic                    s3_victim_valid,
  input  logic [TAG_W-1:0]        s3_victim_tag,
  input  logic                    s3_load,
  input  logic                    s3_store,
  input  logic [ID_W-1:0]         s3_id,
  input  logic [5:0]              s3_offset,
  input  logic [2:0]              s3_size,
  input  logic [SB_ENTRIES-1:0]   s3_older,
  input  logic                    s3_replay_done,
  input  logic [MISS_W-1:0]       s3_replay_miss,
  input  logic [SLOT_W-1:0]       s3_replay_slot,

  // entries as seen by the pipeline and the store buffer
  output logic [MISS_ENTRIES-1:0] miss_valid,
  output logic [MISS_ENTRIES-1:0] miss_claimed,
  output logic [MISS_ENTRIES-1:0] miss_pending,
  output logic [MISS_ENTRIES-1:0] miss_joinable,
  output logic [LINE_W-1:0]       miss_line [MISS_ENTRIES],
  output logic [1:0]              miss_way [MISS_ENTRIES],
  output logic [6:0]              miss_set [MISS_ENTRIES],
  output logic [2:0]              miss_free_slots [MISS_ENTRIES],
  output logic [1:0]              miss_loads_waiting [MISS_ENTRIES],
  output logic [3:0]              miss_free_count,
  output logic [MISS_W-1:0]       miss_alloc_index,

  // store buffer
  input  logic                    sb_alloc_valid,
  input  logic [SB_INDEX_W-1:0]   sb_alloc_index,
  output logic [6:0]              query_set,
  output logic [1:0]              query_way,
  input  logic                    query_pending,
  input  logic [MISS_ENTRIES-1:0] miss_rows_pending,
  output logic                    take_valid,
  output logic [MISS_W-1:0]       take_miss,
  output logic                    take_half,
  output logic [1:0]              take_way,
  output logic [ROW_W-1:0]        take_row,
  output logic                    drop_valid,
  output logic [MISS_W-1:0]       drop_miss,
  output logic                    drain_wanted,

  // replays
  output logic                    replay_valid,
  output logic [MISS_W-1:0]       replay_miss,
  output logic [SLOT_W-1:0]       replay_slot,
  output logic [ADDR_W-1:0]       replay_addr,
  output logic [2:0]              replay_size,
  output logic [ID_W-1:0]         replay_id,
  output logic [SB_ENTRIES-1:0]   replay_older,
  output logic                    replay_error,
  input  logic                    replay_grant,

  // walk probes
  output logic                    probe_valid,
  output logic                    probe_claim,
  output logic [MISS_W-1:0]       probe_miss,
  output logic [WAYS-1:0]         probe_enabled,
  output logic [6:0]              probe_set,
  output logic [1:0]              probe_way,
  input  logic                    probe_grant,
  output logic [6:0]              walk_set,
  output logic [1:0]              walk_way,
  input  logic                    walk_line_valid,

  // eviction reads of the data macros
  output logic                    evict_read,
  output logic [1:0]              evict_way,
  output logic [7:0]              evict_address,
  input  logic                    evict_grant,
  input  logic [ROW_W-1:0]        data_row [WAYS],
  output logic [6:0]              state_set,
  output logic [1:0]              state_way,
  input  logic                    state_dirty,
  output logic                    evict_clean,

  // fill
  output logic                    fill_request,
  output logic [6:0]              fill_set,
  input  logic                    fill_engage,
  input  logic                    fill_quiet,
  input  logic                    request_waiting,
  output logic                    fill_own,
  output logic                    fill_tag_read,
  output logic                    fill_tag_write,
  output logic                    fill_tag_macro,
  output logic [63:0]             fill_tag_data,
  input  logic [63:0]             tag_row [2],
  output logic                    fill_data_write,
  output logic [1:0]              fill_way,
  output logic                    fill_half,
  output logic [ROW_W-1:0]        fill_data,
  output logic                    fill_done,
  output logic                    fill_dirty,

  // line buffer
  output logic                    buffer_write,
  output logic [5:0]              buffer_write_address,
  output logic [BEAT_W-1:0]       buffer_write_data,
  output logic                    buffer_read,
  output logic [5:0]              buffer_read_address,
  input  logic [BEAT_W-1:0]       buffer_read_data,

  // AXI master
  output logic                    read_request,
  output logic [MISS_W-1:0]       read_id,
  output logic [LINE_W-1:0]       read_line,
  input  logic                    read_taken,
  output logic                    beat_taken,
  input  logic                    beat_valid,
  input  logic [MISS_W-1:0]       beat_id,
  input  logic [BEAT_W-1:0]       beat_data,
  input  logic                    beat_error,
  output logic                    write_push,
  output logic [MISS_W-1:0]       write_slot,
  output logic                    write_done,
  input  logic [MISS_W-1:0]       address_slot,
  output logic [LINE_W-1:0]       address_line,
  input  logic                    write_data_read,
  input  logic [5:0]              write_data_address,
  output logic                    write_data_grant,
  input  logic                    direct_ready,
  output logic                    direct_valid,
  output logic [BEAT_W-1:0]       direct_data,
  input  logic                    response_valid,
  input  logic [MISS_W-1:0]       response_id,
  input  logic                    response_error,
  input  logic                    axi_idle,

  // status and events
  output logic                    busy,
  output logic                    walk_active,
  output logic                    walk_request,
  output logic                    event_refill,
  output logic                    event_read_error,
  output logic                    event_write_error,
  output logic                    event_store_drop
);

  // ------------------------------------------------------------------
  // entry state
  // ------------------------------------------------------------------
  logic [MISS_ENTRIES-1:0] valid;
  logic [MISS_ENTRIES-1:0] refill;
  logic [MISS_ENTRIES-1:0] need_evict;
  logic [MISS_ENTRIES-1:0] writeback;
  logic [MISS_ENTRIES-1:0] ar_pending;
  logic [MISS_ENTRIES-1:0] read_failed;
  logic [MISS_ENTRIES-1:0] filled;
  logic [MISS_ENTRIES-1:0] way_pending;
  logic [MISS_ENTRIES-1:0] claim_sent;
  logic [WAYS-1:0]         enabled [MISS_ENTRIES];
  logic [LINE_W-1:0]       line [MISS_ENTRIES];
  logic [1:0]              way [MISS_ENTRIES];
  logic [TAG_W-1:0]        victim_tag [MISS_ENTRIES];
  logic [MISS_ENTRIES-1:0] wait_for [MISS_ENTRIES];
  logic [2:0]              beats [MISS_ENTRIES];
  logic [7:0]              stores [MISS_ENTRIES];

  // load slots
  logic [LOADS_PER_MISS-1:0] slot_valid [MISS_ENTRIES];
  logic [LOADS_PER_MISS-1:0] slot_sent [MISS_ENTRIES];
  logic [ID_W-1:0]           slot_id [MISS_ENTRIES][LOADS_PER_MISS];
  logic [5:0]                slot_offset [MISS_ENTRIES][LOADS_PER_MISS];
  logic [2:0]                slot_size [MISS_ENTRIES][LOADS_PER_MISS];
  logic [SB_ENTRIES-1:0]     slot_older [MISS_ENTRIES][LOADS_PER_MISS];

  always_comb begin
    for (int m = 0; m < MISS_ENTRIES; m++) begin
      miss_line[m] = line[m];
      miss_way[m] = way[m];
      miss_set[m] = line[m][6:0];
      miss_joinable[m] = valid[m] && refill[m] && !filled[m];
      miss_free_slots[m] = 3'(LOADS_PER_MISS) - (3'(slot_valid[m][0]) + 3'(slot_valid[m][1])
                                                 + 3'(slot_valid[m][2]) + 3'(slot_valid[m][3]));
      miss_loads_waiting[m] = '0;
      for (int s = 0; s < LOADS_PER_MISS; s++)
        if (slot_valid[m][s])
          miss_loads_waiting[m][slot_offset[m][s][5]] = 1'b1;
    end
  end

  assign miss_valid = valid;
  assign miss_claimed = valid & ~way_pending;
  assign miss_pending = valid & way_pending & ~read_failed;

  // ------------------------------------------------------------------
  // late way claims
  // ------------------------------------------------------------------
  // An entry taken while its set had no free way asks for a claim probe as soon as one of its
  // enabled ways is no longer held by another entry. The oldest such entry of a set goes first, and
  // S3 makes new misses of the set wait behind it, so a freed way cannot be taken from it for ever.
  // A younger entry sends no probe while an older entry of its set still waits for a way, even one
  // whose enabled ways are all held: their enabled ways differ once a WAY_DISABLE bit is cleared or
  // the APB side is reset, and a way taken by the younger entry could be the only one the older
  // entry may use, while lines of a set are filled in the order in which they missed. An entry
  // whose refill has failed claims nothing and holds no younger entry back.
  logic [MISS_ENTRIES-1:0] allocated_before [MISS_ENTRIES];
  logic [MISS_ENTRIES-1:0] same_set [MISS_ENTRIES];
  logic [MISS_ENTRIES-1:0] claim_wanted;
  logic                    claim_pick;
  logic [MISS_W-1:0]       claim_entry;

  always_comb begin
    for (int m = 0; m < MISS_ENTRIES; m++)
      for (int e = 0; e < MISS_ENTRIES; e++)
        same_set[m][e] = line[e][6:0] == line[m][6:0];
  end

  always_comb begin
    for (int m = 0; m < MISS_ENTRIES; m++) begin
      logic [WAYS-1:0] held_ways;
      held_ways = '0;
      for (int e = 0; e < MISS_ENTRIES; e++)
        if (valid[e] && !way_pending[e] && same_set[m][e])
          held_ways[way[e]] = 1'b1;
      claim_wanted[m] = valid[m] && way_pending[m] && !read_failed[m] && (enabled[m] & ~held_ways) != '0;
    end
  end

  always_comb begin
    claim_pick = 1'b0;
    claim_entry = '0;
    for (int m = MISS_ENTRIES - 1; m >= 0; m--) begin
      if (claim_wanted[m] && !claim_sent[m] && !(probe_grant && probe_claim && probe_miss == MISS_W'(m))
          && (miss_pending & same_set[m] & allocated_before[m]) == '0) begin
        claim_pick = 1'b1;
        claim_entry = MISS_W'(m);
      end
    end
  end

  always_comb begin
    miss_free_count = '0;
    miss_alloc_index = '0;
    for (int m = MISS_ENTRIES - 1; m >= 0; m--) begin
      miss_free_count = miss_free_count + 4'(!valid[m] && !writeback[m]);
      if (!valid[m] && !writeback[m])
        miss_alloc_index = MISS_W'(m);
    end
  end

  // ------------------------------------------------------------------
  // replay choice: lowest entry, lowest slot
  // ------------------------------------------------------------------
  // The choice is registered, so S1 sees only flops. The slot granted in this cycle is left out of
  // the next choice, and an older-entry record is cleared of the store buffer entry taken now.
  logic              replay_pick;
  logic [MISS_W-1:0] replay_pick_miss;
  logic [SLOT_W-1:0] replay_pick_slot;

  always_comb begin
    replay_pick = 1'b0;
    replay_pick_miss = '0;
    replay_pick_slot = '0;
    for (int m = MISS_ENTRIES - 1; m >= 0; m--) begin
      for (int s = LOADS_PER_MISS - 1; s >= 0; s--) begin
        if (valid[m] && filled[m] && slot_valid[m][s] && !slot_sent[m][s]
            && !(replay_grant && replay_miss == MISS_W'(m) && replay_slot == SLOT_W'(s))) begin
          replay_pick = 1'b1;
          replay_pick_miss = MISS_W'(m);
          replay_pick_slot = SLOT_W'(s);
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      replay_valid <= 1'b0;
    else
      replay_valid <= replay_pick;
  end

  always_ff @(posedge gated_clk) begin
    replay_miss <= replay_pick_miss;
    replay_slot <= replay_pick_slot;
    replay_addr <= {line[replay_pick_miss], slot_offset[replay_pick_miss][replay_pick_slot]};
    replay_size <= slot_size[replay_pick_miss][replay_pick_slot];
    replay_id <= slot_id[replay_pick_miss][replay_pick_slot];
    replay_older <= slot_older[replay_pick_miss][replay_pick_slot]
                  & ~(sb_alloc_valid ? SB_ENTRIES'(1) << sb_alloc_index : '0);
    replay_error <= read_failed[replay_pick_miss];
  end

  // ------------------------------------------------------------------
  // eviction engine
  // ------------------------------------------------------------------
  // Three stages, so that one victim is checked while the rows of the one ahead are read and sent.
  // The check waits for the victim's store buffer entries to drain and reads its dirty bit. The read
  // stage reads the two rows, at most one every other cycle, so that each row reaches the data_row
  // flops just as the staging register has sent the row before it. The staging register then sends
  // each row as two beats, straight to W or into the eviction half of the line buffer.
  logic [MISS_ENTRIES-1:0] evicting;
  logic [MISS_ENTRIES-1:0] evict_wanted;
  logic                    evict_pick;
  logic [MISS_W-1:0]       evict_candidate;
  logic                    evict_finish_clean;
  logic                    evict_done;

  // oldest victim first, so a busy low entry cannot keep a high one waiting
  always_comb begin
    for (int m = 0; m < MISS_ENTRIES; m++)
      evict_wanted[m] = valid[m] && need_evict[m] && !evicting[m];
  end

  always_comb begin
    evict_pick = 1'b0;
    evict_candidate = '0;
    for (int m = MISS_ENTRIES - 1; m >= 0; m--) begin
      if (evict_wanted[m] && (evict_wanted & allocated_before[m]) == '0) begin
        evict_pick = 1'b1;
        evict_candidate = MISS_W'(m);
      end
    end
  end

  // check stage
  logic              check_valid;
  logic [MISS_W-1:0] check_entry;
  logic [6:0]        check_set;
  logic [1:0]        check_way;
  logic              check_pass;
  logic              check_next;

  // read stage, and the two cycles from a granted read to the data_row flops
  logic              read_valid;
  logic [MISS_W-1:0] read_entry;
  logic [6:0]        read_set;
  logic              read_row;
  logic [1:0]        pipe_valid;
  logic [MISS_W-1:0] pipe_entry [2];
  logic [1:0]        pipe_way [2];
  logic [1:0]        pipe_row;

  // staging register
  logic              staging_valid;
  logic              staging_upper;
  logic [MISS_W-1:0] staging_entry;
  logic              staging_row;
  logic [ROW_W-1:0]  staging;
  logic              evict_direct;
  logic              evict_to_buffer;

  assign query_set = check_set;
  assign query_way = check_way;
  assign state_set = check_set;
  assign state_way = check_way;

  // a dirty victim moves on once the read stage is empty, and its dirty bit is cleared then
  assign evict_finish_clean = check_valid && !query_pending && !state_dirty;
  assign check_pass = check_valid && !query_pending && state_dirty && !read_valid;
  assign check_next = !check_valid || evict_finish_clean || check_pass;
  assign evict_clean = check_pass;

  assign evict_read = read_valid && !pipe_valid[0];
  assign evict_address = {read_set, read_row};

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      read_valid <= 1'b0;
      pipe_valid <= '0;
      staging_valid <= 1'b0;
      staging_upper <= 1'b0;
      evict_direct <= 1'b0;
    end else begin
      if (check_next) begin
        check_valid <= evict_pick;
        check_entry <= evict_candidate;
        check_set <= line[evict_candidate][6:0];
        check_way <= way[evict_candidate];
      end

      if (check_pass) begin
        read_valid <= 1'b1;
        read_entry <= check_entry;
        read_set <= check_set;
        evict_way <= check_way;
        read_row <= 1'b0;
      end else if (evict_grant) begin
        read_row <= 1'b1;
        if (read_row)
          read_valid <= 1'b0;
      end

      pipe_valid <= {pipe_valid[0], evict_grant};
      pipe_entry[0] <= read_entry;
      pipe_entry[1] <= pipe_entry[0];
      pipe_way[0] <= evict_way;
      pipe_way[1] <= pipe_way[0];
      pipe_row <= {pipe_row[0], read_row};

      // reads are two cycles apart, so a row arrives only as the one before it sends its upper beat
      if (pipe_valid[1]) begin
        staging_valid <= 1'b1;
        staging_upper <= 1'b0;
        staging_entry <= pipe_entry[1];
        staging_row <= pipe_row[1];
      end else if (staging_valid) begin
        staging_valid <= !staging_upper;
        staging_upper <= 1'b1;
      end

      if (staging_valid)
        evict_direct <= direct_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pipe_valid[1])
      staging <= data_row[pipe_way[1]];
  end

  always_ff @(posedge gated_clk) begin
    if (rst_n && pipe_valid[1])
      assert (!staging_valid || staging_upper);
  end

  // A beat goes straight to W while the W stage has room and no earlier write-back waits in the
  // buffer. From the first beat that finds W busy, the rest of the line goes through the buffer, so
  // the W reader picks the burst up at that beat and W keeps its order.
  assign direct_valid = staging_valid && ((!staging_row && !staging_upper) || evict_direct) && direct_ready;
  assign direct_data = staging_upper ? staging[255:128] : staging[127:0];
  assign evict_to_buffer = staging_valid && !direct_valid;
  assign evict_done = staging_valid && staging_upper && staging_row;

  // AW is queued with the handover to the read stage, ahead of the data
  assign write_push = check_pass;
  assign write_slot = check_entry;
  assign write_done = evict_done;
  assign address_line = {victim_tag[address_slot], line[address_slot][6:0]};

  // ------------------------------------------------------------------
  // fill engine
  // ------------------------------------------------------------------
  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_CHECK,
    FILL_OWN
  } fill_state_t;

  fill_state_t       fill_state;
  logic [MISS_W-1:0] fill_entry;
  logic [2:0]        fill_step;
  logic [BEAT_W-1:0] fill_low;
  logic              fill_pick;
  logic [MISS_W-1:0] fill_candidate;
  logic              fill_fail;
  logic              fill_last;
  logic [31:0]       fill_field;
  logic [1:0]        yield_count;
  logic              yield_start;

  // Fill order within a set. fill_behind[m][e] is set when entry m is taken while entry e, of the
  // same set, waits for its fill. The bit is cleared at the edge into the last step of that fill, or
  // when the fill fails, so entry m can be picked during the last write of e, as the next fill.
  logic [MISS_ENTRIES-1:0] fill_behind [MISS_ENTRIES];
  logic [MISS_ENTRIES-1:0] fill_leaving;
  logic [MISS_ENTRIES-1:0] fill_ahead;

  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      fill_leaving[e] = ((fill_own && fill_step == 3'd3) || fill_fail) && fill_entry == MISS_W'(e);
      fill_ahead[e] = valid[e] && refill[e] && !filled[e] && !fill_leaving[e] && !(fill_last && fill_entry == MISS_W'(e))
                   && line[e][6:0] == s3_line[6:0];
    end
  end

  // The next line is picked during the last write of the current one, so fills run back to back.
  // The oldest complete line goes first, and lines of one set are filled in the order they missed
  // (fill_behind, kept with the entries).
  logic [MISS_ENTRIES-1:0] fill_wanted;

  always_comb begin
    for (int m = 0; m < MISS_ENTRIES; m++)
      fill_wanted[m] = valid[m] && refill[m] && !filled[m] && beats[m] == 3'd4 && !need_evict[m]
                    && (!way_pending[m] || (read_failed[m] && !claim_sent[m] && !(probe_valid && probe_claim && probe_miss == MISS_W'(m))))
                    && !(fill_own && fill_entry == MISS_W'(m))
                    && fill_behind[m] == '0;
  end

  always_comb begin
    fill_pick = 1'b0;
    fill_candidate = '0;
    for (int m = MISS_ENTRIES - 1; m >= 0; m--) begin
      if (fill_wanted[m] && (fill_wanted & allocated_before[m]) == '0) begin
        fill_pick = 1'b1;
        fill_candidate = MISS_W'(m);
      end
    end
  end

  assign fill_fail = fill_state == FILL_CHECK && read_failed[fill_entry];

  assign fill_request = fill_state == FILL_CHECK && !read_failed[fill_entry];
  assign fill_own = fill_state == FILL_OWN;
  assign fill_last = fill_own && fill_step == 3'd4;
  assign fill_half = fill_step[2];
  assign fill_tag_read = fill_own && fill_step == 3'd0;
  assign fill_tag_write = fill_own && fill_step == 3'd2;
  assign fill_tag_macro = fill_way[1];
  assign fill_tag_data = fill_way[0] ? {fill_field, tag_row[fill_way[1]][31:0]}
                                     : {tag_row[fill_way[1]][63:32], fill_field};
  assign fill_data_write = fill_own && (fill_step == 3'd2 || fill_step == 3'd4);
  assign fill_data = {buffer_read_data, fill_low};
  assign fill_done = fill_last;
  assign fill_dirty = stores[fill_entry] != 8'd0;

  assign take_valid = fill_data_write;
  assign take_miss = fill_entry;
  assign take_half = fill_half;
  assign take_way = fill_way;
  assign take_row = fill_data;
  assign drop_valid = fill_fail;
  assign drop_miss = fill_entry;

  assign drain_wanted = (check_valid && query_pending)
                     || (fill_request && miss_rows_pending[fill_entry]);

  // Under a stream of misses, back-to-back fills hold req_ready low, and the next misses would send
  // their ARs only after the last fill. So when a request waits that cannot join a line in refill and
  // half the miss entries are free, the engine waits four cycles after a fill before it asks for the
  // macros again, which keeps req_ready high for four edges.
  assign yield_start = fill_last && fill_pick && request_waiting && miss_free_count >= 4'd4;

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      yield_count <= '0;
    else if (yield_start)
      yield_count <= 2'd3;
    else if (yield_count != '0)
      yield_count <= yield_count - 2'd1;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      fill_state <= FILL_IDLE;
      fill_entry <= '0;
      fill_step <= '0;
    end else begin
      case (fill_state)
        FILL_IDLE: begin
          if (fill_pick && yield_count == '0) begin
            fill_entry <= fill_candidate;
            fill_set <= line[fill_candidate][6:0];
            fill_way <= way[fill_candidate];
            fill_field <= tag_field(line[fill_candidate][LINE_W-1:7]);
            fill_state <= FILL_CHECK;
          end
        end
        FILL_CHECK: begin
          fill_step <= '0;
          if (read_failed[fill_entry])
            fill_state <= FILL_IDLE;
          else if (!miss_rows_pending[fill_entry] && fill_engage)
            fill_state <= FILL_OWN;
        end
        FILL_OWN: begin
          fill_step <= fill_step + 3'd1;
          if (fill_last) begin
            fill_entry <= fill_candidate;
            fill_set <= line[fill_candidate][6:0];
            fill_way <= way[fill_candidate];
            fill_field <= tag_field(line[fill_candidate][LINE_W-1:7]);
            fill_step <= '0;
            if (yield_start)
              fill_state <= FILL_IDLE;
            // during the last write of a line the fill looks at the next one
            else if (fill_pick && !read_failed[fill_candidate] && !miss_rows_pending[fill_candidate] && fill_quiet)
              fill_state <= FILL_OWN;
            else if (fill_pick)
              fill_state <= FILL_CHECK;
            else
              fill_state <= FILL_IDLE;
          end
        end
        default: fill_state <= FILL_IDLE;
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fill_own && (fill_step == 3'd1 || fill_step == 3'd3))
      fill_low <= buffer_read_data;
  end

  // ------------------------------------------------------------------
  // line buffer ports
  // ------------------------------------------------------------------
  logic fill_reading;

  assign fill_reading = fill_own && fill_step <= 3'd3;
  assign write_data_grant = !fill_reading;
  assign buffer_read = fill_reading || write_data_read;
  assign buffer_read_address = fill_reading ? {1'b0, fill_entry, fill_step[1:0]} : write_data_address;

  always_comb begin
    buffer_write = 1'b0;
    buffer_write_address = {1'b0, beat_id, beats[beat_id][1:0]};
    buffer_write_data = beat_data;
    if (evict_to_buffer) begin
      buffer_write = 1'b1;
      buffer_write_address = {1'b1, staging_entry, staging_row, staging_upper};
      buffer_write_data = direct_data;
    end else if (beat_valid) begin
      buffer_write = 1'b1;
    end
  end

  // an R beat waits in the AXI master while an eviction half is written
  assign beat_taken = beat_valid && !evict_to_buffer;

  // ------------------------------------------------------------------
  // refill requests
  // ------------------------------------------------------------------
  always_comb begin
    read_request = 1'b0;
    read_id = '0;
    for (int m = MISS_ENTRIES - 1; m >= 0; m--) begin
      if (valid[m] && ar_pending[m] && wait_for[m] == '0) begin
        read_request = 1'b1;
        read_id = MISS_W'(m);
      end
    end
  end

  assign read_line = line[read_id];

  // ------------------------------------------------------------------
  // way-disable walk
  // ------------------------------------------------------------------
  // The change of the mask is seen on the free-running clock, so a walk wakes a sleeping miss path.
  logic [WAYS-1:0] previous_disable;
  logic [WAYS-1:0] walk_ways;
  logic [WAYS-1:0] walk_clear;
  logic [WAYS-1:0] new_ways;

  assign new_ways = way_disable & ~previous_disable;
  assign walk_request = new_ways != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_disable <= way_disable;
      walk_ways <= '0;
    end else begin
      previous_disable <= way_disable;
      walk_ways <= (walk_ways | new_ways) & ~(walk_clear & ~new_ways);
    end
  end

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_WAIT,
    WALK_RUN
  } walk_state_t;

  walk_state_t             walk_state;
  logic [MISS_ENTRIES-1:0] walk_wait;
  logic [1:0]              walk_window;
  logic [WAYS-1:0]         walking;
  logic                    walk_skip;
  logic                    walk_step;
  logic [MISS_ENTRIES-1:0] allocating;

  assign allocating = s3_allocate ? MISS_ENTRIES'(1) << miss_alloc_index : '0;

  // claim probes go ahead of walk probes
  // The probe offered to S1 is registered like the replay. A claim probe goes ahead of a walk probe,
  // and the walk keeps its position until its own probe is taken.
  logic walk_granted;
  logic walk_wanted;

  assign walk_skip = !walking[walk_way] || !way_disable[walk_way] || !walk_line_valid;
  assign walk_granted = probe_grant && !probe_claim;
  assign walk_wanted = walk_state == WALK_RUN && !walk_skip && !walk_granted && new_ways == '0;
  assign walk_step = walk_state == WALK_RUN && (walk_granted || (walk_skip && !(probe_valid && !probe_claim)));

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      probe_valid <= 1'b0;
    else
      probe_valid <= claim_pick || walk_wanted;
  end

  always_ff @(posedge gated_clk) begin
    probe_claim <= claim_pick;
    probe_miss <= claim_entry;
    probe_enabled <= enabled[claim_entry];
    probe_set <= claim_pick ? line[claim_entry][6:0] : walk_set;
    probe_way <= walk_way;
  end
  assign walk_clear = (walk_step && walk_set == 7'd127 && walk_way == 2'd3) ? walking : '0;
  assign walk_active = walk_ways != '0 || walk_state != WALK_IDLE;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      walk_state <= WALK_IDLE;
      walk_wait <= '0;
      walk_window <= '0;
      walking <= '0;
      walk_set <= '0;
      walk_way <= '0;
    end else begin
      // A bit set while a walk is pending or running restarts it from set 0, because the way may have
      // been enabled again in between and taken lines behind the walk.
      if (new_ways != '0 || (walk_state == WALK_IDLE && walk_ways != '0)) begin
        walk_wait <= valid | allocating;
        walk_window <= 2'd3;
        walking <= walk_ways | new_ways;
        walk_state <= WALK_WAIT;
      end else begin
        case (walk_state)
          // every miss entry taken before the change, or by a request admitted with the old mask,
          // must retire before the walk passes its set
          WALK_WAIT: begin
            if (walk_window != 2'd0) begin
              walk_window <= walk_window - 2'd1;
              walk_wait <= (walk_wait & valid) | allocating;
            end else begin
              walk_wait <= walk_wait & valid;
              if ((walk_wait & valid) == '0) begin
                walk_set <= '0;
                walk_way <= '0;
                walk_state <= WALK_RUN;
              end
            end
          end
          WALK_RUN: begin
            if (walk_step) begin
              walk_way <= walk_way + 2'd1;
              if (walk_way == 2'd3) begin
                walk_set <= walk_set + 7'd1;
                if (walk_set == 7'd127)
                  walk_state <= WALK_IDLE;
              end
            end
          end
          default: walk_state <= WALK_IDLE;
        endcase
      end
    end
  end

  // ------------------------------------------------------------------
  // dropped stores, one count a cycle
  // ------------------------------------------------------------------
  logic              drop_pick;
  logic [MISS_W-1:0] drop_entry;

  always_comb begin
    drop_pick = 1'b0;
    drop_entry = '0;
    for (int m = MISS_ENTRIES - 1; m >= 0; m--) begin
      if (valid[m] && read_failed[m] && filled[m] && stores[m] != 8'd0) begin
        drop_pick = 1'b1;
        drop_entry = MISS_W'(m);
      end
    end
  end

  assign event_store_drop = drop_pick;
  assign event_refill = fill_done;
  assign event_read_error = fill_fail;
  assign event_write_error = response_valid && response_error;

  // ------------------------------------------------------------------
  // entry updates
  // ------------------------------------------------------------------
  logic [MISS_ENTRIES-1:0] evict_finishing;
  logic [MISS_ENTRIES-1:0] retire;
  logic [SLOT_W-1:0]       join_slot;

  always_comb begin
    for (int m = 0; m < MISS_ENTRIES; m++) begin
      evict_finishing[m] = (response_valid && response_id == MISS_W'(m))
                        || (evict_finish_clean && check_entry == MISS_W'(m));
      retire[m] = valid[m] && !need_evict[m]
               && (!refill[m] || (filled[m] && slot_valid[m] == '0 && stores[m] == 8'd0));
    end
  end

  always_comb begin
    join_slot = '0;
    for (int s = LOADS_PER_MISS - 1; s >= 0; s--)
      if (!slot_valid[s3_join_index][s])
        join_slot = SLOT_W'(s);
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      valid <= '0;
      refill <= '0;
      need_evict <= '0;
      evicting <= '0;
      writeback <= '0;
      ar_pending <= '0;
      read_failed <= '0;
      filled <= '0;
      way_pending <= '0;
      claim_sent <= '0;
      for (int m = 0; m < MISS_ENTRIES; m++) begin
        wait_for[m] <= '0;
        beats[m] <= '0;
        stores[m] <= '0;
        slot_valid[m] <= '0;
        slot_sent[m] <= '0;
      end
    end else begin
      for (int m = 0; m < MISS_ENTRIES; m++) begin
        if (retire[m])
          valid[m] <= 1'b0;

        // write-backs that finish release the refills waiting for them
        for (int e = 0; e < MISS_ENTRIES; e++)
          if (evict_finishing[e])
            wait_for[m][e] <= 1'b0;

        if (response_valid && response_id == MISS_W'(m))
          writeback[m] <= 1'b0;

        if (read_taken && read_id == MISS_W'(m))
          ar_pending[m] <= 1'b0;

        if (beat_taken && beat_id == MISS_W'(m)) begin
          beats[m] <= beats[m] + 3'd1;
          if (beat_error)
            read_failed[m] <= 1'b1;
        end

        // replays
        if (replay_grant && replay_miss == MISS_W'(m))
          slot_sent[m][replay_slot] <= 1'b1;
        if (s3_replay_done && s3_replay_miss == MISS_W'(m)) begin
          slot_valid[m][s3_replay_slot] <= 1'b0;
          slot_sent[m][s3_replay_slot] <= 1'b0;
        end

      end

      if (check_next && evict_pick)
        evicting[evict_candidate] <= 1'b1;
      if (evict_finish_clean) begin
        need_evict[check_entry] <= 1'b0;
        evicting[check_entry] <= 1'b0;
      end
      if (evict_done) begin
        need_evict[staging_entry] <= 1'b0;
        evicting[staging_entry] <= 1'b0;
        writeback[staging_entry] <= 1'b1;
      end

      if (fill_done) begin
        filled[fill_entry] <= 1'b1;
        stores[fill_entry] <= '0;
      end
      if (fill_fail)
        filled[fill_entry] <= 1'b1;
      if (drop_pick)
        stores[drop_entry] <= stores[drop_entry] - 8'd1;

      // late claim
      if (probe_grant && probe_claim)
        claim_sent[probe_miss] <= 1'b1;
      if (s3_claim_done)
        claim_sent[s3_claim_index] <= 1'b0;
      if (s3_claim) begin
        way_pending[s3_claim_index] <= 1'b0;
        way[s3_claim_index] <= s3_victim;
        victim_tag[s3_claim_index] <= s3_victim_tag;
        need_evict[s3_claim_index] <= s3_victim_valid;
      end

      for (int m = 0; m < MISS_ENTRIES; m++)
        fill_behind[m] <= fill_behind[m] & ~fill_leaving;
      if (s3_allocate)
        fill_behind[miss_alloc_index] <= fill_ahead;

      // allocated_before[m][e]: entry e was taken before entry m
      if (s3_allocate) begin
        for (int m = 0; m < MISS_ENTRIES; m++)
          allocated_before[m][miss_alloc_index] <= 1'b0;
        for (int e = 0; e < MISS_ENTRIES; e++)
          allocated_before[miss_alloc_index][e] <= valid[e] && !retire[e];
      end

      // new entry
      if (s3_allocate) begin
        valid[miss_alloc_index] <= 1'b1;
        refill[miss_alloc_index] <= s3_allocate_refill;
        way_pending[miss_alloc_index] <= s3_way_pending;
        claim_sent[miss_alloc_index] <= 1'b0;
        enabled[miss_alloc_index] <= s3_enabled;
        need_evict[miss_alloc_index] <= s3_victim_valid && !s3_way_pending;
        writeback[miss_alloc_index] <= 1'b0;
        ar_pending[miss_alloc_index] <= s3_allocate_refill;
        read_failed[miss_alloc_index] <= 1'b0;
        filled[miss_alloc_index] <= 1'b0;
        line[miss_alloc_index] <= s3_line;
        way[miss_alloc_index] <= s3_victim;
        victim_tag[miss_alloc_index] <= s3_victim_tag;
        beats[miss_alloc_index] <= '0;
        stores[miss_alloc_index] <= s3_allocate_refill && s3_store ? 8'd1 : 8'd0;
        slot_valid[miss_alloc_index] <= s3_allocate_refill && s3_load ? LOADS_PER_MISS'(1) : '0;
        slot_sent[miss_alloc_index] <= '0;
        for (int e = 0; e < MISS_ENTRIES; e++)
          wait_for[miss_alloc_index][e] <= s3_allocate_refill && ((valid[e] && need_evict[e]) || writeback[e])
                                        && !evict_finishing[e] && {victim_tag[e], line[e][6:0]} == s3_line;
      end

      // joined request
      if (s3_join) begin
        if (s3_store && stores[s3_join_index] != 8'hff)
          stores[s3_join_index] <= stores[s3_join_index] + 8'd1;
        if (s3_load)
          slot_valid[s3_join_index][join_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst_n && s3_allocate)
      assert (!valid[miss_alloc_index]);
    if (rst_n && s3_join && s3_load)
      assert (!slot_valid[s3_join_index][join_slot]);
  end

  // slot contents need no reset
  always_ff @(posedge gated_clk) begin
    // a new store buffer entry is younger than every waiting load
    if (sb_alloc_valid)
      for (int m = 0; m < MISS_ENTRIES; m++)
        for (int s = 0; s < LOADS_PER_MISS; s++)
          slot_older[m][s][sb_alloc_index] <= 1'b0;
    if (s3_allocate && s3_allocate_refill && s3_load) begin
      slot_id[miss_alloc_index][0] <= s3_id;
      slot_offset[miss_alloc_index][0] <= s3_offset;
      slot_size[miss_alloc_index][0] <= s3_size;
      slot_older[miss_alloc_index][0] <= s3_older;
    end
    if (s3_join && s3_load) begin
      slot_id[s3_join_index][join_slot] <= s3_id;
      slot_offset[s3_join_index][join_slot] <= s3_offset;
      slot_size[s3_join_index][join_slot] <= s3_size;
      slot_older[s3_join_index][join_slot] <= s3_older;
    end
  end

  assign busy = valid != '0 || writeback != '0 || walk_active || !axi_idle
             || check_valid || read_valid || pipe_valid != '0 || staging_valid || fill_state != FILL_IDLE;

endmodule
