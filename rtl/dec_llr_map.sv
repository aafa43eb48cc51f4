// ----------------------------------------------------------------------------
// dec_llr_map.sv : soft-input register and LLR tables
// ----------------------------------------------------------------------------

module dec_llr_map (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // soft input, registered on a transfer
  input  logic         soft_take,
  input  logic [383:0] soft_data,
  input  logic [1:0]   soft_rate,
  input  logic [1:0]   soft_table,
  input  logic [7:0]   soft_tag,
  input  logic         soft_last,
  output logic [1:0]   beat_rate,
  output logic [1:0]   beat_table,
  output logic [7:0]   beat_tag,
  output logic         beat_last,

  // table writes
  input  logic         llr_write,
  input  logic         llr_write_ready,
  input  logic [4:0]   llr_index,
  input  logic [5:0]   llr_value,
  output logic [191:0] llr_tables,

  input  logic [1:0]   table_select,
  output logic [767:0] llr
);

  // --------------------------------------------------------------------------
  // Tables
  // --------------------------------------------------------------------------

  logic [5:0] entry_q [32];
  logic       table_write;
  logic       table_gated;

  assign table_write = llr_write & llr_write_ready;

  // the reset passes the gate
  ldpc_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (table_gated)
  );

  always_ff @(posedge table_gated) begin
    for (int i = 0; i < 32; i++) begin
      if (!rst_n) begin
        entry_q[i] <= 6'(14 - 4 * (i % 8));
      end else if (llr_index == 5'(i)) begin
        entry_q[i] <= llr_value;
      end
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_read_back
    assign llr_tables[6*i +: 6] = entry_q[i];
  end

  // --------------------------------------------------------------------------
  // Soft-input register
  // --------------------------------------------------------------------------

  logic [383:0] index_q;
  logic         soft_gated;

  ldpc_clock_gate u_soft_gate (
    .clk         (clk),
    .enable      (soft_take),
    .test_enable (scan_en),
    .gated_clk   (soft_gated)
  );

  always_ff @(posedge soft_gated) begin
    index_q    <= soft_data;
    beat_rate  <= soft_rate;
    beat_table <= soft_table;
    beat_tag   <= soft_tag;
    beat_last  <= soft_last;
  end

  // --------------------------------------------------------------------------
  // Look-up
  // --------------------------------------------------------------------------

  // -32 is clamped once per table entry rather than per bit
  logic [5:0] level [8];

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      level[x] = entry_q[8 * table_select + x];
      if (level[x] == 6'b100000) begin
        level[x] = 6'b100001;
      end
    end
  end

  for (genvar b = 0; b < 128; b++) begin : g_bit
    assign llr[6*b +: 6] = level[index_q[3*b +: 3]];
  end

endmodule
