// Twiddle factor table
module eng_twiddle #(
  parameter int POINTS = 64,
  parameter bit INVERSE = 1'b0,
  parameter int INDEX_WIDTH = 6,
  parameter int WIDTH = 10
) (
  input  logic        [INDEX_WIDTH-1:0] index,
  output logic signed [WIDTH-1:0]       twiddle_re,
  output logic signed [WIDTH-1:0]       twiddle_im
);

  localparam int ENTRIES = 2 ** INDEX_WIDTH;

  // round(256 sin(2 pi a / 256)) for a = 0 to 64
  function automatic int quarter(int angle);
    case (angle)
      0: return 0;
      1: return 6;
      2: return 13;
      3: return 19;
      4: return 25;
      5: return 31;
      6: return 38;
      7: return 44;
      8: return 50;
      9: return 56;
      10: return 62;
      11: return 68;
      12: return 74;
      13: return 80;
      14: return 86;
      15: return 92;
      16: return 98;
      17: return 104;
      18: return 109;
      19: return 115;
      20: return 121;
      21: return 126;
      22: return 132;
      23: return 137;
      24: return 142;
      25: return 147;
      26: return 152;
      27: return 157;
      28: return 162;
      29: return 167;
      30: return 172;
      31: return 177;
      32: return 181;
      33: return 185;
      34: return 190;
      35: return 194;
      36: return 198;
      37: return 202;
      38: return 206;
      39: return 209;
      40: return 213;
      41: return 216;
      42: return 220;
      43: return 223;
      44: return 226;
      45: return 229;
      46: return 231;
      47: return 234;
      48: return 237;
      49: return 239;
      50: return 241;
      51: return 243;
      52: return 245;
      53: return 247;
      54: return 248;
      55: return 250;
      56: return 251;
      57: return 252;
      58: return 253;
      59: return 254;
      60: return 255;
      61: return 255;
      62: return 256;
      63: return 256;
      default: return 256;
    endcase
  endfunction

  // Unfold the quarter wave; rounding is symmetric because no value is a tie
  function automatic int sine(int angle);
    int a;
    a = angle % 256;
    if (a <= 64) begin
      return quarter(a);
    end
    if (a <= 128) begin
      return quarter(128 - a);
    end
    if (a <= 192) begin
      return -quarter(a - 128);
    end
    return -quarter(256 - a);
  endfunction

  // W = cos(t) -/+ j sin(t) with t = 2 pi m / POINTS, at scale 256
  logic signed [WIDTH-1:0] table_re [ENTRIES];
  logic signed [WIDTH-1:0] table_im [ENTRIES];

  for (genvar m = 0; m < ENTRIES; m++) begin : g_entry
    localparam int ANGLE = (m * (256 / POINTS)) % 256;
    localparam int COSINE = sine(ANGLE + 64);
    localparam int SINE = INVERSE ? sine(ANGLE) : -sine(ANGLE);

    assign table_re[m] = WIDTH'(COSINE);
    assign table_im[m] = WIDTH'(SINE);
  end

  assign twiddle_re = table_re[index];
  assign twiddle_im = table_im[index];

endmodule
