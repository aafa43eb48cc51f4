// ----------------------------------------------------------------------------
// reset_x_tb.sv : reset synchronizers and known controls after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam realtime CLK_HALF     = 0.5;
  localparam realtime PCLK_HALF    = 5.0;
  localparam realtime PCLK_OFFSET  = 0.37;
  localparam int      RESET_CYCLES = 8;
  localparam int      SETTLE_CLK   = 8;
  localparam int      SETTLE_PCLK  = 4;
  localparam int      CHECK_CLK    = 2000;
  localparam int      PULSE_CLK    = 4;
  localparam int      PULSE_PCLK   = 4;
  localparam int      SYNC_EDGES   = 2;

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
  logic [15:0]  scan_out;

  logic         soft_valid;
  logic         soft_ready;
  logic [383:0] soft_data;
  logic [1:0]   soft_rate;
  logic [1:0]   soft_table;
  logic [7:0]   soft_tag;
  logic         soft_last;

  logic         dec_valid;
  logic         dec_ready;
  logic [127:0] dec_data;
  logic         dec_last;
  logic [15:0]  dec_status;

  logic         enc_valid;
  logic         enc_ready;
  logic [127:0] enc_data;
  logic [1:0]   enc_rate;
  logic         enc_last;

  logic         cw_valid;
  logic         cw_ready;
  logic [127:0] cw_data;
  logic         cw_last;
  logic         cw_error;

  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  ldpc_codec dut (.*);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_OFFSET);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // --------------------------------------------------------------------------
  // Synchronized resets
  // --------------------------------------------------------------------------

  // A synchronized reset may change only at a rising edge of its own clock,
  // the second one to sample the new level of its pin. An RTL simulation can
  // show where a reset edge passes the synchronizer without a clock. It cannot
  // show the metastable flip-flops or runt gated clocks that such an edge
  // causes in silicon.
  realtime clk_rise          = -1.0;
  realtime pclk_rise         = -1.0;
  int      core_pin_edges    = 0;
  int      apb_pin_edges     = 0;
  int      core_sync_changes = 0;
  int      apb_sync_changes  = 0;
  int      sync_failures     = 0;

  always @(rst_n) core_pin_edges = 0;
  always @(presetn) apb_pin_edges = 0;

  always @(posedge clk) begin
    clk_rise = $realtime;
    core_pin_edges++;
  end

  always @(posedge pclk) begin
    pclk_rise = $realtime;
    apb_pin_edges++;
  end

  task automatic check_sync(input string name, input logic value, input logic pin, input realtime rise,
                            input int pin_edges);
    if ($realtime != rise || value !== pin || pin_edges != SYNC_EDGES) begin
      sync_failures++;
      $display("RESET X CHECK FAIL: %s went to %b at %t, %0d clock edges after its pin, %s", name, value,
               $realtime, $realtime == rise ? pin_edges : 0,
               $realtime == rise ? "on a clock edge" : "between clock edges");
    end
  endtask

  // The pins are unknown until the bench first drives them
  always @(dut.core_rst_n) begin
    if (!$isunknown(rst_n)) begin
      core_sync_changes++;
      check_sync("core_rst_n", dut.core_rst_n, rst_n, clk_rise, core_pin_edges);
    end
  end

  always @(dut.apb_rst_n) begin
    if (!$isunknown(presetn)) begin
      apb_sync_changes++;
      check_sync("apb_rst_n", dut.apb_rst_n, presetn, pclk_rise, apb_pin_edges);
    end
  end

  // --------------------------------------------------------------------------
  // Reset sequence
  // --------------------------------------------------------------------------

  // Every input stays unknown for the first cycles, as the registers do. The
  // design's own assertions are off until the synchronized resets are low,
  // because an unknown reset cannot disable them.
  bit core_checked;
  bit apb_checked;
  int failures;

  initial begin
    core_checked = 1'b0;
    apb_checked  = 1'b0;
    failures     = 0;
    $timeformat(-9, 2, " ns", 10);
    $assertoff(0, dut);

    // a two-state start would make the check vacuous
    @(negedge clk);
    if (!$isunknown({soft_ready, enc_ready, dec_valid, cw_valid})) begin
      $display("RESET X CHECK FAIL: the controls were known before reset, so the simulation is not four-state");
      $fatal(1, "reset X check cannot run");
    end

    repeat (2) @(posedge pclk);
    #0.2;
    rst_n       = 1'b0;
    presetn     = 1'b0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;
    soft_valid  = 1'b0;
    soft_data   = '0;
    soft_rate   = '0;
    soft_table  = '0;
    soft_tag    = '0;
    soft_last   = 1'b0;
    dec_ready   = 1'b1;
    enc_valid   = 1'b0;
    enc_data    = '0;
    enc_rate    = '0;
    enc_last    = 1'b0;
    cw_ready    = 1'b1;
    apb_paddr   = '0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_pwdata  = '0;
    repeat (SYNC_EDGES) @(posedge pclk);
    #0.1;
    $asserton(0, dut);

    // release away from both clock edges
    repeat (RESET_CYCLES) @(posedge pclk);
    #2.3;
    rst_n   = 1'b1;
    presetn = 1'b1;
    $display("%t released both resets", $realtime);

    fork
      begin
        repeat (SETTLE_CLK) @(posedge clk);
        core_checked = 1'b1;
      end
      begin
        repeat (SETTLE_PCLK) @(posedge pclk);
        apb_checked = 1'b1;
      end
    join

    repeat (CHECK_CLK) @(posedge clk);

    // Each reset pulsed alone with its edges close before a clock edge
    @(posedge clk);
    #(2.0 * CLK_HALF - 0.02);
    rst_n = 1'b0;
    repeat (PULSE_CLK) @(posedge clk);
    #(2.0 * CLK_HALF - 0.02);
    rst_n = 1'b1;
    $display("%t released rst_n after a %0d-cycle pulse", $realtime, PULSE_CLK);
    repeat (SETTLE_CLK) @(posedge clk);

    @(posedge pclk);
    #(2.0 * PCLK_HALF - 0.2);
    presetn = 1'b0;
    repeat (PULSE_PCLK) @(posedge pclk);
    #(2.0 * PCLK_HALF - 0.2);
    presetn = 1'b1;
    $display("%t released presetn after a %0d-cycle pulse", $realtime, PULSE_PCLK);
    repeat (SETTLE_PCLK) @(posedge pclk);

    if (failures == 0 && sync_failures == 0 && core_sync_changes == 4 && apb_sync_changes == 4) begin
      $display("RESET X CHECK PASS: control outputs known at every edge of %0d clk cycles after reset, %s",
               CHECK_CLK, "synchronized resets moved only on the second clock edge after their pins");
      $finish;
    end
    if (core_sync_changes != 4 || apb_sync_changes != 4)
      $display("RESET X CHECK FAIL: %0d core and %0d APB synchronized reset changes, 4 of each expected",
               core_sync_changes, apb_sync_changes);
    $display("RESET X CHECK FAIL: %0d unknown control output samples, %0d reset changes off their clock edge",
             failures, sync_failures);
    $fatal(1, "reset X check failed");
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Data outputs (dec_data, dec_status, cw_data, apb_prdata) may be unknown
  // while their valid is low, so only the controls and the lasts qualified by
  // their valid are checked.
  task automatic expect_known(input string name, input logic [15:0] value, input int width,
                             input string edge_name);
    string bits;
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20) begin
        bits = $sformatf("%b", value);
        $display("%t %s is %s at %s", $realtime, name, bits.substr(16 - width, 15), edge_name);
      end
    end
  endtask

  task automatic check_core(input string edge_name);
    expect_known("soft_ready", 16'(soft_ready), 1, edge_name);
    expect_known("dec_valid", 16'(dec_valid), 1, edge_name);
    expect_known("enc_ready", 16'(enc_ready), 1, edge_name);
    expect_known("cw_valid", 16'(cw_valid), 1, edge_name);
    expect_known("scan_out[14:0]", 16'(scan_out[14:0]), 15, edge_name);
    if (dec_valid === 1'b1) begin
      expect_known("dec_last", 16'(dec_last), 1, edge_name);
    end
    if (cw_valid === 1'b1) begin
      expect_known("cw_last", 16'(cw_last), 1, edge_name);
      expect_known("cw_error", 16'(cw_error), 1, edge_name);
    end
  endtask

  task automatic check_apb(input string edge_name);
    expect_known("apb_pready", 16'(apb_pready), 1, edge_name);
    expect_known("apb_pslverr", 16'(apb_pslverr), 1, edge_name);
    expect_known("scan_out[15]", 16'(scan_out[15]), 1, edge_name);
  endtask

  always @(posedge clk) if (core_checked) check_core("posedge clk");
  always @(negedge clk) if (core_checked) check_core("negedge clk");
  always @(posedge pclk) if (apb_checked) check_apb("posedge pclk");
  always @(negedge pclk) if (apb_checked) check_apb("negedge pclk");

  initial begin
    #50us;
    $display("RESET X CHECK FAIL: timeout");
    $fatal(1, "reset X check timed out");
  end

endmodule
