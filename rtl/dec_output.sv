// ----------------------------------------------------------------------------
// dec_output.sv : decoded-output queue and port registers
// ----------------------------------------------------------------------------

module dec_output #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         push,
  input  logic [127:0] push_data,
  input  logic         push_last,
  input  logic [15:0]  push_status,
  output logic         pop,

  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [127:0] dec_data,
  output logic         dec_last,
  output logic [15:0]  dec_status
);

  // The port register is loaded from a small ring behind it, so dec_ready only
  // enables the port register and moves the ring's read pointer.

  localparam int RING = DEPTH - 1;

  typedef struct packed {
    logic [127:0] data;
    logic         last;
    logic [15:0]  status;
  } entry_t;

  entry_t      ring_q [RING];
  entry_t      port_q;
  entry_t      pushed;
  logic [1:0]  read_q;
  logic [1:0]  write_q;
  logic [2:0]  count_q;
  logic        valid_q;
  logic        load;
  logic        from_ring;
  logic        to_ring;

  assign pushed    = '{data: push_data, last: push_last, status: push_status};
  assign pop       = valid_q & dec_ready;
  assign load      = ~valid_q | dec_ready;
  assign from_ring = load & (count_q != 3'd0);
  assign to_ring   = push & ~(load & (count_q == 3'd0));

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'(RING - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      read_q  <= '0;
      write_q <= '0;
      count_q <= '0;
    end else begin
      if (load) begin
        valid_q <= from_ring | push;
      end
      if (from_ring) begin
        read_q <= next_slot(read_q);
      end
      if (to_ring) begin
        write_q <= next_slot(write_q);
      end
      count_q <= count_q + 3'(to_ring) - 3'(from_ring);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      port_q <= from_ring ? ring_q[read_q] : pushed;
    end
    if (to_ring) begin
      ring_q[write_q] <= pushed;
    end
  end

  assign dec_valid  = valid_q;
  assign dec_data   = port_q.data;
  assign dec_last   = port_q.last;
  assign dec_status = port_q.status;

  a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(to_ring && !from_ring && count_q == 3'(RING)));

endmodule
