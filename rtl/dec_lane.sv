// ----------------------------------------------------------------------------
// dec_lane.sv : check-row lane of the layered min-sum loop
// ----------------------------------------------------------------------------

module dec_lane #(
  parameter int ROWS = 1
) (
  input  logic                 phase,
  input  logic [3:0]           norm,

  // gated clocks, one per row
  input  logic [ROWS-1:0]      clk_even,
  input  logic [ROWS-1:0]      clk_pair,
  input  logic [ROWS-1:0]      clk_syndrome,
  input  logic [ROWS-1:0]      clk_running,
  input  logic [ROWS-1:0]      clk_held,
  input  logic [ROWS-1:0]      clk_update,
  input  logic                 clk_old,

  // phase 1, message stage
  input  logic                 q_first,
  input  logic                 q_fresh,
  input  logic                 q_odd,
  input  logic [5:0]           q_position,
  input  logic [ROWS*6-1:0]    posterior,
  input  logic [ROWS-1:0]      old_sign,

  // phase 1, minimum stage
  input  logic                 m_first,
  input  logic                 m_odd,
  input  logic [5:0]           m_position,

  // old state of the layer
  input  logic [ROWS*13-1:0]   old_state,

  // phase 2
  input  logic                 f_odd,
  input  logic [5:0]           f_position,
  input  logic                 f_load,
  input  logic [ROWS*10-1:0]   pair,
  input  logic [ROWS*6-1:0]    llr,

  output logic [ROWS*5-1:0]    message_even,
  output logic [ROWS*5-1:0]    message_odd,
  output logic [ROWS*6-1:0]    update,
  output logic [ROWS*13-1:0]   held_state,
  output logic [ROWS-1:0]      syndrome
);

  // --------------------------------------------------------------------------
  // Row registers
  // --------------------------------------------------------------------------

  // state fields: [2:0] min1, [5:3] min2, [11:6] position, [12] sign product
  logic [4:0]  even_q    [ROWS];
  logic [4:0]  pair_b_q  [ROWS];
  logic [12:0] running_q [ROWS];
  logic [12:0] held_q    [ROWS];
  logic [12:0] old_q     [ROWS];

  // --------------------------------------------------------------------------
  // Row selection
  // --------------------------------------------------------------------------

  // Phase 1 works on row `phase` and phase 2 on the other row, because phase 2
  // trails phase 1 by one cycle at two rows a lane.
  logic        row1;
  logic        row2;

  assign row1 = (ROWS == 2) ? phase : 1'b0;
  assign row2 = (ROWS == 2) ? ~phase : 1'b0;

  logic signed [5:0] p_in;
  logic              so_in;
  logic [12:0]       old_in;
  logic [4:0]        m_q5;
  logic [12:0]       run_in;
  logic [12:0]       held_in;
  logic [9:0]        pair_in;

  always_comb begin
    p_in    = signed'(posterior[6*row1 +: 6]);
    so_in   = old_sign[row1];
    old_in  = old_q[row1];
    m_q5    = m_odd ? pair_b_q[row1] : even_q[row1];
    run_in  = running_q[row1];
    held_in = held_q[row2];
    pair_in = pair[10*row2 +: 10];
  end

  // --------------------------------------------------------------------------
  // Message stage
  // --------------------------------------------------------------------------

  logic [2:0]        old_mag;
  logic signed [6:0] r_old;
  logic signed [6:0] q_full;
  logic [4:0]        q5;

  always_comb begin
    old_mag = (old_in[11:6] == q_position) ? old_in[5:3] : old_in[2:0];
    if (q_fresh) begin
      r_old = 7'sd0;
    end else if (old_in[12] ^ so_in) begin
      r_old = -signed'({4'd0, old_mag});
    end else begin
      r_old = signed'({4'd0, old_mag});
    end
    q_full = p_in - r_old;
    if (q_full > 7'sd15) begin
      q5 = 5'd15;
    end else if (q_full < -7'sd15) begin
      q5 = 5'b10001;
    end else begin
      q5 = q_full[4:0];
    end
  end

  // --------------------------------------------------------------------------
  // Minimum stage
  // --------------------------------------------------------------------------

  logic [3:0]  m_abs;
  logic [2:0]  mag3;
  logic [12:0] run_cur;
  logic [12:0] run_next;

  always_comb begin
    m_abs   = m_q5[4] ? 4'(-m_q5[3:0]) : m_q5[3:0];
    mag3    = m_abs[3] ? 3'd7 : m_abs[2:0];
    run_cur = m_first ? {1'b0, 6'd0, 3'd7, 3'd7} : run_in;
    run_next = run_cur;
    run_next[12] = run_cur[12] ^ m_q5[4];
    if (mag3 < run_cur[2:0]) begin
      run_next[2:0]  = mag3;
      run_next[5:3]  = run_cur[2:0];
      run_next[11:6] = m_position;
    end else if (mag3 < run_cur[5:3]) begin
      run_next[5:3] = mag3;
    end
  end

  // Held state keeps normalized magnitudes, so the check-state copy and the
  // next iteration need no multiplier.
  function automatic logic [2:0] normalize(input logic [2:0] m, input logic [3:0] k);
    return 3'(({3'd0, m} * {2'd0, k}) >> 3);
  endfunction

  logic [12:0] hold_source;
  logic [12:0] hold_next;

  always_comb begin
    hold_source = (ROWS == 2) ? running_q[row2] : run_next;
    hold_next   = {hold_source[12:6], normalize(hold_source[5:3], norm),
                   normalize(hold_source[2:0], norm)};
  end

  // --------------------------------------------------------------------------
  // Posterior update
  // --------------------------------------------------------------------------

  logic [4:0]        f_q5;
  logic [2:0]        new_mag;
  logic signed [5:0] p_new;

  // |Q5| <= 15 and |R| <= 7, so the sum needs no saturation to +-31
  always_comb begin
    f_q5    = f_odd ? pair_in[9:5] : pair_in[4:0];
    new_mag = (held_in[11:6] == f_position) ? held_in[5:3] : held_in[2:0];
    if (held_in[12] ^ f_q5[4]) begin
      p_new = signed'({f_q5[4], f_q5}) - signed'({3'd0, new_mag});
    end else begin
      p_new = signed'({f_q5[4], f_q5}) + signed'({3'd0, new_mag});
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic [4:0]  even_r;
    logic [4:0]  pair_a_r;
    logic [4:0]  pair_b_r;
    logic        syn_r;
    logic [12:0] running_r;
    logic [12:0] held_r;
    logic [12:0] old_r;
    logic [5:0]  update_r;

    always_ff @(posedge clk_even[r]) begin
      even_r <= q5;
    end

    // odd edge completes a pair; an unpaired last edge takes entry a
    always_ff @(posedge clk_pair[r]) begin
      pair_a_r <= q_odd ? even_r : q5;
      pair_b_r <= q5;
    end

    always_ff @(posedge clk_syndrome[r]) begin
      syn_r <= p_in[5] ^ (syn_r & ~q_first);
    end

    always_ff @(posedge clk_running[r]) begin
      running_r <= run_next;
    end

    always_ff @(posedge clk_held[r]) begin
      held_r <= hold_next;
    end

    always_ff @(posedge clk_update[r]) begin
      update_r <= f_load ? llr[6*r +: 6] : p_new;
    end

    always_ff @(posedge clk_old) begin
      old_r <= old_state[13*r +: 13];
    end

    assign even_q[r]    = even_r;
    assign pair_b_q[r]  = pair_b_r;
    assign running_q[r] = running_r;
    assign held_q[r]    = held_r;
    assign old_q[r]     = old_r;

    assign message_even[5*r +: 5] = pair_a_r;
    assign message_odd[5*r +: 5]  = pair_b_r;
    assign update[6*r +: 6]       = update_r;
    assign held_state[13*r +: 13] = held_r;
    assign syndrome[r]            = syn_r;
  end

endmodule
