// Scan clock mux
module rxdsp_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  logic scan_mode_n;

  // Select clk_scan when scan_mode is 1; scan_mode is static, so the AND-OR needs no glitch guard
  INVx1_ASAP7_75t_L u_select (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  AO22x2_ASAP7_75t_L u_cell (
    .A1(clk_func),
    .A2(scan_mode_n),
    .B1(clk_scan),
    .B2(scan_mode),
    .Y (clk_out)
  );

endmodule
