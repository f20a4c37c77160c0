// Round start, restart and sleep control
module rxdsp_round_control
  import rxdsp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  fifo_rst_n,
  input  logic                  enable,
  input  logic                  sleep_req,
  input  logic [2:0]            write_round,
  output logic [ROUND_BITS-1:0] round_cycle,
  output logic                  run,
  output logic                  gate_enable,
  output logic [3:0]            round_index,
  output logic                  restart_start,
  output logic                  deal_next,
  output logic                  fetch_active,
  output logic                  fetch_done,
  output logic [1:0]            fetch_round,
  output logic                  fetch_first,
  output logic                  never_dealt,
  output logic                  accept,
  output logic                  input_reset,
  output logic                  sleep_ack,
  output logic                  engine_rst_n,
  output logic [31:0]           dealt_rounds,
  output logic [31:0]           idle_rounds
);

  localparam logic [ROUND_BITS-1:0] DecideCycle = ROUND_BITS'(ROUND_CYCLES - 10);
  localparam logic [ROUND_BITS-1:0] FetchStartCycle = ROUND_BITS'(ROUND_CYCLES - 9);
  localparam logic [ROUND_BITS-1:0] LastCycle = ROUND_BITS'(ROUND_CYCLES - 1);
  localparam logic [ROUND_BITS-1:0] SleepCycle = ROUND_BITS'(1);
  localparam logic [4:0] ResetHoldCycles = 5'd16;

  logic [2:0] next_round;
  logic       fresh;
  logic       sleep_request;
  logic       sleep_wanted;
  logic       sleep_requested;
  logic       sleep_pending;
  logic       asleep;
  logic [4:0] hold_count;
  logic [4:0] hold_count_next;
  logic       holding;
  logic       run_next;
  logic       round_complete;
  logic       decide;
  logic       accept_condition;
  logic       dealer_idle;
  logic       decide_cycle;
  logic       boundary_cycle;
  logic       count_dealt;
  logic       count_idle;
  logic       dealt_carry;
  logic       idle_carry;

  assign decide_cycle = round_cycle == DecideCycle;
  assign boundary_cycle = round_cycle == LastCycle;

  // Round grid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_cycle <= '0;
    end else begin
      round_cycle <= round_cycle + ROUND_BITS'(1);
    end
  end

  // Reset hold keeps every regional gate open until the engines' registered reset has passed
  assign hold_count_next = !rst_n ? ResetHoldCycles : hold_count - 5'(hold_count != '0);
  assign holding = hold_count != '0;

  always_ff @(posedge clk) begin
    hold_count <= hold_count_next;
    engine_rst_n <= rst_n;
  end

  // Sleep request input register; a request is remembered until the block is asleep, so that one
  // that ends early still completes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sleep_request <= 1'b0;
      sleep_wanted <= 1'b0;
    end else begin
      sleep_request <= sleep_req;
      if (asleep) begin
        sleep_wanted <= 1'b0;
      end else if (sleep_request) begin
        sleep_wanted <= 1'b1;
      end
    end
  end

  assign sleep_requested = sleep_request || sleep_wanted;

  // Accept converter data; after a drop, restart only once the dealer is idle
  assign accept_condition = enable && fifo_rst_n && !asleep && !sleep_pending && !holding;
  assign dealer_idle = !deal_next && !fetch_active;
  assign input_reset = !accept && dealer_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept <= 1'b0;
    end else begin
      accept <= accept_condition && (accept || dealer_idle);
    end
  end

  // Decide the next round ahead of its first fetch
  assign round_complete = write_round != next_round;
  assign decide = accept && round_complete && !sleep_requested;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deal_next <= 1'b0;
      next_round <= '0;
      fresh <= 1'b1;
      fetch_round <= '0;
      fetch_first <= 1'b0;
    end else if (input_reset) begin
      next_round <= '0;
      fresh <= 1'b1;
    end else if (decide_cycle) begin
      deal_next <= decide;
      if (decide) begin
        next_round <= next_round + 3'd1;
        fresh <= 1'b0;
        fetch_round <= next_round[1:0];
        fetch_first <= fresh;
      end
    end
  end

  // Fetch window from the cycle after FetchStartCycle to FetchStartCycle of the dealt round
  assign fetch_done = fetch_active && round_cycle == FetchStartCycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
    end else if (round_cycle == FetchStartCycle) begin
      fetch_active <= deal_next;
    end
  end

  // Round-start flops for the datapath and for the regional gates
  assign run_next = boundary_cycle ? deal_next : run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else begin
      run <= run_next;
    end
  end

  // The regional gates follow run except through the reset hold, in which the top's frozen datapath
  // must not advance; a separate flop keeps the gate enable free of logic after the register
  always_ff @(posedge clk) begin
    gate_enable <= !rst_n || hold_count_next != '0 || run_next;
  end

  // Round index since the last restart, saturating
  assign restart_start = boundary_cycle && deal_next && fetch_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_index <= '0;
      never_dealt <= 1'b1;
    end else if (boundary_cycle && deal_next) begin
      never_dealt <= 1'b0;
      if (fetch_first) begin
        round_index <= '0;
      end else if (round_index != 4'd15) begin
        round_index <= round_index + 4'd1;
      end
    end
  end

  // Sleep from the round boundary after the request; sleep_ack rises two cycles later, once the soft
  // word of the last dealt cycle has left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sleep_pending <= 1'b0;
      asleep <= 1'b0;
    end else begin
      if (decide_cycle && sleep_requested && !asleep) begin
        sleep_pending <= 1'b1;
      end else if (round_cycle == SleepCycle) begin
        sleep_pending <= 1'b0;
      end
      if (round_cycle == SleepCycle && sleep_pending) begin
        asleep <= 1'b1;
      end else if (!sleep_request) begin
        asleep <= 1'b0;
      end
    end
  end

  assign sleep_ack = asleep;

  // Dealt and idle rounds for the registers, counted a cycle after the boundary. The counters step
  // once a round, so the carry into the upper half is decided ahead to keep each adder at 16 bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_dealt <= 1'b0;
      count_idle <= 1'b0;
    end else begin
      count_dealt <= boundary_cycle && deal_next;
      count_idle <= boundary_cycle && !deal_next && enable && !asleep && !sleep_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dealt_rounds <= '0;
      idle_rounds <= '0;
      dealt_carry <= 1'b0;
      idle_carry <= 1'b0;
    end else begin
      dealt_carry <= dealt_rounds[15:0] == 16'hFFFF;
      idle_carry <= idle_rounds[15:0] == 16'hFFFF;
      if (count_dealt) begin
        dealt_rounds[15:0] <= dealt_rounds[15:0] + 16'd1;
        dealt_rounds[31:16] <= dealt_rounds[31:16] + 16'(dealt_carry);
      end
      if (count_idle) begin
        idle_rounds[15:0] <= idle_rounds[15:0] + 16'd1;
        idle_rounds[31:16] <= idle_rounds[31:16] + 16'(idle_carry);
      end
    end
  end

endmodule
