// Tarqeq-RXDSP top-level testbench
`timescale 1ps/1fs

module rxdsp_tb;

  // Register map
  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_CONTROL         = 12'h004;
  localparam logic [11:0] REG_STATUS          = 12'h008;
  localparam logic [11:0] REG_CMA_RADIUS      = 12'h00C;
  localparam logic [11:0] REG_MU_SHIFT        = 12'h010;
  localparam logic [11:0] REG_KP_SHIFT        = 12'h014;
  localparam logic [11:0] REG_KI_SHIFT        = 12'h018;
  localparam logic [11:0] REG_KD_SHIFT        = 12'h01C;
  localparam logic [11:0] REG_SB_SHIFT        = 12'h020;
  localparam logic [11:0] REG_OFFSET          = 12'h024;
  localparam logic [11:0] REG_FREQ_INIT       = 12'h028;
  localparam logic [11:0] REG_TRACK_THRESHOLD = 12'h02C;
  localparam logic [11:0] REG_DEALT_ROUNDS    = 12'h030;
  localparam logic [11:0] REG_IDLE_ROUNDS     = 12'h034;
  localparam logic [11:0] REG_COEF            = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h5258_4453;
  localparam logic [31:0] STATUS_FIELDS = 32'h0000_0F07;
  localparam logic [31:0] COEF_FIELDS = 32'h87FF_07FF;
  localparam logic [31:0] COEF_HOLD = 32'h8000_0000;
  localparam int STATUS_ASLEEP = 0;
  localparam int STATUS_LIMIT = 1;
  localparam int STATUS_LOCKOUT = 2;

  // Sizes from the design package
  localparam int FFT_LENGTH = rxdsp_pkg::FFT_LENGTH;
  localparam int ROUND_CYCLES = rxdsp_pkg::ROUND_CYCLES;
  localparam int ENGINES = rxdsp_pkg::ENGINES;
  localparam int BAND_BINS = rxdsp_pkg::BAND_BINS;

  // Register fields and latencies that follow the block length (specification, Latency in dealt rounds)
  localparam int OFFSET_BITS = $clog2(FFT_LENGTH) - 3;
  localparam logic [31:0] OFFSET_MASK = 32'((1 << OFFSET_BITS) - 1);
  localparam int THRESHOLD_RESET = 9 * ((1 << 23) / FFT_LENGTH) / 16;
  localparam int READOUT_LAG = (FFT_LENGTH >= 128) ? 5 : 6;

  // Length of the quiet sleep over which idle power is measured
  localparam int IDLE_WINDOW_CYCLES = 1024;
  localparam int OFFSET_LIMIT = FFT_LENGTH / 16 - 1;
  localparam int COEF_COUNT = 4 * BAND_BINS;
  localparam logic [11:0] REG_COEF_END = REG_COEF + 12'(16 * BAND_BINS);

  // Rates of the specification
  // A block gives KEPT_SAMPLES / 2 symbol times and a soft word covers an Alamouti pair of two.
  localparam int WORDS_PER_ROUND = ENGINES * rxdsp_pkg::KEPT_SAMPLES / 4;
  localparam int SAMPLES_PER_WORD = 16;
  localparam int SAMPLES_PER_ROUND = ENGINES * FFT_LENGTH / 2;
  localparam int ADC_WORDS_PER_ROUND = SAMPLES_PER_ROUND / SAMPLES_PER_WORD;
  localparam real ADC_PERIOD_RATIO = 2.133333;
  localparam int RESET_MIN_CYCLES = 16;
  localparam int SYNC_EDGES = 2;

  // Bounds derived from the specification
  // A coefficient access waits at most one round for its bin's slot, plus the crossing to the store and back.
  localparam int CROSSING_CYCLES = 32;
  localparam int COEF_ACCESS_LIMIT = ROUND_CYCLES + CROSSING_CYCLES;
  localparam int SLEEP_ENTRY_LIMIT = ROUND_CYCLES + 16;
  localparam int SLEEP_EXIT_LIMIT = 16;
  localparam int OFFSET_WRITE_LIMIT = 2 * ROUND_CYCLES + CROSSING_CYCLES;
  localparam int RESET_GRACE = 3;
  // Symbols after a restart start with dealt round 1, read out at the end of dealt round 5.
  localparam int RESTART_QUIET_CYCLES = 4 * ROUND_CYCLES;
  // A round in progress at a restart may still finish.
  localparam int RESTART_TAIL_CYCLES = ROUND_CYCLES + 8;
  localparam int RESTART_EARLY_WORDS = 1;
  localparam int RESTART_LATE_WORDS = 16;
  localparam int AXI_HANG_LIMIT = 4000;
  localparam int DRIFT_ROUNDS = 55;
  localparam int OVERRUN_PERCENT = 25;
  localparam int OVERRUN_ROUNDS = 30;
  localparam int FIFO_WORDS = 8;
  localparam int STATUS_READ_MARGIN = 8;
  localparam int SWEEP_WRITES = 14;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int RESET_OFFSETS [2] = '{OFFSET_LIMIT, -2};

  // A written offset stays until the first decision after the dealer takes it in cycle ROUND_CYCLES - 2, and
  // that decision is in cycle ROUND_CYCLES - 9 of the next dealt round. The write reaches the tracker at least
  // a cycle after it is accepted and a read samples at least a cycle before its data leaves, so a read whose
  // data leaves within this many cycles of the write's acceptance must still show the written offset.
  localparam int OFFSET_HOLD_CYCLES = ROUND_CYCLES - 6;
  localparam int OFFSET_SWEEP_WRITES = 32;
  localparam int OFFSET_SWEEP_PERIOD = 3 * ROUND_CYCLES + 2;

  // Writes queued ahead of and behind one coefficient read. The read may wait about a round for its slot, and
  // 8 cycles more cover the write accepted ahead of it, which takes about that long with every slot free.
  localparam int QUEUE_WRITES = 20;
  localparam int QUEUE_READ_LIMIT = ROUND_CYCLES + 8;

  // Coefficient reads on each side of one write. Accesses are done in the order they are taken, and with enable
  // low each takes a free slot, so the write waits only for the reads still open ahead of it and is held to the
  // bound of a single coefficient access.
  localparam int ORDER_READS = 20;
  localparam int ORDER_WRITE_LIMIT = COEF_ACCESS_LIMIT;
  localparam int ORDER_HOLD_CYCLES = 6;

  // Capacity of the case files
  localparam int ADC_WORDS_MAX = 32768;
  localparam int FEC_WORDS_MAX = 32768;
  localparam int BITS_MAX = 32768;
  localparam int REG_LINES_MAX = 256;
  localparam int RECEIVED_MAX = 65536;

  // Clocks, resets and ports
  logic         clk_core = 1'b0;
  logic         clk_adc = 1'b0;
  logic         clk_scan = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_adc_n = 1'b0;
  logic         s_axi_aresetn = 1'b0;
  logic [127:0] adc_data = '0;
  logic [15:0]  fec_data;
  logic         fec_valid;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic         cfg_phase;
  logic         sleep_req = 1'b0;
  logic         sleep_ack;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  rxdsp dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_adc       (clk_adc),
    .rst_adc_n     (rst_adc_n),
    .adc_data      (adc_data),
    .fec_data      (fec_data),
    .fec_valid     (fec_valid),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .cfg_phase     (cfg_phase),
    .sleep_req     (sleep_req),
    .sleep_ack     (sleep_ack),
    .clk_scan      (clk_scan),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run state
  string test_name = "workload";
  string case_name = "";
  real   period_ns = 1.0;
  real   core_period_ps = 1000.0;
  real   adc_period_ps = 2133.333;
  int    cycle = 0;
  bit    failed = 0;

  function automatic void fail(string message);
    if (!failed) $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
    failed = 1;
    $finish;
  endfunction

  function automatic void note(string message);
    $display("rxdsp_tb %s cycle %0d: %s", test_name, cycle, message);
  endfunction

  function automatic int maximum(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int minimum(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic real real_magnitude(real value);
    return (value < 0.0) ? -value : value;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  always @(posedge clk_core) cycle <= cycle + 1;

  // Case files
  logic [127:0] adc_words [ADC_WORDS_MAX];
  logic [15:0]  fec_expected [FEC_WORDS_MAX];
  logic [3:0]   bits_sent [BITS_MAX];
  bit           bits_known [BITS_MAX];
  logic [31:0]  reg_lines [REG_LINES_MAX];
  logic [31:0]  coef_values [COEF_COUNT];
  int adc_count = 0;
  int fec_count = 0;
  int bits_count = 0;
  int reg_count = 0;

  function automatic bit starts_with_hex(string text);
    for (int i = 0; i < text.len(); i++) begin
      byte character = text[i];
      if (character == " " || character == "\t") continue;
      return (character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
             (character >= "A" && character <= "F") || character == "x" || character == "X";
    end
    return 0;
  endfunction

  function automatic int count_lines(string path, int capacity);
    int file;
    int lines = 0;
    string text;
    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("case file %s is missing", path));
    while ($fgets(text, file) > 0) begin
      if (starts_with_hex(text)) lines++;
    end
    $fclose(file);
    if (lines == 0) fail($sformatf("case file %s is empty", path));
    if (lines > capacity) fail($sformatf("case file %s has %0d lines, more than %0d", path, lines, capacity));
    return lines;
  endfunction

  // Words that are not an Alamouti pair carry x in bits.hex
  function automatic void mark_unknown_bits(string path);
    int file;
    int line = 0;
    string text;
    file = $fopen(path, "r");
    while ($fgets(text, file) > 0) begin
      if (!starts_with_hex(text)) continue;
      bits_known[line] = 1;
      for (int i = 0; i < text.len(); i++) if (text[i] == "x" || text[i] == "X") bits_known[line] = 0;
      line++;
    end
    $fclose(file);
  endfunction

  // Tracker events that the model lists in info.txt, by the readout round that decides them
  int info_steps [$];
  int info_step_offsets [$];
  int info_limit_round = -1;
  int info_round_ends [$];

  // A restart within the case: the converter word before which the bench stops the converter, and the
  // expected words before the restart (-1 where the case has no restart)
  int info_restart_word = -1;
  int info_restart_words = -1;

  function automatic int find_text(string text, string pattern);
    for (int i = 0; i + pattern.len() <= text.len(); i++)
      if (text.substr(i, i + pattern.len() - 1) == pattern) return i;
    return -1;
  endfunction

  function automatic void read_tracker_events(string path);
    string steps_label = "Tracker steps (readout round, new offset): [";
    string limit_label = "offset_limit set at the end of the readout of round: ";
    string rounds_label = "Soft words by readout round, from round 1: [";
    string restart_label = "Restart: the bench stops the converter before word ";
    string restart_words_label = "Expected soft-bit words before the restart: ";
    int file;
    int position;
    int round;
    int offset;
    int count;
    int total;
    bit steps_found = 0;
    bit limit_found = 0;
    bit rounds_found = 0;
    string text;
    string rest;
    info_steps.delete();
    info_step_offsets.delete();
    info_limit_round = -1;
    info_round_ends.delete();
    info_restart_word = -1;
    info_restart_words = -1;
    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("case file %s is missing", path));
    while ($fgets(text, file) > 0) begin
      position = find_text(text, steps_label);
      if (position >= 0) begin
        steps_found = 1;
        rest = text.substr(position + steps_label.len(), text.len() - 1);
        while (rest.len() > 0 && rest[0] != "]") begin
          if (rest[0] == "(") begin
            if ($sscanf(rest, "(%d, %d)", round, offset) != 2) fail($sformatf("%s: unreadable tracker step", path));
            info_steps.push_back(round);
            info_step_offsets.push_back(offset);
          end
          rest = rest.substr(1, rest.len() - 1);
        end
      end
      position = find_text(text, limit_label);
      if (position >= 0) begin
        limit_found = 1;
        rest = text.substr(position + limit_label.len(), text.len() - 1);
        if ($sscanf(rest, "%d", round) == 1) info_limit_round = round;
      end

      // A restart within the case
      position = find_text(text, restart_label);
      if (position >= 0 && $sscanf(text.substr(position + restart_label.len(), text.len() - 1), "%d", info_restart_word) != 1)
        fail($sformatf("%s: unreadable restart word", path));
      position = find_text(text, restart_words_label);
      if (position >= 0 && $sscanf(text.substr(position + restart_words_label.len(), text.len() - 1), "%d",
                                   info_restart_words) != 1)
        fail($sformatf("%s: unreadable count of words before the restart", path));

      // Words of each readout round, kept as the running total at its end
      position = find_text(text, rounds_label);
      if (position >= 0) begin
        rounds_found = 1;
        total = 0;
        rest = text.substr(position + rounds_label.len(), text.len() - 1);
        while (rest.len() > 0 && rest[0] != "]") begin
          if ($sscanf(rest, "%d", count) != 1) fail($sformatf("%s: unreadable soft word count", path));
          total += count;
          info_round_ends.push_back(total);
          while (rest.len() > 0 && rest[0] != "," && rest[0] != "]") rest = rest.substr(1, rest.len() - 1);
          if (rest.len() > 0 && rest[0] == ",") rest = rest.substr(1, rest.len() - 1);
        end
      end
    end
    $fclose(file);
    if (!steps_found || !limit_found || !rounds_found)
      fail($sformatf("%s does not list the tracker steps, offset_limit and the soft words of each round", path));
    if ((info_restart_word < 0) != (info_restart_words < 0))
      fail($sformatf("%s gives the restart without both its converter word and the words before it", path));
  endfunction

  // The case must be written for the package's FFT_LENGTH
  function automatic void check_case_size(string path);
    string label = "dealt rounds of ";
    int file;
    int position;
    int words = -1;
    string text;
    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("case file %s is missing", path));
    while ($fgets(text, file) > 0) begin
      position = find_text(text, label);
      if (position >= 0 && $sscanf(text.substr(position + label.len(), text.len() - 1), "%d", words) != 1) words = -1;
    end
    $fclose(file);
    if (words != ADC_WORDS_PER_ROUND)
      fail($sformatf("%s gives %0d converter words a round, FFT_LENGTH %0d takes %0d", path, words, FFT_LENGTH,
                     ADC_WORDS_PER_ROUND));
  endfunction

  task automatic load_case(string name);
    string folder;
    int coef_lines;
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    check_case_size({folder, "info.txt"});
    adc_count = count_lines({folder, "adc.hex"}, ADC_WORDS_MAX);
    fec_count = count_lines({folder, "fec.hex"}, FEC_WORDS_MAX);
    bits_count = count_lines({folder, "bits.hex"}, BITS_MAX);
    reg_count = count_lines({folder, "regs.hex"}, REG_LINES_MAX);
    coef_lines = count_lines({folder, "coef.hex"}, COEF_COUNT);
    if (coef_lines != COEF_COUNT) fail($sformatf("coef.hex has %0d words, not %0d", coef_lines, COEF_COUNT));
    if (reg_count % 2 != 0) fail("regs.hex does not hold address and value pairs");
    $readmemh({folder, "adc.hex"}, adc_words);
    $readmemh({folder, "fec.hex"}, fec_expected);
    $readmemh({folder, "bits.hex"}, bits_sent);
    $readmemh({folder, "regs.hex"}, reg_lines);
    $readmemh({folder, "coef.hex"}, coef_values);
    mark_unknown_bits({folder, "bits.hex"});
    read_tracker_events({folder, "info.txt"});
    note($sformatf("case %s: %0d converter words, %0d soft words, %0d pairs, %0d register writes",
                   name, adc_count, fec_count, bits_count, reg_count / 2));
  endtask

  // Hard decisions
  function automatic logic [3:0] hard_bits(logic [15:0] word);
    return {word[15], word[11], word[7], word[3]};
  endfunction

  // Multiply one symbol by j to the power turns, on its sign bits {im, re}
  function automatic logic [1:0] rotate_symbol(logic [1:0] signs, int turns);
    case (turns & 3)
      0: return signs;
      1: return {signs[0], ~signs[1]};
      2: return ~signs;
      default: return {~signs[0], signs[1]};
    endcase
  endfunction

  // The residual rotation turns b1 and the conjugate of b2 alike, so b2 turns the other way.
  function automatic logic [3:0] expected_bits(int bits_index, int turns);
    logic [3:0] sent;
    sent = bits_sent[bits_index];
    return {rotate_symbol(sent[3:2], -turns), rotate_symbol(sent[1:0], turns)};
  endfunction

  // Expected stream against the transmitted bits, with windows in rounds of soft words
  localparam int MODEL_WINDOW = 2 * WORDS_PER_ROUND;
  localparam int LOCK_LENGTH_MIN = 3 * WORDS_PER_ROUND;
  localparam int SLIP_RANGE = 2 * WORDS_PER_ROUND;
  localparam int LOCK_SEARCH_ROUNDS = 32;
  int model_offset = 0;
  int model_turns = 0;
  int model_converged = 0;
  int lock_length = LOCK_LENGTH_MIN;

  function automatic bit model_matches(int index, int offset, int turns);
    int bits_index;
    bits_index = index + offset;
    if (bits_index < 0 || bits_index >= bits_count || !bits_known[bits_index]) return 0;
    return hard_bits(fec_expected[index]) == expected_bits(bits_index, turns);
  endfunction

  function automatic bit model_unknown(int index, int offset);
    int bits_index;
    bits_index = index + offset;
    return bits_index >= 0 && bits_index < bits_count && !bits_known[bits_index];
  endfunction

  function automatic void analyse_expected();
    int last;
    int index;
    int longest = 0;
    bit found = 0;
    int count;

    // A case with a restart is analysed on the words before it, the only ones decoded against the bits
    count = (info_restart_words >= 0) ? info_restart_words : fec_count;
    last = count - 1;
    if (count < 4 * MODEL_WINDOW) fail($sformatf("fec.hex has only %0d words before any restart", count));

    // Find the alignment of the last words
    for (int offset = MODEL_WINDOW - 1 - last; offset <= bits_count - 1 - last && !found; offset++) begin
      for (int turns = 0; turns < 4 && !found; turns++) begin
        bit all = 1;
        for (int w = 0; w < MODEL_WINDOW && all; w++) all = model_matches(last - w, offset, turns);
        if (all) begin
          found = 1;
          model_offset = offset;
          model_turns = turns;
        end
      end
    end
    if (!found) fail("the expected soft words do not decode against the transmitted bits");

    // Walk back to the start of the clean end of the stream
    index = last;
    while (index >= 0 && (model_matches(index, model_offset, model_turns) || model_unknown(index, model_offset))) index--;
    model_converged = index + 1;

    // Find the longest clean stretch before convergence at any nearby alignment
    for (int offset = model_offset - SLIP_RANGE; offset <= model_offset + SLIP_RANGE; offset++) begin
      for (int turns = 0; turns < 4; turns++) begin
        int stretch = 0;
        for (int i = 0; i < model_converged; i++) begin
          stretch = model_matches(i, offset, turns) ? stretch + 1 : 0;
          longest = maximum(longest, stretch);
        end
      end
    end
    lock_length = maximum(LOCK_LENGTH_MIN, longest + WORDS_PER_ROUND);
    if (model_converged + lock_length > count) fail("the expected stream converges too late to check");
    note($sformatf("expected stream decodes from word %0d at pair offset %0d, %0d quarter turns; lock needs %0d words",
                   model_converged, model_offset, model_turns, lock_length));
  endfunction

  // Converter
  real adc_speed = 1.0;
  bit  adc_hold = 1'b0;
  bit  adc_stream = 1'b0;
  bit  adc_exhausted = 1'b0;
  int  adc_index = 0;
  int  adc_stop_at = -1;
  bit  adc_blank = 1'b0;
  int  adc_gap = 0;

  task automatic run_adc_clock();
    #(adc_period_ps * 0.147);
    forever begin
      if (adc_hold) wait (!adc_hold);
      #(adc_period_ps / (2.0 * adc_speed)) clk_adc = 1'b1;
      #(adc_period_ps / (2.0 * adc_speed)) clk_adc = 1'b0;
    end
  endtask

  // Present the next word after every edge; adc_index names the word on the bus. The converter stops with
  // word adc_stop_at on the bus. While adc_blank is set, and for adc_gap edges after it, the bus carries zeros
  // and the word on the bus afterwards is still adc_index.
  always @(posedge clk_adc) begin
    if (adc_stream && adc_blank) begin
      adc_data <= '0;
    end else if (adc_stream && adc_gap > 0) begin
      adc_gap = adc_gap - 1;
      adc_data <= (adc_gap == 0) ? adc_words[adc_index] : '0;
    end else if (adc_stream) begin
      adc_index = adc_index + 1;
      if (adc_stop_at >= 0 && adc_index == adc_stop_at) begin
        adc_hold = 1'b1;
        adc_stop_at = -1;
      end
      if (adc_index < 0) begin
        adc_data <= '0;
      end else if (adc_index < adc_count) begin
        adc_data <= adc_words[adc_index];
      end else begin
        adc_data <= '0;
        adc_exhausted = 1'b1;
        adc_hold = 1'b1;
      end
    end
  end

  // AXI4-Lite master on the clk_cfg edges, as a master on clk_core that acts only where cfg_phase is low
  typedef struct packed {
    logic        awready;
    logic        wready;
    logic        bvalid;
    logic [1:0]  bresp;
    logic        arready;
    logic        rvalid;
    logic [1:0]  rresp;
    logic [31:0] rdata;
    int          cycle;
  } axi_view_t;

  bit write_busy = 0;
  bit read_busy = 0;
  bit write_outstanding = 0;
  bit read_outstanding = 0;
  int write_adc_index = 0;
  int core_reset_count = 0;

  // Take the outputs in the cycle that ends with a clk_cfg rising edge, where the slave takes the inputs, and
  // return at the clk_core edge after it. The view says which transfers that edge made. The inputs change a
  // clk_core cycle after the edge, which keeps them clear of the slave's hold at that edge in gate-level runs.
  task automatic cfg_step(output axi_view_t view);
    int waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
      if (waited > 256) fail("cfg_phase does not fall");
    end while (cfg_phase !== 1'b0);
    view.awready = s_axi_awready;
    view.wready = s_axi_wready;
    view.bvalid = s_axi_bvalid;
    view.bresp = s_axi_bresp;
    view.arready = s_axi_arready;
    view.rvalid = s_axi_rvalid;
    view.rresp = s_axi_rresp;
    view.rdata = s_axi_rdata;
    view.cycle = cycle;
    @(posedge clk_core);
    @(posedge clk_core);
  endtask

  // AXI agent requests
  bit write_request = 0;
  bit write_done = 0;
  logic [11:0] request_write_address;
  logic [31:0] request_write_data;
  logic [3:0] request_strobe;
  int request_lead = 0;
  int write_latency;
  bit read_request = 0;
  bit read_done = 0;
  logic [11:0] request_read_address;
  logic [31:0] read_result;
  int read_latency;

  // Run every AXI write in one process, so that the transfer code is built once
  always begin : write_agent
    axi_view_t view;
    bit address_pending;
    bit data_pending;
    bit response_pending;
    bit address_shown;
    bit data_shown;
    bit address_fire;
    bit data_fire;
    int lead;
    int start;
    wait (write_request);
    address_pending = 1;
    data_pending = 1;
    response_pending = 1;
    address_shown = 0;
    data_shown = 0;
    lead = request_lead;

    // Present address and data together, or the data ahead of the address (lead above 0) or behind it
    cfg_step(view);
    if (lead <= 0) begin
      s_axi_awaddr <= request_write_address;
      s_axi_awvalid <= 1'b1;
      address_shown = 1;
    end
    if (lead >= 0) begin
      s_axi_wdata <= request_write_data;
      s_axi_wstrb <= request_strobe;
      s_axi_wvalid <= 1'b1;
      data_shown = 1;
    end
    s_axi_bready <= 1'b1;
    write_outstanding = 1;
    write_adc_index = adc_index;
    start = cycle;

    while (response_pending) begin
      cfg_step(view);
      address_fire = address_shown && address_pending && view.awready;
      data_fire = data_shown && data_pending && view.wready;
      if (address_pending && address_fire) begin
        address_pending = 0;
        s_axi_awvalid <= 1'b0;
      end
      if (data_pending && data_fire) begin
        data_pending = 0;
        s_axi_wvalid <= 1'b0;
      end
      if (view.bvalid) begin
        if (address_pending || data_pending) fail($sformatf("write response to 0x%03h before address and data were taken", request_write_address));
        if (view.bresp !== 2'b00) fail($sformatf("write response to 0x%03h is %b, not OKAY", request_write_address, view.bresp));
        response_pending = 0;
      end

      // Present the later channel once its lead has passed
      if (lead > 0) begin
        lead--;
        if (lead == 0) begin
          s_axi_awaddr <= request_write_address;
          s_axi_awvalid <= 1'b1;
          address_shown = 1;
        end
      end
      if (lead < 0) begin
        lead++;
        if (lead == 0) begin
          s_axi_wdata <= request_write_data;
          s_axi_wstrb <= request_strobe;
          s_axi_wvalid <= 1'b1;
          data_shown = 1;
        end
      end
      if (cycle - start > AXI_HANG_LIMIT) fail($sformatf("AXI write to 0x%03h does not complete", request_write_address));
    end
    write_latency = cycle - start;
    write_outstanding = 0;
    write_done = 1;
    wait (!write_request);
    write_done = 0;
  end

  // Run every AXI read in one process
  always begin : read_agent
    axi_view_t view;
    bit address_pending;
    bit response_pending;
    bit address_fire;
    int start;
    int accepted;
    wait (read_request);
    address_pending = 1;
    response_pending = 1;

    // Present the address
    cfg_step(view);
    s_axi_araddr <= request_read_address;
    s_axi_arvalid <= 1'b1;
    s_axi_rready <= 1'b1;
    read_outstanding = 1;
    start = cycle;
    accepted = cycle;

    while (response_pending) begin
      cfg_step(view);
      address_fire = address_pending && view.arready;
      if (address_pending && address_fire) begin
        address_pending = 0;
        accepted = cycle;
        s_axi_arvalid <= 1'b0;
      end
      if (view.rvalid) begin
        if (address_pending) fail($sformatf("read data from 0x%03h before the address was taken", request_read_address));
        if (view.rresp !== 2'b00) fail($sformatf("read response from 0x%03h is %b, not OKAY", request_read_address, view.rresp));
        read_result = view.rdata;
        response_pending = 0;
      end
      if (cycle - start > AXI_HANG_LIMIT) fail($sformatf("AXI read from 0x%03h does not complete", request_read_address));
    end
    read_latency = cycle - accepted;
    read_outstanding = 0;
    read_done = 1;
    wait (!read_request);
    read_done = 0;
  end

  task automatic axi_write_strobe(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  output int latency);
    while (write_busy) @(posedge clk_core);
    write_busy = 1;
    request_write_address = address;
    request_write_data = data;
    request_strobe = strobe;
    write_request = 1;
    wait (write_done);
    latency = write_latency;
    write_request = 0;
    wait (!write_done);
    write_busy = 0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output int latency);
    while (read_busy) @(posedge clk_core);
    read_busy = 1;
    request_read_address = address;
    read_request = 1;
    wait (read_done);
    data = read_result;
    latency = read_latency;
    read_request = 0;
    wait (!read_done);
    read_busy = 0;
  endtask

  // Present a write and a read in the same cycle
  task automatic axi_write_and_read(input logic [11:0] write_address, input logic [31:0] data,
                                    input logic [11:0] read_address, output logic [31:0] read_data);
    while (write_busy || read_busy) @(posedge clk_core);
    write_busy = 1;
    read_busy = 1;
    request_write_address = write_address;
    request_write_data = data;
    request_strobe = 4'hF;
    request_read_address = read_address;
    write_request = 1;
    read_request = 1;
    wait (write_done && read_done);
    read_data = read_result;
    write_request = 0;
    read_request = 0;
    wait (!write_done && !read_done);
    write_busy = 0;
    read_busy = 0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int latency;
    axi_write_strobe(address, data, 4'hF, latency);
  endtask

  // Write with the data channel lead clk_cfg cycles ahead of the address channel, or behind it when negative
  task automatic axi_write_lead(input logic [11:0] address, input logic [31:0] data, input int lead);
    int latency;
    while (write_busy) @(posedge clk_core);
    request_lead = lead;
    axi_write_strobe(address, data, 4'hF, latency);
    request_lead = 0;
  endtask

  // Cycles begun by the clk_cfg edges of the last transfers
  int write_address_cycle = 0;
  int write_data_cycle = 0;
  int read_address_cycle = 0;
  int read_data_cycle = 0;

  // Record each transfer from the cycle before its edge, since inputs and ready outputs hold from the end of
  // a cfg_phase cycle to the next clk_cfg edge
  always @(negedge clk_core) begin
    if (cfg_phase === 1'b0) begin
      if (s_axi_awvalid && s_axi_awready === 1'b1) write_address_cycle = cycle + 1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) write_data_cycle = cycle + 1;
      if (s_axi_arvalid && s_axi_arready === 1'b1) read_address_cycle = cycle + 1;
    end else if (cfg_phase === 1'b1 && s_axi_rvalid === 1'b1 && s_axi_rready) begin
      read_data_cycle = cycle;
    end
  end

  // Queue writes with up to two outstanding, and present one read once the first read_after writes are
  // taken. The write after them waits until the read address is taken, so the read is accepted between them.
  task automatic axi_queue(input logic [11:0] write_address [$], input logic [31:0] write_value [$], input int read_after,
                           input logic [11:0] read_address, output logic [31:0] read_data);
    axi_view_t view;
    int total;
    int presented = 0;
    int addresses_taken = 0;
    int data_taken = 0;
    int responses = 0;
    bit address_shown = 0;
    bit data_shown = 0;
    bit read_shown = 0;
    bit read_taken = 0;
    bit read_answered = 0;
    bit address_fire = 0;
    bit data_fire = 0;
    bit read_fire = 0;
    int start;
    total = write_address.size();
    while (write_busy || read_busy) @(posedge clk_core);
    write_busy = 1;
    read_busy = 1;
    write_outstanding = 1;
    read_outstanding = 1;
    start = cycle;

    while (responses < total || !read_answered) begin
      cfg_step(view);
      address_fire = address_shown && view.awready;
      data_fire = data_shown && view.wready;
      read_fire = read_shown && view.arready;

      // Retire the transfers of the edge just taken
      if (address_fire) begin
        addresses_taken++;
        address_shown = 0;
        s_axi_awvalid <= 1'b0;
      end
      if (data_fire) begin
        data_taken++;
        data_shown = 0;
        s_axi_wvalid <= 1'b0;
      end
      if (read_fire) begin
        read_taken = 1;
        read_shown = 0;
        s_axi_arvalid <= 1'b0;
      end

      // Count responses; bready and rready stay high, so every cycle with a valid is one transfer
      if (view.bvalid) begin
        responses++;
        if (responses > minimum(addresses_taken, data_taken))
          fail($sformatf("write response %0d before its address and data were taken", responses));
        if (view.bresp !== 2'b00) fail($sformatf("write response %0d is %b, not OKAY", responses, view.bresp));
      end
      if (view.rvalid) begin
        if (!read_taken || read_answered) fail("read data without a read in the queue");
        if (view.rresp !== 2'b00) fail($sformatf("read response from 0x%03h is %b, not OKAY", read_address, view.rresp));
        read_data = view.rdata;
        read_answered = 1;
      end

      // Present the read behind the first read_after writes
      if (!read_shown && !read_taken && addresses_taken >= read_after && data_taken >= read_after) begin
        s_axi_araddr <= read_address;
        s_axi_arvalid <= 1'b1;
        s_axi_rready <= 1'b1;
        read_shown = 1;
      end

      // Present the next write once the last is taken, with at most two unanswered
      if (!address_shown && !data_shown && presented < total && presented - responses < 2 &&
          (presented != read_after || read_taken)) begin
        s_axi_awaddr <= write_address[presented];
        s_axi_awvalid <= 1'b1;
        s_axi_wdata <= write_value[presented];
        s_axi_wstrb <= 4'hF;
        s_axi_wvalid <= 1'b1;
        s_axi_bready <= 1'b1;
        address_shown = 1;
        data_shown = 1;
        presented++;
      end

      if (cycle - start > AXI_HANG_LIMIT) fail($sformatf("queue of %0d writes and a read does not complete", total));
    end
    write_outstanding = 0;
    read_outstanding = 0;
    write_busy = 0;
    read_busy = 0;
  endtask

  // One access of a scripted sequence, with the value written or read back
  typedef struct packed {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    int          accepted;
    int          answered;
  } axi_access_t;

  // Present the accesses in list order, each once the one before it is taken, with at most two reads and two
  // writes unanswered. A transfer is stamped with the cycle before its clk_cfg edge, for requests and responses
  // alike. rready stays low until hold_cycles clk_cfg cycles after the first read is taken.
  task automatic axi_sequence(inout axi_access_t accesses [$], input int hold_cycles);
    axi_view_t view;
    int current = -1;
    int next = 0;
    int reads [$];
    int writes [$];
    int index;
    bit address_shown = 0;
    bit data_shown = 0;
    bit read_shown = 0;
    bit address_fire = 0;
    bit data_fire = 0;
    bit read_fire = 0;
    bit ready;
    bit ready_shown;
    int hold = -1;
    int fire_cycle = 0;
    int start;
    while (write_busy || read_busy) @(posedge clk_core);
    write_busy = 1;
    read_busy = 1;
    write_outstanding = 1;
    read_outstanding = 1;
    start = cycle;
    ready_shown = s_axi_rready;

    while (next < accesses.size() || current >= 0 || reads.size() > 0 || writes.size() > 0) begin
      cfg_step(view);
      address_fire = address_shown && view.awready;
      data_fire = data_shown && view.wready;
      read_fire = read_shown && view.arready;
      if (address_fire || data_fire || read_fire) fire_cycle = view.cycle;

      // Retire the transfers of the edge just taken
      if (address_fire) begin
        address_shown = 0;
        s_axi_awvalid <= 1'b0;
      end
      if (data_fire) begin
        data_shown = 0;
        s_axi_wvalid <= 1'b0;
      end
      if (read_fire) begin
        read_shown = 0;
        s_axi_arvalid <= 1'b0;
        if (hold < 0) hold = hold_cycles;
      end
      if (current >= 0 && !address_shown && !data_shown && !read_shown) begin
        accesses[current].accepted = fire_cycle;
        if (accesses[current].write) writes.push_back(current);
        else reads.push_back(current);
        current = -1;
      end

      // Match the edge's responses to accesses in the order they were taken, with the rready that the edge saw;
      // bready stays high
      if (view.bvalid) begin
        if (writes.size() == 0) fail("write response without a write in the sequence");
        index = writes.pop_front();
        accesses[index].answered = view.cycle;
        if (view.bresp !== 2'b00) fail($sformatf("write response to 0x%03h is %b, not OKAY", accesses[index].address, view.bresp));
      end
      if (view.rvalid && ready_shown) begin
        if (reads.size() == 0) fail("read data without a read in the sequence");
        index = reads.pop_front();
        accesses[index].data = view.rdata;
        accesses[index].answered = view.cycle;
        if (view.rresp !== 2'b00) fail($sformatf("read response from 0x%03h is %b, not OKAY", accesses[index].address, view.rresp));
      end

      // Release rready once the hold has run out
      ready = (hold_cycles == 0 || hold == 0);
      if (hold > 0) hold--;
      s_axi_bready <= 1'b1;
      s_axi_rready <= ready;
      ready_shown = ready;

      // Present the next access once the one before is taken
      if (current < 0 && next < accesses.size()) begin
        if (accesses[next].write && writes.size() < 2) begin
          s_axi_awaddr <= accesses[next].address;
          s_axi_awvalid <= 1'b1;
          s_axi_wdata <= accesses[next].data;
          s_axi_wstrb <= 4'hF;
          s_axi_wvalid <= 1'b1;
          address_shown = 1;
          data_shown = 1;
          current = next;
          next++;
        end else if (!accesses[next].write && reads.size() < 2) begin
          s_axi_araddr <= accesses[next].address;
          s_axi_arvalid <= 1'b1;
          read_shown = 1;
          current = next;
          next++;
        end
      end

      if (cycle - start > AXI_HANG_LIMIT) fail($sformatf("sequence of %0d accesses does not complete", accesses.size()));
    end
    write_outstanding = 0;
    read_outstanding = 0;
    write_busy = 0;
    read_busy = 0;
  endtask

  function automatic logic [31:0] register_fields(logic [11:0] address);
    case (address)
      REG_ID:              return 32'hFFFF_FFFF;
      REG_CONTROL:         return 32'h0000_0001;
      REG_STATUS:          return STATUS_FIELDS;
      REG_CMA_RADIUS:      return 32'h0000_FFFF;
      REG_MU_SHIFT:        return 32'h0000_0007;
      REG_KP_SHIFT:        return 32'h0000_001F;
      REG_KI_SHIFT:        return 32'h0000_001F;
      REG_KD_SHIFT:        return 32'h0000_001F;
      REG_SB_SHIFT:        return 32'h0000_0007;
      REG_OFFSET:          return OFFSET_MASK;
      REG_FREQ_INIT:       return 32'h000F_FFFF;
      REG_TRACK_THRESHOLD: return 32'h000F_FFFF;
      REG_DEALT_ROUNDS:    return 32'hFFFF_FFFF;
      REG_IDLE_ROUNDS:     return 32'hFFFF_FFFF;
      default:             return is_coefficient(address) ? COEF_FIELDS : 32'h0;
    endcase
  endfunction

  function automatic bit is_coefficient(logic [11:0] address);
    return address >= REG_COEF && address < REG_COEF_END;
  endfunction

  // Read with the checks every read gets
  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int latency;
    int resets;
    resets = core_reset_count;
    axi_read(address, data, latency);
    if ((data & ~register_fields(address)) != 0)
      fail($sformatf("read of 0x%03h gives 0x%08h with bits set outside its fields", address, data));
    if (is_coefficient(address) && rst_core_n && resets == core_reset_count && latency > COEF_ACCESS_LIMIT)
      fail($sformatf("coefficient read of 0x%03h took %0d cycles, more than %0d", address, latency, COEF_ACCESS_LIMIT));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  task automatic write_coefficient(input int index, input logic [31:0] value);
    int latency;
    int resets;
    resets = core_reset_count;
    axi_write_strobe(REG_COEF + 12'(4 * index), value, 4'hF, latency);
    if (rst_core_n && resets == core_reset_count && latency > COEF_ACCESS_LIMIT + 8)
      fail($sformatf("coefficient write %0d took %0d cycles, more than %0d", index, latency, COEF_ACCESS_LIMIT + 8));
  endtask

  task automatic read_coefficient(input int index, output logic [31:0] value);
    read_register(REG_COEF + 12'(4 * index), value);
  endtask

  // Readout rounds of the case whose last soft word has arrived
  int round_ended = 0;
  int round_end_cycle = 0;

  // Received soft words
  logic [15:0] received [RECEIVED_MAX];
  int received_cycle [RECEIVED_MAX];
  int word_count = 0;
  bit words_allowed = 0;
  int exact_limit = 0;
  int quiet_from = 0;
  int quiet_until = 0;
  string quiet_reason = "";

  // Decoding state
  typedef enum int {DECODE_IDLE, DECODE_ACQUIRE, DECODE_LOCKED} decode_state_t;
  decode_state_t decode_state = DECODE_IDLE;
  int decode_base = 0;
  int decode_offset = 0;
  int decode_turns = 0;
  int decode_budget = 0;
  int lock_index = 0;
  int lock_count = 0;
  int acquire_from = 0;
  int decode_from = 0;
  bit restart_pending = 0;
  bit restart_ends_exact = 0;
  int restart_cycle = 0;
  int restart_reference = 0;
  int restart_tail = 0;
  bit jump_pending = 0;

  // Round structure of the output
  int round_check_from = RECEIVED_MAX;
  int spacing_histogram [int];
  int spacing_checked = 0;

  // Expect a restart: the converter word on the bus now is the first the block may take
  function automatic void schedule_restart(int reference, bit tail_allowed, bit ends_exact);
    restart_pending = 1;
    restart_cycle = cycle;
    restart_reference = reference;
    restart_tail = tail_allowed ? RESTART_TAIL_CYCLES : 0;
    restart_ends_exact = ends_exact;
    round_check_from = RECEIVED_MAX;
    jump_pending = 0;
  endfunction

  function automatic void apply_restart(int index);
    restart_pending = 0;
    if (restart_ends_exact) exact_limit = minimum(exact_limit, index);
    decode_state = DECODE_ACQUIRE;
    decode_base = index;
    decode_from = acquire_from;
    decode_budget = model_converged + lock_length + 16 * WORDS_PER_ROUND;
  endfunction

  // Expect a gap in the stream, with no restart: the output decodes again at a new alignment
  function automatic void expect_jump();
    exact_limit = minimum(exact_limit, word_count);
    decode_state = DECODE_ACQUIRE;
    decode_base = word_count;
    decode_budget = model_converged + lock_length + 16 * WORDS_PER_ROUND;
    round_check_from = RECEIVED_MAX;
    jump_pending = 1;
  endfunction

  // An Alamouti pair spans 16 converter samples, one converter word, so pair and word indices advance together.
  function automatic void try_lock(int index, int position);
    int low;
    int high;
    int estimate;
    low = maximum(lock_length - 1, adc_index - LOCK_SEARCH_ROUNDS * ADC_WORDS_PER_ROUND);
    high = minimum(bits_count - 1, adc_index + ADC_WORDS_PER_ROUND);
    for (int bits_index = low; bits_index <= high; bits_index++) begin
      for (int turns = 0; turns < 4; turns++) begin
        bit all = 1;
        for (int w = 0; w < lock_length && all; w++)
          all = bits_known[bits_index - w] && hard_bits(received[index - w]) == expected_bits(bits_index - w, turns);
        if (all) begin
          decode_state = DECODE_LOCKED;
          decode_offset = bits_index - index;
          decode_turns = turns;
          lock_index = index;
          lock_count++;
          round_check_from = index;

          if (jump_pending) begin
            jump_pending = 0;
            note($sformatf("decoding locked again at word %0d after the gap: pair offset %0d, %0d quarter turns",
                           index, decode_offset, turns));
            return;
          end

          // Locate the first converter word the block took after the restart
          estimate = bits_index - position - model_offset;
          note($sformatf("decoding locked at word %0d: pair offset %0d, %0d quarter turns, first converter word %0d (restart at %0d)",
                         index, decode_offset, turns, estimate, restart_reference));
          if (estimate < restart_reference - RESTART_EARLY_WORDS)
            fail($sformatf("output after the restart carries converter word %0d, taken before the restart at word %0d",
                           estimate, restart_reference));
          if (estimate > restart_reference + RESTART_LATE_WORDS)
            fail($sformatf("output after the restart starts at converter word %0d, %0d words after the restart",
                           estimate, estimate - restart_reference));
          return;
        end
      end
    end
  endfunction

  function automatic void decode_word(int index);
    int position;
    int bits_index;
    case (decode_state)
      DECODE_LOCKED: begin
        bits_index = index + decode_offset;
        if (bits_index >= bits_count && adc_exhausted) return;
        if (bits_index >= bits_count)
          fail($sformatf("soft word %0d decodes to pair %0d, beyond the %0d listed pairs", index, bits_index, bits_count));
        if (!bits_known[bits_index]) return;
        if (hard_bits(received[index]) != expected_bits(bits_index, decode_turns))
          fail($sformatf("soft word %0d (0x%04h) decodes to %b, pair %0d sent %b (expected %b after %0d quarter turns)",
                         index, received[index], hard_bits(received[index]), bits_index, bits_sent[bits_index],
                         expected_bits(bits_index, decode_turns), decode_turns));
      end
      DECODE_ACQUIRE: begin
        position = index - decode_base;
        if (position > decode_budget)
          fail($sformatf("no decodable output within %0d soft words of the restart", decode_budget));
        if (position + 1 >= lock_length && position >= decode_from) try_lock(index, position);
      end
      default: ;
    endcase
  endfunction

  function automatic void check_rounds(int index);
    int spacing;
    if (index - WORDS_PER_ROUND < round_check_from) return;
    spacing = received_cycle[index] - received_cycle[index - WORDS_PER_ROUND];
    if (spacing < ROUND_CYCLES || spacing % ROUND_CYCLES != 0)
      fail($sformatf("soft words %0d and %0d are %0d cycles apart, not a whole number of rounds",
                     index - WORDS_PER_ROUND, index, spacing));
    spacing_checked++;
    if (spacing_histogram.exists(spacing)) spacing_histogram[spacing]++;
    else spacing_histogram[spacing] = 1;
  endfunction

  int core_reset_cycles = 0;
  int axi_reset_cycles = 0;
  int axi_run_cycles = 0;
  int sleep_ack_cycles = 0;
  int sleep_req_low_cycles = 1000;

  function automatic string continuation_text(int index, logic [15:0] word);
    int bits_index;
    bits_index = index + decode_offset;
    if (decode_state != DECODE_LOCKED || bits_index >= bits_count || !bits_known[bits_index]) return "its origin is unknown";
    if (hard_bits(word) == expected_bits(bits_index, decode_turns)) return "it continues the stream from before the restart";
    return "it does not decode as the stream from before the restart";
  endfunction

  function automatic void take_word(logic [15:0] word);
    int index;
    index = word_count;
    if (index >= RECEIVED_MAX) fail("too many soft words");
    received[index] = word;
    received_cycle[index] = cycle;
    word_count++;

    // Protocol
    if (!words_allowed) fail("soft word before enable");
    if (core_reset_cycles >= RESET_GRACE) fail("soft word during rst_core_n");
    if (sleep_ack_cycles >= 2) fail("soft word while asleep");
    if (cycle >= quiet_from && cycle < quiet_until) fail($sformatf("soft word %s", quiet_reason));

    // Restart
    if (restart_pending) begin
      if (cycle >= restart_cycle + RESTART_QUIET_CYCLES) apply_restart(index);
      else if (cycle >= restart_cycle + restart_tail)
        fail($sformatf("soft word %0d (0x%04h) %0d cycles after a restart, before any new round can reach the output; %s",
                       index, word, cycle - restart_cycle, continuation_text(index, word)));
    end

    // Bit-exact
    if (index < exact_limit && !(adc_exhausted && index >= fec_count && index < fec_count + WORDS_PER_ROUND)) begin
      if (index >= fec_count) fail($sformatf("soft word %0d is beyond the %0d expected words", index, fec_count));
      if (word !== fec_expected[index])
        fail($sformatf("soft word %0d is 0x%04h, expected 0x%04h", index, word, fec_expected[index]));
    end

    decode_word(index);
    check_rounds(index);

    // End of a readout round of the case
    if (round_ended < info_round_ends.size() && index + 1 == info_round_ends[round_ended]) begin
      round_ended++;
      round_end_cycle = cycle;
    end
  endfunction

  // Monitors
  logic cfg_phase_previous = 1'b0;
  bit reset_acted = 0;
  bit outputs_settled = 0;

  always @(negedge clk_core) begin
    core_reset_cycles = rst_core_n ? 0 : core_reset_cycles + 1;
    axi_reset_cycles = s_axi_aresetn ? 0 : axi_reset_cycles + 1;
    axi_run_cycles = s_axi_aresetn ? axi_run_cycles + 1 : 0;
    sleep_ack_cycles = (sleep_ack === 1'b1) ? sleep_ack_cycles + 1 : 0;
    sleep_req_low_cycles = sleep_req ? 0 : sleep_req_low_cycles + 1;

    // Judge nothing before the first reset has acted
    if (reset_acted) begin
      if (outputs_settled && $isunknown({fec_valid, fec_data, sleep_ack, cfg_phase, s_axi_awready, s_axi_wready,
                                         s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp}))
        fail("an output is unknown after reset");
      if (fec_valid === 1'b1) take_word(fec_data);

      // Configuration port
      if (outputs_settled && axi_reset_cycles > 4 && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
        fail("AXI ready or valid output high during s_axi_aresetn");
      if (outputs_settled && axi_run_cycles > 16 && cfg_phase === cfg_phase_previous) fail("cfg_phase does not alternate");
      if (outputs_settled && axi_run_cycles > 16 && cfg_phase === 1'b1) begin
        if (s_axi_bvalid && !write_outstanding) fail("write response without a write");
        if (s_axi_rvalid && !read_outstanding) fail("read response without a read");
      end
      cfg_phase_previous = cfg_phase;

      // Sleep handshake
      if (core_reset_cycles >= RESET_GRACE && sleep_ack === 1'b1) fail("sleep_ack high during rst_core_n");
      if (sleep_ack === 1'b1 && sleep_req_low_cycles > SLEEP_ENTRY_LIMIT + SLEEP_EXIT_LIMIT)
        fail("sleep_ack high without a sleep request");
    end
  end

  // Status of the frequency tracker
  int  status_reads = 0;
  int  offset_previous = 0;
  int  offset_steps = 0;
  int  offset_step_cycle = 0;
  int  offset_before_step = 0;
  int  offset_after_step = 0;
  bit  offset_written = 0;
  bit  lockout_before_step = 0;
  bit  lockout_after_step = 0;
  bit  lockout_cleared_after_step = 0;
  bit  limit_seen = 0;
  bit  limit_sticky = 0;
  int  step_direction = 0;
  bit  steps_one_direction = 0;
  bit  poll_enabled = 0;
  bit  event_timing = 0;

  function automatic int status_offset(logic [31:0] status);
    return int'($signed(status[11:8]));
  endfunction

  function automatic void record_status(logic [31:0] status);
    int offset;
    offset = status_offset(status);
    if (magnitude(offset) > OFFSET_LIMIT) fail($sformatf("bin offset %0d outside -%0d to +%0d", offset, OFFSET_LIMIT, OFFSET_LIMIT));

    // Offset steps
    if (status_reads > 0 && offset != offset_previous) begin
      if (magnitude(offset - offset_previous) != 1 && !offset_written)
        fail($sformatf("bin offset moved from %0d to %0d in one step", offset_previous, offset));
      if (steps_one_direction) begin
        if (step_direction == 0) step_direction = offset - offset_previous;
        else if (offset - offset_previous != step_direction)
          fail($sformatf("bin offset turned back from %0d to %0d", offset_previous, offset));
      end
      offset_steps++;
      if (offset_steps == 1) begin
        offset_step_cycle = cycle;
        offset_before_step = offset_previous;
        offset_after_step = offset;
      end
      note($sformatf("bin offset %0d -> %0d, lockout %0d", offset_previous, offset, status[STATUS_LOCKOUT]));
    end

    // Lockout around the first step
    if (offset_steps == 0 && status[STATUS_LOCKOUT]) lockout_before_step = 1;
    if (offset_steps == 1 && status[STATUS_LOCKOUT]) lockout_after_step = 1;
    if (offset_steps == 1 && lockout_after_step && !status[STATUS_LOCKOUT]) lockout_cleared_after_step = 1;

    // Sticky limit bit
    if (status[STATUS_LIMIT] && !limit_seen) begin
      if (magnitude(offset) != OFFSET_LIMIT) fail($sformatf("offset_limit set at bin offset %0d", offset));
      note($sformatf("offset_limit set at bin offset %0d", offset));
    end
    if (limit_sticky && !status[STATUS_LIMIT]) fail("offset_limit cleared without a write");
    if (status[STATUS_LIMIT]) begin
      limit_seen = 1;
      limit_sticky = 1;
    end

    offset_previous = offset;
    status_reads++;
  endfunction

  task automatic read_status(output logic [31:0] status);
    read_register(REG_STATUS, status);
    record_status(status);
  endtask

  // A tracker decision falls at the end of a readout, in dealt round r + READOUT_LAG; the status may show it
  // from then until the blocks of the round after carry it, and a poll sees it within a round.
  function automatic void check_event_round(string what, int readout_round, int dealt_before, int dealt_after);
    if (dealt_before > readout_round + READOUT_LAG + 1 || dealt_after < readout_round + READOUT_LAG - 1)
      fail($sformatf("%s seen between %0d and %0d rounds dealt; the model decides it at the end of the readout of round %0d",
                     what, dealt_before, dealt_after, readout_round));
    note($sformatf("%s seen between %0d and %0d rounds dealt, decided by the readout of round %0d",
                   what, dealt_before, dealt_after, readout_round));
  endfunction

  // The model's tracker after its decision at the end of the readout of a round. A step is carried from
  // STEP_CARRY_ROUNDS rounds later, and the lockout lasts until the decision at the end of that round's readout.
  localparam int STEP_CARRY_ROUNDS = READOUT_LAG + 1;

  function automatic void check_round_status(int round, logic [31:0] status);
    int expected_offset;
    bit expected_lockout = 0;
    bit expected_limit;
    expected_offset = config_offset;
    foreach (info_steps[i]) begin
      if (info_steps[i] <= round) begin
        expected_offset = info_step_offsets[i];
        expected_lockout = round < info_steps[i] + STEP_CARRY_ROUNDS;
      end
    end
    expected_limit = info_limit_round >= 0 && round >= info_limit_round;
    if (status_offset(status) != expected_offset || status[STATUS_LOCKOUT] != expected_lockout ||
        status[STATUS_LIMIT] != expected_limit)
      fail($sformatf("status after the readout of round %0d: offset %0d, step_lockout %0d, offset_limit %0d; the model has %0d, %0d, %0d",
                     round, status_offset(status), status[STATUS_LOCKOUT], status[STATUS_LIMIT], expected_offset,
                     expected_lockout, expected_limit));
  endfunction

  // Poll the status after the last soft word of each readout round, which leaves after the tracker's decision
  // at the end of that readout and about a round before the next one
  int polled_round = 0;
  int dealt_previous = 0;

  task automatic run_status_poller();
    logic [31:0] status;
    logic [31:0] dealt;
    int steps_before;
    bit limit_before;
    bit cleared_before;
    bit in_time;
    forever begin
      wait (round_ended > polled_round);
      in_time = round_ended == polled_round + 1;
      polled_round = round_ended;
      if (poll_enabled) begin
        steps_before = offset_steps;
        limit_before = limit_seen;
        cleared_before = lockout_cleared_after_step;
        read_status(status);
        in_time = in_time && cycle - round_end_cycle < ROUND_CYCLES - STATUS_READ_MARGIN;
        if (event_timing) begin
          if (!in_time) fail($sformatf("status poll after the readout of round %0d came too late to judge", polled_round));
          check_round_status(polled_round, status);
        end
        read_register(REG_DEALT_ROUNDS, dealt);
        if (event_timing) begin
          if (offset_steps > steps_before) begin
            if (offset_steps > info_steps.size()) fail($sformatf("tracker step %0d, the model makes %0d", offset_steps, info_steps.size()));
            check_event_round($sformatf("tracker step %0d", offset_steps), info_steps[offset_steps - 1], dealt_previous, int'(dealt));
          end
          if (limit_seen && !limit_before) begin
            if (info_limit_round < 0) fail("offset_limit set where the model does not set it");
            check_event_round("offset_limit", info_limit_round, dealt_previous, int'(dealt));
          end

          // The lockout ends with the decision after the readout of the first round that carries the new offset
          if (lockout_cleared_after_step && !cleared_before)
            check_event_round("end of step_lockout", info_steps[0] + READOUT_LAG + 1, dealt_previous, int'(dealt));
        end
        dealt_previous = int'(dealt);
      end
    end
  endtask

  // Read the status once before the first tracker decision, then poll at the end of every readout round
  task automatic start_event_polling();
    logic [31:0] status;
    read_status(status);
    if (status_offset(status) != config_offset || status[STATUS_LOCKOUT] || status[STATUS_LIMIT])
      fail($sformatf("status 0x%08h before the first tracker decision, with offset %0d written", status, config_offset));
    event_timing = 1;
    poll_enabled = 1;
  endtask

  task automatic stop_polling();
    poll_enabled = 0;
    wait_cycles(1);
    while (read_busy) @(posedge clk_core);
  endtask

  // Configuration values taken from the case
  int config_offset = 0;
  int config_mu_shift = 0;
  logic [31:0] config_freq_init = '0;
  logic [31:0] config_cma_radius = 32'd2048;

  // Read-write settings, each with a distinct value; some set bits above the field
  localparam int SETTING_COUNT = 9;
  localparam logic [11:0] SETTING_ADDRESS [SETTING_COUNT] = '{
    REG_CMA_RADIUS, REG_MU_SHIFT, REG_KP_SHIFT, REG_KI_SHIFT, REG_KD_SHIFT, REG_SB_SHIFT, REG_OFFSET,
    REG_FREQ_INIT, REG_TRACK_THRESHOLD};
  localparam logic [31:0] SETTING_PATTERN [SETTING_COUNT] = '{
    32'h0003_5A3C, 32'h0000_00F5, 32'h0000_0013, 32'h0000_006B, 32'h0000_0016, 32'h0000_000A, 32'h0000_0039,
    32'h0089_6C3A, 32'h0013_5E17};
  logic [31:0] setting_reset [SETTING_COUNT];

  task automatic check_register_map();
    logic [31:0] data;
    int latency;
    note("register map");

    // Reset values
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_CONTROL, 32'd0);
    expect_register(REG_STATUS, 32'd0);
    expect_register(REG_CMA_RADIUS, 32'd2048);
    expect_register(REG_MU_SHIFT, 32'd1);
    expect_register(REG_KP_SHIFT, 32'd12);
    expect_register(REG_KI_SHIFT, 32'd4);
    expect_register(REG_KD_SHIFT, 32'd6);
    expect_register(REG_SB_SHIFT, 32'd4);
    expect_register(REG_OFFSET, 32'd0);
    expect_register(REG_FREQ_INIT, 32'd0);
    expect_register(REG_TRACK_THRESHOLD, 32'(THRESHOLD_RESET));
    expect_register(REG_DEALT_ROUNDS, 32'd0);

    // Read-only registers and addresses outside the map
    axi_write(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE);
    axi_write(REG_DEALT_ROUNDS, 32'hFFFF_FFFF);
    expect_register(REG_DEALT_ROUNDS, 32'd0);
    axi_write(12'h038, 32'hFFFF_FFFF);
    expect_register(12'h038, 32'd0);
    axi_write(REG_COEF_END, 32'hFFFF_FFFF);
    expect_register(REG_COEF_END, 32'd0);
    expect_register(12'h3FC, 32'd0);
    expect_register(12'hFFC, 32'd0);

    // Unlisted bits and the ignored byte strobes
    axi_write_strobe(REG_CMA_RADIUS, 32'hFFFF_1234, 4'b0001, latency);
    expect_register(REG_CMA_RADIUS, 32'h0000_1234);
    axi_write(REG_TRACK_THRESHOLD, 32'hFFFF_FFFF);
    expect_register(REG_TRACK_THRESHOLD, 32'h000F_FFFF);
    axi_write(REG_CMA_RADIUS, 32'd2048);
    axi_write(REG_TRACK_THRESHOLD, 32'(THRESHOLD_RESET));

    // Write every setting a distinct value, read all back, then restore
    for (int i = 0; i < SETTING_COUNT; i++) read_register(SETTING_ADDRESS[i], setting_reset[i]);
    for (int i = 0; i < SETTING_COUNT; i++) axi_write(SETTING_ADDRESS[i], SETTING_PATTERN[i]);
    for (int i = 0; i < SETTING_COUNT; i++)
      expect_register(SETTING_ADDRESS[i], SETTING_PATTERN[i] & register_fields(SETTING_ADDRESS[i]));
    for (int i = 0; i < SETTING_COUNT; i++) axi_write(SETTING_ADDRESS[i], setting_reset[i]);
    for (int i = 0; i < SETTING_COUNT; i++) expect_register(SETTING_ADDRESS[i], setting_reset[i]);

    // Data ahead of its address, then the address ahead of its data: only the addressed register changes
    note("write channels apart");
    for (int i = 0; i < SETTING_COUNT; i++) begin
      axi_write(SETTING_ADDRESS[i], SETTING_PATTERN[i]);
      axi_write_lead(SETTING_ADDRESS[(i + 1) % SETTING_COUNT], ~SETTING_PATTERN[i], 2 + i % 3);
      expect_register(SETTING_ADDRESS[i], SETTING_PATTERN[i] & register_fields(SETTING_ADDRESS[i]));
      expect_register(SETTING_ADDRESS[(i + 1) % SETTING_COUNT], ~SETTING_PATTERN[i] & register_fields(SETTING_ADDRESS[(i + 1) % SETTING_COUNT]));
      axi_write_lead(SETTING_ADDRESS[i], setting_reset[i], -(2 + i % 3));
      expect_register(SETTING_ADDRESS[i], setting_reset[i]);
      expect_register(SETTING_ADDRESS[(i + 1) % SETTING_COUNT], ~SETTING_PATTERN[i] & register_fields(SETTING_ADDRESS[(i + 1) % SETTING_COUNT]));
    end
    for (int i = 0; i < SETTING_COUNT; i++) axi_write(SETTING_ADDRESS[i], setting_reset[i]);
    for (int i = 0; i < SETTING_COUNT; i++) expect_register(SETTING_ADDRESS[i], setting_reset[i]);
  endtask

  task automatic configure_registers();
    logic [11:0] address;
    logic [31:0] value;
    for (int line = 0; line < reg_count; line += 2) begin
      address = reg_lines[line][11:0];
      value = reg_lines[line + 1];
      if (address == REG_CONTROL) continue;
      axi_write(address, value);
      if (address == REG_OFFSET) config_offset = int'($signed(value[OFFSET_BITS - 1:0]));
      if (address == REG_MU_SHIFT) config_mu_shift = int'(value[2:0]);
      if (address == REG_FREQ_INIT) config_freq_init = value;
      if (address == REG_CMA_RADIUS) config_cma_radius = value;
    end

    // Read back what was written
    for (int line = 0; line < reg_count; line += 2) begin
      address = reg_lines[line][11:0];
      value = reg_lines[line + 1];
      if (address == REG_CONTROL || address == REG_STATUS || address == REG_ID ||
          address == REG_DEALT_ROUNDS || address == REG_IDLE_ROUNDS) continue;
      expect_register(address, value & register_fields(address));
    end
  endtask

  task automatic configure_coefficients();
    for (int i = 0; i < COEF_COUNT; i++) write_coefficient(i, coef_values[i]);
  endtask

  // Resets, asserted and released away from clock edges
  task automatic pulse_core_reset(int length);
    @(posedge clk_core);
    #(core_period_ps * 0.31);
    rst_core_n = 1'b0;
    core_reset_count++;
    wait_cycles(length);
    #(core_period_ps * 0.43);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_axi_reset(int length);
    @(posedge clk_core);
    #(core_period_ps * 0.37);
    s_axi_aresetn = 1'b0;
    wait_cycles(length);
    #(core_period_ps * 0.21);
    s_axi_aresetn = 1'b1;
  endtask

  // Pulse s_axi_aresetn, which leaves the core-side status
  task automatic check_status_over_axi_reset();
    logic [31:0] status_before;
    logic [31:0] status_after;
    read_register(REG_STATUS, status_before);
    note($sformatf("s_axi_aresetn pulse with status 0x%08h", status_before));
    pulse_axi_reset(AXI_RESET_CYCLES);
    read_register(REG_STATUS, status_after);
    if (status_after !== status_before) fail($sformatf("status reads 0x%08h after s_axi_aresetn, 0x%08h before",
                                                 status_after, status_before));
  endtask

  task automatic apply_reset();
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    s_axi_aresetn = 1'b0;
    wait_cycles(12);
    reset_acted = 1;
    wait_cycles(12);
    #(core_period_ps * 0.3);
    s_axi_aresetn = 1'b1;
    wait_cycles(2);
    #(core_period_ps * 0.3);
    rst_adc_n = 1'b1;
    rst_core_n = 1'b1;
    wait_cycles(RESET_MIN_CYCLES + 24);
    outputs_settled = 1;
    expect_register(REG_ID, ID_VALUE);
  endtask

  // Start the converter once enable is set. The write side learns of the restart through its two-register
  // synchronizer on clk_adc, which has not been clocked while the converter was stopped, so the case's first
  // word follows two edges that carry no data.
  task automatic start_stream();
    adc_hold = 1'b1;
    wait_cycles(8);
    adc_index = -SYNC_EDGES;
    adc_exhausted = 1'b0;
    adc_data = '0;
    adc_stream = 1'b1;
    words_allowed = 1;
    exact_limit = RECEIVED_MAX;
    schedule_restart(0, 1'b0, 1'b0);
    note("enable");
    axi_write(REG_CONTROL, 32'd1);
    wait_cycles(ROUND_CYCLES);
    adc_hold = 1'b0;
  endtask

  task automatic bring_up(string name, bit map_check, bit coefficient_check);
    logic [31:0] data;
    load_case(name);
    analyse_expected();
    apply_reset();
    if (map_check) check_register_map();
    note("configuration");
    configure_registers();
    configure_coefficients();

    // Read back coefficients from free slots while enable is low
    if (coefficient_check) begin
      for (int i = 0; i < COEF_COUNT; i += 9) begin
        read_coefficient(i, data);
        if (data !== (coef_values[i] & COEF_FIELDS))
          fail($sformatf("coefficient %0d reads 0x%08h before enable, written 0x%08h", i, data, coef_values[i]));
      end
    end

    // Reload the offset and freq_init into the core
    pulse_core_reset(8);
    wait_cycles(RESET_MIN_CYCLES + 16);
    start_stream();
  endtask

  // Waits on the output
  task automatic wait_lock();
    int start;
    int limit;
    start = cycle;
    limit = RESTART_QUIET_CYCLES + 12 * ROUND_CYCLES + 3 * (model_converged + 2 * lock_length + 16 * WORDS_PER_ROUND);
    while (decode_state != DECODE_LOCKED || restart_pending) begin
      @(posedge clk_core);
      if (adc_exhausted) fail("converter data ran out before the output decoded");
      if (cycle - start > limit) fail($sformatf("output does not decode within %0d cycles (%0d soft words so far)", limit, word_count));
    end
  endtask

  task automatic wait_words(int target);
    int start;
    int limit;
    start = cycle;
    limit = (READOUT_LAG + 3) * ROUND_CYCLES + 3 * (target - word_count);
    while (word_count < target) begin
      @(posedge clk_core);
      if (adc_exhausted) fail("converter data ran out before the run's end");
      if (cycle - start > limit) fail($sformatf("output stalled at %0d soft words, waiting for %0d", word_count, target));
    end
  endtask

  task automatic wait_rounds_of_words(int rounds);
    wait_words(word_count + rounds * WORDS_PER_ROUND);
  endtask

  task automatic wait_random_phase();
    wait_cycles($urandom_range(ROUND_CYCLES - 1, 0));
  endtask

  // Run the converter to the end of the case and let the output drain
  int final_dealt = 0;

  task automatic finish_stream();
    int start;
    int last_count;
    int quiet;
    logic [31:0] dealt;
    start = cycle;
    while (!adc_exhausted) begin
      @(posedge clk_core);
      if (cycle - start > WATCHDOG_CYCLES) fail("converter data does not run out");
    end
    last_count = word_count;
    quiet = 0;
    while (quiet < 4 * ROUND_CYCLES) begin
      @(posedge clk_core);
      quiet = (word_count == last_count) ? quiet + 1 : 0;
      last_count = word_count;
    end
    read_register(REG_DEALT_ROUNDS, dealt);
    final_dealt = int'(dealt);
    note($sformatf("converter data used up: %0d rounds dealt, %0d soft words", dealt, word_count));
  endtask

  // Every complete round is dealt, and the soft bits of round r are out by the end of dealt round r + 5
  task automatic check_stream_end();
    int rounds;
    rounds = adc_count / ADC_WORDS_PER_ROUND;
    if (final_dealt != rounds) fail($sformatf("%0d rounds dealt from %0d complete rounds of converter data", final_dealt, rounds));
    if (word_count < fec_count)
      fail({$sformatf("%0d soft words by the end of the last dealt round, %0d short of the %0d expected: ",
                      word_count, fec_count - word_count, fec_count), "the last readouts do not end within dealt round r + 5"});
    if (word_count > fec_count + WORDS_PER_ROUND)
      fail($sformatf("%0d soft words, more than one partial round beyond the %0d expected", word_count, fec_count));
  endtask

  // Play the case's converter words again from the first, so that rounds go on being dealt. The output is
  // no longer compared with the case.
  task automatic replay_stream();
    exact_limit = minimum(exact_limit, word_count);
    decode_state = DECODE_IDLE;
    round_check_from = RECEIVED_MAX;
    adc_index = -1;
    adc_exhausted = 1'b0;
    adc_hold = 1'b0;
  endtask

  function automatic int coefficient_re(logic [31:0] value);
    return int'($signed(value[10:0]));
  endfunction

  function automatic int coefficient_im(logic [31:0] value);
    return int'($signed(value[26:16]));
  endfunction

  // Coefficients that adapt, from the case's hold bits
  int adapting [$];

  function automatic void find_adapting();
    adapting.delete();
    for (int i = 0; i < COEF_COUNT; i++) if (!coef_values[i][31]) adapting.push_back(i);
    if (adapting.size() == 0) for (int i = 0; i < COEF_COUNT; i++) adapting.push_back(i);
  endfunction

  function automatic int held_coefficient();
    for (int i = 0; i < COEF_COUNT; i++) if (coef_values[i][31]) return i;
    return -1;
  endfunction

  // Return the bench to its state at the start of a run, so that the run can bring up a second case. The
  // converter clock runs again, as at the start, so that its side sees the reset.
  task automatic clear_case_state();
    adc_stream = 1'b0;
    adc_hold = 1'b0;
    adc_exhausted = 1'b0;
    adc_speed = 1.0;
    adc_index = 0;
    adc_stop_at = -1;
    adc_blank = 1'b0;
    adc_gap = 0;
    adc_data = '0;

    // Output stream and decoding
    word_count = 0;
    words_allowed = 0;
    exact_limit = 0;
    quiet_from = 0;
    quiet_until = 0;
    round_ended = 0;
    round_end_cycle = 0;
    decode_state = DECODE_IDLE;
    restart_pending = 0;
    jump_pending = 0;
    round_check_from = RECEIVED_MAX;
    final_dealt = 0;

    // Status polling and tracker events
    polled_round = 0;
    dealt_previous = 0;
    status_reads = 0;
    offset_previous = 0;
    offset_steps = 0;
    offset_before_step = 0;
    offset_after_step = 0;
    offset_written = 0;
    lockout_before_step = 0;
    lockout_after_step = 0;
    lockout_cleared_after_step = 0;
    limit_seen = 0;
    limit_sticky = 0;
    step_direction = 0;
    config_cma_radius = 32'd2048;

    // Assert the next resets away from a clock edge
    @(posedge clk_core);
    #(core_period_ps * 0.31);
  endtask

  // Runs

  task automatic run_workload();
    logic [31:0] dealt_first;
    logic [31:0] idle_first;
    logic [31:0] dealt_last;
    logic [31:0] idle_last;
    int cycle_first;
    int cycle_last;
    int words_first;
    int words_last;
    int span;
    real expected_rounds;
    bring_up("workload", 1, 0);
    wait_lock();
    wait_rounds_of_words(4);

    // Rounds against time and words, from the round counters
    read_register(REG_DEALT_ROUNDS, dealt_first);
    read_register(REG_IDLE_ROUNDS, idle_first);
    cycle_first = cycle;
    words_first = word_count;
    $display("FIGURE load_from_ns %0d", $time / 1000);
    while (!adc_exhausted && adc_index < adc_count - 3 * ADC_WORDS_PER_ROUND) @(posedge clk_core);
    read_register(REG_DEALT_ROUNDS, dealt_last);
    read_register(REG_IDLE_ROUNDS, idle_last);
    cycle_last = cycle;
    words_last = word_count;
    $display("FIGURE load_to_ns %0d", $time / 1000);
    span = cycle_last - cycle_first;
    expected_rounds = real'(span) * core_period_ps * real'(SAMPLES_PER_WORD) / (adc_period_ps * real'(SAMPLES_PER_ROUND));
    note($sformatf("over %0d cycles: %0d rounds dealt, %0d idle, %0d soft words", span, dealt_last - dealt_first,
                   idle_last - idle_first, words_last - words_first));
    if (magnitude(int'(dealt_last - dealt_first) + int'(idle_last - idle_first) - span / ROUND_CYCLES) > 2)
      fail("dealt and idle rounds do not add up to the elapsed rounds");
    if (real_magnitude(real'(dealt_last - dealt_first) - expected_rounds) > 2.0)
      fail($sformatf("%0d rounds dealt where the converter supplied %.1f", dealt_last - dealt_first, expected_rounds));
    if (magnitude((words_last - words_first) - WORDS_PER_ROUND * int'(dealt_last - dealt_first)) > 2 * WORDS_PER_ROUND)
      fail($sformatf("soft words do not follow %0d per dealt round", WORDS_PER_ROUND));

    finish_stream();
    report_throughput();
    check_stream_end();
  endtask

  // Throughput over whole idle periods of the steady state
  task automatic report_throughput();
    int first_gap = -1;
    int last_gap = -1;
    int start;
    int finish;
    int best_spacing = 0;
    int best_count = 0;
    real msps;
    real offered;
    for (int i = lock_index + 1; i < word_count; i++) begin
      if (received_cycle[i] - received_cycle[i - 1] >= ROUND_CYCLES) begin
        if (first_gap < 0) first_gap = i;
        last_gap = i;
      end
    end
    if (first_gap >= 0 && last_gap > first_gap) begin
      start = first_gap;
      finish = last_gap;
    end else begin
      start = lock_index;
      finish = lock_index + ((word_count - 1 - lock_index) / WORDS_PER_ROUND) * WORDS_PER_ROUND;
    end
    if ((finish - start) % WORDS_PER_ROUND != 0 || finish <= start)
      fail($sformatf("idle gaps at soft words %0d and %0d are not a whole number of rounds apart", start, finish));
    msps = real'(SAMPLES_PER_WORD * (finish - start)) * 1000.0 /
           (real'(received_cycle[finish] - received_cycle[start]) * period_ns);
    offered = real'(SAMPLES_PER_WORD) * 1000.0 / (adc_period_ps / 1000.0);
    note($sformatf("throughput over soft words %0d to %0d: %.2f MS/s, converter offers %.2f MS/s", start, finish, msps, offered));
    if (real_magnitude(msps - offered) > 0.01 * offered) fail("the block does not keep up with the converter");
    $display("FIGURE input_msps %0d", $rtoi(msps + 0.5));

    foreach (spacing_histogram[spacing]) begin
      if (spacing_histogram[spacing] > best_count) begin
        best_count = spacing_histogram[spacing];
        best_spacing = spacing;
      end
    end
    if (best_spacing != ROUND_CYCLES) fail($sformatf("rounds follow each other every %0d cycles, not %0d", best_spacing, ROUND_CYCLES));
    $display("FIGURE block_cycles %0d", best_spacing);
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    logic [31:0] coefficient;
    int held;
    int release_cycle;
    int coefficient_done = -1;
    bring_up("workload", 0, 0);
    wait_lock();
    wait_rounds_of_words(6);
    wait_random_phase();
    held = held_coefficient();
    if (held < 0) held = 0;

    // Registers answer during the core reset
    note("rst_core_n asserted");
    round_check_from = RECEIVED_MAX;
    #(core_period_ps * 0.29);
    rst_core_n = 1'b0;
    core_reset_count++;
    wait_cycles(4);
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_CONTROL, 32'd1);
    expect_register(REG_CMA_RADIUS, config_cma_radius & 32'h0000_FFFF);

    // A coefficient read waits for the end of the reset
    fork
      begin
        int latency;
        axi_read(REG_COEF + 12'(4 * held), coefficient, latency);
        coefficient_done = cycle;
      end
    join_none
    wait_cycles(40);
    if (coefficient_done >= 0) fail("coefficient read answered during rst_core_n");

    // Release and access in the first cycle after
    // After rst_core_n the carrier pulls nu in from freq_init again, and the words of that pull-in can
    // decode for longer than a lock before some cancel, so lock is tried only where the case's own
    // acquisition has converged.
    acquire_from = model_converged;
    #(core_period_ps * 0.47);
    rst_core_n = 1'b1;
    release_cycle = cycle;
    schedule_restart(adc_index, 1'b0, 1'b1);
    note("rst_core_n released");
    axi_write(REG_FREQ_INIT, config_freq_init);
    while (coefficient_done < 0) begin
      @(posedge clk_core);
      if (cycle - release_cycle > RESET_MIN_CYCLES + COEF_ACCESS_LIMIT + 16)
        fail("coefficient read held over rst_core_n not answered within a round of the release");
    end
    if (coef_values[held][31] && coefficient !== coef_values[held])
      fail($sformatf("held coefficient %0d reads 0x%08h after rst_core_n, written 0x%08h", held, coefficient, coef_values[held]));
    read_register(REG_DEALT_ROUNDS, data);
    if (data > 1) fail($sformatf("dealt_rounds reads %0d right after rst_core_n", data));
    read_register(REG_STATUS, data);
    if (status_offset(data) != config_offset || data[STATUS_LOCKOUT])
      fail($sformatf("status 0x%08h after rst_core_n: offset not reloaded or lockout set", data));
    wait_lock();
    wait_rounds_of_words(4);

    // A core reset while rounds are idle, with the regional gates closed
    note("converter stopped, rst_core_n in an idle round");
    round_check_from = RECEIVED_MAX;
    adc_hold = 1'b1;
    wait_cycles(3 * ROUND_CYCLES);
    pulse_core_reset(8);
    schedule_restart(adc_index, 1'b0, 1'b1);
    wait_cycles(RESET_MIN_CYCLES + ROUND_CYCLES);
    adc_hold = 1'b0;
    wait_lock();
    wait_rounds_of_words(4);
  endtask

  task automatic run_reset_adc();
    logic [31:0] dealt_before;
    logic [31:0] dealt_during;
    logic [31:0] dealt_after;
    int start;
    int elapsed;
    int delivered;
    int excess;
    int offset_before;
    int skipped;
    bring_up("workload", 0, 0);
    wait_lock();
    wait_rounds_of_words(6);
    wait_random_phase();
    read_register(REG_DEALT_ROUNDS, dealt_before);

    // Assert in the middle of a converter cycle
    note("rst_adc_n asserted");
    round_check_from = RECEIVED_MAX;
    @(posedge clk_adc);
    #(adc_period_ps * 0.3);
    rst_adc_n = 1'b0;
    read_register(REG_DEALT_ROUNDS, dealt_during);
    if (dealt_during < dealt_before) fail("dealt_rounds went back during rst_adc_n");
    repeat (12) @(posedge clk_adc);
    #(adc_period_ps * 0.6);
    rst_adc_n = 1'b1;
    schedule_restart(adc_index, 1'b1, 1'b1);
    note("rst_adc_n released");

    // Access in the first cycle after the release
    read_register(REG_DEALT_ROUNDS, dealt_after);
    if (dealt_after < dealt_during) fail("rst_adc_n cleared dealt_rounds");

    wait_lock();
    wait_rounds_of_words(4);

    // A converter faster than the engines' 8 samples a cycle fills the FIFO, whose read side takes no more, and
    // its words are then dropped. Every round is dealt meanwhile. The output decodes again after the gap, later
    // in the stream by the words dropped: at most the converter's excess, and at least the excess less what the
    // FIFO and the four rounds of input memory can hold and a round in flight.
    note($sformatf("converter %0d%% fast, beyond the engines' rate", OVERRUN_PERCENT));
    offset_before = decode_offset;
    decode_state = DECODE_IDLE;
    exact_limit = minimum(exact_limit, word_count);
    round_check_from = RECEIVED_MAX;
    read_register(REG_DEALT_ROUNDS, dealt_before);
    start = cycle;
    delivered = adc_index;
    adc_speed = 1.0 + real'(OVERRUN_PERCENT) / 100.0;
    wait_cycles(OVERRUN_ROUNDS * ROUND_CYCLES);
    adc_speed = 1.0;
    read_register(REG_DEALT_ROUNDS, dealt_after);
    delivered = adc_index - delivered;
    elapsed = (cycle - start) / ROUND_CYCLES;
    excess = delivered - int'(dealt_after - dealt_before) * ADC_WORDS_PER_ROUND;
    note($sformatf("converter back at its rate: %0d rounds dealt in %0d, %0d converter words beyond them",
                   dealt_after - dealt_before, elapsed, excess));
    if (int'(dealt_after - dealt_before) < elapsed - 2)
      fail($sformatf("%0d rounds dealt in %0d rounds while the converter runs ahead", dealt_after - dealt_before, elapsed));
    expect_jump();
    wait_lock();
    skipped = decode_offset - offset_before;
    note($sformatf("the output skips %0d converter words", skipped));
    if (skipped > excess + ADC_WORDS_PER_ROUND || skipped < excess - 5 * ADC_WORDS_PER_ROUND - FIFO_WORDS)
      fail($sformatf("the output skips %0d converter words, where the converter ran %0d words ahead", skipped, excess));
    wait_rounds_of_words(4);
  endtask

  task automatic run_reset_axi();
    logic [31:0] dealt_before;
    logic [31:0] dealt_first;
    logic [31:0] dealt_second;
    logic [31:0] status;
    bring_up("workload", 0, 0);
    wait_lock();
    wait_rounds_of_words(6);
    wait_random_phase();
    read_register(REG_DEALT_ROUNDS, dealt_before);

    // The configuration side alone; its registers clear, so the loop and soft-bit settings change under the
    // running datapath and the words still in flight are neither exact nor certain to decode
    note("s_axi_aresetn asserted");
    round_check_from = RECEIVED_MAX;
    #(core_period_ps * 0.37);
    s_axi_aresetn = 1'b0;
    exact_limit = word_count;
    decode_state = DECODE_IDLE;
    wait_cycles(24);
    #(core_period_ps * 0.21);
    s_axi_aresetn = 1'b1;
    note("s_axi_aresetn released");

    // Access in the first cycle after the release, then the reset values
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_CONTROL, 32'd0);
    expect_register(REG_CMA_RADIUS, 32'd2048);
    expect_register(REG_MU_SHIFT, 32'd1);
    expect_register(REG_KP_SHIFT, 32'd12);
    expect_register(REG_KI_SHIFT, 32'd4);
    expect_register(REG_KD_SHIFT, 32'd6);
    expect_register(REG_SB_SHIFT, 32'd4);
    expect_register(REG_OFFSET, 32'd0);
    expect_register(REG_FREQ_INIT, 32'd0);
    expect_register(REG_TRACK_THRESHOLD, 32'(THRESHOLD_RESET));
    read_register(REG_DEALT_ROUNDS, dealt_first);
    if (dealt_first < dealt_before) fail("s_axi_aresetn cleared dealt_rounds");

    // With enable cleared no round is dealt
    wait_cycles(2 * ROUND_CYCLES);
    quiet_from = cycle;
    quiet_until = 32'h7FFF_FFFF;
    quiet_reason = "while enable is cleared by s_axi_aresetn";
    read_register(REG_DEALT_ROUNDS, dealt_first);
    wait_cycles(3 * ROUND_CYCLES);
    read_register(REG_DEALT_ROUNDS, dealt_second);
    if (dealt_second != dealt_first) fail("rounds dealt while enable is cleared");

    // Configure again and enable
    note("configuration after s_axi_aresetn");
    configure_registers();
    quiet_until = cycle;
    schedule_restart(adc_index, 1'b1, 1'b1);
    axi_write(REG_CONTROL, 32'd1);
    restart_reference = write_adc_index;
    read_status(status);

    wait_lock();
    wait_rounds_of_words(4);

    // Write each offset once after an s_axi_aresetn, deal rounds with it, then pulse s_axi_aresetn again
    note("bin offset over s_axi_aresetn");
    exact_limit = word_count;
    decode_state = DECODE_IDLE;
    round_check_from = RECEIVED_MAX;
    check_status_over_axi_reset();
    foreach (RESET_OFFSETS[n]) begin
      axi_write(REG_TRACK_THRESHOLD, 32'h000F_FFFF);
      axi_write(REG_OFFSET, 32'(RESET_OFFSETS[n]) & OFFSET_MASK);
      axi_write(REG_CONTROL, 32'd1);
      read_register(REG_DEALT_ROUNDS, dealt_first);
      wait_cycles(6 * ROUND_CYCLES);
      read_register(REG_DEALT_ROUNDS, dealt_second);
      if (dealt_second == dealt_first) fail("no round dealt with the written offset");
      read_register(REG_STATUS, status);
      if (status !== 32'(RESET_OFFSETS[n] & 'hF) << 8)
        fail($sformatf("status reads 0x%08h with offset %0d written and the threshold out of reach", status,
                       RESET_OFFSETS[n]));
      check_status_over_axi_reset();
    end
  endtask

  // Wait for sleep_ack; past the limit, wait on to report when it came
  task automatic wait_sleep_ack(logic level, int limit, string message);
    int start;
    start = cycle;
    while (sleep_ack !== level) begin
      @(posedge clk_core);
      if (cycle - start > limit + 8 * ROUND_CYCLES) fail($sformatf("%s (not within %0d cycles)", message, cycle - start));
    end
    if (cycle - start > limit) fail($sformatf("%s (after %0d cycles, limit %0d)", message, cycle - start, limit));
  endtask

  task automatic run_sleep();
    logic [31:0] data;
    logic [31:0] dealt_first;
    logic [31:0] dealt_second;
    logic [31:0] value;
    logic [31:0] changed;
    int coefficient;
    int start;
    find_adapting();
    bring_up("workload", 0, 0);
    wait_lock();
    wait_rounds_of_words(6);
    wait_random_phase();

    // Sleep at an arbitrary point
    note("sleep_req raised");
    round_check_from = RECEIVED_MAX;
    sleep_req <= 1'b1;
    wait_sleep_ack(1'b1, SLEEP_ENTRY_LIMIT, "sleep_ack does not rise at the next round boundary");
    note("asleep");
    read_register(REG_STATUS, data);
    if (!data[STATUS_ASLEEP]) fail("status does not show asleep");
    read_register(REG_DEALT_ROUNDS, dealt_first);

    // Quiet sleep for the idle-power window: converter running, no access, no reset
    wait_cycles(ROUND_CYCLES);
    $display("FIGURE sleep_from_ns %0d", $time / 1000);
    wait_cycles(IDLE_WINDOW_CYCLES);
    $display("FIGURE sleep_to_ns %0d", $time / 1000);

    // Coefficient accesses are answered in sleep
    coefficient = adapting[adapting.size() / 2];
    read_coefficient(coefficient, value);
    changed = value ^ 32'h0001_0001;
    write_coefficient(coefficient, changed);
    read_coefficient(coefficient, data);
    if (data !== changed) fail($sformatf("coefficient written in sleep reads 0x%08h, written 0x%08h", data, changed));
    write_coefficient(coefficient, value);
    read_coefficient(coefficient, data);
    if (data !== value) fail($sformatf("coefficient restored in sleep reads 0x%08h, written 0x%08h", data, value));
    wait_cycles(2 * ROUND_CYCLES);
    read_register(REG_DEALT_ROUNDS, dealt_second);
    if (dealt_second != dealt_first) fail("rounds dealt in sleep");

    // A core reset during sleep, with the request still held
    note("rst_core_n pulse in sleep");
    pulse_core_reset(12);
    expect_register(REG_ID, ID_VALUE);
    wait_sleep_ack(1'b1, RESET_MIN_CYCLES + SLEEP_ENTRY_LIMIT + 16,
                   "the block does not return to sleep after rst_core_n with sleep_req held");
    read_register(REG_DEALT_ROUNDS, data);
    if (data != 0) fail($sformatf("dealt_rounds reads %0d after rst_core_n in sleep", data));
    wait_cycles(ROUND_CYCLES);

    // Wake
    note("sleep_req dropped");
    @(posedge clk_core);
    sleep_req <= 1'b0;
    schedule_restart(adc_index, 1'b1, 1'b1);
    wait_sleep_ack(1'b0, SLEEP_EXIT_LIMIT, "sleep_ack does not fall after sleep_req");
    read_register(REG_STATUS, data);
    if (data[STATUS_ASLEEP]) fail("status still shows asleep after the wake");
    wait_lock();
    wait_rounds_of_words(4);

    // A request while rounds are idle
    note("converter stopped, sleep_req in an idle round");
    round_check_from = RECEIVED_MAX;
    adc_hold = 1'b1;
    wait_cycles(3 * ROUND_CYCLES);
    @(posedge clk_core);
    sleep_req <= 1'b1;
    wait_sleep_ack(1'b1, SLEEP_ENTRY_LIMIT, "sleep_ack does not rise at the next round boundary of an idle round");
    wait_cycles(ROUND_CYCLES);
    @(posedge clk_core);
    sleep_req <= 1'b0;
    schedule_restart(adc_index, 1'b1, 1'b1);
    wait_sleep_ack(1'b0, SLEEP_EXIT_LIMIT, "sleep_ack does not fall after sleep_req");
    adc_hold = 1'b0;
    wait_lock();
    wait_rounds_of_words(4);

    // A request that ends before the acknowledge
    wait_random_phase();
    note("one-cycle sleep_req");
    round_check_from = RECEIVED_MAX;
    @(posedge clk_core);
    sleep_req <= 1'b1;
    @(posedge clk_core);
    sleep_req <= 1'b0;
    wait_sleep_ack(1'b1, SLEEP_ENTRY_LIMIT + 2, "sleep_ack does not pulse after a one-cycle sleep_req");
    wait_sleep_ack(1'b0, SLEEP_EXIT_LIMIT, "sleep_ack does not fall after a one-cycle sleep_req");
    schedule_restart(adc_index, 1'b1, 1'b1);
    wait_lock();
    wait_rounds_of_words(4);
  endtask

  task automatic run_converter_rate();
    logic [31:0] dealt_first;
    logic [31:0] dealt_second;
    bring_up("workload", 0, 0);
    wait_lock();
    wait_rounds_of_words(4);

    // Fast and slow converter; a fixed round rhythm would cross its slack here
    note("converter 4% fast");
    adc_speed = 1.04;
    wait_cycles(DRIFT_ROUNDS * ROUND_CYCLES);
    note("converter 4% slow");
    adc_speed = 0.96;
    wait_cycles(DRIFT_ROUNDS * ROUND_CYCLES);

    // Stopped converter: no round is dealt from data that never came
    note("converter stopped");
    adc_hold = 1'b1;
    wait_cycles(3 * ROUND_CYCLES);
    quiet_from = cycle;
    quiet_until = 32'h7FFF_FFFF;
    quiet_reason = "while the converter is stopped";
    read_register(REG_DEALT_ROUNDS, dealt_first);
    wait_cycles(8 * ROUND_CYCLES);
    read_register(REG_DEALT_ROUNDS, dealt_second);
    if (dealt_second != dealt_first) fail("rounds dealt while the converter is stopped");
    quiet_until = cycle;
    note("converter restarted");
    adc_speed = 1.0;
    adc_hold = 1'b0;
    finish_stream();
    check_stream_end();
  endtask

  task automatic run_offset_step();
    bring_up("offset_step", 0, 0);
    if (info_steps.size() != 1) fail("the offset_step case does not make exactly one tracker step");
    start_event_polling();
    finish_stream();
    stop_polling();
    if (offset_steps != 1) fail($sformatf("%0d tracker steps, expected exactly one", offset_steps));
    if (lockout_before_step) fail("step_lockout set before any step");
    if (!lockout_after_step) fail("step_lockout not set after the step");
    if (!lockout_cleared_after_step) fail("step_lockout does not clear after the step");
    check_stream_end();
  endtask

  // Check the one downward step of a case and its lockout
  function automatic void check_down_step();
    if (offset_steps != 1) fail($sformatf("%0d tracker steps, expected exactly one", offset_steps));
    if (offset_before_step != config_offset || offset_after_step != info_step_offsets[0])
      fail($sformatf("bin offset stepped from %0d to %0d, the model steps from %0d to %0d",
                     offset_before_step, offset_after_step, config_offset, info_step_offsets[0]));
    if (step_direction != -1) fail($sformatf("tracker step direction %0d, expected -1", step_direction));
    if (lockout_before_step) fail("step_lockout set before any step");
    if (!lockout_after_step) fail("step_lockout not set after the step");
    if (!lockout_cleared_after_step) fail("step_lockout does not clear after the step");
  endfunction

  // One step down to an odd offset at the negative limit, where offset_limit sets, then a second case that
  // steps down from an odd offset
  task automatic run_offset_down();
    steps_one_direction = 1;
    bring_up("offset_down", 0, 0);
    if (info_steps.size() != 1 || info_step_offsets[0] >= config_offset)
      fail("the offset_down case does not make exactly one downward tracker step");
    if (info_limit_round < 0) fail("the offset_down case does not reach the limit");
    start_event_polling();
    finish_stream();
    stop_polling();
    check_down_step();
    if (!limit_seen) fail("offset_limit not set at the negative limit");
    if (offset_previous != -OFFSET_LIMIT) fail($sformatf("bin offset ends at %0d, not at -%0d", offset_previous, OFFSET_LIMIT));
    check_stream_end();

    // The step from an odd offset clears bit 0, where a step from an even one borrows from it. The case's
    // cma_radius also brings some symbol centres to a margin of exactly 2048, checked by the exact stream.
    note("second case: a step down from an odd offset");
    clear_case_state();
    bring_up("offset_down_odd", 0, 0);
    if (info_steps.size() != 1 || info_step_offsets[0] != config_offset - 1 || config_offset % 2 == 0)
      fail("the offset_down_odd case does not make exactly one downward tracker step from an odd offset");
    start_event_polling();
    finish_stream();
    stop_polling();
    check_down_step();
    check_stream_end();
  endtask

  task automatic run_offset_limit();
    logic [31:0] status;
    bit cleared = 0;
    int start;
    steps_one_direction = 1;
    bring_up("offset_limit", 0, 0);
    if (info_limit_round < 0) fail("the offset_limit case does not reach the limit");
    start_event_polling();
    start = cycle;
    while (!limit_seen) begin
      @(posedge clk_core);
      if (adc_exhausted) fail("offset_limit never set");
    end

    // Writing 0 leaves the sticky bit, writing 1 clears it
    stop_polling();
    axi_write(REG_STATUS, 32'h0);
    read_status(status);
    limit_sticky = 0;
    for (int attempt = 0; attempt < 6 && !cleared; attempt++) begin
      axi_write(REG_STATUS, 32'h2);
      read_register(REG_STATUS, status);
      if (magnitude(status_offset(status)) != OFFSET_LIMIT) fail("status write moved the bin offset");
      if (!status[STATUS_LIMIT]) cleared = 1;
      else wait_cycles(17 + 11 * attempt);
    end
    if (!cleared) fail("writing 1 does not clear offset_limit");
    note("offset_limit cleared");
    event_timing = 0;
    limit_seen = 0;
    poll_enabled = 1;
    finish_stream();
    stop_polling();
    if (magnitude(offset_previous) != OFFSET_LIMIT) fail($sformatf("bin offset ends at %0d, not at the limit", offset_previous));
    if (offset_steps != info_steps.size()) fail($sformatf("%0d tracker steps, the model makes %0d", offset_steps, info_steps.size()));
    check_stream_end();

    // Pulse s_axi_aresetn with the tracker at the limit and no round dealt
    note("tracker state over s_axi_aresetn at the offset limit");
    check_status_over_axi_reset();

    // Clear offset_limit once and let the tracker set it again
    replay_stream();
    axi_write(REG_CONTROL, 32'd1);
    axi_write(REG_STATUS, 32'h2);
    read_register(REG_STATUS, status);
    if (status[STATUS_LIMIT]) fail("offset_limit still set after the write to clear it, before any decision");
    start = cycle;
    while (!status[STATUS_LIMIT]) begin
      read_register(REG_STATUS, status);
      if (cycle - start > 16 * ROUND_CYCLES) fail("offset_limit does not set again with the tracker at the limit");
    end
    note("offset_limit set again after one write to clear it");

    // Stop dealing, so that no decision follows, then pulse s_axi_aresetn
    axi_write(REG_CONTROL, 32'd0);
    wait_cycles(8 * ROUND_CYCLES);
    read_register(REG_STATUS, status);
    if (!status[STATUS_LIMIT] || magnitude(status_offset(status)) != OFFSET_LIMIT)
      fail($sformatf("status reads 0x%08h with dealing stopped at the limit", status));
    check_status_over_axi_reset();
  endtask

  // Read, write and read again, each presented once the access before it is taken. The first read is taken
  // before the write and returns the old value, the second after it and returns the new one.
  task automatic check_read_after_write(input logic [11:0] first_address, input logic [11:0] address,
                                        input logic [31:0] value, input int hold_cycles);
    axi_access_t accesses [$];
    axi_access_t access;
    logic [31:0] first_old;
    logic [31:0] old;
    logic [31:0] written;
    read_register(first_address, first_old);
    read_register(address, old);
    written = value & register_fields(address);

    // Build the three accesses
    access = '0;
    access.address = first_address;
    accesses.push_back(access);
    access.write = 1;
    access.address = address;
    access.data = value;
    accesses.push_back(access);
    access.write = 0;
    access.data = '0;
    accesses.push_back(access);

    axi_sequence(accesses, hold_cycles);
    note($sformatf("read of 0x%03h taken in cycle %0d, write of 0x%03h taken in cycle %0d and answered in cycle %0d, read of 0x%03h taken in cycle %0d and answered in cycle %0d",
                   first_address, accesses[0].accepted, address, accesses[1].accepted, accesses[1].answered,
                   address, accesses[2].accepted, accesses[2].answered));
    if (accesses[0].data !== first_old)
      fail($sformatf("read of 0x%03h taken before a write of 0x%03h returns 0x%08h, expected 0x%08h",
                     first_address, address, accesses[0].data, first_old));
    if (accesses[2].data !== written)
      fail($sformatf("read of 0x%03h taken in cycle %0d, after its write in cycle %0d, returns 0x%08h, expected the written 0x%08h (write answered in cycle %0d, read in cycle %0d)",
                     address, accesses[2].accepted, accesses[1].accepted, accesses[2].data, written,
                     accesses[1].answered, accesses[2].answered));

    // Restore the register
    axi_write(address, old);
    expect_register(address, old);
  endtask

  // Coefficient reads queued back to back on each side of one coefficient write. Reads taken before the write
  // return the old value and reads taken after it the new one, and the write is not held back by the later reads.
  task automatic check_write_among_reads();
    int coefficient [4];
    logic [31:0] original [4];
    logic [31:0] written;
    logic [31:0] expected [$];
    axi_access_t accesses [$];
    axi_access_t access;
    int overtaken = 0;
    int waited;
    string side;
    coefficient = '{1, COEF_COUNT / 4 + 2, COEF_COUNT / 2 + 5, COEF_COUNT - 3};
    for (int i = 0; i < 4; i++) read_coefficient(coefficient[i], original[i]);
    written = original[3] ^ 32'h0155_02AA;
    note($sformatf("coefficient write between %0d reads and %0d more, enable low", ORDER_READS, ORDER_READS));

    // Read the written coefficient last before the write and first after it
    access = '0;
    for (int n = 0; n < ORDER_READS; n++) begin
      access.address = REG_COEF + 12'(4 * coefficient[(ORDER_READS + 2 - n) % 4]);
      accesses.push_back(access);
      expected.push_back(original[(ORDER_READS + 2 - n) % 4]);
    end
    access.write = 1;
    access.address = REG_COEF + 12'(4 * coefficient[3]);
    access.data = written;
    accesses.push_back(access);
    expected.push_back(written);
    access.write = 0;
    access.data = '0;
    for (int n = 0; n < ORDER_READS; n++) begin
      access.address = REG_COEF + 12'(4 * coefficient[(n + 3) % 4]);
      accesses.push_back(access);
      expected.push_back(((n + 3) % 4 == 3) ? written : original[(n + 3) % 4]);
    end

    axi_sequence(accesses, 0);
    waited = accesses[ORDER_READS].answered - accesses[ORDER_READS].accepted;
    for (int n = ORDER_READS + 1; n < accesses.size(); n++)
      if (accesses[n].answered < accesses[ORDER_READS].answered) overtaken++;
    note($sformatf("write of 0x%03h taken in cycle %0d is answered %0d cycles later, after %0d of the %0d reads taken after it",
                   accesses[ORDER_READS].address, accesses[ORDER_READS].accepted, waited, overtaken, ORDER_READS));

    // Check the write's response, then every read against the write's place in the order
    if (waited > ORDER_WRITE_LIMIT)
      fail($sformatf("coefficient write of 0x%03h taken in cycle %0d is answered %0d cycles later, after %0d of the %0d reads taken after it; expected within %0d cycles",
                     accesses[ORDER_READS].address, accesses[ORDER_READS].accepted, waited, overtaken, ORDER_READS,
                     ORDER_WRITE_LIMIT));
    for (int n = 0; n < accesses.size(); n++) begin
      if (n == ORDER_READS) continue;
      side = (n < ORDER_READS) ? "before" : "after";
      if (accesses[n].data !== expected[n])
        fail($sformatf("coefficient read %0d of 0x%03h, taken in cycle %0d %s the write taken in cycle %0d, returns 0x%08h, expected 0x%08h",
                       n, accesses[n].address, accesses[n].accepted, side, accesses[ORDER_READS].accepted,
                       accesses[n].data, expected[n]));
    end

    // Restore the coefficient
    write_coefficient(coefficient[3], original[3]);
    read_coefficient(coefficient[3], written);
    if (written !== original[3])
      fail($sformatf("coefficient %0d reads 0x%08h after the sequence, last written 0x%08h", coefficient[3], written, original[3]));
  endtask

  task automatic run_axi_coef();
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] frozen;
    logic [31:0] released_value [$];
    int released_index [$];
    int released_cycle [$];
    int coefficient;
    int held;
    int bound;
    int rounds;
    int moved = 0;
    int first;
    int judged = 0;
    logic [31:0] original [$];
    logic [11:0] queue_address [$];
    logic [31:0] queue_value [$];
    int waited;
    find_adapting();
    bring_up("workload", 0, 1);

    // Reads in mid-traffic leave the stream bit-exact
    wait_rounds_of_words(2);
    note("coefficient reads in mid-traffic");
    held = held_coefficient();
    for (int n = 0; n < 12; n++) begin
      wait_cycles($urandom_range(80, 0));
      coefficient = adapting[(n * 7) % adapting.size()];
      read_coefficient(coefficient, value);
      if (held >= 0) begin
        read_coefficient(held, data);
        if (data !== coef_values[held]) fail($sformatf("held coefficient %0d reads 0x%08h, written 0x%08h", held, data, coef_values[held]));
      end
    end

    // A write and a read presented together: the write goes first
    wait_lock();
    axi_write_and_read(REG_FREQ_INIT, 32'h000A_5A5A, REG_FREQ_INIT, data);
    if (data !== 32'h000A_5A5A) fail($sformatf("read presented with a write returns 0x%08h, not the new value", data));
    axi_write(REG_FREQ_INIT, config_freq_init);
    note("coefficient writes in mid-traffic");
    exact_limit = word_count;
    coefficient = adapting[0];
    read_coefficient(coefficient, value);
    frozen = value | COEF_HOLD;
    axi_write_and_read(REG_COEF + 12'(4 * coefficient), frozen, REG_COEF + 12'(4 * coefficient), data);
    if (data !== frozen) fail($sformatf("coefficient read presented with its write returns 0x%08h, written 0x%08h", data, frozen));
    write_coefficient(coefficient, value & ~COEF_HOLD);

    // Writes swept across the update of the same bin, one round after the read that the update answered
    for (int n = 0; n < SWEEP_WRITES; n++) begin
      coefficient = adapting[(n * 5 + 3) % adapting.size()];
      read_coefficient(coefficient, value);
      wait_cycles(ROUND_CYCLES / 2 + 4 + (n * (ROUND_CYCLES / 2 - 4)) / SWEEP_WRITES);
      frozen = value | COEF_HOLD;
      write_coefficient(coefficient, frozen);
      wait_cycles(2 * ROUND_CYCLES);
      read_coefficient(coefficient, data);
      if (data !== frozen) fail($sformatf("coefficient %0d written 0x%08h with hold reads 0x%08h", coefficient, frozen, data));

      // Release: the written value stands through the round in which it lands
      write_coefficient(coefficient, value & ~COEF_HOLD);
      read_coefficient(coefficient, data);
      if (data !== (value & ~COEF_HOLD))
        fail($sformatf("coefficient %0d written 0x%08h reads 0x%08h in the same round", coefficient, value & ~COEF_HOLD, data));
      released_index.push_back(coefficient);
      released_value.push_back(value & ~COEF_HOLD);
      released_cycle.push_back(cycle);
    end

    // Released coefficients adapt again, by at most one step per round
    wait_cycles(4 * ROUND_CYCLES);
    for (int n = 0; n < released_index.size(); n++) begin
      read_coefficient(released_index[n], data);
      rounds = (cycle - released_cycle[n]) / ROUND_CYCLES + 2;
      bound = (ENGINES << config_mu_shift) * rounds;
      if (magnitude(coefficient_re(data) - coefficient_re(released_value[n])) > bound ||
          magnitude(coefficient_im(data) - coefficient_im(released_value[n])) > bound)
        fail($sformatf("coefficient %0d moved from 0x%08h to 0x%08h, more than %0d in %0d rounds",
                       released_index[n], released_value[n], data, bound, rounds));
      if (data[31]) fail($sformatf("coefficient %0d keeps its hold bit after release", released_index[n]));
      if (data != released_value[n]) moved++;
    end
    note($sformatf("%0d of %0d released coefficients adapted", moved, released_index.size()));
    if (moved == 0) fail("no released coefficient adapts");
    wait_rounds_of_words(2);

    // With sb_shift 0 a soft value is sat(v, 4). A part that the model gives as 2 or more at sb_shift 4 is beyond
    // 8, with margin for the small change that the coefficient writes made, so it saturates; the hard decisions
    // still decode.
    note("sb_shift 0");
    read_register(REG_SB_SHIFT, data);
    axi_write(REG_SB_SHIFT, 32'd0);
    wait_rounds_of_words(1);
    first = word_count;
    wait_rounds_of_words(2);
    for (int i = first; i < word_count && i < fec_count; i++) begin
      for (int part = 0; part < 4; part++) begin
        if (magnitude(int'($signed(fec_expected[i][4 * part +: 4]))) < 2) continue;
        judged++;
        if (received[i][4 * part +: 4] != 4'h7 && received[i][4 * part +: 4] != 4'h8)
          fail($sformatf("soft word %0d is 0x%04h with sb_shift 0, where the model gives 0x%04h at sb_shift 4; part %0d should saturate",
                         i, received[i], fec_expected[i], part));
      end
    end
    note($sformatf("%0d soft values saturated with sb_shift 0", judged));
    if (judged < 4 * WORDS_PER_ROUND) fail("too few soft values to judge sb_shift 0");
    axi_write(REG_SB_SHIFT, data);

    // Clear enable, so that every memory slot is free once the round in progress ends
    note($sformatf("coefficient read queued between %0d writes and %0d more, enable low", QUEUE_WRITES, QUEUE_WRITES));
    exact_limit = minimum(exact_limit, word_count);
    decode_state = DECODE_IDLE;
    round_check_from = RECEIVED_MAX;
    axi_write(REG_CONTROL, 32'd0);
    wait_cycles(RESTART_TAIL_CYCLES);

    // Write changed values, then the old ones in reverse order, so that the write after the read rewrites its address
    for (int i = 0; i < QUEUE_WRITES; i++) begin
      read_coefficient(3 * i, value);
      original.push_back(value);
      queue_address.push_back(REG_COEF + 12'(12 * i));
      queue_value.push_back(value ^ 32'h0155_02AA);
    end
    for (int i = QUEUE_WRITES - 1; i >= 0; i--) begin
      queue_address.push_back(REG_COEF + 12'(12 * i));
      queue_value.push_back(original[i]);
    end
    axi_queue(queue_address, queue_value, QUEUE_WRITES, queue_address[QUEUE_WRITES - 1], data);
    waited = read_data_cycle - read_address_cycle;
    note($sformatf("read of 0x%03h accepted in cycle %0d returns 0x%08h %0d cycles later", queue_address[QUEUE_WRITES - 1],
                   read_address_cycle, data, waited));
    if (waited > QUEUE_READ_LIMIT || data !== queue_value[QUEUE_WRITES - 1])
      fail($sformatf("coefficient read of 0x%03h returns 0x%08h %0d cycles after it was accepted; expected 0x%08h from the last write accepted before it, within %0d cycles",
                     queue_address[QUEUE_WRITES - 1], data, waited, queue_value[QUEUE_WRITES - 1], QUEUE_READ_LIMIT));

    // Check that every coefficient holds its old value again
    for (int i = 0; i < QUEUE_WRITES; i++) begin
      read_coefficient(3 * i, data);
      if (data !== original[i]) fail($sformatf("coefficient %0d reads 0x%08h after the queue, last written 0x%08h", 3 * i, data, original[i]));
    end

    // Reads taken after a write that waits behind an open read
    note("register reads after a write taken during a coefficient read, enable low");
    check_read_after_write(REG_COEF, REG_KP_SHIFT, 32'h0000_0010, 0);
    check_read_after_write(REG_COEF + 12'(4 * (COEF_COUNT / 4 + 1)), REG_KI_SHIFT, 32'h0000_0011, 0);
    check_read_after_write(REG_COEF + 12'(4 * (COEF_COUNT / 2 + 2)), REG_KD_SHIFT, 32'h0000_0010, 0);
    note($sformatf("reads around a write, first read held by rready low for %0d clk_cfg cycles", ORDER_HOLD_CYCLES));
    check_read_after_write(REG_KD_SHIFT, REG_KD_SHIFT, 32'h0000_0013, ORDER_HOLD_CYCLES);
    check_read_after_write(REG_KP_SHIFT, REG_KI_SHIFT, 32'h0000_0015, ORDER_HOLD_CYCLES);
    check_read_after_write(REG_COEF + 12'(4 * (COEF_COUNT - 1)), REG_KD_SHIFT, 32'h0000_0017, ORDER_HOLD_CYCLES);
    check_write_among_reads();
  endtask

  // Stop the converter before the case's restart word, let every round before it be dealt, then clear
  // enable and set it again (specification, Restart and discard). The carrier state and the coefficients
  // are kept; the symbols in flight and the blocks dealt before round 1 are dropped, and the output stays
  // bit-exact across the restart. The first word used after it follows the bring-up's rule: the converter
  // side has seen enable cleared, so the first word follows two edges that carry no data.
  task automatic restart_within_case();
    logic [31:0] dealt;
    int start;
    int rounds_before;
    if (info_restart_word < 0) fail($sformatf("case %s has no restart", case_name));
    rounds_before = info_restart_word / ADC_WORDS_PER_ROUND;
    adc_stop_at = info_restart_word;
    start = cycle;
    while (!adc_hold) begin
      @(posedge clk_core);
      if (adc_exhausted || cycle - start > WATCHDOG_CYCLES / 2)
        fail($sformatf("the converter does not reach word %0d", info_restart_word));
    end
    note($sformatf("converter stopped before word %0d", adc_index));
    wait_cycles(4 * ROUND_CYCLES);
    read_register(REG_DEALT_ROUNDS, dealt);
    if (dealt != rounds_before)
      fail($sformatf("%0d rounds dealt from the %0d complete rounds before the converter stopped", dealt, rounds_before));

    // The output is no longer decoded against the bits, whose alignment the restart moves; it stays bit-exact
    decode_state = DECODE_IDLE;
    round_check_from = RECEIVED_MAX;
    note("enable cleared");
    axi_write(REG_CONTROL, 32'd0);
    adc_data = '0;
    adc_blank = 1'b1;
    adc_hold = 1'b0;
    wait_cycles(2 * ROUND_CYCLES);
    adc_hold = 1'b1;
    wait_cycles(8);
    note("enable set");
    axi_write(REG_CONTROL, 32'd1);
    wait_cycles(ROUND_CYCLES);
    adc_blank = 1'b0;
    adc_gap = SYNC_EDGES;
    adc_hold = 1'b0;
  endtask

  // The phase case, then a restart by enable that keeps the carrier state, with a carrier 0.3 bins off
  task automatic run_phase();
    bring_up("phase", 0, 0);
    finish_stream();
    check_stream_end();
    clear_case_state();
    bring_up("restart", 0, 0);
    restart_within_case();
    finish_stream();
    check_stream_end();
  endtask

  task automatic run_offset_write();
    logic [31:0] status;
    logic [31:0] data;
    int written;
    int start;
    bit applied = 0;
    int replaced = 0;
    int replaced_first = 0;
    int steps_after = 0;
    bring_up("offset_edge", 0, 0);
    if (info_steps.size() != 1) fail("the offset_edge case does not make exactly one tracker step");
    start_event_polling();
    while (offset_steps == 0) begin
      @(posedge clk_core);
      if (adc_exhausted) fail("no tracker step to write against");
    end

    // Write the old offset while the step holds the lockout
    stop_polling();
    read_status(status);
    if (!status[STATUS_LOCKOUT] || offset_steps != 1) fail("no tracker step in its lockout to write against");
    written = offset_before_step;
    note($sformatf("offset %0d written during the lockout of the step to %0d", written, offset_after_step));
    exact_limit = word_count;
    event_timing = 0;
    offset_written = 1;
    axi_write(REG_OFFSET, 32'(written) & OFFSET_MASK);
    start = cycle;
    while (!applied) begin
      read_status(status);
      if (status_offset(status) == written) begin
        applied = 1;
        if (status[STATUS_LOCKOUT]) fail("step_lockout still set when the written offset takes effect");
      end
      if (cycle - start > OFFSET_WRITE_LIMIT) fail("the written offset does not win at the next round boundary");
    end
    expect_register(REG_OFFSET, 32'(written) & OFFSET_MASK);

    // Decoding continues through both offset changes
    offset_written = 0;
    poll_enabled = 1;
    wait_rounds_of_words(12);
    stop_polling();

    // Sweep offset writes over the phases of the round with every decision beyond the threshold, and read
    // the status back to back after each
    note($sformatf("%0d offset writes swept over the round, track_threshold 0", OFFSET_SWEEP_WRITES));
    replay_stream();
    axi_write(REG_TRACK_THRESHOLD, 32'd0);
    start = cycle;
    for (int n = 0; n < OFFSET_SWEEP_WRITES; n++) begin
      int accepted;
      int elapsed;
      bit first;
      bit stepped;
      while (cycle < start + n * OFFSET_SWEEP_PERIOD) @(posedge clk_core);
      written = n % 3 - 1;
      axi_write(REG_OFFSET, 32'(written) & OFFSET_MASK);
      accepted = maximum(write_address_cycle, write_data_cycle);
      first = 1;
      stepped = 0;

      // Judge the reads whose data leaves within OFFSET_HOLD_CYCLES of the acceptance
      while (cycle < start + (n + 1) * OFFSET_SWEEP_PERIOD - 2 * ROUND_CYCLES / 3) begin
        read_register(REG_STATUS, status);
        elapsed = read_data_cycle - accepted;
        if (elapsed <= OFFSET_HOLD_CYCLES && (status_offset(status) != written || status[STATUS_LOCKOUT])) begin
          note($sformatf("offset %0d accepted in cycle %0d: status reads 0x%08h %0d cycles later", written, accepted,
                         status, elapsed));
          if (first) replaced_first++;
          replaced++;
          break;
        end
        if (status_offset(status) != written && !stepped) begin
          stepped = 1;
          steps_after++;
        end
        first = 0;
      end
    end
    note($sformatf("%0d of %0d written offsets stepped from later", steps_after, OFFSET_SWEEP_WRITES));
    if (replaced > 0)
      fail($sformatf("%0d of %0d written offsets changed within %0d cycles of acceptance, %0d of them in the first status read after the write",
                     replaced, OFFSET_SWEEP_WRITES, OFFSET_HOLD_CYCLES, replaced_first));
    if (steps_after < OFFSET_SWEEP_WRITES / 2)
      fail($sformatf("the tracker stepped from only %0d of %0d written offsets", steps_after, OFFSET_SWEEP_WRITES));
  endtask

  // Top-level sequence
  // One process for each test, so that each compiles as a function of its own
  bit started = 0;
  bit test_done = 0;
  initial begin
    wait (started);
    if (test_name == "workload") begin
      run_workload();
      test_done = 1;
    end
  end
  initial begin
    wait (started);
    if (test_name == "reset_core") begin
      run_reset_core();
      test_done = 1;
    end
  end
  initial begin
    wait (started);
    if (test_name == "reset_adc") begin
      run_reset_adc();
      test_done = 1;
    end
  end
  initial begin
    wait (started);
    if (test_name == "reset_axi") begin
      run_reset_axi();
      test_done = 1;
    end
  end
  initial begin
    wait (started);
    if (test_name == "sleep") begin
      run_sleep();
      test_done = 1;
    end
  end
  initial begin
    wait (started);
    if (test_name == "converter_rate") begin
      run_converter_rate();
      test_done = 1;
    end
  end
  initial begin
    wait (started);
    if (test_name == "offset_step") begin
      run_offset_step();
      test_done = 1;
    end
  end
  initial begin
    wait (started);
    if (test_name == "offset_limit") begin
      run_offset_limit();
      test_done = 1;
    end
  end
  initial begin
    wait (started);
    if (test_name == "offset_down") begin
      run_offset_down();
      test_done = 1;
    end
  end
  initial begin
    wait (started);
    if (test_name == "axi_coef") begin
      run_axi_coef();
      test_done = 1;
    end
  end
  initial begin
    wait (started);
    if (test_name == "phase") begin
      run_phase();
      test_done = 1;
    end
  end
  initial begin
    wait (started);
    if (test_name == "offset_write") begin
      run_offset_write();
      test_done = 1;
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    core_period_ps = period_ns * 1000.0;
    adc_period_ps = period_ns * 1000.0 * ADC_PERIOD_RATIO;
    note($sformatf("clk_core %.3f ns, clk_adc %.5f ns", core_period_ps / 1000.0, adc_period_ps / 1000.0));
    note($sformatf("FFT_LENGTH %0d: rounds of %0d cycles, %0d converter words and %0d soft words; %0d coefficient words",
                   FFT_LENGTH, ROUND_CYCLES, ADC_WORDS_PER_ROUND, WORDS_PER_ROUND, COEF_COUNT));

    // Clocks and watchdog
    fork
      forever begin
        #(core_period_ps / 2.0) clk_core = 1'b1;
        #(core_period_ps / 2.0) clk_core = 1'b0;
      end
      run_adc_clock();
      run_status_poller();
      begin
        wait_cycles(WATCHDOG_CYCLES);
        fail("watchdog");
      end
    join_none

    // Start the selected test's process and wait for it
    if (!(test_name inside {"workload", "reset_core", "reset_adc", "reset_axi", "sleep", "converter_rate", "offset_step", "offset_limit", "offset_down", "axi_coef", "phase", "offset_write"}))
      fail($sformatf("unknown test %s", test_name));
    started = 1;
    wait (test_done || failed);

    if (!failed) begin
      if (lock_count == 0) fail("output never decoded");
      note($sformatf("%0d soft words, %0d checked bit-exact, %0d round spacings checked", word_count,
                     minimum(word_count, exact_limit), spacing_checked));
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
