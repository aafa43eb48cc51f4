// ----------------------------------------------------------------------------
// enc_multiply.sv : dense generator multiply of the parity sums
// ----------------------------------------------------------------------------

module enc_multiply
  import ldpc_code_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          start,
  input  logic [1:0]    rate,
  input  logic [1279:0] parity_sums,

  input  logic [2:0]    reserved,
  input  logic          beat_push,
  output logic          parity_reserve,
  output logic          parity_push,
  output logic [127:0]  parity_data,
  output logic          parity_last,

  input  logic          gen_write,
  input  logic [7:0]    gen_addr,
  input  logic [127:0]  gen_wdata
);

  localparam int CAPACITY = 4;

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------

  // One generator word is read every eight cycles, in address order, since
  // word base + i*M + k holds G(i,k). A block starts only when the output
  // has room for its parity beat, so the multiply never has to stop inside
  // a block.

  logic       issue_active;
  logic [3:0] layers;
  logic [3:0] issue_block;
  logic [3:0] issue_word;
  logic [7:0] issue_address;
  logic [2:0] issue_wait;
  logic       block_room;
  logic       issue;
  logic       last_word;
  logic       last_block;

  // The rate holds until the codeword's last parity beat has left
  assign layers     = rate_layers(rate);
  assign block_room = (4'(reserved) + 4'(beat_push)) < 4'(CAPACITY);
  assign last_word  = (issue_word == layers - 4'd1);
  assign last_block = (issue_block == layers - 4'd1);
  assign issue      = issue_active && (issue_wait == 3'd0) && ((issue_word != 4'd0) || block_room);

  assign parity_reserve = issue && (issue_word == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_active  <= 1'b0;
      issue_block   <= '0;
      issue_word    <= '0;
      issue_address <= '0;
      issue_wait    <= '0;
    end else if (start) begin
      issue_active  <= 1'b1;
      issue_block   <= '0;
      issue_word    <= '0;
      issue_address <= rate_gen_base(rate);
      issue_wait    <= '0;
    end else if (issue) begin
      issue_address <= issue_address + 8'd1;
      issue_wait    <= 3'd7;
      if (last_word) begin
        issue_word  <= '0;
        issue_block <= issue_block + 4'd1;
        if (last_block) begin
          issue_active <= 1'b0;
        end
      end else begin
        issue_word <= issue_word + 4'd1;
      end
    end else if (issue_wait != 3'd0) begin
      issue_wait <= issue_wait - 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Generator memory
  // --------------------------------------------------------------------------

  // Loads from the registers come in only while the encoder is idle
  logic         memory_enable;
  logic         memory_write;
  logic [7:0]   memory_address;
  logic [127:0] memory_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write  <= 1'b0;
    end else begin
      memory_enable <= issue || gen_write;
      memory_write  <= gen_write;
    end
  end

  always_ff @(posedge clk) begin
    memory_address <= gen_write ? gen_addr : issue_address;
  end

  ldpc_sram_256x128 u_generator (
    .clk   (clk),
    .ce    (memory_enable),
    .we    (memory_write),
    .addr  (memory_address),
    .wdata (gen_wdata),
    .rdata (memory_word)
  );

  // --------------------------------------------------------------------------
  // Word tags
  // --------------------------------------------------------------------------

  logic       read_valid;
  logic [3:0] read_word;
  logic       read_first;
  logic       read_last;
  logic       read_final;
  logic       word_valid;
  logic [3:0] word_index;
  logic       word_first;
  logic       word_last;
  logic       word_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      word_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_word  <= issue_word;
    read_first <= (issue_word == 4'd0);
    read_last  <= last_word;
    read_final <= last_block;
    word_index <= read_word;
    word_first <= read_first;
    word_last  <= read_last;
    word_final <= read_final;
  end

  // --------------------------------------------------------------------------
  // Circulant multiply
  // --------------------------------------------------------------------------

  // Sixteen generator bits a cycle: bit u of the slice adds the held sum
  // rotated by u, and the held sum advances by 16 after each slice.

  logic         slice_valid;
  logic [2:0]   slice;
  logic         slice_first;
  logic         slice_last;
  logic         slice_final;
  logic [127:0] generator_bits;
  logic [127:0] held_sum;
  logic [127:0] product;
  logic         operand_enable;
  logic         operand_clk;
  logic         product_clk;
  logic         clear_product;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
      slice       <= '0;
      parity_push <= 1'b0;
    end else begin
      parity_push <= slice_valid && (slice == 3'd7) && slice_last;
      if (word_valid) begin
        slice_valid <= 1'b1;
        slice       <= '0;
      end else if (slice_valid) begin
        slice <= slice + 3'd1;
        if (slice == 3'd7) begin
          slice_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      slice_first <= word_first;
      slice_last  <= word_last;
    end
  end

  always_ff @(posedge clk) begin
    if (slice_valid && (slice == 3'd7)) begin
      parity_last <= slice_final;
    end
    if (word_valid) begin
      slice_final <= word_final;
    end
  end

  assign operand_enable = word_valid || slice_valid;

  ldpc_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_enable),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  ldpc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (slice_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // Macro output is taken in the cycle it arrives
  always_ff @(posedge operand_clk) begin
    if (word_valid) begin
      generator_bits <= memory_word;
      held_sum       <= parity_sums[128*word_index +: 128];
    end else begin
      generator_bits <= {16'd0, generator_bits[127:16]};
      held_sum       <= {held_sum[15:0], held_sum[127:16]};
    end
  end

  logic [127:0] terms;

  for (genvar r = 0; r < 128; r++) begin : g_row
    logic [15:0] taps;

    for (genvar u = 0; u < 16; u++) begin : g_tap
      assign taps[u] = generator_bits[u] & held_sum[(r + u) % 128];
    end

    assign terms[r] = ^taps;
  end

  assign clear_product = slice_first && (slice == 3'd0);

  always_ff @(posedge product_clk) begin
    product <= (clear_product ? 128'd0 : product) ^ terms;
  end

  assign parity_data = product;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n) !(gen_write && issue_active));

endmodule
