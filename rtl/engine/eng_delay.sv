// Delay line
module eng_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  if (DEPTH == 0) begin : g_wire
    logic clock_unused;

    assign clock_unused = clk;
    assign out_data = in_data;
  end else begin : g_line
    // Store every other stage inverted: the kit's flops have inverting outputs,
    // so a chain of inverting stages needs no inverter between the flops
    logic [WIDTH-1:0] stages [DEPTH];

    always_ff @(posedge clk) begin
      stages[0] <= ~in_data;
      for (int i = 1; i < DEPTH; i++) begin
        stages[i] <= ~stages[i-1];
      end
    end

    assign out_data = (DEPTH % 2 == 1) ? ~stages[DEPTH-1] : stages[DEPTH-1];
  end

endmodule
