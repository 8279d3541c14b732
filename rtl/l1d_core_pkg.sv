// Core-side types and helper functions
package l1d_core_pkg;

  import l1d_pkg::*;

  localparam int LINE_W = ADDR_W - 6;
  localparam int SLOT_W = $clog2(LOADS_PER_MISS);
  localparam int MISS_W = $clog2(MISS_ENTRIES);

  // even parity over the tag, stored above it
  function automatic logic [31:0] tag_field(input logic [TAG_W-1:0] tag);
    return {4'b0000, ^tag, tag};
  endfunction

  function automatic logic tag_parity_ok(input logic [31:0] field);
    return ~^field[TAG_W:0];
  endfunction

  // tree pseudo-LRU: bit 0 root (0 points at ways 0 and 1), bit 1 ways 0/1, bit 2 ways 2/3
  function automatic logic [2:0] plru_touch(input logic [2:0] bits, input logic [1:0] way);
    logic [2:0] result;
    result = bits;
    if (way[1] == 1'b0) begin
      result[0] = 1'b1;
      result[1] = ~way[0];
    end else begin
      result[0] = 1'b0;
      result[2] = ~way[0];
    end
    return result;
  endfunction

  // an invalid eligible way first, lowest number, else follow the tree around ineligible sides
  function automatic logic [1:0] victim_way(input logic [2:0] bits, input logic [WAYS-1:0] valid,
                                            input logic [WAYS-1:0] eligible);
    logic [WAYS-1:0] empty;
    logic right;
    logic [1:0] way;
    empty = eligible & ~valid;
    if (empty[0])
      return 2'd0;
    if (empty[1])
      return 2'd1;
    if (empty[2])
      return 2'd2;
    if (empty[3])
      return 2'd3;
    right = bits[0];
    if (right && eligible[3:2] == 2'b00)
      right = 1'b0;
    else if (!right && eligible[1:0] == 2'b00)
      right = 1'b1;
    if (right)
      way = {1'b1, bits[2]};
    else
      way = {1'b0, bits[1]};
    if (!eligible[way])
      way[0] = ~way[0];
    return way;
  endfunction

  function automatic logic [1:0] encode4(input logic [3:0] onehot);
    return {onehot[3] | onehot[2], onehot[3] | onehot[1]};
  endfunction

  // byte mask of an aligned access of 2**size bytes within a row
  function automatic logic [ROW_BYTES-1:0] byte_mask(input logic [2:0] size, input logic [4:0] offset);
    logic [ROW_BYTES-1:0] count_mask;
    count_mask = ROW_BYTES'((33'd1 << (6'd1 << size)) - 33'd1);
    return count_mask << offset;
  endfunction

  function automatic logic [ROW_W-1:0] expand_mask(input logic [ROW_BYTES-1:0] mask);
    logic [ROW_W-1:0] bits;
    for (int i = 0; i < ROW_BYTES; i++)
      bits[i*8 +: 8] = {8{mask[i]}};
    return bits;
  endfunction

endpackage
