// APB4 register slave on pclk
//
// A configuration write updates its register here, toggles a request to the core-clock copy and
// completes once the copy acknowledges. A STATUS or counter read toggles a snapshot request to the
// core side and takes the held data when the acknowledge returns, or gives up with pslverr once the
// core is seen in reset. A transfer starts on psel alone, so one whose setup phase fell in reset is
// still served, and penable is not needed. The APB outputs come from flops, except that the core
// reset on pclk, which asserts asynchronously, turns a completing STATUS or counter read into an
// error with zero data.
module l1d_apb_slave
  import l1d_pkg::*;
(
  input  logic        pclk,
  input  logic        reset_n,
  input  logic        core_reset_n,

  // APB4
  input  logic        psel,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // configuration, held for the core-clock copy
  output logic [1:0]  policy,
  output logic [15:0] idle_threshold,
  output logic [15:0] break_even,
  output logic [3:0]  way_disable,
  output logic        config_request,
  input  logic        config_ack,

  // snapshot of STATUS or one counter
  output logic        snapshot_request,
  output logic [3:0]  snapshot_select,
  input  logic        snapshot_ack,
  input  logic [31:0] snapshot_data
);

  // word addresses
  localparam logic [9:0] WORD_CTRL = 10'h000;
  localparam logic [9:0] WORD_WAY_DISABLE = 10'h003;
  localparam logic [9:0] WORD_STATUS = 10'h004;
  localparam logic [9:0] WORD_FIRST_COUNTER = 10'h008;

  typedef enum logic [2:0] {
    IDLE,
    CONFIG_START,
    CONFIG_WAIT,
    SNAPSHOT_START,
    SNAPSHOT_WAIT,
    DONE
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        core_running;
  logic        config_ack_synced;
  logic        snapshot_ack_synced;
  logic        config_idle;
  logic        snapshot_idle;
  logic [9:0]  word;
  logic        config_word;
  logic        snapshot_word;
  logic [3:0]  select;
  logic [31:0] config_value;
  logic [31:0] byte_mask;
  logic [31:0] merged;
  logic        refused;
  logic        finish;
  logic        finish_error;
  logic [31:0] finish_data;
  logic        config_issue;
  logic        snapshot_issue;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        snapshot_done_q;
  logic        snapshot_killed;

  // handshake acknowledges
  l1d_sync u_config_ack_sync (
    .clk(pclk),
    .async_in(config_ack),
    .synced(config_ack_synced)
  );

  l1d_sync u_snapshot_ack_sync (
    .clk(pclk),
    .async_in(snapshot_ack),
    .synced(snapshot_ack_synced)
  );

  assign config_idle = config_ack_synced == config_request;
  assign snapshot_idle = snapshot_ack_synced == snapshot_request;

  // The core reset as seen on pclk asserts at any time, so it is taken through one more flop
  // before the state machine decides on it.
  always_ff @(posedge pclk) begin
    core_running <= core_reset_n;
  end

  // decode
  assign word = paddr[11:2];
  assign config_word = word <= WORD_WAY_DISABLE;
  assign snapshot_word = word == WORD_STATUS || (word >= WORD_FIRST_COUNTER && word < WORD_FIRST_COUNTER + 10'(COUNTERS));
  assign select = word == WORD_STATUS ? 4'(COUNTERS) : 4'(word - WORD_FIRST_COUNTER);

  always_comb begin
    case (word[1:0])
      2'd0: config_value = {30'd0, policy};
      2'd1: config_value = {16'd0, idle_threshold};
      2'd2: config_value = {16'd0, break_even};
      default: config_value = {28'd0, way_disable};
    endcase
  end

  // write data under the byte strobes, and the two values that are refused
  assign byte_mask = {{8{pstrb[3]}}, {8{pstrb[2]}}, {8{pstrb[1]}}, {8{pstrb[0]}}};
  assign merged = (config_value & ~byte_mask) | (pwdata & byte_mask);
  assign refused = (word == WORD_CTRL && merged[1:0] == 2'd3) || (word == WORD_WAY_DISABLE && merged[3:0] == 4'hF);

  // transfer state
  always_comb begin
    state_next = state;
    finish = 1'b0;
    finish_error = 1'b0;
    finish_data = '0;
    config_issue = 1'b0;
    snapshot_issue = 1'b0;

    case (state)
      IDLE: begin
        if (psel) begin
          if (pwrite && config_word && !refused) begin
            state_next = CONFIG_START;
          end else if (!pwrite && config_word) begin
            finish = 1'b1;
            finish_data = config_value;
          end else if (!pwrite && snapshot_word && core_running) begin
            state_next = SNAPSHOT_START;
          end else begin
            finish = 1'b1;
            finish_error = 1'b1;
          end
        end
      end

      // A request goes out only when the previous one has been acknowledged. After a reset of
      // either side the acknowledge may still be on its way, and must not be taken for this one.
      CONFIG_START: begin
        if (config_idle) begin
          config_issue = 1'b1;
          state_next = CONFIG_WAIT;
        end
      end

      CONFIG_WAIT: begin
        finish = config_idle;
      end

      SNAPSHOT_START: begin
        if (!core_running) begin
          finish = 1'b1;
          finish_error = 1'b1;
        end else if (snapshot_idle) begin
          snapshot_issue = 1'b1;
          state_next = SNAPSHOT_WAIT;
        end
      end

      SNAPSHOT_WAIT: begin
        if (!core_running) begin
          finish = 1'b1;
          finish_error = 1'b1;
        end else if (snapshot_idle) begin
          finish = 1'b1;
          finish_data = snapshot_data;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase

    if (finish)
      state_next = DONE;
  end

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      state <= IDLE;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
      snapshot_done_q <= 1'b0;
    end else begin
      state <= state_next;
      pready_q <= finish;
      pslverr_q <= finish_error;
      prdata_q <= finish_data;
      snapshot_done_q <= finish && !finish_error && state == SNAPSHOT_WAIT;
    end
  end

  // configuration registers and request
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      policy <= POLICY_AWAKE;
      idle_threshold <= IDLE_THRESHOLD_RESET;
      break_even <= BREAK_EVEN_RESET;
      way_disable <= '0;
      config_request <= 1'b0;
    end else if (config_issue) begin
      case (word[1:0])
        2'd0: policy <= merged[1:0];
        2'd1: idle_threshold <= merged[15:0];
        2'd2: break_even <= merged[15:0];
        default: way_disable <= merged[3:0];
      endcase
      config_request <= !config_request;
    end
  end

  // snapshot request
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      snapshot_request <= 1'b0;
      snapshot_select <= '0;
    end else if (snapshot_issue) begin
      snapshot_request <= !snapshot_request;
      snapshot_select <= select;
    end
  end

  // pready is not gated by the reset itself. A path from presetn to the pin could not meet a bound of
  // one core period behind the 5 ns APB output budget, so pready falls at the first edge in reset.
  // A STATUS or counter read that completes while the core reset on pclk is asserted fails with zero
  // data. core_running sees that reset one edge too late for the registered outcome, and the held
  // snapshot keeps its value in reset, so the reset itself gates the outputs here. Only rst_n to the
  // synchroniser's clear (1.176 ns) and the pclk path from its output under the APB output budget are
  // timed, because the timer does not follow a clear through its flop.
  assign snapshot_killed = snapshot_done_q && !core_reset_n;
  assign prdata = snapshot_killed ? '0 : prdata_q;
  assign pready = pready_q;
  assign pslverr = pslverr_q || snapshot_killed;

endmodule
