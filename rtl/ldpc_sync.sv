// ----------------------------------------------------------------------------
// ldpc_sync.sv : two-flop level synchronizer
// ----------------------------------------------------------------------------

module ldpc_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // No reset, so the output follows the far side as soon as this domain's
  // reset ends and no false low is seen after it.
  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
