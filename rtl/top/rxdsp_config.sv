// AXI4-Lite slave and register file
module rxdsp_config
  import rxdsp_pkg::*;
(
  input  logic                   clk_cfg,
  input  logic                   rst_n,
  input  logic [11:0]            s_axi_awaddr,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [11:0]            s_axi_araddr,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic                   enable,
  output logic [15:0]            cma_radius,
  output logic [2:0]             mu_shift,
  output logic [4:0]             kp_shift,
  output logic [4:0]             ki_shift,
  output logic [4:0]             kd_shift,
  output logic [2:0]             sb_shift,
  output logic [OFFSET_BITS-1:0] offset_value,
  output logic                   offset_write,
  output logic [19:0]            freq_init,
  output logic [19:0]            track_threshold,
  output logic                   limit_clear,
  input  logic                   asleep,
  input  logic                   offset_limit,
  input  logic                   step_lockout,
  input  logic [OFFSET_BITS-1:0] offset_current,
  input  logic [31:0]            dealt_rounds,
  input  logic [31:0]            idle_rounds,
  output logic                   coef_req,
  output logic                   coef_write,
  output logic [BIN_BITS+1:0]    coef_addr,
  output logic [22:0]            coef_wdata,
  input  logic                   coef_ack,
  input  logic [22:0]            coef_rdata
);

  typedef enum logic [1:0] {
    Idle,
    CoefWait,
    CoefRelease
  } access_state_t;

  localparam logic [9:0] AddressId = 10'h000;
  localparam logic [9:0] AddressControl = 10'h001;
  localparam logic [9:0] AddressStatus = 10'h002;
  localparam logic [9:0] AddressCmaRadius = 10'h003;
  localparam logic [9:0] AddressMuShift = 10'h004;
  localparam logic [9:0] AddressKpShift = 10'h005;
  localparam logic [9:0] AddressKiShift = 10'h006;
  localparam logic [9:0] AddressKdShift = 10'h007;
  localparam logic [9:0] AddressSbShift = 10'h008;
  localparam logic [9:0] AddressOffset = 10'h009;
  localparam logic [9:0] AddressFreqInit = 10'h00A;
  localparam logic [9:0] AddressTrackThreshold = 10'h00B;
  localparam logic [9:0] AddressDealtRounds = 10'h00C;
  localparam logic [9:0] AddressIdleRounds = 10'h00D;
  localparam logic [31:0] IdValue = 32'h5258_4453;

  // Coefficients from 0x400, four words for each band bin
  localparam int CoefBits = BIN_BITS + 2;
  localparam logic [9:0] CoefBase = 10'h100;

  access_state_t state;
  logic          aw_full;
  logic [9:0]    aw_word;
  logic          w_full;
  logic          w_hold;
  logic [26:0]   w_data;
  logic          ar_full;
  logic [9:0]    ar_word;
  logic          bvalid;
  logic          rvalid;
  logic          write_pending;
  logic          write_completing;
  logic          write_older;
  logic          write_coef;
  logic          read_coef;
  logic          start_write;
  logic          start_read;
  logic [31:0]   register_value;

  // Channel readiness, held low through s_axi_aresetn
  assign s_axi_awready = !aw_full && rst_n;
  assign s_axi_wready = !w_full && rst_n;
  assign s_axi_arready = !ar_full && rst_n;
  assign s_axi_bvalid = bvalid && rst_n;
  assign s_axi_rvalid = rvalid && rst_n;
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // One access at a time, in the order of acceptance; a write counts as accepted with its last channel
  assign write_pending = aw_full && w_full;
  assign write_completing = !write_pending && (aw_full || (s_axi_awvalid && s_axi_awready)) &&
                            (w_full || (s_axi_wvalid && s_axi_wready));
  assign write_coef = aw_word[9:CoefBits] == CoefBase[9:CoefBits];
  assign read_coef = ar_word[9:CoefBits] == CoefBase[9:CoefBits];
  assign start_write = state == Idle && write_pending && !bvalid && (write_older || !ar_full);
  assign start_read = state == Idle && ar_full && !rvalid && !(write_pending && write_older);

  // Order a write ahead of a read accepted in the same cycle or later
  always_ff @(posedge clk_cfg) begin
    if (write_completing) begin
      write_older <= !ar_full;
    end else if (write_pending && s_axi_arvalid && s_axi_arready) begin
      write_older <= 1'b1;
    end
  end

  // Register read mux
  always_comb begin
    register_value = '0;
    case (ar_word)
      AddressId: register_value = IdValue;
      AddressControl: register_value[0] = enable;
      AddressStatus: register_value = {20'd0, 4'(signed'(offset_current)), 5'd0, step_lockout, offset_limit, asleep};
      AddressCmaRadius: register_value[15:0] = cma_radius;
      AddressMuShift: register_value[2:0] = mu_shift;
      AddressKpShift: register_value[4:0] = kp_shift;
      AddressKiShift: register_value[4:0] = ki_shift;
      AddressKdShift: register_value[4:0] = kd_shift;
      AddressSbShift: register_value[2:0] = sb_shift;
      AddressOffset: register_value[OFFSET_BITS-1:0] = offset_value;
      AddressFreqInit: register_value[19:0] = freq_init;
      AddressTrackThreshold: register_value[19:0] = track_threshold;
      AddressDealtRounds: register_value = dealt_rounds;
      AddressIdleRounds: register_value = idle_rounds;
      default: register_value = '0;
    endcase
  end

  // Address and data capture
  always_ff @(posedge clk_cfg) begin
    if (!rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
    end else begin
      if (s_axi_awvalid && s_axi_awready) begin
        aw_full <= 1'b1;
      end else if ((start_write && !write_coef) || (state == CoefWait && coef_ack && coef_write)) begin
        aw_full <= 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_full <= 1'b1;
      end else if ((start_write && !write_coef) || (state == CoefWait && coef_ack && coef_write)) begin
        w_full <= 1'b0;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        ar_full <= 1'b1;
      end else if ((start_read && !read_coef) || (state == CoefWait && coef_ack && !coef_write)) begin
        ar_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (s_axi_awvalid && s_axi_awready) begin
      aw_word <= s_axi_awaddr[11:2];
    end
    if (s_axi_wvalid && s_axi_wready) begin
      w_hold <= s_axi_wdata[31];
      w_data <= s_axi_wdata[26:0];
    end
    if (s_axi_arvalid && s_axi_arready) begin
      ar_word <= s_axi_araddr[11:2];
    end
  end

  // Access sequence and responses
  always_ff @(posedge clk_cfg) begin
    if (!rst_n) begin
      state <= Idle;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      coef_req <= 1'b0;
    end else begin
      if (s_axi_bready) begin
        bvalid <= 1'b0;
      end
      if (s_axi_rready) begin
        rvalid <= 1'b0;
      end
      case (state)
        Idle: begin
          if (start_write && write_coef) begin
            coef_req <= 1'b1;
            state <= CoefWait;
          end else if (start_write) begin
            bvalid <= 1'b1;
          end else if (start_read && read_coef) begin
            coef_req <= 1'b1;
            state <= CoefWait;
          end else if (start_read) begin
            rvalid <= 1'b1;
          end
        end
        CoefWait: begin
          if (coef_ack) begin
            coef_req <= 1'b0;
            state <= CoefRelease;
            if (coef_write) begin
              bvalid <= 1'b1;
            end else begin
              rvalid <= 1'b1;
            end
          end
        end
        default: begin
          if (!coef_ack) begin
            state <= Idle;
          end
        end
      endcase
    end
  end

  // Read data
  always_ff @(posedge clk_cfg) begin
    if (start_read && !read_coef) begin
      s_axi_rdata <= register_value;
    end else if (state == CoefWait && coef_ack && !coef_write) begin
      s_axi_rdata <= {coef_rdata[22], 4'd0, coef_rdata[21:11], 5'd0, coef_rdata[10:0]};
    end
  end

  // Coefficient request, bin j coefficient c at 0x400 + 16 j + 4 c
  always_ff @(posedge clk_cfg) begin
    if (start_write && write_coef) begin
      coef_write <= 1'b1;
      coef_addr <= aw_word[CoefBits-1:0];
      coef_wdata <= {w_hold, w_data[26:16], w_data[10:0]};
    end else if (start_read && read_coef) begin
      coef_write <= 1'b0;
      coef_addr <= ar_word[CoefBits-1:0];
    end
  end

  // Register file
  always_ff @(posedge clk_cfg) begin
    if (!rst_n) begin
      enable <= 1'b0;
      cma_radius <= 16'd2048;
      mu_shift <= 3'd1;
      kp_shift <= 5'd12;
      ki_shift <= 5'd4;
      kd_shift <= 5'd6;
      sb_shift <= 3'd4;
      offset_value <= '0;
      freq_init <= 20'd0;
      track_threshold <= TRACK_THRESHOLD_RESET;
    end else if (start_write && !write_coef) begin
      case (aw_word)
        AddressControl: enable <= w_data[0];
        AddressCmaRadius: cma_radius <= w_data[15:0];
        AddressMuShift: mu_shift <= w_data[2:0];
        AddressKpShift: kp_shift <= w_data[4:0];
        AddressKiShift: ki_shift <= w_data[4:0];
        AddressKdShift: kd_shift <= w_data[4:0];
        AddressSbShift: sb_shift <= w_data[2:0];
        AddressOffset: offset_value <= w_data[OFFSET_BITS-1:0];
        AddressFreqInit: freq_init <= w_data[19:0];
        AddressTrackThreshold: track_threshold <= w_data[19:0];
        default: begin
        end
      endcase
    end
  end

  // Pass offset writes and limit clears to the tracker as one-cycle pulses, which a reset can only end
  always_ff @(posedge clk_cfg) begin
    if (!rst_n) begin
      offset_write <= 1'b0;
      limit_clear <= 1'b0;
    end else begin
      offset_write <= start_write && !write_coef && aw_word == AddressOffset;
      limit_clear <= start_write && !write_coef && aw_word == AddressStatus && w_data[1];
    end
  end

endmodule
