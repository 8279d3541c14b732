// Store buffer: row images waiting to be written into the data macros.
// Each entry holds one 256-bit row with its byte mask, the row address and the way. A store that hits
// merges into the youngest open entry of its row or opens a new one from the row it read, a store that
// misses keeps only its bytes until the fill row is merged under its mask. An entry drains in one
// write and stays visible to forwarding for two cycles after it, then it is freed. The entry chosen
// for a drain takes no merge in that cycle, so a store that meets it opens a new entry from its row.
module l1d_store_buffer
  import l1d_pkg::*;
  import l1d_core_pkg::*;
#(
  parameter int SB_ENTRIES = 6,
  localparam int SB_INDEX_W = $clog2(SB_ENTRIES)
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // forwarding lookup at S2, results registered for S3
  input  logic                    s2_valid,
  input  logic [6:0]              s2_set,
  input  logic                    s2_half,
  input  logic                    s2_replay,
  input  logic [SB_ENTRIES-1:0]   s2_older,
  output logic [WAYS-1:0]         s3_full_hit,
  output logic [SB_ENTRIES-1:0]   s3_full_select [WAYS],
  output logic [MISS_ENTRIES-1:0] s3_wait_hit,
  output logic [SB_ENTRIES-1:0]   s3_wait_select [MISS_ENTRIES],

  // entry read at S3
  input  logic [SB_ENTRIES-1:0]   read_select,
  output logic [ROW_W-1:0]        read_image,
  output logic [ROW_BYTES-1:0]    read_mask,
  output logic                    read_open,

  // row of the request in S3
  input  logic [6:0]              s3_set,
  input  logic                    s3_half,

  // store commit from S3
  input  logic                    commit_valid,
  input  logic                    commit_new,
  input  logic [SB_ENTRIES-1:0]   commit_select,
  input  logic                    commit_full,
  input  logic [1:0]              commit_way,
  input  logic [MISS_W-1:0]       commit_miss,
  input  logic [ROW_W-1:0]        commit_image,
  input  logic [ROW_BYTES-1:0]    commit_mask,
  output logic [SB_INDEX_W-1:0]   alloc_index,

  // a load miss closes the open waiting entry of its row
  input  logic                    close_valid,
  input  logic [SB_ENTRIES-1:0]   close_select,

  // miss entries with loads still to replay hold younger entries of their row
  input  logic [MISS_ENTRIES-1:0] miss_valid,
  input  logic [MISS_ENTRIES-1:0] miss_claimed,
  input  logic [6:0]              miss_set [MISS_ENTRIES],
  input  logic [1:0]              miss_way [MISS_ENTRIES],
  input  logic [1:0]              miss_loads_waiting [MISS_ENTRIES],

  // fill row merged into waiting entries, or waiting entries dropped after a failed refill
  input  logic                    take_valid,
  input  logic [MISS_W-1:0]       take_miss,
  input  logic                    take_half,
  input  logic [1:0]              take_way,
  input  logic [ROW_W-1:0]        take_row,
  input  logic                    drop_valid,
  input  logic [MISS_W-1:0]       drop_miss,

  // drain
  output logic                    drain_valid,
  output logic [6:0]              drain_set,
  output logic                    drain_half,
  output logic [1:0]              drain_way,
  output logic [ROW_W-1:0]        drain_image,
  input  logic                    drain_grant,

  // rows of a line still to be written before it is read out or replaced
  input  logic [6:0]              query_set,
  input  logic [1:0]              query_way,
  output logic                    query_pending,
  output logic [MISS_ENTRIES-1:0] miss_rows_pending,

  // occupancy
  output logic [SB_ENTRIES-1:0]   entry_valid,
  output logic [3:0]              free_count,
  output logic [3:0]              free_soon_count,
  output logic                    alloc_valid
);

  // entry state
  logic [SB_ENTRIES-1:0] valid;
  logic [SB_ENTRIES-1:0] full;
  logic [SB_ENTRIES-1:0] open;
  logic [SB_ENTRIES-1:0] hold;
  logic [1:0]            drained [SB_ENTRIES];
  logic [MISS_W-1:0]     hold_miss [SB_ENTRIES];
  logic [MISS_W-1:0]     miss [SB_ENTRIES];
  logic [6:0]            set [SB_ENTRIES];
  logic [SB_ENTRIES-1:0] half;
  logic [1:0]            way [SB_ENTRIES];
  logic [ROW_W-1:0]      image [SB_ENTRIES];
  logic [ROW_BYTES-1:0]  mask [SB_ENTRIES];

  // older[i][j]: entry i was allocated before entry j
  logic [SB_ENTRIES-1:0] older [SB_ENTRIES];

  assign entry_valid = valid;
  assign alloc_valid = commit_valid & commit_new;

  // The row and mask of a commit are written one edge after the entry state, so the S3 merge ends
  // in a plain register. Until then the readers take the pending row as a seventh source.
  logic                  pending_valid;
  logic [SB_ENTRIES-1:0] pending_select;
  logic [ROW_W-1:0]      pending_image;
  logic [ROW_BYTES-1:0]  pending_mask;
  logic [SB_ENTRIES-1:0] settled;

  assign settled = pending_valid ? ~pending_select : '1;

  // free entries, counting those already written by a drain, which are free within two cycles
  always_comb begin
    free_count = '0;
    free_soon_count = '0;
    for (int e = 0; e < SB_ENTRIES; e++) begin
      free_count = free_count + 4'(!valid[e]);
      free_soon_count = free_soon_count + 4'(!valid[e] || drained[e] != 2'd0);
    end
  end

  always_comb begin
    alloc_index = '0;
    for (int e = SB_ENTRIES - 1; e >= 0; e--)
      if (!valid[e])
        alloc_index = SB_INDEX_W'(e);
  end

  logic [SB_ENTRIES-1:0] alloc_select;

  assign alloc_select = SB_ENTRIES'(1) << alloc_index;

  // forwarding candidates at S2: the youngest row image of each way, and the youngest waiting
  // entry of each miss entry, since a waiting line has no way yet
  logic [SB_ENTRIES-1:0]   full_candidate [WAYS];
  logic [SB_ENTRIES-1:0]   wait_candidate [MISS_ENTRIES];
  logic [WAYS-1:0]         full_found;
  logic [MISS_ENTRIES-1:0] wait_found;
  logic [SB_ENTRIES-1:0]   full_youngest [WAYS];
  logic [SB_ENTRIES-1:0]   wait_youngest [MISS_ENTRIES];

  always_comb begin
    for (int w = 0; w < WAYS; w++)
      for (int e = 0; e < SB_ENTRIES; e++)
        full_candidate[w][e] = valid[e] && full[e] && set[e] == s2_set && half[e] == s2_half && way[e] == 2'(w)
                            && drained[e] < 2'd2 && (!s2_replay || s2_older[e]);
    for (int m = 0; m < MISS_ENTRIES; m++)
      for (int e = 0; e < SB_ENTRIES; e++)
        wait_candidate[m][e] = valid[e] && !full[e] && miss[e] == MISS_W'(m) && half[e] == s2_half;
  end

  // the youngest candidate is the one with no younger candidate, so the selects are one-hot
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      full_found[w] = |full_candidate[w];
      for (int e = 0; e < SB_ENTRIES; e++)
        full_youngest[w][e] = full_candidate[w][e] && (full_candidate[w] & older[e]) == '0;
    end
    for (int m = 0; m < MISS_ENTRIES; m++) begin
      wait_found[m] = |wait_candidate[m];
      for (int e = 0; e < SB_ENTRIES; e++)
        wait_youngest[m][e] = wait_candidate[m][e] && (wait_candidate[m] & older[e]) == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_full_hit <= '0;
      s3_wait_hit <= '0;
      for (int w = 0; w < WAYS; w++)
        s3_full_select[w] <= '0;
      for (int m = 0; m < MISS_ENTRIES; m++)
        s3_wait_select[m] <= '0;
    end else if (s2_valid) begin
      s3_full_hit <= full_found;
      s3_wait_hit <= wait_found;
      for (int w = 0; w < WAYS; w++)
        s3_full_select[w] <= full_youngest[w];
      for (int m = 0; m < MISS_ENTRIES; m++)
        s3_wait_select[m] <= wait_youngest[m];
    end
  end

  // The entry that drains in this cycle reads as closed, so a store at S3 opens a new entry from its
  // row instead of merging bytes that the drain would not write.
  logic [SB_ENTRIES-1:0] draining;

  // entry read at S3
  always_comb begin
    logic pending_read;
    pending_read = |(read_select & ~settled);
    read_image = pending_read ? pending_image : '0;
    read_mask = pending_read ? pending_mask : '0;
    read_open = 1'b0;
    for (int e = 0; e < SB_ENTRIES; e++) begin
      read_image = read_image | (read_select[e] && settled[e] ? image[e] : '0);
      read_mask = read_mask | (read_select[e] && settled[e] ? mask[e] : '0);
      read_open = read_open | (read_select[e] && open[e] && !draining[e]);
    end
  end

  // Replay hold: released once the miss entry has no load left to replay in this half. The drain
  // choice looks at the registered hold, which falls one cycle after the last replay.
  logic [SB_ENTRIES-1:0] blocked;
  logic                  new_hold;
  logic [MISS_W-1:0]     new_hold_miss;

  always_comb begin
    for (int e = 0; e < SB_ENTRIES; e++)
      blocked[e] = hold[e] && miss_valid[hold_miss[e]] && miss_loads_waiting[hold_miss[e]][half[e]];
  end

  // a waiting store is held by the loads of its own miss entry, a store hit by a filled line's loads
  always_comb begin
    new_hold = 1'b0;
    new_hold_miss = commit_miss;
    if (!commit_full) begin
      new_hold = miss_loads_waiting[commit_miss][s3_half];
    end else begin
      for (int m = 0; m < MISS_ENTRIES; m++) begin
        if (miss_claimed[m] && miss_set[m] == s3_set && miss_way[m] == commit_way
            && miss_loads_waiting[m][s3_half]) begin
          new_hold = 1'b1;
          new_hold_miss = MISS_W'(m);
        end
      end
    end
  end

  // older_than[e]: the entries allocated before entry e
  logic [SB_ENTRIES-1:0] older_than [SB_ENTRIES];

  always_comb begin
    for (int e = 0; e < SB_ENTRIES; e++)
      for (int j = 0; j < SB_ENTRIES; j++)
        older_than[e][j] = older[j][e];
  end

  // drain choice: oldest ready entry, age order kept within a row
  logic [SB_ENTRIES-1:0] same_row [SB_ENTRIES];
  logic [SB_ENTRIES-1:0] ready;
  logic [SB_ENTRIES-1:0] oldest;

  // The drain choice starts from flops, so row equality between entries is compared a cycle early
  // against the row and way each entry will hold. A free entry compares as if the commit took it,
  // which keeps the late commit_new out of these compares, and its result is not read until a
  // commit does take it.
  logic [6:0]            next_set [SB_ENTRIES];
  logic [SB_ENTRIES-1:0] next_half;
  logic [1:0]            next_way [SB_ENTRIES];
  logic [SB_ENTRIES-1:0] row_equal [SB_ENTRIES];

  always_comb begin
    for (int e = 0; e < SB_ENTRIES; e++) begin
      logic allocated;
      logic taken;
      allocated = commit_valid && alloc_select[e] && !valid[e];
      taken = take_valid && valid[e] && !full[e] && miss[e] == take_miss && half[e] == take_half;
      next_set[e] = allocated ? s3_set : set[e];
      next_half[e] = allocated ? s3_half : half[e];
      next_way[e] = allocated ? commit_way : (taken ? take_way : way[e]);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < SB_ENTRIES; e++)
      for (int j = 0; j < SB_ENTRIES; j++)
        row_equal[e][j] <= next_set[e] == next_set[j] && next_half[e] == next_half[j] && next_way[e] == next_way[j];
  end

  always_comb begin
    for (int e = 0; e < SB_ENTRIES; e++)
      for (int j = 0; j < SB_ENTRIES; j++)
        same_row[e][j] = row_equal[e][j] && valid[j] && full[j] && drained[j] == 2'd0;
  end

  always_comb begin
    for (int e = 0; e < SB_ENTRIES; e++) begin
      logic older_pending;
      older_pending = |(same_row[e] & older_than[e]);
      ready[e] = valid[e] && full[e] && drained[e] == 2'd0 && !hold[e] && !older_pending;
    end
  end

  always_comb begin
    for (int e = 0; e < SB_ENTRIES; e++)
      oldest[e] = ready[e] && (ready & older_than[e]) == '0;
  end

  // the oldest ready entry is unique, so it selects the drain row directly
  always_comb begin
    drain_set = '0;
    drain_half = 1'b0;
    drain_way = '0;
    drain_image = |(oldest & ~settled) ? pending_image : '0;
    for (int e = 0; e < SB_ENTRIES; e++) begin
      drain_set = drain_set | (oldest[e] ? set[e] : '0);
      drain_half = drain_half | (oldest[e] && half[e]);
      drain_way = drain_way | (oldest[e] ? way[e] : '0);
      drain_image = drain_image | (oldest[e] && settled[e] ? image[e] : '0);
    end
  end

  assign drain_valid = |ready;
  assign draining = drain_grant ? oldest : '0;

  // Rows still to be written for a line about to be read out, and for the line of each miss entry
  // about to be replaced. The fill engine only selects among the entries' results, so its choice of
  // the next line is not in series with these compares on the way to req_ready.
  always_comb begin
    query_pending = 1'b0;
    for (int e = 0; e < SB_ENTRIES; e++)
      if (valid[e] && full[e] && drained[e] == 2'd0 && set[e] == query_set && way[e] == query_way)
        query_pending = 1'b1;
    for (int m = 0; m < MISS_ENTRIES; m++) begin
      miss_rows_pending[m] = 1'b0;
      for (int e = 0; e < SB_ENTRIES; e++)
        if (valid[e] && full[e] && drained[e] == 2'd0 && set[e] == miss_set[m] && way[e] == miss_way[m])
          miss_rows_pending[m] = 1'b1;
    end
  end

  // entry updates
  logic [SB_ENTRIES-1:0] write_select;

  // A take comes at least three cycles after the fill engine found no request of its set in S2 or
  // S3, so it never meets a pending row of its entry.
  always_ff @(posedge clk) begin
    if (rst_n && commit_valid && commit_new)
      assert (!valid[alloc_index]);
    if (rst_n && take_valid)
      for (int e = 0; e < SB_ENTRIES; e++)
        assert (settled[e] || !(valid[e] && !full[e] && miss[e] == take_miss && half[e] == take_half));
  end

  assign write_select = commit_new ? alloc_select : commit_select;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending_valid <= 1'b0;
    else
      pending_valid <= commit_valid;
  end

  always_ff @(posedge clk) begin
    if (commit_valid) begin
      pending_select <= write_select;
      pending_image <= commit_image;
      pending_mask <= commit_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      full <= '0;
      open <= '0;
      hold <= '0;
      for (int e = 0; e < SB_ENTRIES; e++) begin
        drained[e] <= '0;
        hold_miss[e] <= '0;
        miss[e] <= '0;
        set[e] <= '0;
        half[e] <= 1'b0;
        way[e] <= '0;
        image[e] <= '0;
        mask[e] <= '0;
        older[e] <= '0;
      end
    end else begin
      for (int e = 0; e < SB_ENTRIES; e++) begin

        // a hold is dropped for good once its loads have replayed
        hold[e] <= blocked[e];

        // drain write, then two cycles of visibility
        if (drain_grant && oldest[e]) begin
          drained[e] <= 2'd1;
          open[e] <= 1'b0;
        end else if (drained[e] == 2'd1) begin
          drained[e] <= 2'd2;
        end else if (drained[e] == 2'd2) begin
          drained[e] <= 2'd0;
          valid[e] <= 1'b0;
        end

        if (close_valid && close_select[e])
          open[e] <= 1'b0;

        // fill row under the entry's own bytes, else a pending commit row
        if (take_valid && valid[e] && !full[e] && miss[e] == take_miss && half[e] == take_half) begin
          full[e] <= 1'b1;
          way[e] <= take_way;
          image[e] <= (image[e] & expand_mask(mask[e])) | (take_row & ~expand_mask(mask[e]));
        end else if (!settled[e]) begin
          image[e] <= pending_image;
          mask[e] <= pending_mask;
        end

        if (drop_valid && valid[e] && !full[e] && miss[e] == drop_miss)
          valid[e] <= 1'b0;

        // new entry of a store commit; a waiting entry of the miss entry whose refill fails at this
        // edge is dropped with the others, since that miss entry counts its store as dropped
        if (commit_valid && commit_new && alloc_select[e]) begin
          valid[e] <= !(drop_valid && !commit_full && commit_miss == drop_miss);
          full[e] <= commit_full;
          open[e] <= 1'b1;
          drained[e] <= 2'd0;
          hold[e] <= new_hold;
          hold_miss[e] <= new_hold_miss;
          miss[e] <= commit_miss;
          set[e] <= s3_set;
          half[e] <= s3_half;
          way[e] <= commit_way;
          older[e] <= '0;
        end

        // every live entry is older than a new one
        if (commit_valid && commit_new && alloc_index != SB_INDEX_W'(e))
          older[e][alloc_index] <= valid[e];
      end
    end
  end

endmodule
