// ----------------------------------------------------------------------------
// ldpc_decoder.sv : layered min-sum decoder
// ----------------------------------------------------------------------------

module ldpc_decoder #(
  parameter int LANES = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         soft_valid,
  output logic         soft_ready,
  input  logic [383:0] soft_data,
  input  logic [1:0]   soft_rate,
  input  logic [1:0]   soft_table,
  input  logic [7:0]   soft_tag,
  input  logic         soft_last,

  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [127:0] dec_data,
  output logic         dec_last,
  output logic [15:0]  dec_status,

  input  logic [3:0]   cfg_norm,
  input  logic [4:0]   cfg_max_iter,
  input  logic         llr_write,
  input  logic [4:0]   llr_index,
  input  logic [5:0]   llr_value,
  output logic         llr_write_ready,
  output logic [191:0] llr_tables,
  output logic         busy,
  output logic         error_event,
  output logic         done_event,
  output logic         done_failed,
  output logic         iteration_event,
  output logic [15:0]  iteration_cycles
);

  localparam int ROWS = 128 / LANES;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic          phase;
  logic          soft_take;
  logic [1:0]    beat_rate;
  logic [1:0]    beat_table;
  logic [7:0]    beat_tag;
  logic          beat_last;
  logic [1:0]    table_select;
  logic [3:0]    norm;
  logic          post_read;
  logic          post_read_bank;
  logic [5:0]    post_read_address;
  logic          post_write;
  logic          post_write_bank;
  logic [5:0]    post_write_address;
  logic          stage1_enable;
  logic          stage2_enable;
  logic [3:0]    amount_high;
  logic [2:0]    amount_low;
  logic          v2c_read;
  logic [5:0]    v2c_read_address;
  logic          v2c_write;
  logic [5:0]    v2c_write_address;
  logic          sign_read;
  logic          sign_read_macro;
  logic [7:0]    sign_read_address;
  logic          sign_due;
  logic          sign_due_macro;
  logic [7:0]    sign_due_address;
  logic          state_due;
  logic          state_due_macro;
  logic [3:0]    state_due_layer;
  logic          prefetch_open;
  logic          prefetch_macro;
  logic [3:0]    prefetch_layer;
  logic          sign_load;
  logic          sign_odd;
  logic          staged_next;
  logic          check_idle;
  logic [ROWS-1:0] even_enable;
  logic [ROWS-1:0] pair_enable;
  logic [ROWS-1:0] syndrome_enable;
  logic [ROWS-1:0] running_enable;
  logic [ROWS-1:0] held_enable;
  logic [ROWS-1:0] update_enable;
  logic          old_enable;
  logic          q_first;
  logic          q_fresh;
  logic          q_odd;
  logic [5:0]    q_position;
  logic          m_first;
  logic          m_odd;
  logic [5:0]    m_position;
  logic          f_odd;
  logic [5:0]    f_position;
  logic          f_load;
  logic [127:0]  syndrome;
  logic          out_push;
  logic          out_push_last;
  logic          out_push_error;
  logic [15:0]   out_status;
  logic          out_pop;

  dec_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .phase              (phase),
    .soft_valid         (soft_valid),
    .soft_last          (soft_last),
    .soft_ready         (soft_ready),
    .soft_take          (soft_take),
    .beat_rate          (beat_rate),
    .beat_table         (beat_table),
    .beat_tag           (beat_tag),
    .beat_last          (beat_last),
    .table_select       (table_select),
    .cfg_norm           (cfg_norm),
    .cfg_max_iter       (cfg_max_iter),
    .norm               (norm),
    .llr_write_ready    (llr_write_ready),
    .post_read          (post_read),
    .post_read_bank     (post_read_bank),
    .post_read_address  (post_read_address),
    .post_write         (post_write),
    .post_write_bank    (post_write_bank),
    .post_write_address (post_write_address),
    .stage1_enable      (stage1_enable),
    .stage2_enable      (stage2_enable),
    .amount_high        (amount_high),
    .amount_low         (amount_low),
    .v2c_read           (v2c_read),
    .v2c_read_address   (v2c_read_address),
    .v2c_write          (v2c_write),
    .v2c_write_address  (v2c_write_address),
    .sign_read          (sign_read),
    .sign_read_macro    (sign_read_macro),
    .sign_read_address  (sign_read_address),
    .sign_due           (sign_due),
    .sign_due_macro     (sign_due_macro),
    .sign_due_address   (sign_due_address),
    .state_due          (state_due),
    .state_due_macro    (state_due_macro),
    .state_due_layer    (state_due_layer),
    .prefetch_open      (prefetch_open),
    .prefetch_macro     (prefetch_macro),
    .prefetch_layer     (prefetch_layer),
    .sign_load          (sign_load),
    .sign_odd           (sign_odd),
    .staged_next        (staged_next),
    .check_idle         (check_idle),
    .even_enable        (even_enable),
    .pair_enable        (pair_enable),
    .syndrome_enable    (syndrome_enable),
    .running_enable     (running_enable),
    .held_enable        (held_enable),
    .update_enable      (update_enable),
    .old_enable         (old_enable),
    .q_first            (q_first),
    .q_fresh            (q_fresh),
    .q_odd              (q_odd),
    .q_position         (q_position),
    .m_first            (m_first),
    .m_odd              (m_odd),
    .m_position         (m_position),
    .f_odd              (f_odd),
    .f_position         (f_position),
    .f_load             (f_load),
    .syndrome           (syndrome),
    .out_push           (out_push),
    .out_push_last      (out_push_last),
    .out_push_error     (out_push_error),
    .out_status         (out_status),
    .out_pop            (out_pop),
    .busy               (busy),
    .error_event        (error_event),
    .done_event         (done_event),
    .done_failed        (done_failed),
    .iteration_event    (iteration_event),
    .iteration_cycles   (iteration_cycles)
  );

  // --------------------------------------------------------------------------
  // Soft input and LLR tables
  // --------------------------------------------------------------------------

  logic [767:0] llr;

  dec_llr_map u_llr_map (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .soft_take       (soft_take),
    .soft_data       (soft_data),
    .soft_rate       (soft_rate),
    .soft_table      (soft_table),
    .soft_tag        (soft_tag),
    .soft_last       (soft_last),
    .beat_rate       (beat_rate),
    .beat_table      (beat_table),
    .beat_tag        (beat_tag),
    .beat_last       (beat_last),
    .llr_write       (llr_write),
    .llr_write_ready (llr_write_ready),
    .llr_index       (llr_index),
    .llr_value       (llr_value),
    .llr_tables      (llr_tables),
    .table_select    (table_select),
    .llr             (llr)
  );

  // --------------------------------------------------------------------------
  // Posterior banks and shifter
  // --------------------------------------------------------------------------

  logic [767:0] update;
  logic [767:0] column;
  logic [767:0] rotated;

  dec_posterior #(
    .LANES (LANES)
  ) u_posterior (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .phase         (phase),
    .read          (post_read),
    .read_bank     (post_read_bank),
    .read_address  (post_read_address),
    .write         (post_write),
    .write_bank    (post_write_bank),
    .write_address (post_write_address),
    .write_data    (update),
    .column        (column)
  );

  logic clk_stage1;
  logic clk_stage2;

  ldpc_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage1_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_stage1)
  );

  ldpc_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage2_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_stage2)
  );

  dec_shifter u_shifter (
    .clk_stage1  (clk_stage1),
    .clk_stage2  (clk_stage2),
    .column      (column),
    .amount_high (amount_high),
    .amount_low  (amount_low),
    .rotated     (rotated)
  );

  // --------------------------------------------------------------------------
  // Message buffer and check state
  // --------------------------------------------------------------------------

  logic [639:0]  message_even;
  logic [639:0]  message_odd;
  logic [1279:0] pair;
  logic [1663:0] held_state;
  logic [1663:0] staged_state;
  logic [127:0]  old_sign;
  logic [127:0]  even_signs;
  logic [127:0]  odd_signs;

  dec_v2c_buffer #(
    .LANES (LANES)
  ) u_v2c_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .phase         (phase),
    .read          (v2c_read),
    .read_address  (v2c_read_address),
    .write         (v2c_write),
    .write_address (v2c_write_address),
    .write_data    ({message_odd, message_even}),
    .pair          (pair)
  );

  for (genvar r = 0; r < 128; r++) begin : g_sign
    assign even_signs[r] = message_even[5*r+4];
    assign odd_signs[r]  = message_odd[5*r+4];
  end

  dec_check_state #(
    .LANES (LANES)
  ) u_check_state (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .phase             (phase),
    .sign_read         (sign_read),
    .sign_read_macro   (sign_read_macro),
    .sign_read_address (sign_read_address),
    .sign_due          (sign_due),
    .sign_due_macro    (sign_due_macro),
    .sign_due_address  (sign_due_address),
    .state_due         (state_due),
    .state_due_macro   (state_due_macro),
    .state_due_layer   (state_due_layer),
    .prefetch_open     (prefetch_open),
    .prefetch_macro    (prefetch_macro),
    .prefetch_layer    (prefetch_layer),
    .sign_load         (sign_load),
    .sign_odd          (sign_odd),
    .held_state        (held_state),
    .even_signs        (even_signs),
    .odd_signs         (odd_signs),
    .staged_state      (staged_state),
    .old_sign          (old_sign),
    .staged_next       (staged_next),
    .idle              (check_idle)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic [ROWS-1:0] clk_even;
  logic [ROWS-1:0] clk_pair;
  logic [ROWS-1:0] clk_syndrome;
  logic [ROWS-1:0] clk_running;
  logic [ROWS-1:0] clk_held;
  logic [ROWS-1:0] clk_update;
  logic            clk_old;

  for (genvar h = 0; h < ROWS; h++) begin : g_half_gate
    ldpc_clock_gate u_even_gate (
      .clk (clk), .enable (even_enable[h]), .test_enable (scan_en), .gated_clk (clk_even[h])
    );
    ldpc_clock_gate u_pair_gate (
      .clk (clk), .enable (pair_enable[h]), .test_enable (scan_en), .gated_clk (clk_pair[h])
    );
    ldpc_clock_gate u_syndrome_gate (
      .clk (clk), .enable (syndrome_enable[h]), .test_enable (scan_en),
      .gated_clk (clk_syndrome[h])
    );
    ldpc_clock_gate u_running_gate (
      .clk (clk), .enable (running_enable[h]), .test_enable (scan_en),
      .gated_clk (clk_running[h])
    );
    ldpc_clock_gate u_held_gate (
      .clk (clk), .enable (held_enable[h]), .test_enable (scan_en), .gated_clk (clk_held[h])
    );
    ldpc_clock_gate u_update_gate (
      .clk (clk), .enable (update_enable[h]), .test_enable (scan_en), .gated_clk (clk_update[h])
    );
  end

  ldpc_clock_gate u_old_gate (
    .clk (clk), .enable (old_enable), .test_enable (scan_en), .gated_clk (clk_old)
  );

  // lane i owns rows i and i + 64 at 64 lanes
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [ROWS*6-1:0]  lane_posterior;
    logic [ROWS-1:0]    lane_old_sign;
    logic [ROWS*13-1:0] lane_old_state;
    logic [ROWS*10-1:0] lane_pair;
    logic [ROWS*6-1:0]  lane_llr;
    logic [ROWS*5-1:0]  lane_even;
    logic [ROWS*5-1:0]  lane_odd;
    logic [ROWS*6-1:0]  lane_update;
    logic [ROWS*13-1:0] lane_held;
    logic [ROWS-1:0]    lane_syndrome;

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      localparam int ROW = i + LANES * r;

      assign lane_posterior[6*r +: 6]   = rotated[6*ROW +: 6];
      assign lane_old_sign[r]           = old_sign[ROW];
      assign lane_old_state[13*r +: 13] = staged_state[13*ROW +: 13];
      assign lane_pair[10*r +: 10]      = {pair[640+5*ROW +: 5], pair[5*ROW +: 5]};
      assign lane_llr[6*r +: 6]         = llr[6*ROW +: 6];
      assign message_even[5*ROW +: 5]   = lane_even[5*r +: 5];
      assign message_odd[5*ROW +: 5]    = lane_odd[5*r +: 5];
      assign update[6*ROW +: 6]         = lane_update[6*r +: 6];
      assign held_state[13*ROW +: 13]   = lane_held[13*r +: 13];
      assign syndrome[ROW]              = lane_syndrome[r];
    end

    dec_lane #(
      .ROWS (ROWS)
    ) u_lane (
      .phase        (phase),
      .norm         (norm),
      .clk_even     (clk_even),
      .clk_pair     (clk_pair),
      .clk_syndrome (clk_syndrome),
      .clk_running  (clk_running),
      .clk_held     (clk_held),
      .clk_update   (clk_update),
      .clk_old      (clk_old),
      .q_first      (q_first),
      .q_fresh      (q_fresh),
      .q_odd        (q_odd),
      .q_position   (q_position),
      .posterior    (lane_posterior),
      .old_sign     (lane_old_sign),
      .m_first      (m_first),
      .m_odd        (m_odd),
      .m_position   (m_position),
      .old_state    (lane_old_state),
      .f_odd        (f_odd),
      .f_position   (f_position),
      .f_load       (f_load),
      .pair         (lane_pair),
      .llr          (lane_llr),
      .message_even (lane_even),
      .message_odd  (lane_odd),
      .update       (lane_update),
      .held_state   (lane_held),
      .syndrome     (lane_syndrome)
    );
  end

  // --------------------------------------------------------------------------
  // Decoded output
  // --------------------------------------------------------------------------

  logic [127:0] hard;

  for (genvar r = 0; r < 128; r++) begin : g_hard
    assign hard[r] = rotated[6*r+5] & ~out_push_error;
  end

  dec_output u_output (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (out_push),
    .push_data   (hard),
    .push_last   (out_push_last),
    .push_status (out_status),
    .pop         (out_pop),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .dec_data    (dec_data),
    .dec_last    (dec_last),
    .dec_status  (dec_status)
  );

endmodule
