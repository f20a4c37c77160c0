// Four-state reset check of rxdsp
`timescale 1ps/1fs

module rxdsp_fourstate_tb;

  // Clocks and reset widths of the specification
  localparam real CORE_PERIOD = 1000.0;
  localparam real ADC_PERIOD = 2133.33;
  localparam int RESET_CYCLES = 4;
  localparam int RESET_MIN_CYCLES = 16;

  // Run lengths and limits
  localparam int RUN_CYCLES = 400;
  localparam int CORE_RESET_AT = 200;
  localparam int AXI_LIMIT = 64;

  // Registers used
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CMA_RADIUS = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h5258_4453;
  localparam logic [31:0] RADIUS_VALUE = 32'h0000_0A5C;

  // Ports, every input idle
  logic         clk_core = 1'b0;
  logic         clk_adc = 1'b0;
  logic         clk_scan = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_adc_n = 1'b0;
  logic         s_axi_aresetn = 1'b0;
  logic [127:0] adc_data = {16{8'h5A}};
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
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_adc      (clk_adc),
    .rst_adc_n    (rst_adc_n),
    .adc_data     (adc_data),
    .fec_data     (fec_data),
    .fec_valid    (fec_valid),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .cfg_phase    (cfg_phase),
    .sleep_req    (sleep_req),
    .sleep_ack    (sleep_ack),
    .clk_scan     (clk_scan),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Clocks, clk_scan idle
  always #(CORE_PERIOD / 2.0) clk_core = !clk_core;
  always #(ADC_PERIOD / 2.0) clk_adc = !clk_adc;

  int cycle = 0;
  bit checking = 1'b0;
  int checked_cycles = 0;
  bit completed = 1'b0;
  string failure = "";

  always @(posedge clk_core) cycle <= cycle + 1;

  // Keep the first failure; $finish ends the run only after the current time step
  task automatic fail(string reason);
    if (failure == "") failure = reason;
    $finish(0);
  endtask

  task automatic note(string message);
    $display("fourstate: cycle %0d: %s", cycle, message);
  endtask

  // Name the control outputs that are not 0 or 1
  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(fec_valid)) names = {names, " fec_valid"};
    if ($isunknown(sleep_ack)) names = {names, " sleep_ack"};
    if ($isunknown(cfg_phase)) names = {names, " cfg_phase"};
    if ($isunknown(s_axi_awready)) names = {names, " s_axi_awready"};
    if ($isunknown(s_axi_wready)) names = {names, " s_axi_wready"};
    if ($isunknown(s_axi_bvalid)) names = {names, " s_axi_bvalid"};
    if ($isunknown(s_axi_arready)) names = {names, " s_axi_arready"};
    if ($isunknown(s_axi_rvalid)) names = {names, " s_axi_rvalid"};
    if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) names = {names, " s_axi_bresp"};
    if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp)) names = {names, " s_axi_rresp"};
    return names;
  endfunction

  // Check the control outputs in the middle of every clk_core cycle
  always @(negedge clk_core) begin
    if (checking) begin
      string names;
      names = unknown_outputs();
      if (names != "") fail($sformatf("cycle %0d: unknown:%s", cycle, names));
      checked_cycles++;
    end
  end

  // AXI4-Lite master on clk_core, which changes its inputs at the end of a cycle in which cfg_phase was
  // high and samples the outputs there
  task automatic cfg_step();
    int waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
      if (waited > 8) fail("cfg_phase does not rise");
    end while (cfg_phase !== 1'b1);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_taken = 1'b0;
    bit data_taken = 1'b0;
    bit address_ready;
    bit data_ready;
    bit responded = 1'b0;
    int steps = 0;

    // Present address and data together
    cfg_step();
    address_ready = s_axi_awready;
    data_ready = s_axi_wready;
    @(posedge clk_core);
    s_axi_awaddr <= address;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hF;
    s_axi_wvalid <= 1'b1;
    s_axi_bready <= 1'b1;

    // Drop each valid after its transfer and wait for the response
    while (!responded) begin
      cfg_step();
      steps++;
      if (steps > AXI_LIMIT) fail($sformatf("write to 0x%03h does not complete", address));
      address_taken = address_taken || address_ready;
      data_taken = data_taken || data_ready;
      address_ready = s_axi_awready;
      data_ready = s_axi_wready;
      if (s_axi_bvalid === 1'b1) begin
        if (!address_taken || !data_taken) fail($sformatf("write response to 0x%03h before address and data were taken", address));
        if (s_axi_bresp !== 2'b00) fail($sformatf("write response to 0x%03h is %b, not OKAY", address, s_axi_bresp));
        responded = 1'b1;
      end
      @(posedge clk_core);
      if (address_taken) s_axi_awvalid <= 1'b0;
      if (data_taken) s_axi_wvalid <= 1'b0;
    end

    // Hold bready through the clk_cfg edge that takes the response
    cfg_step();
    if (s_axi_bvalid !== 1'b0) fail($sformatf("write response to 0x%03h stays valid after its transfer", address));
    @(posedge clk_core);
    s_axi_bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    bit address_taken = 1'b0;
    bit address_ready;
    bit responded = 1'b0;
    int steps = 0;

    // Present the address
    cfg_step();
    address_ready = s_axi_arready;
    @(posedge clk_core);
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    s_axi_rready <= 1'b1;

    // Drop the valid after its transfer and wait for the data
    while (!responded) begin
      cfg_step();
      steps++;
      if (steps > AXI_LIMIT) fail($sformatf("read from 0x%03h does not complete", address));
      address_taken = address_taken || address_ready;
      address_ready = s_axi_arready;
      if (s_axi_rvalid === 1'b1) begin
        if (!address_taken) fail($sformatf("read data from 0x%03h before the address was taken", address));
        if (s_axi_rresp !== 2'b00) fail($sformatf("read response from 0x%03h is %b, not OKAY", address, s_axi_rresp));
        data = s_axi_rdata;
        responded = 1'b1;
      end
      @(posedge clk_core);
      if (address_taken) s_axi_arvalid <= 1'b0;
    end

    // Hold rready through the clk_cfg edge that takes the data
    cfg_step();
    if (s_axi_rvalid !== 1'b0) fail($sformatf("read data from 0x%03h stays valid after its transfer", address));
    @(posedge clk_core);
    s_axi_rready <= 1'b0;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    axi_read(address, value);
    if (value !== expected) fail($sformatf("read of 0x%03h gives 0x%08h, expected 0x%08h", address, value, expected));
    note($sformatf("read 0x%03h = 0x%08h", address, value));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  initial begin
    // Hold all three resets for the minimum rst_core_n pulse, the only reset width the specification sets
    note($sformatf("resets asserted for %0d clk_core cycles", RESET_CYCLES));
    wait_cycles(RESET_CYCLES);
    #(CORE_PERIOD * 0.3);
    rst_core_n = 1'b1;
    rst_adc_n = 1'b1;
    s_axi_aresetn = 1'b1;
    note("resets released");

    // Start checking rst_min_cycles after the release. The regional gates stay open until then so that the
    // engines' registered reset completes, which makes it the end of the reset sequence.
    wait_cycles(RESET_MIN_CYCLES);
    @(negedge clk_core);
    checking = 1'b1;
    note("checking control outputs every cycle");

    // One register read, one write and its read-back
    expect_register(ADDRESS_ID, ID_VALUE);
    axi_write(ADDRESS_CMA_RADIUS, RADIUS_VALUE);
    note($sformatf("wrote 0x%03h = 0x%08h", ADDRESS_CMA_RADIUS, RADIUS_VALUE));
    expect_register(ADDRESS_CMA_RADIUS, RADIUS_VALUE);

    // Pulse rst_core_n alone
    wait (cycle >= CORE_RESET_AT);
    #(CORE_PERIOD * 0.3);
    rst_core_n = 1'b0;
    note("rst_core_n asserted alone");
    wait_cycles(RESET_CYCLES);
    #(CORE_PERIOD * 0.3);
    rst_core_n = 1'b1;
    note("rst_core_n released");
    wait_cycles(RESET_MIN_CYCLES);
    expect_register(ADDRESS_ID, ID_VALUE);
    expect_register(ADDRESS_CMA_RADIUS, RADIUS_VALUE);

    // Run on with the ports idle
    wait (cycle >= CORE_RESET_AT + RUN_CYCLES);
    @(negedge clk_core);
    note($sformatf("%0d cycles checked", checked_cycles));
    completed = 1'b1;
    $finish(0);
  end

  // Print the verdict as the last line
  final begin
    if (failure != "") $display("FOURSTATE FAIL %s", failure);
    else if (!completed) $display("FOURSTATE FAIL the run ended early");
    else $display("FOURSTATE PASS");
  end

endmodule
