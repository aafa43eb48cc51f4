// ----------------------------------------------------------------------------
// dec_shifter.sv : two-stage cyclic shifter of posterior columns
// ----------------------------------------------------------------------------

module dec_shifter (
  input  logic         clk_stage1,
  input  logic         clk_stage2,
  input  logic [767:0] column,
  input  logic [3:0]   amount_high,
  input  logic [2:0]   amount_low,
  output logic [767:0] rotated
);

  // Lane r of the result takes lane (r + amount) mod 128 of the column. The
  // eighths are taken in the first stage and the rest in the second, which
  // splits the seven mux levels four and three across the lane column.

  function automatic logic [767:0] rotate(input logic [767:0] value, input int lanes);
    return (value >> (6 * lanes)) | (value << (6 * (128 - lanes)));
  endfunction

  logic [767:0] level [8];
  logic [767:0] stage1_q;
  logic [767:0] stage2_q;

  // ------------------------------------------------------------------------
  // Stage 1: 64, 32, 16 and 8 lanes
  // ------------------------------------------------------------------------

  always_comb begin
    level[0] = column;
    level[1] = amount_high[3] ? rotate(level[0], 64) : level[0];
    level[2] = amount_high[2] ? rotate(level[1], 32) : level[1];
    level[3] = amount_high[1] ? rotate(level[2], 16) : level[2];
    level[4] = amount_high[0] ? rotate(level[3], 8)  : level[3];
  end

  always_ff @(posedge clk_stage1) begin
    stage1_q <= level[4];
  end

  // ------------------------------------------------------------------------
  // Stage 2: 4, 2 and 1 lanes
  // ------------------------------------------------------------------------

  always_comb begin
    level[5] = amount_low[2] ? rotate(stage1_q, 4) : stage1_q;
    level[6] = amount_low[1] ? rotate(level[5], 2) : level[5];
    level[7] = amount_low[0] ? rotate(level[6], 1) : level[6];
  end

  always_ff @(posedge clk_stage2) begin
    stage2_q <= level[7];
  end

  assign rotated = stage2_q;

endmodule
