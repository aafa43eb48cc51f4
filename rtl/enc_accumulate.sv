// ----------------------------------------------------------------------------
// enc_accumulate.sv : encoder input framing and parity accumulators
// ----------------------------------------------------------------------------

module enc_accumulate
  import ldpc_code_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          enc_valid,
  output logic          enc_ready,
  input  logic [127:0]  enc_data,
  input  logic [1:0]    enc_rate,
  input  logic          enc_last,

  input  logic          gen_valid,
  input  logic [2:0]    reserved,
  input  logic          codeword_sent,

  output logic          beat_push,
  output logic [127:0]  beat_data,
  output logic          error_push,

  output logic          multiply_start,
  output logic [1:0]    rate,
  output logic [1279:0] parity_sums,

  output logic          busy,
  output logic          error_event
);

  localparam int ROWS     = 10;
  localparam int CAPACITY = 4;

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------

  logic       accept;
  logic       first_beat;
  logic       rate_bad;
  logic       discarding;
  logic       forward;
  logic       final_column;
  logic       end_good;
  logic       end_error;
  logic       in_codeword;
  logic       discard;
  logic       closing;
  logic       closing_next;
  logic       open_next;
  logic       error_pending;
  logic [5:0] column;
  logic [1:0] rate_held;
  logic [3:0] ready_load;

  assign accept       = enc_valid && enc_ready;
  assign first_beat   = !in_codeword;
  assign rate_bad     = first_beat && (enc_rate == 2'd3);
  assign discarding   = in_codeword && discard;
  assign forward      = !discarding && !rate_bad;
  assign final_column = (column == 6'd63);
  assign end_good     = forward && enc_last && final_column;
  assign end_error    = enc_last && !end_good;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_codeword <= 1'b0;
      discard     <= 1'b0;
      column      <= '0;
      rate_held   <= '0;
    end else if (accept) begin
      if (first_beat) begin
        rate_held <= enc_rate;
      end

      if (enc_last) begin
        in_codeword <= 1'b0;
        discard     <= 1'b0;
        column      <= '0;
      end else begin
        in_codeword <= 1'b1;
        if (rate_bad || final_column) begin
          discard <= 1'b1;
        end
        if (forward) begin
          column <= column + 6'd1;
        end
      end
    end
  end

  assign rate = rate_held;

  // Input closed from the last beat until the codeword has left
  assign closing_next = (closing && !codeword_sent) || (accept && enc_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closing <= 1'b0;
    end else begin
      closing <= closing_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
    end else if (codeword_sent) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_event <= 1'b0;
    end else begin
      error_event <= accept && end_error;
    end
  end

  // Error beat after every forwarded beat of the codeword has been pushed
  assign error_push = error_pending && !beat_push && (reserved < 3'(CAPACITY));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_pending <= 1'b0;
    end else if (accept && end_error) begin
      error_pending <= 1'b1;
    end else if (error_push) begin
      error_pending <= 1'b0;
    end
  end

  // The output holds four beats. Ready is a register, so up to three beats
  // can still arrive after it is computed: the one in the beat stage, the
  // one taken in this cycle and the one taken in the next.
  assign ready_load = 4'(reserved) + 4'(beat_push) + 4'(enc_ready);

  // A clear GEN_VALID holds back only the first beat of a codeword. A
  // codeword already started must finish, because generator writes stay
  // refused until it has left.
  assign open_next = accept ? !enc_last : in_codeword;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enc_ready <= 1'b0;
    end else begin
      enc_ready <= (gen_valid || open_next) && !closing_next && (ready_load < 4'(CAPACITY));
    end
  end

  // --------------------------------------------------------------------------
  // Beat stage
  // --------------------------------------------------------------------------

  logic          stage_start;
  logic          stage_first;
  logic [127:0]  stage_data;
  logic [5:0]    stage_column;
  logic [1:0]    stage_rate;
  logic [6:0]    stage_shift [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_push   <= 1'b0;
      stage_start <= 1'b0;
    end else begin
      beat_push   <= accept && forward;
      stage_start <= accept && end_good;
    end
  end

  logic stage_clk;

  ldpc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data   <= enc_data;
    stage_column <= column;
    stage_first  <= first_beat;
    stage_rate   <= first_beat ? enc_rate : rate_held;
    for (int k = 0; k < 4; k++) begin
      stage_shift[k] <= data_shift(column, 2'(k));
    end
  end

  assign beat_data      = stage_data;
  assign multiply_start = stage_start;

  // --------------------------------------------------------------------------
  // Rotators
  // --------------------------------------------------------------------------

  logic [127:0] rotated [4];
  logic [3:0]   row [4];

  for (genvar k = 0; k < 4; k++) begin : g_rotator
    for (genvar b = 0; b < 7; b++) begin : g_level
      localparam int STEP = 1 << b;
      logic [127:0] source;
      logic [127:0] value;

      if (b == 0) begin : g_first
        assign source = stage_data;
      end else begin : g_next
        assign source = g_level[b-1].value;
      end

      assign value = stage_shift[k][b] ? {source[STEP-1:0], source[127:STEP]} : source;
    end

    assign rotated[k] = g_level[6].value;
    assign row[k]     = data_row(stage_rate, stage_column, 2'(k));
  end

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------

  // A data column has one circulant in each of four different block-rows,
  // so at most one rotator feeds an accumulator in a beat.
  for (genvar i = 0; i < ROWS; i++) begin : g_accumulator
    logic [3:0]   hit;
    logic [127:0] addend;
    logic         enable;
    logic         gated_clk;
    logic [127:0] sum;

    for (genvar k = 0; k < 4; k++) begin : g_hit
      assign hit[k] = (row[k] == 4'(i));
    end

    assign addend = ({128{hit[0]}} & rotated[0])
                  | ({128{hit[1]}} & rotated[1])
                  | ({128{hit[2]}} & rotated[2])
                  | ({128{hit[3]}} & rotated[3]);
    assign enable = beat_push && (stage_first || (hit != 4'd0));

    ldpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      sum <= (stage_first ? 128'd0 : sum) ^ addend;
    end

    assign parity_sums[128*i +: 128] = sum;
  end

endmodule
