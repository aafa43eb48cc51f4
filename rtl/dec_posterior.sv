// ----------------------------------------------------------------------------
// dec_posterior.sv : posterior LLR banks, two banks of three macros
// ----------------------------------------------------------------------------

module dec_posterior #(
  parameter int LANES = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         phase,

  // requests for the next beat
  input  logic         read,
  input  logic         read_bank,
  input  logic [5:0]   read_address,
  input  logic         write,
  input  logic         write_bank,
  input  logic [5:0]   write_address,

  input  logic [767:0] write_data,
  output logic [767:0] column
);

  localparam bit HALF = (LANES == 64);

  // --------------------------------------------------------------------------
  // Bank control
  // --------------------------------------------------------------------------

  logic [1:0] ce_q;
  logic [1:0] we_q;
  logic [5:0] address_q [2];

  if (HALF) begin : g_half
    // Writes go in the second cycle of their beat and reads in the first
    // cycle of the next beat, so read data is registered at the end of the
    // beat after the read, as at 128 lanes.
    logic       read_hold_q;
    logic       read_bank_hold_q;
    logic [5:0] read_address_hold_q;
    logic       write_hold_q;
    logic       write_bank_hold_q;
    logic [5:0] write_address_hold_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_hold_q  <= 1'b0;
        write_hold_q <= 1'b0;
      end else if (phase) begin
        read_hold_q  <= read;
        write_hold_q <= write;
      end
    end

    always_ff @(posedge clk) begin
      if (phase) begin
        read_bank_hold_q     <= read_bank;
        read_address_hold_q  <= read_address;
        write_bank_hold_q    <= write_bank;
        write_address_hold_q <= write_address;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ce_q <= '0;
        we_q <= '0;
      end else begin
        for (int b = 0; b < 2; b++) begin
          if (phase) begin
            ce_q[b] <= read_hold_q && read_bank_hold_q == 1'(b);
            we_q[b] <= 1'b0;
          end else begin
            ce_q[b] <= write_hold_q && write_bank_hold_q == 1'(b);
            we_q[b] <= write_hold_q && write_bank_hold_q == 1'(b);
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int b = 0; b < 2; b++) begin
        address_q[b] <= phase ? read_address_hold_q : write_address_hold_q;
      end
    end
  end else begin : g_full
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ce_q <= '0;
        we_q <= '0;
      end else begin
        for (int b = 0; b < 2; b++) begin
          ce_q[b] <= (read && read_bank == 1'(b)) || (write && write_bank == 1'(b));
          we_q[b] <= write && write_bank == 1'(b);
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int b = 0; b < 2; b++) begin
        address_q[b] <= (write && write_bank == 1'(b)) ? write_address : read_address;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic [767:0] rdata [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar k = 0; k < 3; k++) begin : g_macro
      ldpc_sram_64x256 u_sram (
        .clk   (clk),
        .ce    (ce_q[b]),
        .we    (we_q[b]),
        .addr  (address_q[b]),
        .wdata (write_data[256*k +: 256]),
        .rdata (rdata[b][256*k +: 256])
      );
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic       arrive_q;
  logic       arrive_bank_q;
  logic       gated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_q <= 1'b0;
    end else begin
      arrive_q <= |(ce_q & ~we_q);
    end
  end

  always_ff @(posedge clk) begin
    arrive_bank_q <= ce_q[1] & ~we_q[1];
  end

  ldpc_clock_gate u_gate (
    .clk         (clk),
    .enable      (arrive_q),
    .test_enable (scan_en),
    .gated_clk   (gated)
  );

  always_ff @(posedge gated) begin
    column <= arrive_bank_q ? rdata[1] : rdata[0];
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  a_read_write_bank : assert property (@(posedge clk) disable iff (!rst_n)
    !((HALF ? phase : 1'b1) && read && write && read_bank == write_bank));
  a_one_read : assert property (@(posedge clk) disable iff (!rst_n)
    !(ce_q[0] && ce_q[1] && !we_q[0] && !we_q[1]));

endmodule
