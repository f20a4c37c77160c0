// Gate-site registers and regional clock gates of one engine column
module rxdsp_engine_column
  import rxdsp_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   gate_enable,
  input  logic                   run,
  input  logic                   engine_rst_n,
  input  logic [15:0]            deal_source_south,
  input  logic [15:0]            deal_source_north,
  input  logic                   ctl_start_source,
  input  logic [OFFSET_BITS-1:0] ctl_offset_source,
  input  logic [79:0]            coef_bcast,
  output logic                   gclk_south,
  output logic                   gclk_north,
  output logic                   site_rst_n,
  output logic [15:0]            deal_data_south,
  output logic [15:0]            deal_data_north,
  output logic                   ctl_start,
  output logic [OFFSET_BITS-1:0] ctl_offset,
  output logic [79:0]            coef_data,
  input  logic [15:0]            engine_out_south,
  input  logic [15:0]            engine_out_north,
  input  logic [15:0]            engine_grad_south,
  input  logic [15:0]            engine_grad_north,
  output logic [15:0]            out_data_south,
  output logic [15:0]            out_data_north,
  output logic [15:0]            grad_data_south,
  output logic [15:0]            grad_data_north
);

  // Regional gates at the engines' clock pins
  rxdsp_clock_gate u_gate_south (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gclk_south)
  );

  rxdsp_clock_gate u_gate_north (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gclk_north)
  );

  // Deal, control and reset start in the free-running dealer
  always_ff @(posedge clk) begin
    site_rst_n <= engine_rst_n;
    deal_data_south <= deal_source_south;
    deal_data_north <= deal_source_north;
    ctl_start <= ctl_start_source;
    ctl_offset <= ctl_offset_source;
  end

  // Broadcast and engine outputs stay in the frozen datapath
  always_ff @(posedge clk) begin
    if (run) begin
      coef_data <= coef_bcast;
      out_data_south <= engine_out_south;
      out_data_north <= engine_out_north;
      grad_data_south <= engine_grad_south;
      grad_data_north <= engine_grad_north;
    end
  end

endmodule
