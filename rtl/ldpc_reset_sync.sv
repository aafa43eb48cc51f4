// ----------------------------------------------------------------------------
// ldpc_reset_sync.sv : reset synchronizer, both edges on the clock
// ----------------------------------------------------------------------------

module ldpc_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  // Neither stage has an asynchronous clear. An assertion that passed the
  // stages at once would reach synchronous-reset flip-flops and clock-gate
  // enables at any time in the cycle, so it takes two clk edges, as the
  // release does.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
  end

  // Scan takes the reset straight from the pin. The bypass is built from
  // kit cells, so synthesis cannot fold the pin into a consensus term that
  // would leave the raw reset wired past the synchronizer in function mode.
  logic normal_mode;

  INVx1_ASAP7_75t_R u_mode_invert (
    .A (test_mode),
    .Y (normal_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_async),
    .B1 (normal_mode),
    .B2 (stage2),
    .Y  (rst_n_sync)
  );

endmodule
