// ----------------------------------------------------------------------------
// ldpc_codec.sv : QC-LDPC encoder and decoder block
// ----------------------------------------------------------------------------

module ldpc_codec #(
  parameter int LANES = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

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

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic apb_rst_n;

  ldpc_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_rst_n)
  );

  ldpc_reset_sync u_apb_reset (
    .clk         (pclk),
    .rst_n_async (presetn),
    .test_mode   (test_mode),
    .rst_n_sync  (apb_rst_n)
  );

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  logic [3:0]   cfg_norm;
  logic [4:0]   cfg_max_iter;
  logic         llr_write;
  logic [4:0]   llr_index;
  logic [5:0]   llr_value;
  logic         llr_write_ready;
  logic [191:0] llr_tables;
  logic         dec_busy;
  logic         dec_error_event;
  logic         dec_done_event;
  logic         dec_done_failed;
  logic         iteration_event;
  logic [15:0]  iteration_cycles;
  logic         gen_valid;
  logic         gen_write;
  logic [7:0]   gen_addr;
  logic [127:0] gen_wdata;
  logic         enc_busy;
  logic         enc_error_event;

  cfg_apb u_cfg (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .pclk             (pclk),
    .presetn          (apb_rst_n),
    .scan_en          (scan_en),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .cfg_norm         (cfg_norm),
    .cfg_max_iter     (cfg_max_iter),
    .llr_write        (llr_write),
    .llr_index        (llr_index),
    .llr_value        (llr_value),
    .llr_write_ready  (llr_write_ready),
    .llr_tables       (llr_tables),
    .dec_busy         (dec_busy),
    .dec_error_event  (dec_error_event),
    .dec_done_event   (dec_done_event),
    .dec_done_failed  (dec_done_failed),
    .iteration_event  (iteration_event),
    .iteration_cycles (iteration_cycles),
    .gen_valid        (gen_valid),
    .gen_write        (gen_write),
    .gen_addr         (gen_addr),
    .gen_wdata        (gen_wdata),
    .enc_busy         (enc_busy),
    .enc_error_event  (enc_error_event)
  );

  // --------------------------------------------------------------------------
  // Decoder
  // --------------------------------------------------------------------------

  ldpc_decoder #(
    .LANES (LANES)
  ) u_decoder (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .soft_valid       (soft_valid),
    .soft_ready       (soft_ready),
    .soft_data        (soft_data),
    .soft_rate        (soft_rate),
    .soft_table       (soft_table),
    .soft_tag         (soft_tag),
    .soft_last        (soft_last),
    .dec_valid        (dec_valid),
    .dec_ready        (dec_ready),
    .dec_data         (dec_data),
    .dec_last         (dec_last),
    .dec_status       (dec_status),
    .cfg_norm         (cfg_norm),
    .cfg_max_iter     (cfg_max_iter),
    .llr_write        (llr_write),
    .llr_index        (llr_index),
    .llr_value        (llr_value),
    .llr_write_ready  (llr_write_ready),
    .llr_tables       (llr_tables),
    .busy             (dec_busy),
    .error_event      (dec_error_event),
    .done_event       (dec_done_event),
    .done_failed      (dec_done_failed),
    .iteration_event  (iteration_event),
    .iteration_cycles (iteration_cycles)
  );

  // --------------------------------------------------------------------------
  // Encoder
  // --------------------------------------------------------------------------

  ldpc_encoder u_encoder (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .enc_valid   (enc_valid),
    .enc_ready   (enc_ready),
    .enc_data    (enc_data),
    .enc_rate    (enc_rate),
    .enc_last    (enc_last),
    .cw_valid    (cw_valid),
    .cw_ready    (cw_ready),
    .cw_data     (cw_data),
    .cw_last     (cw_last),
    .cw_error    (cw_error),
    .gen_valid   (gen_valid),
    .gen_write   (gen_write),
    .gen_addr    (gen_addr),
    .gen_wdata   (gen_wdata),
    .busy        (enc_busy),
    .error_event (enc_error_event)
  );

endmodule
