// Clock roots, clk_cfg divider and reset synchronizers
module rxdsp_clocking (
  input  logic clk_core,
  input  logic clk_adc_in,
  input  logic clk_scan,
  input  logic scan_mode,
  input  logic rst_core_n,
  input  logic rst_adc_n,
  input  logic s_axi_aresetn,
  output logic clk,
  output logic clk_adc,
  output logic clk_cfg,
  output logic cfg_phase,
  output logic core_rst_n,
  output logic fifo_read_rst_n,
  output logic fifo_write_rst_n,
  output logic cfg_rst_n
);

  logic divider;
  logic divider_next;
  logic divider_rst_n;
  logic divider_rst_n_delayed;
  logic fifo_rst_n;

  // Root muxes
  rxdsp_clock_mux u_core_mux (
    .clk_func (clk_core),
    .clk_scan (clk_scan),
    .scan_mode(scan_mode),
    .clk_out  (clk)
  );

  rxdsp_clock_mux u_adc_mux (
    .clk_func (clk_adc_in),
    .clk_scan (clk_scan),
    .scan_mode(scan_mode),
    .clk_out  (clk_adc)
  );

  rxdsp_clock_mux u_cfg_mux (
    .clk_func (divider),
    .clk_scan (clk_scan),
    .scan_mode(scan_mode),
    .clk_out  (clk_cfg)
  );

  // clk_cfg divider
  rxdsp_reset_sync u_divider_reset (
    .clk      (clk),
    .rst_in_n (s_axi_aresetn),
    .rst_out_n(divider_rst_n)
  );

  // Keep the divider running through s_axi_aresetn so that the clk_cfg registers reset while it is
  // asserted. Its release only sets the phase; the forced low stretches one low phase, never a pulse.
  assign divider_next = (divider_rst_n && !divider_rst_n_delayed) ? 1'b0 : !divider;

  always_ff @(posedge clk) begin
    divider_rst_n_delayed <= divider_rst_n;
    divider <= divider_next;
    cfg_phase <= divider_next;
  end

  // Core and converter resets
  rxdsp_reset_sync u_core_reset (
    .clk      (clk),
    .rst_in_n (rst_core_n),
    .rst_out_n(core_rst_n)
  );

  // Take the clk_cfg reset from the divider's synchronizer, which asserts with s_axi_aresetn, so that
  // its release follows the divider's and the clk_cfg registers see two clock edges in reset
  rxdsp_reset_sync u_cfg_reset (
    .clk      (clk_cfg),
    .rst_in_n (divider_rst_n),
    .rst_out_n(cfg_rst_n)
  );

  // Either converter FIFO reset clears both sides
  assign fifo_rst_n = rst_core_n & rst_adc_n;

  rxdsp_reset_sync u_fifo_read_reset (
    .clk      (clk),
    .rst_in_n (fifo_rst_n),
    .rst_out_n(fifo_read_rst_n)
  );

  rxdsp_reset_sync u_fifo_write_reset (
    .clk      (clk_adc),
    .rst_in_n (fifo_rst_n),
    .rst_out_n(fifo_write_rst_n)
  );

endmodule
