// Tarqeq-RXDSP top level
module rxdsp
  import rxdsp_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_adc,
  input  logic         rst_adc_n,
  input  logic [127:0] adc_data,
  output logic [15:0]  fec_data,
  output logic         fec_valid,
  input  logic         s_axi_aresetn,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic         cfg_phase,
  input  logic         sleep_req,
  output logic         sleep_ack,
  input  logic         clk_scan,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // Clocks and resets
  logic clk;
  logic clk_adc_root;
  logic clk_cfg;
  logic core_rst_n;
  logic fifo_read_rst_n;
  logic fifo_write_rst_n;
  logic cfg_rst_n;

  // Configuration
  logic        enable;
  logic [15:0] cma_radius;
  logic [2:0]  mu_shift;
  logic [4:0]  kp_shift;
  logic [4:0]  ki_shift;
  logic [4:0]  kd_shift;
  logic [2:0]  sb_shift;
  logic [OFFSET_BITS-1:0] offset_value;
  logic        offset_write;
  logic [19:0] freq_init;
  logic [19:0] track_threshold;
  logic        limit_clear;
  logic        coef_req;
  logic        coef_write;
  logic [BIN_BITS+1:0] coef_addr;
  logic [22:0] coef_wdata;
  logic        coef_ack;
  logic [22:0] coef_rdata;

  // Round control
  logic [ROUND_BITS-1:0] round_cycle;
  logic        run;
  logic        gate_enable;
  logic [3:0]  round_index;
  logic        restart_start;
  logic        deal_next;
  logic        fetch_active;
  logic        fetch_done;
  logic [1:0]  fetch_round;
  logic        fetch_first;
  logic        never_dealt;
  logic        accept;
  logic        input_reset;
  logic        engine_rst_n;
  logic [31:0] dealt_rounds;
  logic [31:0] idle_rounds;

  // Input side
  logic [63:0]       word_data;
  logic              word_valid;
  logic              word_take;
  logic [2:0]        write_round;
  logic [3:0]        input_write_enable;
  logic [5:0]        input_write_address;
  logic [63:0]       input_write_data;
  logic [3:0]        input_read_enable;
  logic [5:0]        even_address;
  logic [5:0]        odd_address;
  logic [255:0]      input_read_data;
  logic [127:0]      deal_source;
  logic              ctl_start_source;
  logic [OFFSET_BITS-1:0] ctl_offset_source;
  logic              offset_take;

  // Engines
  logic [7:0]        gclk_engine;
  logic [3:0]        site_rst_n;
  logic [127:0]      deal_data;
  logic [3:0]        ctl_start;
  logic [4*OFFSET_BITS-1:0] ctl_offset;
  logic [319:0]      coef_data;
  logic [127:0]      engine_out_data;
  logic [8*OFFSET_BITS-1:0] engine_out_offset;
  logic [127:0]      engine_grad_data;
  logic [127:0]      out_data;
  logic [127:0]      grad_data;
  logic [79:0]       coef_bcast;

  // Output side
  logic [1:0]        output_write_enable;
  logic [5:0]        output_write_address;
  logic [63:0]       output_write_data;
  logic [1:0]        output_read_enable;
  logic [5:0]        output_read_address;
  logic [127:0]      output_read_data;
  logic              sym_valid;
  logic [15:0]       sym_u;
  logic [15:0]       sym_v;
  logic [2:0]        sym_engine;
  logic [OFFSET_BITS-1:0] sym_tag;
  logic              sym_first;
  logic              sym_last;
  logic              sym_restart;
  logic [15:0]       fec_word;
  logic              fec_word_valid;
  logic [19:0]       round_nu;
  logic              round_nu_valid;
  logic [OFFSET_BITS-1:0] offset_next;
  logic [OFFSET_BITS-1:0] offset_current;
  logic              step_lockout;
  logic              offset_limit;

  rxdsp_clocking u_clocking (
    .clk_core        (clk_core),
    .clk_adc_in      (clk_adc),
    .clk_scan        (clk_scan),
    .scan_mode       (scan_mode),
    .rst_core_n      (rst_core_n),
    .rst_adc_n       (rst_adc_n),
    .s_axi_aresetn   (s_axi_aresetn),
    .clk             (clk),
    .clk_adc         (clk_adc_root),
    .clk_cfg         (clk_cfg),
    .cfg_phase       (cfg_phase),
    .core_rst_n      (core_rst_n),
    .fifo_read_rst_n (fifo_read_rst_n),
    .fifo_write_rst_n(fifo_write_rst_n),
    .cfg_rst_n       (cfg_rst_n)
  );

  rxdsp_config u_config (
    .clk_cfg           (clk_cfg),
    .rst_n             (cfg_rst_n),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .enable            (enable),
    .cma_radius        (cma_radius),
    .mu_shift          (mu_shift),
    .kp_shift          (kp_shift),
    .ki_shift          (ki_shift),
    .kd_shift          (kd_shift),
    .sb_shift          (sb_shift),
    .offset_value      (offset_value),
    .offset_write      (offset_write),
    .freq_init         (freq_init),
    .track_threshold   (track_threshold),
    .limit_clear       (limit_clear),
    .asleep            (sleep_ack),
    .offset_limit      (offset_limit),
    .step_lockout      (step_lockout),
    .offset_current    (offset_current),
    .dealt_rounds      (dealt_rounds),
    .idle_rounds       (idle_rounds),
    .coef_req          (coef_req),
    .coef_write        (coef_write),
    .coef_addr         (coef_addr),
    .coef_wdata        (coef_wdata),
    .coef_ack          (coef_ack),
    .coef_rdata        (coef_rdata)
  );

  // Converter FIFO and input writer
  rxdsp_converter_fifo u_converter_fifo (
    .clk_adc    (clk_adc_root),
    .write_rst_n(fifo_write_rst_n),
    .adc_data   (adc_data),
    .clk        (clk),
    .read_rst_n (fifo_read_rst_n),
    .accept     (accept),
    .word_data  (word_data),
    .word_valid (word_valid),
    .word_take  (word_take)
  );

  rxdsp_input_writer u_input_writer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .accept       (accept),
    .input_reset  (input_reset),
    .fetch_done   (fetch_done),
    .word_data    (word_data),
    .word_valid   (word_valid),
    .word_take    (word_take),
    .write_round  (write_round),
    .write_enable (input_write_enable),
    .write_address(input_write_address),
    .write_data   (input_write_data)
  );

  // Input memories: two pairs, even chunks in the first macro of a pair, odd chunks in the second
  for (genvar memory = 0; memory < 4; memory++) begin : input_memory
    logic [5:0] read_address;

    assign read_address = memory % 2 == 0 ? even_address : odd_address;

    rxdsp_sram_64x64 u_sram (
      .clk          (clk),
      .read_enable  (input_read_enable[memory]),
      .read_address (read_address),
      .read_data    (input_read_data[64 * memory +: 64]),
      .write_enable (input_write_enable[memory]),
      .write_address(input_write_address),
      .write_data   (input_write_data)
    );
  end

  rxdsp_round_control u_round_control (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .fifo_rst_n  (fifo_read_rst_n),
    .enable      (enable),
    .sleep_req   (sleep_req),
    .write_round (write_round),
    .round_cycle (round_cycle),
    .run         (run),
    .gate_enable (gate_enable),
    .round_index (round_index),
    .restart_start(restart_start),
    .deal_next   (deal_next),
    .fetch_active(fetch_active),
    .fetch_done  (fetch_done),
    .fetch_round (fetch_round),
    .fetch_first (fetch_first),
    .never_dealt (never_dealt),
    .accept      (accept),
    .input_reset (input_reset),
    .sleep_ack   (sleep_ack),
    .engine_rst_n(engine_rst_n),
    .dealt_rounds(dealt_rounds),
    .idle_rounds (idle_rounds)
  );

  rxdsp_dealer u_dealer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .run              (run),
    .round_cycle      (round_cycle),
    .deal_next        (deal_next),
    .fetch_active     (fetch_active),
    .fetch_round      (fetch_round),
    .fetch_first      (fetch_first),
    .never_dealt      (never_dealt),
    .offset_next      (offset_next),
    .read_enable      (input_read_enable),
    .even_address     (even_address),
    .odd_address      (odd_address),
    .read_data        (input_read_data),
    .deal_source      (deal_source),
    .ctl_start_source (ctl_start_source),
    .ctl_offset_source(ctl_offset_source),
    .offset_take      (offset_take)
  );

  // Engine columns: engine c in the south row, engine c + 4 in the north row
  for (genvar column = 0; column < 4; column++) begin : engine_column
    rxdsp_engine_column u_column (
      .clk              (clk),
      .scan_en          (scan_en),
      .gate_enable      (gate_enable),
      .run              (run),
      .engine_rst_n     (engine_rst_n),
      .deal_source_south(deal_source[16 * column +: 16]),
      .deal_source_north(deal_source[16 * (column + 4) +: 16]),
      .ctl_start_source (ctl_start_source),
      .ctl_offset_source(ctl_offset_source),
      .coef_bcast       (coef_bcast),
      .gclk_south       (gclk_engine[column]),
      .gclk_north       (gclk_engine[column + 4]),
      .site_rst_n       (site_rst_n[column]),
      .deal_data_south  (deal_data[16 * column +: 16]),
      .deal_data_north  (deal_data[16 * (column + 4) +: 16]),
      .ctl_start        (ctl_start[column]),
      .ctl_offset       (ctl_offset[OFFSET_BITS * column +: OFFSET_BITS]),
      .coef_data        (coef_data[80 * column +: 80]),
      .engine_out_south (engine_out_data[16 * column +: 16]),
      .engine_out_north (engine_out_data[16 * (column + 4) +: 16]),
      .engine_grad_south(engine_grad_data[16 * column +: 16]),
      .engine_grad_north(engine_grad_data[16 * (column + 4) +: 16]),
      .out_data_south   (out_data[16 * column +: 16]),
      .out_data_north   (out_data[16 * (column + 4) +: 16]),
      .grad_data_south  (grad_data[16 * column +: 16]),
      .grad_data_north  (grad_data[16 * (column + 4) +: 16])
    );
  end

  for (genvar engine = 0; engine < ENGINES; engine++) begin : engine_instance
    rxdsp_engine u_engine (
      .clk       (gclk_engine[engine]),
      .rst_n     (site_rst_n[engine % 4]),
      .deal_data (deal_data[16 * engine +: 16]),
      .ctl_start (ctl_start[engine % 4]),
      .ctl_offset(ctl_offset[OFFSET_BITS * (engine % 4) +: OFFSET_BITS]),
      .ctl_slot  (2'(engine % 4)),
      .ctl_radius(cma_radius),
      .coef_data (coef_data[80 * (engine % 4) +: 80]),
      .out_data  (engine_out_data[16 * engine +: 16]),
      .out_offset(engine_out_offset[OFFSET_BITS * engine +: OFFSET_BITS]),
      .out_valid (),
      .grad_data (engine_grad_data[16 * engine +: 16]),
      .grad_valid(),
      .scan_en   (scan_en),
      .scan_in   (scan_in[4 * engine +: 4]),
      .scan_out  (scan_out[4 * engine +: 4])
    );
  end

  // Chains 32 to 35 of the top's own registers are inserted in the netlist
  assign scan_out[35:32] = '0;

  rxdsp_coef_store u_coef_store (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .run        (run),
    .round_cycle(round_cycle),
    .round_index(round_index),
    .mu_shift   (mu_shift),
    .grad_data  (grad_data),
    .coef_bcast (coef_bcast),
    .coef_req   (coef_req),
    .coef_write (coef_write),
    .coef_addr  (coef_addr),
    .coef_wdata (coef_wdata),
    .coef_ack   (coef_ack),
    .coef_rdata (coef_rdata)
  );

  // Output collector and reorder memories
  rxdsp_collector u_collector (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .run          (run),
    .round_cycle  (round_cycle),
    .round_index  (round_index),
    .restart_start(restart_start),
    .out_data     (out_data),
    .engine_offset(engine_out_offset[OFFSET_BITS-1:0]),
    .write_enable (output_write_enable),
    .write_address(output_write_address),
    .write_data   (output_write_data),
    .read_enable  (output_read_enable),
    .read_address (output_read_address),
    .read_data    (output_read_data),
    .sym_valid    (sym_valid),
    .sym_u        (sym_u),
    .sym_v        (sym_v),
    .sym_engine   (sym_engine),
    .sym_tag      (sym_tag),
    .sym_first    (sym_first),
    .sym_last     (sym_last),
    .sym_restart  (sym_restart)
  );

  for (genvar memory = 0; memory < 2; memory++) begin : output_memory
    rxdsp_sram_64x64 u_sram (
      .clk          (clk),
      .read_enable  (output_read_enable[memory]),
      .read_address (output_read_address),
      .read_data    (output_read_data[64 * memory +: 64]),
      .write_enable (output_write_enable[memory]),
      .write_address(output_write_address),
      .write_data   (output_write_data)
    );
  end

  rxdsp_carrier u_carrier (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .run           (run),
    .sym_valid     (sym_valid),
    .sym_u         (sym_u),
    .sym_v         (sym_v),
    .sym_engine    (sym_engine),
    .sym_tag       (sym_tag),
    .sym_first     (sym_first),
    .sym_last      (sym_last),
    .sym_restart   (sym_restart),
    .kp_shift      (kp_shift),
    .ki_shift      (ki_shift),
    .kd_shift      (kd_shift),
    .sb_shift      (sb_shift),
    .freq_init     (freq_init),
    .fec_word      (fec_word),
    .fec_word_valid(fec_word_valid),
    .round_nu      (round_nu),
    .round_nu_valid(round_nu_valid)
  );

  rxdsp_tracker u_tracker (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .run               (run),
    .round_nu          (round_nu),
    .round_nu_valid    (round_nu_valid),
    .sym_tag           (sym_tag),
    .track_threshold   (track_threshold),
    .offset_value      (offset_value),
    .offset_write      (offset_write),
    .limit_clear       (limit_clear),
    .offset_take       (offset_take),
    .offset_next       (offset_next),
    .offset_current    (offset_current),
    .step_lockout      (step_lockout),
    .offset_limit      (offset_limit)
  );

  // Frequency loop check
  // A tracker step must be on every engine's ctl_offset with the next block start, 13 dealt cycles
  // after the readout's last read, so that the splitter registers hold it 15 cycles after that read.
  // A step changes offset_next and sets step_lockout. An offset written over AXI clears the lockout
  // and wins, so it also ends the check of a step that is still on its way. The check waits for the
  // core reset to end, since registers start in any state.
  logic                   loop_last_read;
  logic [3:0]             loop_cycles;
  logic [OFFSET_BITS-1:0] loop_offset;
  logic [OFFSET_BITS-1:0] loop_step_offset;
  logic                   loop_step_pending;

  assign loop_last_read = |output_read_enable && output_read_address[ROUND_BITS-1:0] == ROUND_BITS'(ROUND_CYCLES - 1);

  // Count dealt cycles since the last read
  always_ff @(posedge clk) begin
    if (run) begin
      loop_cycles <= loop_last_read ? 4'd1 : loop_cycles + 4'(loop_cycles != 4'd15);
    end
  end

  // Hold each step until the next block start
  always_ff @(posedge clk) begin
    loop_offset <= offset_next;
    if (!core_rst_n || !step_lockout || |ctl_start) begin
      loop_step_pending <= 1'b0;
    end else if (offset_next != loop_offset) begin
      loop_step_pending <= 1'b1;
      loop_step_offset <= offset_next;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n && loop_step_pending && |ctl_start) begin
      assert (&ctl_start && run && loop_cycles == 4'd13 && ctl_offset == {4{loop_step_offset}});
    end
  end

  rxdsp_soft_output u_soft_output (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .run           (run),
    .round_index   (round_index),
    .fec_word      (fec_word),
    .fec_word_valid(fec_word_valid),
    .fec_data      (fec_data),
    .fec_valid     (fec_valid)
  );

endmodule
