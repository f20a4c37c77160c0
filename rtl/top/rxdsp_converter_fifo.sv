// Converter FIFO, clk_adc to clk_core
module rxdsp_converter_fifo (
  input  logic         clk_adc,
  input  logic         write_rst_n,
  input  logic [127:0] adc_data,
  input  logic         clk,
  input  logic         read_rst_n,
  input  logic         accept,
  output logic [63:0]  word_data,
  output logic         word_valid,
  input  logic         word_take
);

  logic [127:0] entries [8];

  logic [3:0] write_pointer;
  logic [3:0] write_pointer_next;
  logic [3:0] write_gray;
  logic [3:0] write_gray_synced;
  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic [3:0] read_gray;
  logic [3:0] read_gray_synced;
  logic       read_half;
  logic [15:0] read_slot;
  logic [63:0] read_word;
  logic       accept_synced;
  logic       write_ready;
  logic       full;
  logic       write_enable;
  logic       empty;
  logic       load;

  // Write side
  rxdsp_sync #(.WIDTH(1)) u_accept_sync (
    .clk     (clk_adc),
    .rst_n   (write_rst_n),
    .data_in (accept),
    .data_out(accept_synced)
  );

  rxdsp_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk     (clk_adc),
    .rst_n   (write_rst_n),
    .data_in (read_gray),
    .data_out(read_gray_synced)
  );

  assign full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign write_enable = accept_synced && !full;
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge clk_adc) begin
    if (write_enable) begin
      entries[write_pointer[2:0]] <= adc_data;
    end
  end

  always_ff @(posedge clk_adc) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Read side
  rxdsp_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk     (clk),
    .rst_n   (read_rst_n),
    .data_in (write_gray),
    .data_out(write_gray_synced)
  );

  // The write pointer clears only on clk_adc edges, so after a reset the read side waits until the
  // write side has left its reset; a converter clock stopped through rst_core_n would otherwise leave
  // the old write pointer in place against a cleared read pointer
  rxdsp_sync #(.WIDTH(1)) u_write_ready_sync (
    .clk     (clk),
    .rst_n   (read_rst_n),
    .data_in (write_rst_n),
    .data_out(write_ready)
  );

  assign empty = !write_ready || read_gray == write_gray_synced;
  assign load = !word_valid || word_take;
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge clk) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_half <= 1'b0;
      read_slot <= 16'd1;
      word_valid <= 1'b0;
    end else if (load) begin
      word_valid <= !empty;
      if (!empty) begin
        read_half <= !read_half;
        read_slot <= {read_slot[14:0], read_slot[15]};
        if (read_half) begin
          read_pointer <= read_pointer_next;
          read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        end
      end
    end
  end

  // Present the low half of an entry first; a one-hot slot (entry and half) selects the word so
  // that no decoder sits in front of the 16-way mux
  always_comb begin
    read_word = '0;
    for (int slot = 0; slot < 16; slot++) begin
      read_word = read_word | (entries[slot / 2][64 * (slot % 2) +: 64] & {64{read_slot[slot]}});
    end
  end

  always_ff @(posedge clk) begin
    if (load && !empty) begin
      word_data <= read_word;
    end
  end

endmodule
