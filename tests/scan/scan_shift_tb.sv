// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shift run through every chain of a netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam realtime HALF_PERIOD = 5.0;
  localparam int      MAX_CYCLES  = 65536;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  logic         soft_valid;
  wire          soft_ready;
  logic [383:0] soft_data;
  logic [1:0]   soft_rate;
  logic [1:0]   soft_table;
  logic [7:0]   soft_tag;
  logic         soft_last;

  wire          dec_valid;
  logic         dec_ready;
  wire  [127:0] dec_data;
  wire          dec_last;
  wire  [15:0]  dec_status;

  logic         enc_valid;
  wire          enc_ready;
  logic [127:0] enc_data;
  logic [1:0]   enc_rate;
  logic         enc_last;

  wire          cw_valid;
  logic         cw_ready;
  wire  [127:0] cw_data;
  wire          cw_last;
  wire          cw_error;

  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  ldpc_codec dut (.*);

  // --------------------------------------------------------------------------
  // Tester clocks
  // --------------------------------------------------------------------------

  initial begin
    clk  = 1'b0;
    pclk = 1'b0;
    forever begin
      #(HALF_PERIOD);
      clk  = ~clk;
      pclk = ~pclk;
    end
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  logic [15:0] stimulus [MAX_CYCLES];
  string       stimulus_file;
  string       samples_file;
  int          cycles;
  int          samples;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("samples=%s", samples_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $fatal(1, "scan shift run needs +stimulus=FILE +samples=FILE +cycles=N (at most %0d)", MAX_CYCLES);
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    samples = $fopen(samples_file, "w");
    if (samples == 0) begin
      $fatal(1, "cannot write %s", samples_file);
    end

    scan_en     = 1'b1;
    test_mode   = 1'b1;
    rst_n       = 1'b1;
    presetn     = 1'b1;
    scan_in     = 'x;
    soft_valid  = 1'b0;
    soft_data   = '0;
    soft_rate   = '0;
    soft_table  = '0;
    soft_tag    = '0;
    soft_last   = 1'b0;
    dec_ready   = 1'b0;
    enc_valid   = 1'b0;
    enc_data    = '0;
    enc_rate    = '0;
    enc_last    = 1'b0;
    cw_ready    = 1'b0;
    apb_paddr   = '0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_pwdata  = '0;

    // sample the outputs and change the inputs at each falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $fwrite(samples, "%b\n", scan_out);
      scan_in = stimulus[cycle];
    end
    $fclose(samples);
    $display("scan shift run: %0d cycles", cycles);
    $finish;
  end

endmodule
