// ----------------------------------------------------------------------------
// ldpc_encoder.sv : QC-LDPC encoder
// ----------------------------------------------------------------------------

module ldpc_encoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         enc_valid,
  output logic         enc_ready,
  input  logic [127:0] enc_data,
  input  logic [1:0]   enc_rate,
  input  logic         enc_last,

  output logic         cw_valid,
  input  logic         cw_ready,
  output logic [127:0] cw_data,
  output logic         cw_last,
  output logic         cw_error,

  input  logic         gen_valid,
  input  logic         gen_write,
  input  logic [7:0]   gen_addr,
  input  logic [127:0] gen_wdata,

  output logic         busy,
  output logic         error_event
);

  logic          beat_push;
  logic [127:0]  beat_data;
  logic          error_push;
  logic          multiply_start;
  logic [1:0]    rate;
  logic [1279:0] parity_sums;
  logic [2:0]    reserved;
  logic          codeword_sent;
  logic          parity_reserve;
  logic          parity_push;
  logic [127:0]  parity_data;
  logic          parity_last;

  enc_accumulate u_accumulate (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .enc_valid      (enc_valid),
    .enc_ready      (enc_ready),
    .enc_data       (enc_data),
    .enc_rate       (enc_rate),
    .enc_last       (enc_last),
    .gen_valid      (gen_valid),
    .reserved       (reserved),
    .codeword_sent  (codeword_sent),
    .beat_push      (beat_push),
    .beat_data      (beat_data),
    .error_push     (error_push),
    .multiply_start (multiply_start),
    .rate           (rate),
    .parity_sums    (parity_sums),
    .busy           (busy),
    .error_event    (error_event)
  );

  enc_multiply u_multiply (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (multiply_start),
    .rate           (rate),
    .parity_sums    (parity_sums),
    .reserved       (reserved),
    .beat_push      (beat_push),
    .parity_reserve (parity_reserve),
    .parity_push    (parity_push),
    .parity_data    (parity_data),
    .parity_last    (parity_last),
    .gen_write      (gen_write),
    .gen_addr       (gen_addr),
    .gen_wdata      (gen_wdata)
  );

  enc_output u_output (
    .clk            (clk),
    .rst_n          (rst_n),
    .beat_push      (beat_push),
    .beat_data      (beat_data),
    .error_push     (error_push),
    .parity_reserve (parity_reserve),
    .parity_push    (parity_push),
    .parity_data    (parity_data),
    .parity_last    (parity_last),
    .reserved       (reserved),
    .codeword_sent  (codeword_sent),
    .cw_valid       (cw_valid),
    .cw_ready       (cw_ready),
    .cw_data        (cw_data),
    .cw_last        (cw_last),
    .cw_error       (cw_error)
  );

endmodule
