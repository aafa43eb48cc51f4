// ----------------------------------------------------------------------------
// ldpc_clock_gate.sv : integrated clock gate
// ----------------------------------------------------------------------------

module ldpc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The kit cell is instantiated rather than a latch inferred, because
  // simulators disagree on the value a flop takes from a latch opening on
  // the same edge.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
