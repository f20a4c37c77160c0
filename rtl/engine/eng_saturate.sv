// Signed saturation
module eng_saturate #(
  parameter int IN_WIDTH = 14,
  parameter int OUT_WIDTH = 12
) (
  input  logic signed [IN_WIDTH-1:0]  value,
  output logic signed [OUT_WIDTH-1:0] result
);

  localparam logic signed [OUT_WIDTH-1:0] MAXIMUM = {1'b0, {(OUT_WIDTH - 1){1'b1}}};
  localparam logic signed [OUT_WIDTH-1:0] MINIMUM = {1'b1, {(OUT_WIDTH - 1){1'b0}}};

  // The value fits when all bits above the result are copies of its sign
  logic [IN_WIDTH-OUT_WIDTH:0] upper;
  logic                        fits;

  assign upper = value[IN_WIDTH-1:OUT_WIDTH-1];
  assign fits = (upper == '0) || (upper == '1);

  assign result = fits ? value[OUT_WIDTH-1:0] : (value[IN_WIDTH-1] ? MINIMUM : MAXIMUM);

endmodule
