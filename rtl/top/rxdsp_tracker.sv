// Frequency tracker and bin offset
module rxdsp_tracker
  import rxdsp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   run,
  input  logic [19:0]            round_nu,
  input  logic                   round_nu_valid,
  input  logic [OFFSET_BITS-1:0] sym_tag,
  input  logic [19:0]            track_threshold,
  input  logic [OFFSET_BITS-1:0] offset_value,
  input  logic                   offset_write,
  input  logic                   limit_clear,
  input  logic                   offset_take,
  output logic [OFFSET_BITS-1:0] offset_next,
  output logic [OFFSET_BITS-1:0] offset_current,
  output logic                   step_lockout,
  output logic                   offset_limit
);

  logic        [OFFSET_BITS-1:0] round_tag;
  logic signed [20:0] nu_wide;
  logic signed [20:0] threshold_wide;
  logic               decide;
  logic               decide_up;
  logic               decide_down;
  logic        [OFFSET_BITS-1:0] decide_tag;
  logic               write_seen;
  logic               clear_seen;
  logic               load_request;
  logic               clear_request;
  logic               write_hold;
  logic               step_allowed;
  logic               at_top;
  logic               at_bottom;
  logic               step_up;
  logic               step_down;
  logic               limit_hit;
  logic signed [OFFSET_BITS-1:0] offset;

  // Keep the tag of the last symbol, which round_nu_valid follows by one cycle
  always_ff @(posedge clk) begin
    if (run) begin
      round_tag <= sym_tag;
    end
  end

  // Compare nu with the threshold at the end of the round
  assign nu_wide = 21'(signed'(round_nu));
  assign threshold_wide = 21'(track_threshold);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide <= 1'b0;
    end else begin
      decide <= run & round_nu_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (run && round_nu_valid) begin
      decide_up <= nu_wide > threshold_wide;
      decide_down <= nu_wide < -threshold_wide;
      decide_tag <= round_tag;
    end
  end

  // Take each clk_cfg pulse once, in its first clk_core cycle
  assign load_request = offset_write & ~write_seen;
  assign clear_request = limit_clear & ~clear_seen;

  always_ff @(posedge clk) begin
    write_seen <= offset_write;
    clear_seen <= limit_clear;
  end

  // Drop decisions from an offset write until the dealer has taken the written value, since they
  // measured rounds split with the old offset and a step would replace the value before it is dealt
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_hold <= 1'b0;
    end else if (load_request) begin
      write_hold <= 1'b1;
    end else if (offset_take) begin
      write_hold <= 1'b0;
    end
  end

  // Step unless a step is still on its way, and stop at the offset limit either way
  assign step_allowed = decide & ~load_request & ~write_hold & (~step_lockout | (decide_tag == offset));
  assign at_top = offset == OFFSET_BITS'(OFFSET_LIMIT);
  assign at_bottom = offset == OFFSET_BITS'(-OFFSET_LIMIT);
  assign step_up = step_allowed & decide_up & ~at_top;
  assign step_down = step_allowed & decide_down & ~at_bottom;
  assign limit_hit = step_allowed & ((decide_up & at_top) | (decide_down & at_bottom));

  // Load the offset register at reset and on its write, which wins over a step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= offset_value;
      step_lockout <= 1'b0;
    end else if (load_request) begin
      offset <= offset_value;
      step_lockout <= 1'b0;
    end else if (step_up) begin
      offset <= offset + OFFSET_BITS'(1);
      step_lockout <= 1'b1;
    end else if (step_down) begin
      offset <= offset - OFFSET_BITS'(1);
      step_lockout <= 1'b1;
    end else if (step_allowed) begin
      step_lockout <= 1'b0;
    end
  end

  // Hold the limit flag until it is cleared; a new limit wins over the clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_limit <= 1'b0;
    end else if (limit_hit) begin
      offset_limit <= 1'b1;
    end else if (clear_request) begin
      offset_limit <= 1'b0;
    end
  end

  assign offset_next = offset;
  assign offset_current = offset;

endmodule
