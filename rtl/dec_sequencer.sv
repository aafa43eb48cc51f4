// ----------------------------------------------------------------------------
// dec_sequencer.sv : layer schedule, stalls, passes and framing
// ----------------------------------------------------------------------------

module dec_sequencer
  import ldpc_code_pkg::*;
#(
  parameter int LANES        = 128,
  parameter int OUTPUT_DEPTH = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  output logic          phase,

  // soft input
  input  logic          soft_valid,
  input  logic          soft_last,
  output logic          soft_ready,
  output logic          soft_take,
  input  logic [1:0]    beat_rate,
  input  logic [1:0]    beat_table,
  input  logic [7:0]    beat_tag,
  input  logic          beat_last,
  output logic [1:0]    table_select,

  // configuration
  input  logic [3:0]    cfg_norm,
  input  logic [4:0]    cfg_max_iter,
  output logic [3:0]    norm,
  output logic          llr_write_ready,

  // posterior requests for the next beat
  output logic          post_read,
  output logic          post_read_bank,
  output logic [5:0]    post_read_address,
  output logic          post_write,
  output logic          post_write_bank,
  output logic [5:0]    post_write_address,

  // shifter
  output logic          stage1_enable,
  output logic          stage2_enable,
  output logic [3:0]    amount_high,
  output logic [2:0]    amount_low,

  // message buffer requests for the next beat
  output logic          v2c_read,
  output logic [5:0]    v2c_read_address,
  output logic          v2c_write,
  output logic [5:0]    v2c_write_address,

  // check state
  output logic          sign_read,
  output logic          sign_read_macro,
  output logic [7:0]    sign_read_address,
  output logic          sign_due,
  output logic          sign_due_macro,
  output logic [7:0]    sign_due_address,
  output logic          state_due,
  output logic          state_due_macro,
  output logic [3:0]    state_due_layer,
  output logic          prefetch_open,
  output logic          prefetch_macro,
  output logic [3:0]    prefetch_layer,
  output logic          sign_load,
  output logic          sign_odd,
  input  logic          staged_next,
  input  logic          check_idle,

  // lanes
  output logic [128/LANES-1:0] even_enable,
  output logic [128/LANES-1:0] pair_enable,
  output logic [128/LANES-1:0] syndrome_enable,
  output logic [128/LANES-1:0] running_enable,
  output logic [128/LANES-1:0] held_enable,
  output logic [128/LANES-1:0] update_enable,
  output logic          old_enable,
  output logic          q_first,
  output logic          q_fresh,
  output logic          q_odd,
  output logic [5:0]    q_position,
  output logic          m_first,
  output logic          m_odd,
  output logic [5:0]    m_position,
  output logic          f_odd,
  output logic [5:0]    f_position,
  output logic          f_load,
  input  logic [127:0]  syndrome,

  // decoded output
  output logic          out_push,
  output logic          out_push_last,
  output logic          out_push_error,
  output logic [15:0]   out_status,
  input  logic          out_pop,

  output logic          busy,
  output logic          error_event,
  output logic          done_event,
  output logic          done_failed,
  output logic          iteration_event,
  output logic [15:0]   iteration_cycles
);

  localparam bit HALF = (LANES == 64);

  // --------------------------------------------------------------------------
  // Beat timing
  // --------------------------------------------------------------------------

  // At 64 lanes a beat takes two cycles, and every beat-level register
  // updates in the second one.
  logic step;

  if (HALF) begin : g_phase
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase <= 1'b0;
      end else begin
        phase <= ~phase;
      end
    end
  end else begin : g_no_phase
    assign phase = 1'b0;
  end

  assign step = HALF ? phase : 1'b1;

  // --------------------------------------------------------------------------
  // Modes and configuration
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    ERROR,
    DECODE,
    OUTPUT,
    DRAIN
  } mode_t;

  typedef enum logic [1:0] {
    REAL,
    VERIFY,
    SPECULATIVE
  } pass_t;

  mode_t      mode_q;
  mode_t      mode_next;
  logic [1:0] rate_q;
  logic [1:0] table_q;
  logic [7:0] tag_q;
  logic [3:0] norm_q;
  logic [4:0] max_iter_q;
  logic [3:0] layers;
  logic [8:0] edges;

  assign layers  = rate_layers(rate_q);
  assign edges   = rate_edges(rate_q);
  assign norm    = norm_q;

  // --------------------------------------------------------------------------
  // Soft input and framing
  // --------------------------------------------------------------------------

  logic       last_taken_q;
  logic       last_taken_next;
  logic       ready_q;
  logic       beat_valid_q;
  logic [6:0] load_count_q;
  logic       load_error_q;
  logic       first_beat;
  logic [1:0] load_rate;
  logic [6:0] load_columns;
  logic       load_bad;
  logic       load_write;
  logic       load_end;
  logic       load_good;

  assign soft_take  = soft_valid & ready_q;
  assign soft_ready = ready_q;

  always_comb begin
    first_beat   = load_count_q == 7'd0;
    load_rate    = first_beat ? beat_rate : rate_q;
    load_columns = rate_columns(load_rate);
    load_bad     = load_error_q | (load_rate == 2'd3);
    load_write   = beat_valid_q & ~load_bad & (load_count_q < load_columns);
    load_end     = beat_valid_q & beat_last;
    load_good    = ~load_bad & (load_count_q == load_columns - 7'd1);
  end

  assign table_select = first_beat ? beat_table : table_q;

  always_comb begin
    last_taken_next = last_taken_q;
    if (mode_next == IDLE) begin
      last_taken_next = 1'b0;
    end else if (soft_take && soft_last) begin
      last_taken_next = 1'b1;
    end
  end

  // ready is registered, and at 64 lanes it is offered in the second cycle
  // of a beat only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      last_taken_q <= 1'b0;
    end else begin
      last_taken_q <= last_taken_next;
      ready_q      <= (mode_next == IDLE || mode_next == LOAD) && !last_taken_next
                      && (HALF ? !phase : 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      load_count_q <= '0;
      load_error_q <= 1'b0;
    end else if (step) begin
      beat_valid_q <= soft_take;
      if (mode_q == IDLE) begin
        load_count_q <= '0;
        load_error_q <= 1'b0;
      end else if (beat_valid_q) begin
        load_count_q <= load_count_q + 7'd1;
        if (load_rate == 2'd3 || (!beat_last && load_count_q == load_columns - 7'd1)) begin
          load_error_q <= 1'b1;
        end
      end
    end
  end

  // configuration of the codeword, taken with its first beat
  always_ff @(posedge clk) begin
    if (mode_q == IDLE && soft_take) begin
      norm_q     <= cfg_norm;
      max_iter_q <= cfg_max_iter;
    end
    if (step && beat_valid_q && first_beat) begin
      rate_q  <= beat_rate;
      table_q <= beat_table;
      tag_q   <= beat_tag;
    end
  end

  logic load_active_next;

  assign load_active_next = mode_next == LOAD;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_write_ready <= 1'b0;
    end else begin
      llr_write_ready <= !load_active_next && !(mode_q == IDLE && soft_take);
    end
  end

  // --------------------------------------------------------------------------
  // Read pipeline sidebands
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic       valid;
    logic       is_edge;
    logic       is_real;
    logic       speculative;
    logic       fresh;
    logic       need;
    logic       first;
    logic       last;
    logic       final_layer;
    logic [3:0] layer;
    logic [5:0] position;
    logic [6:0] column;
    logic [6:0] amount;
    logic [6:0] shift;
    logic [7:0] sign_address;
    logic       read_macro;
    logic       write_macro;
    logic       output_last;
  } sideband_t;

  sideband_t stage_q [7];
  sideband_t issue;

  // --------------------------------------------------------------------------
  // Stored rotation and pending write-back of every column
  // --------------------------------------------------------------------------

  logic [6:0]             rotation_q [MAX_COLUMNS];
  logic [MAX_COLUMNS-1:0] pending_q;

  // --------------------------------------------------------------------------
  // Edge stream
  // --------------------------------------------------------------------------

  pass_t      pass_q;
  logic [4:0] iteration_q;
  logic       fresh_q;
  logic [3:0] layer_q;
  logic [5:0] position_q;
  logic [5:0] degree_q;
  logic       need_q;
  logic       read_macro_q;
  logic [7:0] sign_base_q;
  logic       first_issue_q;

  // candidate edge and the one after it, looked up ahead of the issue
  logic [8:0] ahead_index_q;
  logic [6:0] ahead_column_q;
  logic [6:0] ahead_shift_q;
  logic [6:0] candidate_column_q;
  logic [6:0] candidate_shift_q;
  logic       candidate_bank_q;
  logic [5:0] candidate_address_q;

  logic       candidate_first;
  logic       candidate_last;
  logic       final_layer;

  assign candidate_first = position_q == 6'd0;
  assign candidate_last  = position_q == degree_q - 6'd1;
  assign final_layer     = layer_q == layers - 4'd1;

  // --------------------------------------------------------------------------
  // Phase 2 stream
  // --------------------------------------------------------------------------

  // a layer whose last edge was read waits for T0
  logic       wait_valid_q;
  logic [2:0] wait_beats_q;
  logic [5:0] wait_degree_q;
  logic       wait_region_q;
  logic       wait_real_q;

  // token of the current beat: edge k of the layer, pair read when k is even
  logic       token_valid_q;
  logic [5:0] token_k_q;
  logic [5:0] token_degree_q;
  logic       token_region_q;
  logic       token_real_q;

  // looked-up edge, then formed and written
  logic       lookup_valid_q;
  logic       lookup_real_q;
  logic [5:0] lookup_k_q;
  logic [6:0] lookup_column_q;
  logic       form_valid_q;
  logic       form_real_q;
  logic [5:0] form_k_q;
  logic [6:0] form_column_q;
  logic       form_bank_q;
  logic [5:0] form_address_q;

  logic       token_start;
  logic       token_continue;
  logic       form_write;

  always_comb begin
    token_start    = wait_valid_q && wait_beats_q == 3'd1;
    token_continue = token_valid_q && (token_k_q + 6'd1 < token_degree_q);
    form_write     = form_valid_q && form_real_q;
  end

  // --------------------------------------------------------------------------
  // Issue decision for the next beat
  // --------------------------------------------------------------------------

  logic [5:0] output_column_q;
  logic       output_bank_q;
  logic [5:0] output_address_q;
  logic [2:0] credits_q;
  logic       odd_q;
  logic       decoding;
  logic       outputting;

  assign decoding   = mode_q == DECODE;
  assign outputting = mode_q == OUTPUT;

  // Column and held-state readiness are worked out a beat ahead, for the
  // candidate and for the one after it, so that the decision is a few gates.
  logic       column_ready_q;
  logic       held_free_q;
  logic [6:0] now_column;
  logic [6:0] after_column;
  logic       now_free;
  logic       after_free;
  logic       wait_next;
  logic       token_next;
  logic [5:0] token_k_next;
  logic [5:0] token_degree_next;

  function automatic logic column_free(input logic [6:0] column, input sideband_t band [7],
                                       input logic [MAX_COLUMNS-1:0] pending,
                                       input logic set, input logic [6:0] set_column,
                                       input logic clear, input logic [6:0] clear_column,
                                       input logic adding, input logic [6:0] added_column);
    logic taken;
    taken = (pending[column] || (set && set_column == column))
           && !(clear && clear_column == column);
    for (int s = 0; s < 5; s++) begin
      if (band[s].valid && band[s].is_edge && (band[s].is_real || band[s].speculative)
          && band[s].column == column) begin
        taken = 1'b1;
      end
    end
    if (adding && added_column == column) begin
      taken = 1'b1;
    end
    return !taken;
  endfunction

  logic set_pending;
  logic adding;

  always_comb begin
    now_column   = outputting ? {1'b0, output_column_q} : candidate_column_q;
    after_column = outputting ? {1'b0, output_column_q + 6'd1} : ahead_column_q;
    set_pending  = stage_q[5].valid && stage_q[5].is_edge && stage_q[5].is_real;
    adding       = decoding && pass_q != VERIFY;
    now_free     = column_free(now_column, stage_q, pending_q, set_pending, stage_q[5].column,
                               form_write, form_column_q, 1'b0, now_column);
    after_free   = column_free(after_column, stage_q, pending_q, set_pending, stage_q[5].column,
                               form_write, form_column_q, adding, candidate_column_q);

    // the held state of the beat after, with no last edge read now
    wait_next         = wait_valid_q && !token_start;
    token_next        = token_start || token_continue;
    token_k_next      = token_start ? 6'd0 : token_k_q + 6'd1;
    token_degree_next = token_start ? wait_degree_q : token_degree_q;
  end

  logic       bank_ready;
  logic       held_ready;
  logic       state_ready;
  logic       pair_ready;
  logic       issue_edge;
  logic       issue_output;
  logic       check_bank;

  always_comb begin
    check_bank = outputting ? output_bank_q : candidate_bank_q;

    // 2. posterior write in the same bank
    bank_ready = !(form_write && form_bank_q == check_bank);

    // 3. held state of the previous layer still in use
    held_ready = !candidate_last || held_free_q;

    // 4. old state of the layer not staged
    state_ready = !(candidate_first && need_q) || staged_next;

    // 5. unpaired last edge in the beat after the edge before it
    pair_ready = !(candidate_last && degree_q[0] && pass_q == REAL && stage_q[0].valid
                   && stage_q[0].is_edge);

    // 1. column still to be written back
    issue_edge   = decoding && column_ready_q && bank_ready && held_ready && state_ready
                   && pair_ready;
    issue_output = outputting && column_ready_q && bank_ready && credits_q != 3'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_ready_q <= 1'b0;
      held_free_q    <= 1'b1;
    end else if (step) begin
      if (mode_next != mode_q) begin
        column_ready_q <= 1'b0;
      end else if (issue_edge || issue_output) begin
        column_ready_q <= after_free;
      end else begin
        column_ready_q <= now_free;
      end
      held_free_q <= !wait_next && (!token_next || token_k_next + 6'd5 >= token_degree_next);
    end
  end

  always_comb begin
    issue = '0;
    if (issue_edge) begin
      issue.valid        = 1'b1;
      issue.is_edge      = 1'b1;
      issue.is_real      = pass_q == REAL;
      issue.speculative  = pass_q == SPECULATIVE;
      issue.fresh        = fresh_q;
      issue.need         = need_q;
      issue.first        = candidate_first;
      issue.last         = candidate_last;
      issue.final_layer  = final_layer;
      issue.layer        = layer_q;
      issue.position     = position_q;
      issue.column       = candidate_column_q;
      issue.amount       = candidate_shift_q;
      issue.shift        = candidate_shift_q;
      issue.sign_address = sign_base_q + {3'd0, position_q[5:1]};
      issue.read_macro   = read_macro_q;
    end else if (issue_output) begin
      issue.valid        = 1'b1;
      issue.column       = {1'b0, output_column_q};
      issue.output_last  = output_column_q == 6'd63;
    end
  end

  assign post_read         = issue_edge || issue_output;
  assign post_read_bank    = check_bank;
  assign post_read_address = outputting ? output_address_q : candidate_address_q;

  // --------------------------------------------------------------------------
  // Pass resolution
  // --------------------------------------------------------------------------

  // The next pass starts before the last layer's syndrome is known. It reads
  // like an iteration until then, and writes nothing before it is resolved.

  logic       dirty_acc_q;
  logic       layer_dirty;
  logic       resolve;
  logic       resolve_clean;
  pass_t      resolved;
  logic       resolve_done;
  logic       final_iteration;

  if (HALF) begin : g_dirty
    logic layer_dirty_q;

    // the next layer's first edge overwrites row half 0 in the second cycle
    always_ff @(posedge clk) begin
      if (!phase) begin
        layer_dirty_q <= |syndrome;
      end
    end
    assign layer_dirty = layer_dirty_q;
  end else begin : g_dirty_full
    assign layer_dirty = |syndrome;
  end

  logic layer_end;

  // Iteration MAX_ITER is followed by a verify pass even when it read dirty,
  // because its own write-backs may have left a codeword. Decoding therefore
  // ends only on a verify pass.
  always_comb begin
    layer_end       = decoding && stage_q[5].valid && stage_q[5].is_edge && stage_q[5].last;
    resolve         = layer_end && stage_q[5].final_layer;
    resolve_clean   = !(dirty_acc_q || layer_dirty);
    final_iteration = !(iteration_q < max_iter_q);
    resolve_done    = 1'b0;
    resolved        = SPECULATIVE;
    if (stage_q[5].is_real && (resolve_clean || final_iteration)) begin
      resolved = VERIFY;
    end else if (!resolve_clean && !final_iteration) begin
      resolved = REAL;
    end else begin
      resolve_done = 1'b1;
    end
  end

  function automatic sideband_t settle(input sideband_t band, input logic apply, input pass_t kind);
    sideband_t result;
    result = band;
    if (apply && band.speculative) begin
      result.speculative = 1'b0;
      result.is_real     = kind == REAL;
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty_acc_q <= 1'b0;
    end else if (step && layer_end) begin
      dirty_acc_q <= !resolve && (dirty_acc_q || layer_dirty);
    end
  end

  // --------------------------------------------------------------------------
  // Sideband pipeline
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 7; s++) begin
        stage_q[s].valid <= 1'b0;
      end
    end else if (step) begin
      stage_q[0] <= settle(issue, resolve, resolve_done ? VERIFY : resolved);
      for (int s = 1; s < 7; s++) begin
        stage_q[s] <= settle(stage_q[s-1], resolve, resolve_done ? VERIFY : resolved);
      end
      stage_q[1].amount      <= stage_q[0].amount - rotation_q[stage_q[0].column];
      stage_q[6].write_macro <= iteration_q[0];
    end
  end

  // --------------------------------------------------------------------------
  // Edge stream and pass state
  // --------------------------------------------------------------------------

  logic pass_first;

  assign pass_first = issue_edge && layer_q == 4'd0 && position_q == 6'd0;

  logic       prime;
  logic       advance;
  logic [8:0] ahead_next_index;

  // two look-ups during the load fill the candidate and the edge after it
  assign prime   = step && beat_valid_q && (load_count_q == 7'd1 || load_count_q == 7'd2);
  assign advance = (step && issue_edge) || prime;

  always_comb begin
    ahead_next_index = ahead_index_q + 9'd1;
    if (ahead_next_index == edges) begin
      ahead_next_index = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (step && beat_valid_q && load_count_q == 7'd0) begin
      ahead_index_q <= '0;
    end else if (advance) begin
      ahead_index_q       <= ahead_next_index;
      ahead_column_q      <= edge_column(rate_q, ahead_index_q);
      ahead_shift_q       <= edge_shift(rate_q, ahead_index_q);
      candidate_column_q  <= ahead_column_q;
      candidate_shift_q   <= ahead_shift_q;
      candidate_bank_q    <= column_bank(rate_q, ahead_column_q);
      candidate_address_q <= column_address(rate_q, ahead_column_q);
    end
  end

  logic start_decode;

  assign start_decode = step && load_end && load_good && mode_q == LOAD;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_q        <= REAL;
      iteration_q   <= '0;
      fresh_q       <= 1'b0;
      first_issue_q <= 1'b0;
    end else if (step) begin
      if (start_decode) begin
        pass_q        <= REAL;
        iteration_q   <= 5'd1;
        fresh_q       <= 1'b1;
        first_issue_q <= 1'b1;
      end else begin
        if (issue_edge) begin
          first_issue_q <= 1'b0;
        end
        if (issue_edge && candidate_last && final_layer) begin
          pass_q  <= SPECULATIVE;
          fresh_q <= 1'b0;
        end else if (resolve && !resolve_done) begin
          pass_q <= resolved;
          if (resolved == REAL) begin
            iteration_q <= iteration_q + 5'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      if (start_decode) begin
        layer_q       <= '0;
        position_q    <= '0;
        degree_q      <= layer_degree(rate_q, 4'd0);
        need_q        <= 1'b0;
        read_macro_q  <= 1'b0;
        sign_base_q   <= layer_sign_base(rate_q, 4'd0);
      end else if (issue_edge) begin
        if (!candidate_last) begin
          position_q <= position_q + 6'd1;
        end else if (final_layer) begin
          layer_q       <= '0;
          position_q    <= '0;
          degree_q      <= layer_degree(rate_q, 4'd0);
          need_q        <= 1'b1;
          read_macro_q  <= iteration_q[0];
          sign_base_q   <= layer_sign_base(rate_q, 4'd0);
        end else begin
          layer_q       <= layer_q + 4'd1;
          position_q    <= '0;
          degree_q      <= layer_degree(rate_q, layer_q + 4'd1);
          need_q        <= pass_q == REAL && !fresh_q;
          read_macro_q  <= ~iteration_q[0];
          sign_base_q   <= layer_sign_base(rate_q, layer_q + 4'd1);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Phase 2 stream
  // --------------------------------------------------------------------------

  logic last_issue;

  assign last_issue = issue_edge && candidate_last;

  // Phase 2 takes the columns of its edges from the read stream, in order. At
  // most the columns of one layer and of five edges of the next are held.
  logic [6:0] edge_column_q [64];
  logic [5:0] put_q;
  logic [5:0] take_q;
  logic [6:0] read_column;

  always_ff @(posedge clk) begin
    if (step && issue_edge) begin
      edge_column_q[put_q] <= candidate_column_q;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      if (mode_q == IDLE) begin
        put_q  <= '0;
        take_q <= '0;
      end else begin
        put_q  <= put_q + 6'(issue_edge);
        take_q <= take_q + 6'(token_valid_q);
      end
    end
  end

  assign read_column = edge_column_q[take_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid_q   <= 1'b0;
      token_valid_q  <= 1'b0;
      lookup_valid_q <= 1'b0;
      form_valid_q   <= 1'b0;
    end else if (step) begin
      // T0 is the first odd beat at least four beats after the last read
      if (last_issue) begin
        wait_valid_q <= 1'b1;
        wait_beats_q <= odd_q ? 3'd5 : 3'd4;
      end else if (token_start) begin
        wait_valid_q <= 1'b0;
      end else if (wait_valid_q) begin
        wait_beats_q <= wait_beats_q - 3'd1;
      end
      token_valid_q      <= token_start || token_continue;
      lookup_valid_q     <= token_valid_q;
      form_valid_q       <= lookup_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      if (last_issue) begin
        wait_degree_q <= degree_q;
        wait_region_q <= layer_q[0];
        wait_real_q   <= pass_q == REAL;
      end
      if (token_start) begin
        token_k_q      <= '0;
        token_degree_q <= wait_degree_q;
        token_region_q <= wait_region_q;
        token_real_q   <= wait_real_q;
      end else begin
        token_k_q <= token_k_q + 6'd1;
      end
      lookup_real_q   <= token_real_q;
      lookup_k_q      <= token_k_q;
      lookup_column_q <= read_column;
      form_real_q     <= lookup_real_q;
      form_k_q        <= lookup_k_q;
      form_column_q   <= lookup_column_q;
      form_bank_q     <= column_bank(rate_q, lookup_column_q);
      form_address_q  <= column_address(rate_q, lookup_column_q);
    end
  end

  // pair reads on odd beats
  logic [5:0] next_k;

  assign next_k           = token_start ? 6'd0 : token_k_q + 6'd1;
  assign v2c_read         = ((token_start && wait_real_q) || (token_continue && token_real_q))
                            && !next_k[0];
  assign v2c_read_address = {token_start ? wait_region_q : token_region_q, next_k[5:1]};

  // pair writes on even beats
  logic       pair_done;
  logic       pair_wait_q;
  logic [5:0] pair_address_q;
  logic [5:0] pair_address;

  assign pair_done    = stage_q[4].valid && stage_q[4].is_edge && stage_q[4].is_real
                        && (stage_q[4].position[0] || stage_q[4].last);
  assign pair_address = {stage_q[4].layer[0], stage_q[4].position[5:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_wait_q <= 1'b0;
    end else if (step) begin
      pair_wait_q <= pair_done && !odd_q;
    end
  end

  always_ff @(posedge clk) begin
    if (step && pair_done) begin
      pair_address_q <= pair_address;
    end
  end

  // the next beat is even when the current one is odd
  assign v2c_write         = (pair_done && odd_q) || pair_wait_q;
  assign v2c_write_address = pair_wait_q ? pair_address_q : pair_address;

  // posterior writes: load columns, then phase 2
  assign post_write         = load_write || form_write;
  assign post_write_bank    = load_write ? column_bank(load_rate, load_count_q) : form_bank_q;
  assign post_write_address = load_write ? column_address(load_rate, load_count_q)
                                         : form_address_q;

  // --------------------------------------------------------------------------
  // Rotation and pending write-back
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (step) begin
      if (mode_q == IDLE) begin
        pending_q <= '0;
        for (int c = 0; c < MAX_COLUMNS; c++) begin
          rotation_q[c] <= '0;
        end
      end else begin
        if (stage_q[5].valid && stage_q[5].is_edge && stage_q[5].is_real) begin
          pending_q[stage_q[5].column]  <= 1'b1;
          rotation_q[stage_q[5].column] <= stage_q[5].shift;
        end
        if (form_write) begin
          pending_q[form_column_q] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Check state requests
  // --------------------------------------------------------------------------



  assign sign_read         = stage_q[0].valid && stage_q[0].is_edge && stage_q[0].need && !stage_q[0].position[0];
  assign sign_read_macro   = stage_q[0].read_macro;
  assign sign_read_address = stage_q[0].sign_address;

  assign sign_due          = stage_q[5].valid && stage_q[5].is_edge && stage_q[5].is_real && (stage_q[5].position[0] || stage_q[5].last);
  assign sign_due_macro    = iteration_q[0];
  assign sign_due_address  = stage_q[5].sign_address;

  assign state_due         = stage_q[6].valid && stage_q[6].is_edge && stage_q[6].is_real && stage_q[6].last;
  assign state_due_macro   = stage_q[6].write_macro;
  assign state_due_layer   = stage_q[6].layer;

  // the next layer in the stream gets its old state if it reads check state
  assign prefetch_open     = stage_q[5].valid && stage_q[5].is_edge && stage_q[5].first
                             && (stage_q[5].final_layer || (stage_q[5].is_real && !stage_q[5].fresh));
  assign prefetch_macro    = stage_q[5].final_layer ? iteration_q[0] : ~iteration_q[0];
  assign prefetch_layer    = stage_q[5].final_layer ? 4'd0 : stage_q[5].layer + 4'd1;

  assign sign_load         = stage_q[3].valid && stage_q[3].is_edge && stage_q[3].need;
  assign sign_odd          = stage_q[3].position[0];

  // --------------------------------------------------------------------------
  // Lane controls
  // --------------------------------------------------------------------------



  logic q_edge;
  logic m_edge;
  logic hold_now;

  always_comb begin
    q_edge     = stage_q[4].valid && stage_q[4].is_edge;
    m_edge     = stage_q[5].valid && stage_q[5].is_edge;
    hold_now   = m_edge && stage_q[5].is_real && stage_q[5].last;
    old_enable = step && stage_q[3].valid && stage_q[3].is_edge && stage_q[3].first
                 && stage_q[3].need;
  end

  if (HALF) begin : g_half_enable
    // Phase 2 and the held state trail phase 1 by one cycle, so rows 64 to 127
    // take the formed edge of the previous beat.
    logic       prior_write_q;
    logic [5:0] prior_k_q;
    logic       hold_later;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        prior_write_q <= 1'b0;
      end else if (step) begin
        prior_write_q <= form_write;
      end
    end

    always_ff @(posedge clk) begin
      if (step) begin
        prior_k_q <= form_k_q;
      end
    end

    assign hold_later = stage_q[6].valid && stage_q[6].is_edge && stage_q[6].is_real
                        && stage_q[6].last;
    assign f_odd      = phase ? form_k_q[0] : prior_k_q[0];
    assign f_position = phase ? form_k_q : prior_k_q;

    always_comb begin
      for (int h = 0; h < 2; h++) begin
        even_enable[h]     = phase == h[0] && q_edge && !stage_q[4].position[0];
        pair_enable[h]     = phase == h[0] && q_edge
                             && (stage_q[4].position[0] || stage_q[4].last);
        syndrome_enable[h] = phase == h[0] && q_edge;
        running_enable[h]  = phase == h[0] && m_edge;
      end
      held_enable[0]   = phase && hold_now;
      held_enable[1]   = !phase && hold_later;
      update_enable[0] = phase && (form_write || load_write);
      update_enable[1] = (!phase && prior_write_q) || (phase && load_write);
    end
  end else begin : g_full_enable
    assign f_odd      = form_k_q[0];
    assign f_position = form_k_q;

    always_comb begin
      even_enable[0]     = q_edge && !stage_q[4].position[0];
      pair_enable[0]     = q_edge && (stage_q[4].position[0] || stage_q[4].last);
      syndrome_enable[0] = q_edge;
      running_enable[0]  = m_edge;
      held_enable[0]     = hold_now;
      update_enable[0]   = form_write || load_write;
    end
  end

  assign q_first    = stage_q[4].first;
  assign q_fresh    = stage_q[4].fresh;
  assign q_odd      = stage_q[4].position[0];
  assign q_position = stage_q[4].position;
  assign m_first    = stage_q[5].first;
  assign m_odd      = stage_q[5].position[0];
  assign m_position = stage_q[5].position;
  assign f_load     = load_write;



  assign stage1_enable = step && stage_q[2].valid;
  assign stage2_enable = step && stage_q[3].valid;
  assign amount_high   = stage_q[2].amount[6:3];
  assign amount_low    = stage_q[3].amount[2:0];

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  logic       error_push;
  logic       success_q;
  logic [15:0] status;

  assign error_push     = mode_q == ERROR && credits_q != 3'd0;
  assign out_push       = step && ((stage_q[4].valid && !stage_q[4].is_edge) || error_push);
  assign out_push_last  = error_push || stage_q[4].output_last;
  assign out_push_error = error_push;
  assign status         = {success_q, iteration_q, rate_q, tag_q};
  assign out_status     = error_push ? {1'b0, 5'd0, rate_q, tag_q} : status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= 3'(OUTPUT_DEPTH);
    end else begin
      credits_q <= credits_q - 3'(step && (issue_output || error_push)) + 3'(out_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      if (resolve && resolve_done) begin
        success_q        <= resolve_clean;
        output_column_q  <= '0;
        output_bank_q    <= column_bank(rate_q, 7'd0);
        output_address_q <= column_address(rate_q, 7'd0);
      end else if (issue_output) begin
        output_column_q  <= output_column_q + 6'd1;
        output_bank_q    <= column_bank(rate_q, {1'b0, output_column_q + 6'd1});
        output_address_q <= column_address(rate_q, {1'b0, output_column_q + 6'd1});
      end
    end
  end

  // --------------------------------------------------------------------------
  // Mode
  // --------------------------------------------------------------------------

  logic drained;

  always_comb begin
    // the next codeword is taken once the last beat of this one has been sent
    drained = check_idle && !wait_valid_q && !token_valid_q && !lookup_valid_q && !form_valid_q
              && !pair_wait_q && credits_q == 3'(OUTPUT_DEPTH);
    for (int s = 0; s < 7; s++) begin
      if (stage_q[s].valid) begin
        drained = 1'b0;
      end
    end
  end

  always_comb begin
    mode_next = mode_q;
    if (step) begin
      case (mode_q)
        IDLE: begin
          if (soft_take) begin
            mode_next = LOAD;
          end
        end
        LOAD: begin
          if (load_end) begin
            mode_next = load_good ? DECODE : ERROR;
          end
        end
        ERROR: begin
          if (error_push) begin
            mode_next = DRAIN;
          end
        end
        DECODE: begin
          if (resolve && resolve_done) begin
            mode_next = OUTPUT;
          end
        end
        OUTPUT: begin
          if (issue_output && output_column_q == 6'd63) begin
            mode_next = DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            mode_next = IDLE;
          end
        end
        default: begin
          mode_next = IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q <= IDLE;
    end else begin
      mode_q <= mode_next;
    end
  end

  assign busy = mode_q != IDLE || credits_q != 3'(OUTPUT_DEPTH);

  // --------------------------------------------------------------------------
  // Beat parity and iteration cycles
  // --------------------------------------------------------------------------

  // beat 0 is the first read of iteration 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd_q <= 1'b0;
    end else if (step) begin
      odd_q <= (issue_edge && first_issue_q) ? 1'b0 : ~odd_q;
    end
  end

  logic [15:0] beats_q;
  logic [15:0] span_q;
  logic        span_valid_q;
  logic        outcome_valid_q;
  logic        outcome_emit_q;
  logic        emit;

  assign emit = span_valid_q && outcome_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      span_valid_q    <= 1'b0;
      outcome_valid_q <= 1'b0;
      beats_q         <= '0;
    end else if (step) begin
      if (pass_first) begin
        beats_q <= '0;
      end else if (beats_q != 16'hffff) begin
        beats_q <= beats_q + 16'd1;
      end
      if (start_decode || mode_q == IDLE || emit) begin
        span_valid_q    <= 1'b0;
        outcome_valid_q <= 1'b0;
      end else begin
        if (pass_first && !first_issue_q) begin
          span_valid_q <= 1'b1;
        end
        if (resolve) begin
          outcome_valid_q <= 1'b1;
          outcome_emit_q  <= stage_q[5].is_real;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step && pass_first) begin
      span_q <= beats_q + 16'd1;
    end
  end

  // events last one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iteration_event <= 1'b0;
      done_event      <= 1'b0;
      error_event     <= 1'b0;
    end else begin
      iteration_event <= step && emit && outcome_emit_q;
      done_event      <= step && decoding && resolve && resolve_done;
      error_event     <= step && error_push;
    end
  end

  always_ff @(posedge clk) begin
    if (step && emit) begin
      iteration_cycles <= HALF ? {span_q[14:0], 1'b0} : span_q;
    end
    if (step && resolve && resolve_done) begin
      done_failed <= !resolve_clean;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Read-to-write-back distance of a layer. Edge 0 has the longest one, since
  // reads take one beat each and writes follow at one a beat.
  logic [15:0] clock_q;
  logic [15:0] first_read_q;
  logic [15:0] wait_first_q;
  logic [15:0] wait_last_q;
  logic [15:0] token_first_q;
  logic [15:0] token_last_q;
  logic [15:0] distance;
  logic [15:0] span;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clock_q <= '0;
    end else if (step) begin
      clock_q <= clock_q + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      if (issue_edge && candidate_first) begin
        first_read_q <= clock_q + 16'd1;
      end
      if (last_issue) begin
        wait_first_q <= first_read_q;
        wait_last_q  <= clock_q + 16'd1;
      end
      if (token_start) begin
        token_first_q <= wait_first_q;
        token_last_q  <= wait_last_q;
      end
    end
  end

  assign distance = clock_q + 16'd1 - token_first_q;
  assign span     = token_last_q - token_first_q + 16'd1;

  a_write_back : assert property (@(posedge clk) disable iff (!rst_n)
    !(step && form_write && form_k_q == 6'd0 && distance > span + 16'd8));

  // a phase 2 stream starts only after the previous one has ended
  a_phase2_overlap : assert property (@(posedge clk) disable iff (!rst_n)
    !(step && token_start && token_continue));
  // pair reads and pair writes fall on different beats
  a_v2c_beats : assert property (@(posedge clk) disable iff (!rst_n)
    !(step && v2c_read && v2c_write));
  // two message pairs never wait for the same even beat
  a_pair_wait : assert property (@(posedge clk) disable iff (!rst_n)
    !(step && pair_wait_q && pair_done));
  // the column queue of phase 2 never overflows
  a_column_queue : assert property (@(posedge clk) disable iff (!rst_n)
    !(step && issue_edge && put_q + 6'd1 == take_q));
  // load writes and phase 2 writes never meet
  a_write_source : assert property (@(posedge clk) disable iff (!rst_n)
    !(step && load_write && form_valid_q));

endmodule
