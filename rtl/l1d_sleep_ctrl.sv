// Sleep control of the miss-path clock gates
//
// The gates are open during reset, while the miss path is busy, in a wake cycle and while the awake
// flop is set. The policy decides only the awake flop: always set, set for IDLE_THRESHOLD cycles of
// each idle run (a stretch with no reset, busy or wake), or set for the whole run unless the last two
// runs both lasted BREAK_EVEN cycles or more. We keep wake, which arrives late from S3, one OR gate
// away from gate_enable.
module l1d_sleep_ctrl
  import l1d_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  policy,
  input  logic [15:0] idle_threshold,
  input  logic [15:0] break_even,
  input  logic        busy,
  input  logic        wake,
  output logic        gate_enable,
  output logic        awake,
  output logic        sleep_event,
  output logic        sleep_cycle,
  output logic        short_sleep
);

  logic        awake_q;
  logic        hold_open;
  logic        active;
  logic [15:0] idle_cycles;
  logic [16:0] idle_cycles_after;
  logic [15:0] closed_cycles;
  logic [1:0]  history;
  logic [1:0]  history_after_run;
  logic        gate_open_q;
  logic        awake_if_active;
  logic        awake_if_idle;

  // gate enable
  assign hold_open = !rst_n || busy || awake_q;
  assign gate_enable = hold_open || wake;
  assign awake = gate_enable;
  assign active = busy || wake;

  // idle run length, saturating
  assign idle_cycles_after = {1'b0, idle_cycles} + 17'd1;

  // History as it stands once the current idle run ends. It is kept under every policy, so a switch
  // to the double-checked policy starts from the last two runs.
  assign history_after_run = idle_cycles != '0 ? {history[0], idle_cycles >= break_even} : history;

  // awake flop for the next cycle, worked out for both cases so that wake only picks one
  always_comb begin
    case (policy)
      POLICY_TIME: begin
        awake_if_active = idle_threshold != '0;
        awake_if_idle = idle_cycles_after < {1'b0, idle_threshold};
      end
      POLICY_DOUBLE: begin
        awake_if_active = history_after_run != 2'b11;
        awake_if_idle = awake_q;
      end
      default: begin
        awake_if_active = 1'b1;
        awake_if_idle = 1'b1;
      end
    endcase
  end

  // reset counts as activity with an empty history
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awake_q <= policy != POLICY_TIME || idle_threshold != '0;
      idle_cycles <= '0;
      history <= '0;
    end else if (active) begin
      awake_q <= awake_if_active;
      idle_cycles <= '0;
      history <= history_after_run;
    end else begin
      awake_q <= awake_if_idle;
      idle_cycles <= idle_cycles_after[16] ? idle_cycles : idle_cycles_after[15:0];
    end
  end

  // sleep events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_open_q <= 1'b1;
      closed_cycles <= '0;
    end else begin
      gate_open_q <= gate_enable;
      if (gate_enable)
        closed_cycles <= '0;
      else if (closed_cycles != '1)
        closed_cycles <= closed_cycles + 16'd1;
    end
  end

  assign sleep_event = gate_open_q && !gate_enable;
  assign sleep_cycle = !gate_enable;
  assign short_sleep = !gate_open_q && (busy || wake) && closed_cycles < break_even;

endmodule
