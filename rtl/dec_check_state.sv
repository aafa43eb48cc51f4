// ----------------------------------------------------------------------------
// dec_check_state.sv : check-state and edge-sign store with arbitration
// ----------------------------------------------------------------------------

module dec_check_state #(
  parameter int LANES = 128
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          phase,

  // requests for the next beat
  input  logic          sign_read,
  input  logic          sign_read_macro,
  input  logic [7:0]    sign_read_address,
  input  logic          sign_due,
  input  logic          sign_due_macro,
  input  logic [7:0]    sign_due_address,
  input  logic          state_due,
  input  logic          state_due_macro,
  input  logic [3:0]    state_due_layer,
  input  logic          prefetch_open,
  input  logic          prefetch_macro,
  input  logic [3:0]    prefetch_layer,

  // old sign of the edge entering the message stage
  input  logic          sign_load,
  input  logic          sign_odd,

  // write data sources
  input  logic [1663:0] held_state,
  input  logic [127:0]  even_signs,
  input  logic [127:0]  odd_signs,

  output logic [1663:0] staged_state,
  output logic [127:0]  old_sign,
  output logic          staged_next,
  output logic          idle
);

  localparam bit HALF = (LANES == 64);

  // --------------------------------------------------------------------------
  // Arbitration for the next beat
  // --------------------------------------------------------------------------

  // Order per macro: sign read, sign write, state write, state prefetch. A sign
  // word waits at most one beat, because sign reads of one macro are never in
  // consecutive beats, so it needs no storage beyond the write data register.
  // The state words come straight from the held state, which holds one layer,
  // so the words of one layer at a time are written.

  logic [1:0]  sign_wait_q;
  logic [7:0]  sign_address_q [2];
  logic [2:0]  state_left_q;
  logic [2:0]  state_word_q;
  logic        state_macro_q;
  logic [7:0]  state_base_q;
  logic [2:0]  fetch_left_q;
  logic        fetch_macro_q;
  logic [7:0]  fetch_base_q;

  logic [1:0]  read_sign;
  logic [1:0]  write_sign;
  logic [1:0]  write_state;
  logic [1:0]  read_fetch;
  logic [1:0]  sign_arrives;
  logic [2:0]  state_left;
  logic [2:0]  state_word;
  logic        state_macro;
  logic [7:0]  state_base;
  logic [2:0]  fetch_left;
  logic        fetch_macro;
  logic [7:0]  fetch_base;

  function automatic logic [7:0] state_address(input logic [3:0] layer);
    return {1'b0, layer, 3'd0} - {4'd0, layer};
  endfunction

  always_comb begin
    fetch_left  = prefetch_open ? 3'd7 : fetch_left_q;
    fetch_macro = prefetch_open ? prefetch_macro : fetch_macro_q;
    fetch_base  = prefetch_open ? state_address(prefetch_layer) : fetch_base_q;
    state_left  = state_due ? 3'd7 : state_left_q;
    state_word  = state_due ? 3'd0 : state_word_q;
    state_macro = state_due ? state_due_macro : state_macro_q;
    state_base  = state_due ? state_address(state_due_layer) : state_base_q;
    for (int m = 0; m < 2; m++) begin
      sign_arrives[m] = sign_due && sign_due_macro == 1'(m);
      read_sign[m]    = sign_read && sign_read_macro == 1'(m);
      write_sign[m]   = ~read_sign[m] & (sign_arrives[m] | sign_wait_q[m]);
      write_state[m]  = ~read_sign[m] & ~write_sign[m] & (state_left != 3'd0)
                        & (state_macro == 1'(m));
      read_fetch[m]   = ~read_sign[m] & ~write_sign[m] & ~write_state[m]
                        & (fetch_left != 3'd0) & (fetch_macro == 1'(m));
    end
  end

  // the seventh state word is read by the beat that the sequencer asks about
  assign staged_next = (fetch_left_q == 3'd0) | (fetch_left_q == 3'd1 & |read_fetch);

  // --------------------------------------------------------------------------
  // Queue state
  // --------------------------------------------------------------------------

  logic step;

  assign step = HALF ? phase : 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sign_wait_q   <= '0;
      state_left_q  <= '0;
      fetch_left_q  <= '0;
    end else if (step) begin
      for (int m = 0; m < 2; m++) begin
        sign_wait_q[m] <= sign_arrives[m] & read_sign[m];
      end
      state_left_q <= state_left - 3'(|write_state);
      fetch_left_q <= fetch_left - 3'(|read_fetch);
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      for (int m = 0; m < 2; m++) begin
        if (sign_arrives[m]) begin
          sign_address_q[m] <= sign_due_address;
        end
      end
      state_base_q  <= state_base;
      state_macro_q <= state_macro;
      state_word_q  <= state_word + 3'(|write_state);
      fetch_macro_q <= fetch_macro;
      fetch_base_q  <= fetch_base;
    end
  end

  assign idle = (sign_wait_q == '0) && (state_left_q == '0) && (fetch_left_q == '0);

  // --------------------------------------------------------------------------
  // Write data
  // --------------------------------------------------------------------------

  logic [1791:0] held_words;
  logic [255:0]  wdata [2];
  logic [255:0]  state_data;

  assign held_words = {128'd0, held_state};
  assign state_data = held_words[256*state_word +: 256];

  // A deferred sign word keeps the register through the sign read beat.
  for (genvar m = 0; m < 2; m++) begin : g_wdata
    logic load;
    logic gated;

    assign load = step & (sign_arrives[m] | write_state[m]);

    ldpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated)
    );

    logic [255:0] word_q;

    always_ff @(posedge gated) begin
      word_q <= sign_arrives[m] ? {odd_signs, even_signs} : state_data;
    end

    assign wdata[m] = word_q;
  end

  // --------------------------------------------------------------------------
  // Macro control
  // --------------------------------------------------------------------------

  // At 64 lanes a beat has two cycles: writes go in the second cycle of their
  // beat and reads in the first cycle of the following beat, so the read data
  // is registered at the end of the beat after the read, as at 128 lanes.

  logic [1:0]  access_read;
  logic [1:0]  access_write;
  logic [7:0]  access_address [2];
  logic [3:0]  access_tag [2];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      access_read[m]  = read_sign[m] | read_fetch[m];
      access_write[m] = write_sign[m] | write_state[m];
      if (read_sign[m]) begin
        access_address[m] = sign_read_address;
      end else if (read_fetch[m]) begin
        access_address[m] = fetch_base + {5'd0, 3'd7 - fetch_left};
      end else if (write_sign[m]) begin
        access_address[m] = sign_arrives[m] ? sign_due_address : sign_address_q[m];
      end else begin
        access_address[m] = state_base + {5'd0, state_word};
      end
      // tag: [3] sign read, [2:0] staging word
      access_tag[m] = read_sign[m] ? 4'b1000 : {1'b0, 3'd7 - fetch_left};
    end
  end

  logic [1:0]  ce_q;
  logic [1:0]  we_q;
  logic [7:0]  address_q [2];
  logic [3:0]  tag_q [2];

  if (HALF) begin : g_half
    logic [1:0] read_hold_q;
    logic [1:0] write_hold_q;
    logic [7:0] address_hold_q [2];
    logic [3:0] tag_hold_q [2];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_hold_q  <= '0;
        write_hold_q <= '0;
        ce_q         <= '0;
        we_q         <= '0;
      end else if (phase) begin
        read_hold_q  <= access_read;
        write_hold_q <= access_write;
        ce_q         <= read_hold_q;
        we_q         <= '0;
      end else begin
        ce_q <= write_hold_q;
        we_q <= write_hold_q;
      end
    end

    always_ff @(posedge clk) begin
      for (int m = 0; m < 2; m++) begin
        if (phase) begin
          address_hold_q[m] <= access_address[m];
          tag_hold_q[m]     <= access_tag[m];
        end
        address_q[m] <= address_hold_q[m];
        tag_q[m]     <= tag_hold_q[m];
      end
    end
  end else begin : g_full
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ce_q <= '0;
        we_q <= '0;
      end else begin
        ce_q <= access_read | access_write;
        we_q <= access_write;
      end
    end

    always_ff @(posedge clk) begin
      for (int m = 0; m < 2; m++) begin
        address_q[m] <= access_address[m];
        tag_q[m]     <= access_tag[m];
      end
    end
  end

  logic [255:0] rdata [2];

  for (genvar m = 0; m < 2; m++) begin : g_macro
    ldpc_sram_256x256 u_sram (
      .clk   (clk),
      .ce    (ce_q[m]),
      .we    (we_q[m]),
      .addr  (address_q[m]),
      .wdata (wdata[m]),
      .rdata (rdata[m])
    );
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // a sign read and a prefetch can arrive together from the two macros
  logic [1:0] arrive_q;
  logic [3:0] arrive_tag_q [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_q <= '0;
    end else begin
      arrive_q <= ce_q & ~we_q;
    end
  end

  always_ff @(posedge clk) begin
    arrive_tag_q <= tag_q;
  end

  logic [1:0]   sign_from;
  logic [1:0]   stage_from;
  logic [2:0]   stage_word;
  logic [255:0] sign_data;
  logic [255:0] stage_data;
  logic [255:0] sign_word_q;
  logic [255:0] stage_word_q [7];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      sign_from[m]  = arrive_q[m] & arrive_tag_q[m][3];
      stage_from[m] = arrive_q[m] & ~arrive_tag_q[m][3];
    end
    sign_data  = sign_from[1] ? rdata[1] : rdata[0];
    stage_data = stage_from[1] ? rdata[1] : rdata[0];
    stage_word = stage_from[1] ? arrive_tag_q[1][2:0] : arrive_tag_q[0][2:0];
  end

  logic sign_gated;

  ldpc_clock_gate u_sign_gate (
    .clk         (clk),
    .enable      (|sign_from),
    .test_enable (scan_en),
    .gated_clk   (sign_gated)
  );

  always_ff @(posedge sign_gated) begin
    sign_word_q <= sign_data;
  end

  for (genvar w = 0; w < 7; w++) begin : g_stage
    logic gated;

    ldpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (|stage_from & (stage_word == w)),
      .test_enable (scan_en),
      .gated_clk   (gated)
    );

    logic [255:0] word_q;

    always_ff @(posedge gated) begin
      word_q <= stage_data;
    end

    assign stage_word_q[w] = word_q;
  end

  for (genvar w = 0; w < 6; w++) begin : g_staged
    assign staged_state[256*w +: 256] = stage_word_q[w];
  end
  assign staged_state[1663:1536] = stage_word_q[6][127:0];

  // old signs follow their edge into the message stage
  logic old_gated;

  ldpc_clock_gate u_old_gate (
    .clk         (clk),
    .enable      (sign_load & step),
    .test_enable (scan_en),
    .gated_clk   (old_gated)
  );

  always_ff @(posedge old_gated) begin
    old_sign <= sign_odd ? sign_word_q[255:128] : sign_word_q[127:0];
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  for (genvar m = 0; m < 2; m++) begin : g_check
    // one access a beat on each macro
    a_one_access : assert property (@(posedge clk) disable iff (!rst_n)
      !(step && access_read[m] && access_write[m]));
    // a deferred sign word never meets a second sign read or a new sign word
    a_sign_wait : assert property (@(posedge clk) disable iff (!rst_n)
      !(step && sign_wait_q[m] && (read_sign[m] || sign_arrives[m])));
  end

  // state words of a layer are all written before the next layer's arrive
  a_state_done : assert property (@(posedge clk) disable iff (!rst_n)
    !(step && state_due && state_left_q != 3'd0));

  a_fetch_done : assert property (@(posedge clk) disable iff (!rst_n)
    !(step && prefetch_open && fetch_left_q != 3'd0));

endmodule
