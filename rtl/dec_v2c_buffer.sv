// ----------------------------------------------------------------------------
// dec_v2c_buffer.sv : message buffer of the layers in flight
// ----------------------------------------------------------------------------

module dec_v2c_buffer #(
  parameter int LANES = 128
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          phase,

  // requests for the next beat
  input  logic          read,
  input  logic [5:0]    read_address,
  input  logic          write,
  input  logic [5:0]    write_address,

  input  logic [1279:0] write_data,
  output logic [1279:0] pair
);

  localparam bit HALF = (LANES == 64);

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic       ce_q;
  logic       we_q;
  logic [5:0] address_q;

  if (HALF) begin : g_half
    // Writes go in the first cycle of their (even) beat and reads in the
    // second cycle of the beat after (odd) one, which keeps the pair register
    // stable while phase 2 works through both rows of both edges.
    logic [1:0] read_hold_q;
    logic [5:0] read_address_hold_q [2];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_hold_q <= '0;
      end else if (phase) begin
        read_hold_q <= {read_hold_q[0], read};
      end
    end

    always_ff @(posedge clk) begin
      if (phase) begin
        read_address_hold_q[0] <= read_address;
        read_address_hold_q[1] <= read_address_hold_q[0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ce_q <= 1'b0;
        we_q <= 1'b0;
      end else if (phase) begin
        ce_q <= write;
        we_q <= write;
      end else begin
        ce_q <= read_hold_q[1];
        we_q <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      address_q <= phase ? write_address : read_address_hold_q[1];
    end
  end else begin : g_full
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ce_q <= 1'b0;
        we_q <= 1'b0;
      end else begin
        ce_q <= read | write;
        we_q <= write;
      end
    end

    always_ff @(posedge clk) begin
      address_q <= write ? write_address : read_address;
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic [1279:0] rdata;

  for (genvar k = 0; k < 5; k++) begin : g_macro
    ldpc_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (ce_q),
      .we    (we_q),
      .addr  (address_q),
      .wdata (write_data[256*k +: 256]),
      .rdata (rdata[256*k +: 256])
    );
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic arrive_q;
  logic gated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_q <= 1'b0;
    end else begin
      arrive_q <= ce_q & ~we_q;
    end
  end

  ldpc_clock_gate u_gate (
    .clk         (clk),
    .enable      (arrive_q),
    .test_enable (scan_en),
    .gated_clk   (gated)
  );

  always_ff @(posedge gated) begin
    pair <= rdata;
  end

  a_read_write : assert property (@(posedge clk) disable iff (!rst_n)
    !((HALF ? phase : 1'b1) && read && write));

endmodule
