// ----------------------------------------------------------------------------
// enc_output.sv : codeword output port and skid buffer
// ----------------------------------------------------------------------------

module enc_output (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beat_push,
  input  logic [127:0] beat_data,
  input  logic         error_push,
  input  logic         parity_reserve,
  input  logic         parity_push,
  input  logic [127:0] parity_data,
  input  logic         parity_last,

  output logic [2:0]   reserved,
  output logic         codeword_sent,

  output logic         cw_valid,
  input  logic         cw_ready,
  output logic [127:0] cw_data,
  output logic         cw_last,
  output logic         cw_error
);

  localparam int DEPTH = 3;

  // --------------------------------------------------------------------------
  // Incoming beat
  // --------------------------------------------------------------------------

  // At most one push a cycle: parity follows the data beats, and an error
  // beat replaces the parity.
  logic         push;
  logic [127:0] push_data;
  logic         push_last;
  logic         push_error;

  assign push       = beat_push || error_push || parity_push;
  assign push_data  = parity_push ? parity_data : (beat_push ? beat_data : 128'd0);
  assign push_last  = parity_push ? parity_last : error_push;
  assign push_error = error_push;

  // --------------------------------------------------------------------------
  // Entries held
  // --------------------------------------------------------------------------

  // Counts the output register, the skid entries and the parity blocks
  // already started, so every push finds a free entry.
  logic pop;

  assign pop = cw_valid && cw_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 3'(beat_push) + 3'(error_push) + 3'(parity_reserve) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      codeword_sent <= 1'b0;
    end else begin
      codeword_sent <= pop && cw_last;
    end
  end

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  logic [129:0] skid [DEPTH];
  logic [129:0] push_entry;
  logic [129:0] head_entry;
  logic [1:0]   head;
  logic [1:0]   tail;
  logic [1:0]   count;
  logic         output_free;
  logic         take_skid;
  logic         bypass;
  logic         store;

  assign push_entry  = {push_last, push_error, push_data};
  assign output_free = !cw_valid || cw_ready;
  assign take_skid   = output_free && (count != 2'd0);
  assign bypass      = output_free && (count == 2'd0) && push;
  assign store       = push && !bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (store) begin
        tail <= (tail == 2'(DEPTH - 1)) ? 2'd0 : tail + 2'd1;
      end
      if (take_skid) begin
        head <= (head == 2'(DEPTH - 1)) ? 2'd0 : head + 2'd1;
      end
      count <= count + 2'(store) - 2'(take_skid);
    end
  end

  // The entry at the tail is written on every push, also one that goes
  // straight to the port, to keep cw_ready off the enables of the entries.
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push && (tail == 2'(e))) begin
        skid[e] <= push_entry;
      end
    end
  end

  always_comb begin
    case (head)
      2'd1:    head_entry = skid[1];
      2'd2:    head_entry = skid[2];
      default: head_entry = skid[0];
    endcase
  end

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cw_valid <= 1'b0;
    end else if (output_free) begin
      cw_valid <= take_skid || bypass;
    end
  end

  // cw_ready only enables the port register, the source is chosen ahead
  logic         load;
  logic [129:0] next_entry;

  assign load       = take_skid || bypass;
  assign next_entry = (count != 2'd0) ? head_entry : push_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cw_last  <= 1'b0;
      cw_error <= 1'b0;
    end else if (load) begin
      cw_last  <= next_entry[129];
      cw_error <= next_entry[128];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      cw_data <= next_entry[127:0];
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n) !(store && !take_skid && (count == 2'(DEPTH))));
  assert property (@(posedge clk) disable iff (!rst_n) reserved <= 3'd4);

endmodule
