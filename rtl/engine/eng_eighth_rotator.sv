// Rotation by a multiple of an eighth turn
module eng_eighth_rotator #(
  parameter int DATA_WIDTH = 13,
  parameter int OUT_WIDTH = 13,
  parameter bit INVERSE = 1'b0
) (
  input  logic                         clk,
  input  logic signed [DATA_WIDTH-1:0] data_re,
  input  logic signed [DATA_WIDTH-1:0] data_im,
  input  logic [1:0]                   next_turn,
  output logic signed [OUT_WIDTH-1:0]  out_re,
  output logic signed [OUT_WIDTH-1:0]  out_im
);

  localparam int P_WIDTH = DATA_WIDTH + 9;

  // Twiddle part of each input in each output part: 0, +/-181 or +/-256
  function automatic int weight(int part, int source, int step);
    int wr;
    int wi;
    wr = (step == 0) ? 256 : (step == 1) ? 181 : (step == 2) ? 0 : -181;
    wi = (step == 0) ? 0 : (step == 2) ? 256 : 181;
    wi = INVERSE ? wi : -wi;
    if (part == 0) begin
      return (source == 0) ? wr : -wi;
    end
    return (source == 0) ? wi : wr;
  endfunction

  logic signed [DATA_WIDTH-1:0] data [2];

  assign data[0] = data_re;
  assign data[1] = data_im;

  // Stage 1: shifted copies of the operands, inverted for a negative weight, in carry-save form
  // 181 = 128 + 32 + 16 + 4 + 1; an inverted row of weight 2^k needs 2^k added back
  logic [P_WIDTH-1:0] part_sum [2];
  logic [P_WIDTH-1:0] part_carry [2];

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [6*P_WIDTH-1:0]       rows;
    logic [P_WIDTH-1:0]         sum;
    logic [P_WIDTH-1:0]         carry;
    logic                       scaled;
    logic [1:0]                 pick;
    logic                       flip;
    logic signed [DATA_WIDTH:0] total;
    logic signed [DATA_WIDTH:0] difference;
    logic signed [DATA_WIDTH:0] operand;
    logic [P_WIDTH-1:0]         value;

    // Decode the turn of the data that arrives in the next cycle: the operand is dr, di,
    // dr + di or dr - di (both weights of an odd turn have the same size), with the sign
    // of the dr weight, or of di when dr has none
    always_ff @(posedge clk) begin
      scaled <= next_turn[0];
      for (int step = 0; step < 4; step++) begin
        if (next_turn == 2'(step)) begin
          if (weight(part, 1, step) == 0) begin
            pick <= 2'd0;
          end else if (weight(part, 0, step) == 0) begin
            pick <= 2'd1;
          end else if ((weight(part, 0, step) < 0) == (weight(part, 1, step) < 0)) begin
            pick <= 2'd2;
          end else begin
            pick <= 2'd3;
          end
          flip <= (weight(part, 0, step) != 0) ? weight(part, 0, step) < 0 : weight(part, 1, step) < 0;
        end
      end
    end

    assign total = (DATA_WIDTH + 1)'(data[0]) + (DATA_WIDTH + 1)'(data[1]);
    assign difference = (DATA_WIDTH + 1)'(data[0]) - (DATA_WIDTH + 1)'(data[1]);

    always_comb begin
      case (pick)
        2'd0: operand = (DATA_WIDTH + 1)'(data[0]);
        2'd1: operand = (DATA_WIDTH + 1)'(data[1]);
        2'd2: operand = total;
        default: operand = difference;
      endcase
    end

    // One row of 256 when not scaled
    assign value = P_WIDTH'(operand) ^ {P_WIDTH{flip}};
    assign rows[P_WIDTH*0 +: P_WIDTH] = scaled ? value << 7 : value << 8;
    assign rows[P_WIDTH*1 +: P_WIDTH] = scaled ? value << 5 : '0;
    assign rows[P_WIDTH*2 +: P_WIDTH] = scaled ? value << 4 : '0;
    assign rows[P_WIDTH*3 +: P_WIDTH] = scaled ? value << 2 : '0;
    assign rows[P_WIDTH*4 +: P_WIDTH] = scaled ? value : '0;
    assign rows[P_WIDTH*5 +: P_WIDTH] = P_WIDTH'(128) + (flip ? P_WIDTH'(scaled ? 181 : 256) : '0);

    eng_csa_tree #(
      .ROWS (6),
      .WIDTH(P_WIDTH)
    ) u_tree (
      .rows (rows),
      .sum  (sum),
      .carry(carry)
    );

    always_ff @(posedge clk) begin
      part_sum[part] <= sum;
      part_carry[part] <= carry;
    end
  end

  // Stage 2: carry-propagate add and drop the fraction
  logic [P_WIDTH-1:0] total_re;
  logic [P_WIDTH-1:0] total_im;

  assign total_re = part_sum[0] + part_carry[0];
  assign total_im = part_sum[1] + part_carry[1];

  always_ff @(posedge clk) begin
    out_re <= OUT_WIDTH'(total_re >> 8);
    out_im <= OUT_WIDTH'(total_im >> 8);
  end

endmodule
