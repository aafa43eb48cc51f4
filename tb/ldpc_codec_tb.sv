// =============================================================================
// ldpc_codec_tb.sv            Self-checking testbench of the LDPC codec
// =============================================================================

`timescale 1ns/1ps

module ldpc_codec_tb;

  // ===========================================================================
  // Register map and constants
  // ===========================================================================

  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CTRL          = 12'h004;
  localparam logic [11:0] ADDR_GEN_CTRL      = 12'h008;
  localparam logic [11:0] ADDR_GEN_ADDR      = 12'h00C;
  localparam logic [11:0] ADDR_GEN_DATA0     = 12'h010;
  localparam logic [11:0] ADDR_GEN_DATA3     = 12'h01C;
  localparam logic [11:0] ADDR_STATUS        = 12'h020;
  localparam logic [11:0] ADDR_DEC_ERRORS    = 12'h024;
  localparam logic [11:0] ADDR_ENC_ERRORS    = 12'h028;
  localparam logic [11:0] ADDR_DEC_COUNT     = 12'h02C;
  localparam logic [11:0] ADDR_ITER_CYCLES   = 12'h030;
  localparam logic [11:0] ADDR_LLR           = 12'h100;

  localparam logic [31:0] ID_VALUE           = 32'h4C44_5043;
  localparam logic [31:0] CTRL_DEFAULT       = 32'h0000_0A06;

  localparam int          MAX_DEC_CASES      = 96;
  localparam int          MAX_ENC_CASES      = 48;
  localparam int          SOFT_WORDS         = 74;
  localparam int          DATA_BEATS         = 64;
  localparam int          CW_WORDS           = 74;
  localparam int          GEN_WORDS          = 200;

  localparam int          ITERATION_BOUND    = 380;
  localparam int          ITERATION_BOUND_64 = 680;
  localparam int          ENCODE_BOUND       = 900;
  localparam int          APB_TIMEOUT        = 20000;
  localparam int          APB_PROMPT_WAITS   = 12;
  localparam int          CORE_OPEN_PCLKS    = 11;

  // ===========================================================================
  // Ports and design
  // ===========================================================================

  logic          clk;
  logic          rst_n;
  logic          pclk;
  logic          presetn;

  // The monitors judge nothing before the resets have first fallen
  bit            powered = 1'b0;
  logic          scan_en;
  logic          test_mode;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  logic          soft_valid;
  logic          soft_ready;
  logic [383:0]  soft_data;
  logic [1:0]    soft_rate;
  logic [1:0]    soft_table;
  logic [7:0]    soft_tag;
  logic          soft_last;

  logic          dec_valid;
  logic          dec_ready;
  logic [127:0]  dec_data;
  logic          dec_last;
  logic [15:0]   dec_status;

  logic          enc_valid;
  logic          enc_ready;
  logic [127:0]  enc_data;
  logic [1:0]    enc_rate;
  logic          enc_last;

  logic          cw_valid;
  logic          cw_ready;
  logic [127:0]  cw_data;
  logic          cw_last;
  logic          cw_error;

  logic [11:0]   apb_paddr;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [31:0]   apb_pwdata;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;

  ldpc_codec dut (.*);

  // ===========================================================================
  // Run control
  // ===========================================================================

  string         test_name;
  int            seed;
  real           period_ns;
  int            errors;
  longint        cycle;
  logic [31:0]   random_state;

  task automatic fail(input string message);
    errors++;
    $error("%t [%s] %s", $realtime, test_name, message);
  endtask

  task automatic note(input string message);
    $display("%t [%s] %s", $realtime, test_name, message);
  endtask

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (random_word() % 100) < percent;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic logic [127:0] random_block();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  function automatic int rate_layers(input logic [1:0] rate);
    case (rate)
      2'd0:    return 6;
      2'd1:    return 8;
      2'd2:    return 10;
      default: return 0;
    endcase
  endfunction

  function automatic int rate_columns(input logic [1:0] rate);
    return DATA_BEATS + rate_layers(rate);
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk runs 0.08% slow of 10 ns, so its phase against clk drifts through
  // every offset in the course of a run.
  initial begin
    pclk = 1'b0;
    #3.141;
    forever #5.004 pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ===========================================================================
  // Test vectors
  // ===========================================================================

  logic [63:0]   dec_header [MAX_DEC_CASES];
  logic [383:0]  dec_soft   [MAX_DEC_CASES * SOFT_WORDS];
  logic [127:0]  dec_expect [MAX_DEC_CASES * DATA_BEATS];
  logic [7:0]    enc_header [MAX_ENC_CASES];
  logic [127:0]  enc_data_v [MAX_ENC_CASES * DATA_BEATS];
  logic [127:0]  enc_expect [MAX_ENC_CASES * CW_WORDS];
  logic [127:0]  generator  [256];
  logic [7:0]    llr_image  [32];
  int            dec_cases;
  int            enc_cases;

  function automatic logic [1:0] case_rate(input int index);
    return dec_header[index][1:0];
  endfunction

  function automatic logic [1:0] case_table(input int index);
    return dec_header[index][3:2];
  endfunction

  function automatic logic [7:0] case_tag(input int index);
    return dec_header[index][11:4];
  endfunction

  function automatic logic [3:0] case_norm(input int index);
    return dec_header[index][15:12];
  endfunction

  function automatic logic [4:0] case_max_iter(input int index);
    return dec_header[index][20:16];
  endfunction

  function automatic bit case_success(input int index);
    return dec_header[index][21];
  endfunction

  function automatic logic [4:0] case_iterations(input int index);
    return dec_header[index][26:22];
  endfunction

  function automatic int case_iteration_beats(input int index);
    return int'(dec_header[index][47:32]);
  endfunction

  function automatic logic [31:0] case_ctrl(input int index);
    return {19'd0, case_max_iter(index), 4'd0, case_norm(index)};
  endfunction

  task automatic load_vectors();
    for (int i = 0; i < MAX_DEC_CASES; i++) dec_header[i] = '1;
    for (int i = 0; i < MAX_ENC_CASES; i++) enc_header[i] = '1;
    for (int i = 0; i < 256; i++) generator[i] = '0;
    $readmemh("tests/cases/dec_header.hex", dec_header);
    $readmemh("tests/cases/dec_soft.hex", dec_soft);
    $readmemh("tests/cases/dec_expect.hex", dec_expect);
    $readmemh("tests/cases/enc_header.hex", enc_header);
    $readmemh("tests/cases/enc_data.hex", enc_data_v);
    $readmemh("tests/cases/enc_expect.hex", enc_expect);
    $readmemh("tests/cases/generator.hex", generator);
    $readmemh("tests/cases/llr_tables.hex", llr_image);

    dec_cases = 0;
    while (dec_cases < MAX_DEC_CASES && dec_header[dec_cases] !== '1) dec_cases++;
    enc_cases = 0;
    while (enc_cases < MAX_ENC_CASES && enc_header[enc_cases] !== '1) enc_cases++;
    note($sformatf("%0d decoder cases, %0d encoder cases", dec_cases, enc_cases));
    if (dec_cases == 0 || enc_cases == 0) begin
      $display("BENCH FAIL: no test vectors read from tests/cases");
      $finish;
    end
  endtask

  // ===========================================================================
  // Reset bookkeeping
  // ===========================================================================

  // Core reset edges are placed just after a rising clk edge, so a beat seen
  // ready at the falling edge is never cut by the reset.
  int            core_epoch;
  int            core_reset_edges;
  int            core_release_edges;
  int            apb_reset_edges;
  int            apb_release_edges;
  bit            gen_valid_model;
  bit            gen_valid_known;

  typedef struct {
    int          case_index;
    logic [1:0]  rate;
    logic [1:0]  table_select;
    logic [7:0]  tag;
    int          beats;
    int          gap_percent;
    int          serial;
  } soft_job_t;

  typedef struct {
    int          case_index;
    logic [1:0]  rate;
    int          beats;
    int          gap_percent;
  } enc_job_t;

  typedef struct {
    bit          error;
    int          case_index;
    logic [15:0] status;
  } dec_item_t;

  typedef struct {
    bit          error;
    int          case_index;
    logic [1:0]  rate;
    int          forwarded;
    longint      first_cycle;
  } cw_item_t;

  soft_job_t     soft_jobs [$];
  enc_job_t      enc_jobs [$];
  dec_item_t     dec_expected [$];
  cw_item_t      cw_expected [$];
  logic [127:0]  cw_forward [$];

  always @(negedge rst_n) begin
    core_epoch++;
    soft_jobs.delete();
    enc_jobs.delete();
    dec_expected.delete();
    cw_expected.delete();
    cw_forward.delete();
    gen_valid_model = 1'b0;
  end

  always @(posedge clk) begin
    core_reset_edges   <= rst_n ? 0 : core_reset_edges + 1;
    core_release_edges <= rst_n ? core_release_edges + 1 : 0;
  end

  always @(posedge pclk) begin
    apb_reset_edges   <= presetn ? 0 : apb_reset_edges + 1;
    apb_release_edges <= presetn ? apb_release_edges + 1 : 0;
  end

  // The synchronizer takes both reset edges on the clock, so the logic enters
  // reset at the third edge that sees the pin low and leaves it at the third
  // edge that sees it high. Ready and valid are low in between.
  always @(negedge clk) begin
    if (powered && ((!rst_n && core_reset_edges >= 3) || (rst_n && core_release_edges < 3))) begin
      if (soft_ready !== 1'b0) fail("soft_ready not low in core reset");
      if (enc_ready !== 1'b0) fail("enc_ready not low in core reset");
      if (dec_valid !== 1'b0) fail("dec_valid not low in core reset");
      if (cw_valid !== 1'b0) fail("cw_valid not low in core reset");
    end
  end

  always @(negedge pclk) begin
    if (powered && ((!presetn && apb_reset_edges >= 3) || (presetn && apb_release_edges < 3))) begin
      if (apb_pready !== 1'b0) fail("apb_pready not low in APB reset");
      if (apb_pslverr !== 1'b0) fail("apb_pslverr not low in APB reset");
    end
  end

  // Inputs change a tenth of a period after the edge, clear of any clock
  // gate delta in a zero-delay simulation.
  task automatic clk_step();
    @(posedge clk);
    #(period_ns / 10.0);
  endtask

  task automatic pclk_step();
    @(posedge pclk);
    #1.0;
  endtask

  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns / 10.0);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(period_ns / 10.0);
    rst_n = 1'b1;
  endtask

  // ===========================================================================
  // APB master
  // ===========================================================================

  bit            apb_lock;
  bit            apb_abandoned;
  int            apb_accesses;
  int            apb_waited;
  int            apb_waited_max;

  always @(negedge presetn) begin
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr);
    int waited;
    while (apb_lock) @(posedge pclk);
    apb_lock      = 1'b1;
    apb_abandoned = 1'b0;
    rdata         = '0;
    slverr        = 1'b0;

    pclk_step();
    if (!presetn) begin
      apb_abandoned = 1'b1;
      apb_lock      = 1'b0;
      return;
    end
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= wdata;
    pclk_step();
    apb_penable <= 1'b1;

    waited = 0;
    forever begin
      @(negedge pclk);
      if (!presetn || !apb_psel) begin
        apb_abandoned = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata  = apb_prdata;
        slverr = apb_pslverr;
        if (slverr === 1'b1 && rdata !== 32'd0) fail($sformatf("apb_prdata 0x%08h with PSLVERR", rdata));
        if (slverr !== 1'b0 && slverr !== 1'b1) fail("apb_pslverr unknown at apb_pready");
        break;
      end
      if (apb_pready !== 1'b0) fail("apb_pready unknown in an access");
      waited++;
      if (waited > APB_TIMEOUT) begin
        fail($sformatf("APB access to 0x%03h never completed", address));
        apb_abandoned = 1'b1;
        break;
      end
    end

    apb_waited = waited;
    if (!apb_abandoned && waited > APB_PROMPT_WAITS)
      fail($sformatf("APB access to 0x%03h took %0d wait states", address, waited));
    if (waited > apb_waited_max) apb_waited_max = waited;
    pclk_step();
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    apb_pwdata  <= random_word();
    apb_paddr   <= 12'(random_word());
    apb_accesses++;
    apb_lock    = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit          slverr;
    apb_transfer(1'b1, address, wdata, rdata, slverr);
    if (apb_abandoned) return;
    if (slverr !== expect_error)
      fail($sformatf("write 0x%08h to 0x%03h: PSLVERR %0b, expected %0b", wdata, address, slverr, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, input bit expect_error = 1'b0);
    bit slverr;
    apb_transfer(1'b0, address, 32'd0, rdata, slverr);
    if (apb_abandoned) return;
    if (slverr !== expect_error)
      fail($sformatf("read of 0x%03h: PSLVERR %0b, expected %0b", address, slverr, expect_error));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    apb_read(address, rdata);
    if (rdata !== expected)
      fail($sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h", what, rdata, address, expected));
  endtask

  function automatic logic [31:0] llr_default(input int entry);
    return 32'((14 - 4 * (entry % 8)) & 6'h3f);
  endfunction

  task automatic load_llr_tables();
    for (int entry = 0; entry < 32; entry++)
      apb_write(ADDR_LLR + 12'(4 * entry), {26'd0, llr_image[entry][5:0]});
  endtask

  task automatic set_gen_valid(input bit value);
    gen_valid_known = 1'b0;
    apb_write(ADDR_GEN_CTRL, {31'd0, value});
    gen_valid_model = value;
    gen_valid_known = 1'b1;
  endtask

  function automatic int generator_base(input int rate);
    return rate == 0 ? 0 : rate == 1 ? 36 : 100;
  endfunction

  // Load the generator words of the rates in the mask, all three by default
  task automatic load_generator(input logic [2:0] rates = 3'b111);
    int first;
    int last;
    set_gen_valid(1'b0);
    for (int rate = 0; rate < 3; rate++) begin
      if (!rates[rate] || (rate > 0 && rates[rate - 1])) continue;
      first = generator_base(rate);
      last  = first;
      for (int next = rate; next < 3 && rates[next]; next++)
        last = generator_base(next) + rate_layers(2'(next)) * rate_layers(2'(next));
      apb_write(ADDR_GEN_ADDR, first);
      for (int word = first; word < last; word++)
        for (int part = 0; part < 4; part++)
          apb_write(ADDR_GEN_DATA0 + 12'(4 * part), generator[word][32 * part +: 32]);
      apb_check(ADDR_GEN_ADDR, last, "GEN_ADDR after loading");
    end
    set_gen_valid(1'b1);
  endtask

  // ===========================================================================
  // Soft input driver
  // ===========================================================================

  bit            soft_busy;
  int            soft_serial;
  int            soft_started;

  // soft_hold pauses a codeword after its first beat. soft_loading is high
  // from its first beat accepted to its last, and soft_load_edges counts
  // both edges, so an APB access can tell whether a load began or ended
  // while it was open.
  bit            soft_hold;
  bit            soft_loading;
  int            soft_load_edges;

  always @(negedge rst_n) begin
    if (soft_loading) soft_load_edges++;
    soft_loading = 1'b0;
  end

  function automatic dec_item_t soft_expectation(input soft_job_t job);
    dec_item_t item;
    item.case_index = job.case_index;
    item.error      = (job.rate == 2'd3) || (job.beats != rate_columns(job.rate));
    if (item.error)
      item.status = {1'b0, 5'd0, job.rate, job.tag};
    else
      item.status = {case_success(job.case_index), case_iterations(job.case_index), job.rate, job.tag};
    return item;
  endfunction

  initial begin : soft_driver
    soft_job_t job;
    int        beat;
    int        epoch;
    bit        accepted;

    soft_valid = 1'b0;
    soft_data  = '0;
    soft_rate  = '0;
    soft_table = '0;
    soft_tag   = '0;
    soft_last  = 1'b0;
    soft_busy  = 1'b0;

    forever begin
      while (soft_jobs.size() == 0) clk_step();
      job       = soft_jobs.pop_front();
      soft_busy = 1'b1;
      epoch     = core_epoch;
      beat      = 0;

      while (beat < job.beats && epoch == core_epoch) begin
        if (beat > 0 && (soft_hold || (job.gap_percent > 0 && chance(job.gap_percent)))) begin
          soft_valid <= 1'b0;
          soft_data  <= {3{random_block()}};
          soft_last  <= random_word()[0];
          clk_step();
          continue;
        end

        // Sidebands of later beats are random and must be ignored
        soft_valid <= 1'b1;
        soft_data  <= beat < SOFT_WORDS ? dec_soft[job.case_index * SOFT_WORDS + beat] : {3{random_block()}};
        soft_rate  <= beat == 0 ? job.rate : 2'(random_word());
        soft_table <= beat == 0 ? job.table_select : 2'(random_word());
        soft_tag   <= beat == 0 ? job.tag : 8'(random_word());
        soft_last  <= beat == job.beats - 1;

        do begin
          @(negedge clk);
          accepted = rst_n && soft_ready === 1'b1 && epoch == core_epoch;
          if (accepted && beat == 0) begin
            dec_expected.push_back(soft_expectation(job));
            soft_started = job.serial;
            soft_loading = 1'b1;
            soft_load_edges++;
          end
          if (accepted && beat == job.beats - 1) begin
            soft_loading = 1'b0;
            soft_load_edges++;
          end
          clk_step();
        end while (!accepted && epoch == core_epoch);
        beat++;
      end

      soft_valid <= 1'b0;
      soft_last  <= 1'b0;
      soft_busy  = 1'b0;
    end
  end

  function automatic soft_job_t case_job(input int index, input int gap_percent = 0);
    soft_job_t job;
    if (index < 0 || index >= dec_cases) begin
      $error("decoder case %0d wanted and not in the vectors", index);
      index = 0;
    end
    job.case_index   = index;
    job.rate         = case_rate(index);
    job.table_select = case_table(index);
    job.tag          = case_tag(index);
    job.beats        = rate_columns(job.rate);
    job.gap_percent  = gap_percent;
    job.serial       = 0;
    return job;
  endfunction

  // An LLR table write is refused while a codeword is being loaded. One
  // during which a load began or ended may go either way.
  task automatic llr_write(input int entry, input logic [5:0] value, output bit refused);
    logic [31:0] rdata;
    bit          slverr;
    bit          loading;
    int          edges;
    loading = soft_loading;
    edges   = soft_load_edges;
    apb_transfer(1'b1, ADDR_LLR + 12'(4 * entry), {26'd0, value}, rdata, slverr);
    refused = slverr;
    if (apb_abandoned) return;
    if (edges == soft_load_edges && slverr !== loading)
      fail($sformatf("LLR entry %0d written %s a load: PSLVERR %0b", entry, loading ? "during" : "outside", slverr));
  endtask

  // ===========================================================================
  // Decoded output monitor
  // ===========================================================================

  int            dec_ready_mode;
  int            dec_ready_percent;
  int            dec_beat;
  int            dec_wrong_beats;
  int            dec_first_wrong;
  bit            dec_status_wrong;
  int            dec_done;
  bit            dec_held;
  logic [144:0]  dec_held_value;

  always @(posedge clk) begin
    #(period_ns / 10.0);
    case (dec_ready_mode)
      0:       dec_ready <= 1'b1;
      1:       dec_ready <= chance(dec_ready_percent);
      default: dec_ready <= 1'b0;
    endcase
  end

  always @(negedge clk) begin
    dec_item_t item;
    if (!rst_n || !powered) begin
      dec_beat         = 0;
      dec_wrong_beats  = 0;
      dec_status_wrong = 1'b0;
      dec_held         = 1'b0;
    end else begin
      // A stalled beat stays on the port unchanged
      if (dec_held) begin
        if (dec_valid !== 1'b1) fail("dec_valid dropped before the beat was taken");
        else if ({dec_data, dec_last, dec_status} !== dec_held_value) fail("dec_* changed while stalled");
      end
      dec_held       = dec_valid === 1'b1 && dec_ready !== 1'b1;
      dec_held_value = {dec_data, dec_last, dec_status};

      if (dec_valid === 1'b1 && dec_ready === 1'b1) begin
        if (dec_expected.size() == 0) begin
          fail($sformatf("unexpected decoded beat, status 0x%04h", dec_status));
        end else begin
          item = dec_expected[0];
          if (item.error) begin
            if (dec_data !== '0) fail("error beat carries data");
            if (dec_last !== 1'b1) fail("error beat without dec_last");
            if (dec_status !== item.status)
              fail($sformatf("error beat status 0x%04h, expected 0x%04h", dec_status, item.status));
            void'(dec_expected.pop_front());
            dec_beat = 0;
            dec_done++;
          end else begin
            if (dec_data !== dec_expect[item.case_index * DATA_BEATS + dec_beat]) begin
              if (dec_wrong_beats == 0) dec_first_wrong = dec_beat;
              dec_wrong_beats++;
            end
            if (dec_last !== (dec_beat == DATA_BEATS - 1))
              fail($sformatf("case %0d beat %0d: dec_last %0b", item.case_index, dec_beat, dec_last));
            if (dec_status !== item.status && !dec_status_wrong) begin
              fail($sformatf("case %0d beat %0d: status 0x%04h, expected 0x%04h",
                             item.case_index, dec_beat, dec_status, item.status));
              dec_status_wrong = 1'b1;
            end
            dec_beat++;
            if (dec_beat == DATA_BEATS) begin
              if (dec_wrong_beats != 0)
                fail($sformatf("case %0d: %0d of 64 decoded beats differ from the model, the first at beat %0d",
                               item.case_index, dec_wrong_beats, dec_first_wrong));
              void'(dec_expected.pop_front());
              dec_beat         = 0;
              dec_wrong_beats  = 0;
              dec_status_wrong = 1'b0;
              dec_done++;
            end
          end
        end
      end
    end
  end

  // ===========================================================================
  // Encoder input driver
  // ===========================================================================

  bit            enc_busy;
  int            enc_first_beats;
  int            enc_beats_taken;
  bit            enc_in_flight;
  bit            enc_open;

  function automatic cw_item_t enc_expectation(input enc_job_t job);
    cw_item_t item;
    item.case_index  = job.case_index;
    item.rate        = job.rate;
    item.error       = (job.rate == 2'd3) || (job.beats != DATA_BEATS);
    item.forwarded   = job.rate == 2'd3 ? 0 : (job.beats < DATA_BEATS ? job.beats : DATA_BEATS);
    item.first_cycle = cycle;
    return item;
  endfunction

  initial begin : enc_driver
    enc_job_t     job;
    int           beat;
    int           epoch;
    bit           accepted;
    logic [127:0] value;

    enc_valid = 1'b0;
    enc_data  = '0;
    enc_rate  = '0;
    enc_last  = 1'b0;
    enc_busy  = 1'b0;

    forever begin
      while (enc_jobs.size() == 0) clk_step();
      job      = enc_jobs.pop_front();
      enc_busy = 1'b1;
      epoch    = core_epoch;
      beat     = 0;

      while (beat < job.beats && epoch == core_epoch) begin
        if (beat > 0 && job.gap_percent > 0 && chance(job.gap_percent)) begin
          enc_valid <= 1'b0;
          enc_data  <= random_block();
          enc_last  <= random_word()[0];
          clk_step();
          continue;
        end

        value = beat < DATA_BEATS ? enc_data_v[job.case_index * DATA_BEATS + beat] : random_block();
        enc_valid <= 1'b1;
        enc_data  <= value;
        enc_rate  <= beat == 0 ? job.rate : 2'(random_word());
        enc_last  <= beat == job.beats - 1;

        do begin
          @(negedge clk);
          accepted = rst_n && enc_ready === 1'b1 && epoch == core_epoch;
          if (accepted) begin
            if (beat == 0) begin
              cw_expected.push_back(enc_expectation(job));
              enc_first_beats++;
            end
            if (job.rate != 2'd3 && beat < DATA_BEATS) cw_forward.push_back(value);
            enc_beats_taken++;
          end
          clk_step();
          if (accepted && epoch == core_epoch) enc_open = beat != job.beats - 1;
          if (accepted && beat == job.beats - 1 && epoch == core_epoch) enc_in_flight = 1'b1;
        end while (!accepted && epoch == core_epoch);
        beat++;
      end

      enc_valid <= 1'b0;
      enc_last  <= 1'b0;
      enc_busy  = 1'b0;
    end
  end

  function automatic enc_job_t encode_job(input int index, input int gap_percent = 0);
    enc_job_t job;
    if (index < 0 || index >= enc_cases) begin
      $error("encoder case %0d wanted and not in the vectors", index);
      index = 0;
    end
    job.case_index  = index;
    job.rate        = enc_header[index][1:0];
    job.beats       = DATA_BEATS;
    job.gap_percent = gap_percent;
    return job;
  endfunction

  // ===========================================================================
  // Codeword output monitor
  // ===========================================================================

  int            cw_ready_mode;
  int            cw_ready_percent;
  int            cw_beat;
  int            cw_done;
  int            encode_cycles_max;
  bit            cw_held;
  logic [129:0]  cw_held_value;

  always @(posedge clk) begin
    #(period_ns / 10.0);
    case (cw_ready_mode)
      0:       cw_ready <= 1'b1;
      1:       cw_ready <= chance(cw_ready_percent);
      default: cw_ready <= 1'b0;
    endcase
  end

  always @(negedge clk) begin
    cw_item_t     item;
    logic [127:0] expected;
    bit           final_beat;
    if (!rst_n || !powered) begin
      cw_beat       = 0;
      cw_held       = 1'b0;
      enc_in_flight = 1'b0;
      enc_open      = 1'b0;
    end else begin
      if (cw_held) begin
        if (cw_valid !== 1'b1) fail("cw_valid dropped before the beat was taken");
        else if ({cw_data, cw_last} !== cw_held_value[129:1]) fail("cw_* changed while stalled");
        else if (cw_last === 1'b1 && cw_error !== cw_held_value[0]) fail("cw_error changed while stalled");
      end
      cw_held       = cw_valid === 1'b1 && cw_ready !== 1'b1;
      cw_held_value = {cw_data, cw_last, cw_error};

      // enc_ready stays low from enc_last until the codeword has left
      if (enc_in_flight && enc_ready === 1'b1 && !(cw_valid === 1'b1 && cw_ready === 1'b1 && cw_last === 1'b1))
        fail("enc_ready high while a codeword is in the encoder");
      // A clear GEN_VALID holds back the first beat of a codeword only
      if (gen_valid_known && !gen_valid_model && enc_ready === 1'b1 && !enc_open)
        fail("enc_ready high for a first beat while GEN_VALID is clear");

      if (cw_valid === 1'b1 && cw_ready === 1'b1) begin
        if (cw_expected.size() == 0) begin
          fail("unexpected codeword beat");
        end else begin
          item = cw_expected[0];
          final_beat = 1'b0;
          if (cw_beat < item.forwarded) begin
            expected = 'x;
            if (cw_forward.size() > 0) expected = cw_forward.pop_front();
            if (cw_data !== expected)
              fail($sformatf("encoder case %0d beat %0d: data beat 0x%032h, sent 0x%032h",
                             item.case_index, cw_beat, cw_data, expected));
            if (cw_last !== 1'b0) fail($sformatf("encoder case %0d beat %0d: cw_last on a data beat", item.case_index, cw_beat));
          end else if (item.error) begin
            final_beat = 1'b1;
            if (cw_data !== '0) fail("encoder error beat carries data");
            if (cw_last !== 1'b1) fail("encoder error beat without cw_last");
            if (cw_error !== 1'b1) fail("encoder error beat without cw_error");
          end else begin
            final_beat = cw_beat == DATA_BEATS + rate_layers(item.rate) - 1;
            if (cw_data !== enc_expect[item.case_index * CW_WORDS + cw_beat])
              fail($sformatf("encoder case %0d parity block %0d differs from the model",
                             item.case_index, cw_beat - DATA_BEATS));
            if (cw_last !== final_beat)
              fail($sformatf("encoder case %0d beat %0d: cw_last %0b", item.case_index, cw_beat, cw_last));
            if (final_beat && cw_error !== 1'b0) fail($sformatf("encoder case %0d: cw_error on a good codeword", item.case_index));
          end
          cw_beat++;
          if (final_beat) begin
            if (!item.error && cycle - item.first_cycle > longint'(encode_cycles_max))
              encode_cycles_max = int'(cycle - item.first_cycle);
            void'(cw_expected.pop_front());
            cw_beat       = 0;
            cw_done++;
            enc_in_flight = 1'b0;
          end
        end
      end
    end
  end

  // ===========================================================================
  // Common sequences
  // ===========================================================================

  int            lanes_factor;
  logic [31:0]   ctrl_model;

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle();
    while (soft_jobs.size() != 0 || soft_busy || enc_jobs.size() != 0 || enc_busy
           || dec_expected.size() != 0 || cw_expected.size() != 0)
      @(posedge clk);
    wait_cycles(4);
  endtask

  task automatic wait_decoded(input int count);
    while (dec_done < count) @(posedge clk);
  endtask

  task automatic push_soft(input soft_job_t job);
    soft_serial++;
    job.serial = soft_serial;
    soft_jobs.push_back(job);
  endtask

  // Wait for the first beat of the job pushed last
  task automatic wait_soft_started();
    while (soft_started < soft_serial) @(posedge clk);
  endtask

  task automatic set_ctrl(input logic [31:0] value);
    if (value == ctrl_model) return;
    apb_write(ADDR_CTRL, value);
    ctrl_model = value;
  endtask

  // ITER_CYCLES counts beats times 128/LANES, and the lane count is not
  // visible at the ports, so the first comparison fixes the factor.
  task automatic check_iteration_cycles(input int model_beats, input logic [31:0] value, input string what);
    if (lanes_factor == 0) lanes_factor = (value[15:0] == 16'(2 * model_beats) && model_beats != 0) ? 2 : 1;
    if (value[15:0] != 16'(model_beats * lanes_factor))
      fail($sformatf("%s: longest iteration %0d cycles, model %0d beats", what, value[15:0], model_beats));
    if (model_beats != 0 && (value[31:16] == 16'd0 || value[31:16] > value[15:0]))
      fail($sformatf("%s: last iteration %0d cycles against longest %0d", what, value[31:16], value[15:0]));
  endtask

  // One decoder case alone, with exact status, counters and iteration cycles
  task automatic decode_checked(input int index, input int gap_percent = 0);
    logic [31:0] value;
    int          done_before;
    set_ctrl(case_ctrl(index));
    apb_write(ADDR_ITER_CYCLES, 32'd0);
    done_before = dec_done;
    push_soft(case_job(index, gap_percent));
    wait_decoded(done_before + 1);
    apb_read(ADDR_ITER_CYCLES, value);
    check_iteration_cycles(case_iteration_beats(index), value, $sformatf("case %0d", index));

    // One iteration and a clean verify pass leave a single measured interval
    if (case_success(index) && case_iterations(index) == 5'd1 && value[31:16] != value[15:0])
      fail($sformatf("case %0d: last iteration %0d cycles against longest %0d of the only one",
                     index, value[31:16], value[15:0]));
  endtask

  task automatic check_register_defaults(input string what);
    apb_check(ADDR_ID, ID_VALUE, {what, ": ID"});
    apb_check(ADDR_CTRL, CTRL_DEFAULT, {what, ": CTRL"});
    apb_check(ADDR_GEN_CTRL, 32'd0, {what, ": GEN_CTRL"});
    apb_check(ADDR_GEN_ADDR, 32'd0, {what, ": GEN_ADDR"});
    for (int part = 0; part < 4; part++)
      apb_check(ADDR_GEN_DATA0 + 12'(4 * part), 32'd0, {what, ": GEN_DATA"});
    apb_check(ADDR_STATUS, 32'd0, {what, ": STATUS"});
    apb_check(ADDR_DEC_ERRORS, 32'd0, {what, ": DEC_ERRORS"});
    apb_check(ADDR_ENC_ERRORS, 32'd0, {what, ": ENC_ERRORS"});
    apb_check(ADDR_DEC_COUNT, 32'd0, {what, ": DEC_COUNT"});
    apb_check(ADDR_ITER_CYCLES, 32'd0, {what, ": ITER_CYCLES"});
    for (int entry = 0; entry < 32; entry++)
      apb_check(ADDR_LLR + 12'(4 * entry), llr_default(entry), $sformatf("%s: LLR entry %0d", what, entry));
  endtask

  function automatic int find_dec_case(input int rate, input int success, input int from = 0);
    for (int i = from; i < dec_cases; i++)
      if ((rate < 0 || int'(case_rate(i)) == rate) && (success < 0 || int'(case_success(i)) == success)) return i;
    return -1;
  endfunction

  function automatic int find_enc_case(input int rate, input int from = 0);
    for (int i = from; i < enc_cases; i++)
      if (rate < 0 || int'(enc_header[i][1:0]) == rate) return i;
    return -1;
  endfunction

  task automatic power_up();
    // Both resets start high and fall at once, so that a monitor waiting on
    // the falling edge sees one from any power-up state.
    rst_n       = 1'b1;
    presetn     = 1'b1;
    #0.1;
    rst_n       = 1'b0;
    presetn     = 1'b0;
    powered     = 1'b1;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    repeat (3) @(posedge pclk);
    #1.3;
    presetn = 1'b1;
    core_reset_release();
    repeat (CORE_OPEN_PCLKS) @(posedge pclk);
  endtask

  // ===========================================================================
  // workload: sustained decoding at M = 10 with encoding alongside
  // ===========================================================================

  localparam int WORKLOAD_CODEWORDS = 16;
  localparam int WORKLOAD_ENCODES   = 22;

  task automatic run_workload();
    int          chosen [$];
    logic [31:0] value;
    int          longest;
    int          encode;
    int          bound;

    load_llr_tables();
    load_generator(3'b100);
    for (int i = 0; i < dec_cases; i++)
      if (case_rate(i) == 2'd2 && case_success(i) && case_max_iter(i) == 5'd10) chosen.push_back(i);
    if (chosen.size() == 0)
      for (int i = 0; i < dec_cases; i++) if (case_rate(i) == 2'd2 && case_success(i)) chosen.push_back(i);
    if (chosen.size() == 0 || find_enc_case(2) < 0) begin
      fail("no rate 2 cases for the workload");
      return;
    end

    apb_write(ADDR_ITER_CYCLES, 32'd0);
    apb_write(ADDR_DEC_COUNT, 32'd0);
    note("workload starts");
    $display("FIGURE traffic_start_ns %0d", longint'($realtime));

    encode = find_enc_case(2);
    for (int i = 0; i < WORKLOAD_ENCODES; i++) begin
      enc_jobs.push_back(encode_job(encode));
      encode = find_enc_case(2, encode + 1);
      if (encode < 0) encode = find_enc_case(2);
    end

    longest = 0;
    for (int i = 0; i < WORKLOAD_CODEWORDS; i++) begin
      int index = chosen[i % chosen.size()];
      set_ctrl(case_ctrl(index));
      push_soft(case_job(index));
      if (case_iteration_beats(index) > longest) longest = case_iteration_beats(index);
      wait_soft_started();
    end
    wait_idle();
    $display("FIGURE traffic_end_ns %0d", longint'($realtime));

    apb_read(ADDR_ITER_CYCLES, value);
    check_iteration_cycles(longest, value, "workload");
    $display("FIGURE iteration_cycles %0d", value[15:0]);
    bound = lanes_factor == 2 ? ITERATION_BOUND_64 : ITERATION_BOUND;
    if (value[15:0] > 16'(bound) || value[15:0] == 16'd0)
      fail($sformatf("longest iteration %0d cycles, bound %0d", value[15:0], bound));
    $display("FIGURE encode_cycles %0d", encode_cycles_max);
    if (encode_cycles_max > ENCODE_BOUND || encode_cycles_max == 0)
      fail($sformatf("encoding took %0d cycles, bound %0d", encode_cycles_max, ENCODE_BOUND));
    apb_check(ADDR_DEC_COUNT, WORKLOAD_CODEWORDS, "DEC_COUNT after the workload");
  endtask

  // ===========================================================================
  // rates: every decoder and encoder case
  // ===========================================================================

  task automatic run_rates();
    int failed;
    load_llr_tables();
    load_generator();
    apb_write(ADDR_DEC_COUNT, 32'd0);

    for (int i = 0; i < enc_cases; i++) enc_jobs.push_back(encode_job(i));

    failed = 0;
    for (int i = 0; i < dec_cases; i++) begin
      decode_checked(i);
      if (!case_success(i)) failed++;
    end
    wait_idle();
    apb_check(ADDR_DEC_COUNT, {16'(failed), 16'(dec_cases)}, "DEC_COUNT after every case");
    apb_check(ADDR_DEC_ERRORS, 32'd0, "DEC_ERRORS after good cases");
    apb_check(ADDR_ENC_ERRORS, 32'd0, "ENC_ERRORS after good cases");
    if (cw_done != enc_cases) fail($sformatf("%0d of %0d encoder cases came out", cw_done, enc_cases));
  endtask

  // ===========================================================================
  // backpressure: random gaps and ready on every stream port
  // ===========================================================================

  task automatic run_backpressure();
    int          longest;
    int          decoded;
    int          failed;
    int          errors_sent;
    int          enc_errors_sent;
    logic [31:0] value;
    soft_job_t   job;
    enc_job_t    ejob;

    load_llr_tables();
    load_generator();
    apb_write(ADDR_ITER_CYCLES, 32'd0);
    apb_write(ADDR_DEC_COUNT, 32'd0);
    dec_ready_mode    = 1;
    cw_ready_mode     = 1;

    longest         = 0;
    decoded         = 0;
    failed          = 0;
    errors_sent     = 0;
    enc_errors_sent = 0;
    for (int i = 0; i < enc_cases; i++) begin
      ejob = encode_job(i, random_range(0, 70));
      if (chance(20)) begin
        ejob.beats = random_range(1, 66);
        if (ejob.beats != DATA_BEATS) enc_errors_sent++;
      end
      enc_jobs.push_back(ejob);
    end

    for (int i = 0; i < dec_cases; i++) begin
      dec_ready_percent = random_range(20, 95);
      cw_ready_percent  = random_range(20, 95);
      job = case_job(i, random_range(0, 70));
      if (chance(15)) job.beats = random_range(1, rate_columns(job.rate) + 2);
      if (job.beats != rate_columns(job.rate)) begin
        errors_sent++;
      end else begin
        decoded++;
        if (!case_success(i)) failed++;
        if (case_iteration_beats(i) > longest) longest = case_iteration_beats(i);
      end
      set_ctrl(case_ctrl(i));
      push_soft(job);
      wait_soft_started();
    end
    wait_idle();

    apb_read(ADDR_ITER_CYCLES, value);
    check_iteration_cycles(longest, value, "after back-pressure");
    apb_check(ADDR_DEC_COUNT, {16'(failed), 16'(decoded)}, "DEC_COUNT after back-pressure");
    apb_check(ADDR_DEC_ERRORS, errors_sent, "DEC_ERRORS after back-pressure");
    apb_check(ADDR_ENC_ERRORS, enc_errors_sent, "ENC_ERRORS after back-pressure");
    dec_ready_mode = 0;
    cw_ready_mode  = 0;
  endtask

  // ===========================================================================
  // apb: registers, generator loading, refused writes, writes during traffic
  // ===========================================================================

  task automatic run_apb();
    logic [31:0] value;
    int          index;
    int          other;
    int          entry;
    bit          refused;
    bit          ended;
    int          done_before;
    int          targets [2];
    int          taken_before;
    int          first_before;
    int          sent_before;
    int          polls;
    logic [11:0] unmapped [6];

    unmapped = '{12'h034, 12'h005, 12'h0FC, 12'h180, 12'h102, 12'hFFF};

    // Defaults and plain read/write
    check_register_defaults("after power-up");
    apb_write(ADDR_CTRL, 32'h0000_1F08);
    apb_check(ADDR_CTRL, 32'h0000_1F08, "CTRL written");
    apb_write(ADDR_CTRL, 32'h0000_0104);
    apb_check(ADDR_CTRL, 32'h0000_0104, "CTRL written");
    apb_write(ADDR_CTRL, 32'hFFFF_E3F5);
    apb_check(ADDR_CTRL, 32'h0000_0305, "CTRL with unused bits set");
    ctrl_model = 32'h0000_0305;

    // Refused CTRL values
    apb_write(ADDR_CTRL, 32'h0000_0A03, 1'b1);
    apb_write(ADDR_CTRL, 32'h0000_0A09, 1'b1);
    apb_write(ADDR_CTRL, 32'h0000_0A0F, 1'b1);
    apb_write(ADDR_CTRL, 32'h0000_0006, 1'b1);
    apb_check(ADDR_CTRL, 32'h0000_0305, "CTRL after refused writes");

    // Read-only and unmapped
    apb_write(ADDR_ID, 32'h0, 1'b1);
    apb_write(ADDR_STATUS, 32'h7, 1'b1);
    apb_check(ADDR_ID, ID_VALUE, "ID after a write");
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], value, 1'b1);
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end
    apb_check(ADDR_CTRL, 32'h0000_0305, "CTRL after unmapped writes");

    // LLR tables read and write
    for (int entry = 0; entry < 32; entry++)
      apb_write(ADDR_LLR + 12'(4 * entry), 32'(entry * 37 + 5) | 32'hFFFF_FFC0);
    for (int entry = 0; entry < 32; entry++)
      apb_check(ADDR_LLR + 12'(4 * entry), 32'((entry * 37 + 5) & 6'h3f), $sformatf("LLR entry %0d", entry));
    load_llr_tables();
    for (int entry = 0; entry < 32; entry++)
      apb_check(ADDR_LLR + 12'(4 * entry), {26'd0, llr_image[entry][5:0]}, $sformatf("LLR entry %0d", entry));

    // Generator loading
    apb_write(ADDR_GEN_ADDR, 32'h0000_00FE);
    apb_check(ADDR_GEN_ADDR, 32'h0000_00FE, "GEN_ADDR written");
    for (int part = 0; part < 4; part++) apb_write(ADDR_GEN_DATA0 + 12'(4 * part), 32'hA5A5_0000 + part);
    apb_check(ADDR_GEN_ADDR, 32'h0000_00FF, "GEN_ADDR after one word");
    for (int part = 0; part < 3; part++) apb_write(ADDR_GEN_DATA0 + 12'(4 * part), 32'h5A5A_0000 + part);
    apb_check(ADDR_GEN_ADDR, 32'h0000_00FF, "GEN_ADDR moves only on GEN_DATA3");
    apb_write(ADDR_GEN_DATA3, 32'h1234_5678);
    apb_check(ADDR_GEN_ADDR, 32'h0000_0000, "GEN_ADDR wraps");
    for (int part = 0; part < 4; part++)
      apb_check(ADDR_GEN_DATA0 + 12'(4 * part), 32'd0, "GEN_DATA reads 0");
    load_generator();
    apb_check(ADDR_GEN_CTRL, 32'd1, "GEN_CTRL set");
    apb_check(ADDR_STATUS, 32'd4, "STATUS with GEN_VALID");

    // Generator writes refused while GEN_VALID is set
    apb_write(ADDR_GEN_ADDR, 32'd3, 1'b1);
    for (int part = 0; part < 4; part++) apb_write(ADDR_GEN_DATA0 + 12'(4 * part), 32'hDEAD_BEEF, 1'b1);
    apb_check(ADDR_GEN_ADDR, GEN_WORDS, "GEN_ADDR after refused writes");

    // The data registers kept the last word through the refused writes, so
    // writing GEN_DATA3 alone rewrites the last word of rate 2 unchanged.
    set_gen_valid(1'b0);
    apb_write(ADDR_GEN_ADDR, GEN_WORDS - 1);
    apb_write(ADDR_GEN_DATA3, generator[GEN_WORDS - 1][127:96]);
    apb_check(ADDR_GEN_ADDR, GEN_WORDS, "GEN_ADDR after one GEN_DATA3 write");
    set_gen_valid(1'b1);

    // Generator writes refused while a codeword is in the encoder, with GEN_VALID clear.
    // The first codeword comes in slowly, so it is still in the encoder when GEN_VALID clears.
    enc_jobs.push_back(encode_job(0, 90));
    for (int i = 1; i < enc_cases; i++) enc_jobs.push_back(encode_job(i));
    while (enc_first_beats == 0) @(posedge clk);
    set_gen_valid(1'b0);
    apb_check(ADDR_STATUS, {29'd0, 1'b0, 1'b1, 1'b0}, "STATUS with a codeword held in the encoder");
    apb_write(ADDR_GEN_ADDR, 32'd0, 1'b1);
    apb_write(ADDR_GEN_DATA3, 32'hDEAD_BEEF, 1'b1);
    apb_check(ADDR_GEN_ADDR, GEN_WORDS, "GEN_ADDR while the encoder holds a codeword");
    set_gen_valid(1'b1);
    wait_idle();
    apb_check(ADDR_STATUS, 32'd4, "STATUS idle");

    // Reload with a codeword partly in. Clearing GEN_VALID holds back the next
    // codeword only, so the started one finishes with the old words, the
    // encoder empties and the reload is taken.
    index        = find_enc_case(0);
    taken_before = enc_beats_taken;
    first_before = enc_first_beats;
    sent_before  = cw_done;
    enc_jobs.push_back(encode_job(index, 90));
    while (enc_beats_taken < taken_before + 10) @(posedge clk);
    set_gen_valid(1'b0);
    if (!enc_open) fail("codeword complete before GEN_VALID was cleared");
    enc_jobs.push_back(encode_job(index));
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, value);
      polls++;
    end while (value[1] && polls < 100);
    if (value[1]) fail($sformatf("encoder still busy %0d reads after GEN_VALID was cleared in a codeword", polls));
    if (cw_done != sent_before + 1) fail("codeword started before the reload did not come out");
    if (enc_first_beats != first_before + 1) fail("a codeword started while GEN_VALID was clear");
    load_generator(3'b001);
    wait_idle();
    if (cw_done != sent_before + 2) fail("codeword waiting for GEN_VALID did not come out after the reload");

    // Decoder status and counters
    apb_write(ADDR_DEC_COUNT, 32'd0);
    index = find_dec_case(-1, 1);
    set_ctrl(case_ctrl(index));
    done_before = dec_done;
    push_soft(case_job(index, 60));
    wait_soft_started();
    apb_check(ADDR_STATUS, 32'd5, "STATUS while decoding");
    wait_decoded(done_before + 1);
    apb_check(ADDR_DEC_COUNT, 32'd1, "DEC_COUNT after one codeword");
    apb_read(ADDR_ITER_CYCLES, value);
    if (value == 32'd0) fail("ITER_CYCLES empty after a codeword");

    // Each clearing write clears its own counter only
    apb_write(ADDR_DEC_ERRORS, 32'h0);
    apb_write(ADDR_ENC_ERRORS, 32'h0);
    apb_check(ADDR_DEC_COUNT, 32'd1, "DEC_COUNT kept when the error counters are cleared");
    apb_check(ADDR_ITER_CYCLES, value, "ITER_CYCLES kept when the error counters are cleared");
    apb_write(ADDR_DEC_COUNT, 32'hFFFF_FFFF);
    apb_check(ADDR_DEC_COUNT, 32'd0, "DEC_COUNT cleared by a write");
    apb_check(ADDR_ITER_CYCLES, value, "ITER_CYCLES kept when DEC_COUNT is cleared");
    apb_write(ADDR_ITER_CYCLES, 32'h0);
    apb_check(ADDR_ITER_CYCLES, 32'd0, "ITER_CYCLES cleared by a write");
    apb_write(ADDR_DEC_ERRORS, 32'h0);
    apb_write(ADDR_ENC_ERRORS, 32'h0);

    // LLR table write during a load, with the flash side paused, ends at
    // once with PSLVERR and leaves the table and the codeword as they were
    index = find_dec_case(-1, 1);
    entry = 8 * case_table(index) + 1;
    set_ctrl(case_ctrl(index));
    done_before = dec_done;
    soft_hold = 1'b1;
    push_soft(case_job(index));
    wait_soft_started();
    wait_cycles(30);
    ended = 1'b0;
    fork
      begin
        llr_write(entry, 6'h21, refused);
        ended = 1'b1;
      end
      begin
        repeat (APB_PROMPT_WAITS + 3) @(posedge pclk);
        if (!ended) begin
          fail($sformatf("LLR table write still open %0d pclk cycles into a paused load", APB_PROMPT_WAITS + 3));
          soft_hold = 1'b0;
        end
      end
    join
    if (!refused) fail("LLR table write during a paused load not refused");
    apb_check(ADDR_LLR + 12'(4 * entry), {26'd0, llr_image[entry][5:0]}, "LLR entry after a refused write");
    soft_hold = 1'b0;
    wait_decoded(done_before + 1);

    // An APB reset during an LLR write to a paused load, then a CTRL write in
    // the first cycle after it. The CTRL write must be carried out and
    // answered on its own, before the load resumes.
    done_before = dec_done;
    soft_hold = 1'b1;
    push_soft(case_job(index));
    wait_soft_started();
    wait_cycles(30);
    fork
      llr_write(entry, 6'h21, refused);
      apb_reset_pulse(random_range(25000, 45000));
    join
    fork
      apb_write(ADDR_CTRL, 32'h0000_0B05);
      begin
        repeat (30) @(posedge pclk);
        soft_hold = 1'b0;
      end
    join
    ctrl_model = 32'hFFFF_FFFF;
    apb_check(ADDR_CTRL, 32'h0000_0B05, "CTRL written after an APB reset during a paused load");
    wait_decoded(done_before + 1);
    apb_check(ADDR_LLR + 12'(4 * entry), {26'd0, llr_image[entry][5:0]}, "LLR entry after a write cut by APB reset");
    load_llr_tables();

    // CTRL written during a codeword counts from the next one
    index = find_dec_case(-1, 1);
    other = -1;
    for (int i = 0; i < dec_cases; i++)
      if (case_success(i) && case_iterations(i) > 1 && other < 0) other = i;
    if (other < 0) other = index;
    targets = '{index, other};
    foreach (targets[n]) begin
      int target;
      target = targets[n];
      set_ctrl(case_ctrl(target));
      apb_write(ADDR_ITER_CYCLES, 32'd0);
      done_before = dec_done;
      push_soft(case_job(target, 20));
      wait_soft_started();
      apb_write(ADDR_CTRL, {19'd0, 5'd1, 4'd0, case_norm(target) == 4'd8 ? 4'd4 : 4'd8});
      ctrl_model = 32'hFFFF_FFFF;
      wait_decoded(done_before + 1);
      apb_read(ADDR_ITER_CYCLES, value);
      check_iteration_cycles(case_iteration_beats(target), value, $sformatf("case %0d with CTRL written in flight", target));
    end
    apb_check(ADDR_CTRL, {19'd0, 5'd1, 4'd0, case_norm(other) == 4'd8 ? 4'd4 : 4'd8}, "CTRL after in-flight write");
    wait_idle();

    // CTRL and LLR writes while the next codeword waits behind a long decode.
    // The waiting codeword keeps what was in force when its first beat was taken.
    index = find_dec_case(-1, 1);
    for (int i = 0; i < dec_cases; i++)
      if (case_success(i) && case_iterations(i) > case_iterations(index)) index = i;
    set_ctrl(case_ctrl(index));
    push_soft(case_job(index));
    wait_soft_started();
    set_ctrl(case_ctrl(other));
    push_soft(case_job(other));
    wait_soft_started();
    apb_write(ADDR_CTRL, {19'd0, 5'd1, 4'd0, case_norm(other) == 4'd8 ? 4'd4 : 4'd8});
    ctrl_model = 32'hFFFF_FFFF;
    llr_write(8 * case_table(other), 6'h21, refused);
    wait_idle();
    load_llr_tables();
  endtask

  // ===========================================================================
  // core_reset: rst_n alone in mid-traffic
  // ===========================================================================

  task automatic run_core_reset();
    logic [31:0] value;
    logic [31:0] rdata;
    bit          slverr;
    bit          refused;
    int          refused_count;
    int          index;
    int          done_before;
    soft_job_t   job;

    // Every register away from its default
    load_llr_tables();
    load_generator(3'b001);
    index = find_dec_case(2, 1);
    decode_checked(index);
    job = case_job(index);
    job.beats = 3;
    push_soft(job);
    enc_jobs.push_back(encode_job(find_enc_case(0)));
    wait_idle();
    apb_write(ADDR_CTRL, 32'h0000_0507);
    ctrl_model = 32'h0000_0507;

    // Mid-traffic: decoder busy, encoder busy, both outputs stalled
    dec_ready_mode = 2;
    cw_ready_mode  = 2;
    for (int i = 0; i < 3; i++) push_soft(case_job(index));
    for (int i = 0; i < 3; i++) enc_jobs.push_back(encode_job(find_enc_case(0)));
    while (!(dec_valid === 1'b1 && cw_valid === 1'b1)) @(posedge clk);
    for (int entry = 0; entry < 32; entry++)
      llr_write(entry, 6'((entry * 37 + 5) ^ llr_default(entry) ^ 1), refused);

    // An access pending when the core goes into reset
    fork
      begin
        apb_transfer(1'b1, ADDR_CTRL, 32'h0000_0308, rdata, slverr);
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        core_reset_assert();
      end
    join
    wait_cycles(40);
    dec_ready_mode = 0;
    cw_ready_mode  = 0;

    // Accesses during reset end with PSLVERR
    apb_read(ADDR_ID, value, 1'b1);
    apb_write(ADDR_CTRL, 32'h0000_0304, 1'b1);
    apb_read(ADDR_CTRL, value, 1'b1);

    // Soft beat, encoder beat and APB read offered in the first cycle after
    // the reset. The write pending at the reset must not land afterwards.
    // Table 0 of the vectors is the reset default, so a case on table 0 with
    // the default CTRL decodes as the model says.
    index = -1;
    for (int i = dec_cases - 1; i >= 0; i--)
      if (case_table(i) == 2'd0 && case_ctrl(i) == CTRL_DEFAULT && case_success(i) && (index < 0 || case_iterations(i) > 1))
        index = i;
    job = case_job(index);
    done_before = dec_done;
    fork
      begin
        while (soft_busy || soft_jobs.size() != 0 || enc_busy || enc_jobs.size() != 0) @(posedge clk);
        push_soft(job);
        enc_jobs.push_back(encode_job(find_enc_case(0)));
        wait_cycles(3);
        core_reset_release();
      end
      begin
        @(posedge rst_n);
        apb_transfer(1'b0, ADDR_CTRL, 32'd0, rdata, slverr);
        if (!slverr && rdata !== CTRL_DEFAULT)
          fail($sformatf("CTRL 0x%08h in the first cycle after core reset", rdata));
      end
    join
    wait_decoded(done_before + 1);
    apb_check(ADDR_DEC_COUNT, 32'd1, "DEC_COUNT after the codeword held through reset");
    apb_read(ADDR_ITER_CYCLES, value);
    check_iteration_cycles(case_iteration_beats(index), value, "codeword held through reset");
    apb_write(ADDR_DEC_COUNT, 32'd0);
    apb_write(ADDR_ITER_CYCLES, 32'd0);

    // Defaults, with GEN_VALID clear and the encoder beat still held
    check_register_defaults("after core reset");

    // Good traffic after reloading, starting with the held encoder beat
    load_llr_tables();
    load_generator(3'b001);
    for (int i = 0; i < 2; i++) enc_jobs.push_back(encode_job(find_enc_case(0)));
    for (int r = 0; r < 3; r++) begin
      index = find_dec_case(r, 1);
      if (index >= 0) decode_checked(index);
    end
    wait_idle();

    // Reset during an output stream with no stall, then accesses in reset and across its end
    index = find_dec_case(-1, 1);
    set_ctrl(case_ctrl(index));
    push_soft(case_job(index));
    enc_jobs.push_back(encode_job(find_enc_case(0)));
    while (dec_valid !== 1'b1) @(posedge clk);
    wait_cycles(random_range(1, 40));
    core_reset_assert();
    wait_cycles(3);
    apb_transfer(1'b0, ADDR_ID, 32'd0, rdata, slverr);
    if (!slverr) fail("read during core reset ended without PSLVERR");
    fork
      apb_transfer(1'b1, ADDR_CTRL, 32'h0000_0208, rdata, slverr);
      begin
        wait_cycles(5);
        core_reset_release();
      end
    join
    wait_cycles(200);
    apb_check(ADDR_CTRL, slverr ? CTRL_DEFAULT : 32'h0000_0208, "CTRL written across the end of the reset");
    apb_write(ADDR_CTRL, CTRL_DEFAULT);
    ctrl_model = CTRL_DEFAULT;
    load_generator(3'b001);
    load_llr_tables();
    decode_checked(find_dec_case(2, 1));
    enc_jobs.push_back(encode_job(find_enc_case(0)));
    wait_idle();

    // Short core resets around a CTRL write, stepped one clk cycle at a time
    // from its setup cycle to past the end of an undisturbed access. No
    // access may hang, and one refused with PSLVERR must leave CTRL at its
    // default.
    refused_count = 0;
    for (int offset = 0; offset < 48; offset++) begin
      logic [31:0] written;
      bit          ended;
      int          width;
      written = offset % 2 == 1 ? 32'h0000_0B05 : 32'h0000_0C07;
      width   = random_range(4, 7);
      ended   = 1'b0;
      fork
        begin
          apb_transfer(1'b1, ADDR_CTRL, written, rdata, slverr);
          ended = 1'b1;
        end
        begin
          wait (apb_psel === 1'b1);
          wait_cycles(offset);
          core_reset_assert();
          wait_cycles(width);
          core_reset_release();
        end
        begin
          wait (apb_psel === 1'b1);
          repeat (APB_PROMPT_WAITS + 3) @(posedge pclk);
          if (!ended) begin
            fail($sformatf("CTRL write still open %0d pclk cycles after a %0d-cycle core reset at cycle %0d of it",
                           APB_PROMPT_WAITS + 3, width, offset));
            apb_reset_pulse(0);
          end
        end
      join
      repeat (CORE_OPEN_PCLKS + 4) @(posedge pclk);
      apb_read(ADDR_CTRL, value);
      if (slverr && value != CTRL_DEFAULT)
        fail($sformatf("CTRL 0x%08h after a write refused across a core reset at cycle %0d of it", value, offset));
      if (!slverr && value != CTRL_DEFAULT && value != written)
        fail($sformatf("CTRL 0x%08h after a write across a core reset at cycle %0d of it", value, offset));
      refused_count += int'(slverr);
    end
    note($sformatf("%0d of 48 writes across a short core reset refused", refused_count));
    ctrl_model = 32'hFFFF_FFFF;

    // Both resets together in mid-traffic
    push_soft(case_job(find_dec_case(0, 1)));
    enc_jobs.push_back(encode_job(find_enc_case(0)));
    wait_soft_started();
    wait_cycles(random_range(100, 400));
    fork
      apb_reset_pulse(0);
      begin
        core_reset_assert();
        repeat (6) @(posedge pclk);
        core_reset_release();
      end
    join
    repeat (CORE_OPEN_PCLKS) @(posedge pclk);
    apb_check(ADDR_CTRL, CTRL_DEFAULT, "CTRL after both resets");
    apb_check(ADDR_GEN_CTRL, 32'd0, "GEN_CTRL after both resets");
    apb_check(ADDR_STATUS, 32'd0, "STATUS after both resets");
    load_generator(3'b001);
    load_llr_tables();
    decode_checked(find_dec_case(1, 1));
    enc_jobs.push_back(encode_job(find_enc_case(0)));
    wait_idle();
  endtask

  // ===========================================================================
  // apb_reset: presetn alone in mid-traffic and during accesses
  // ===========================================================================

  task automatic apb_reset_pulse(input int delay_ps);
    #(delay_ps / 1000.0);
    presetn = 1'b0;
    repeat (5) @(posedge pclk);
    #1.3;
    presetn = 1'b1;
  endtask

  task automatic run_apb_reset();
    logic [31:0] value;
    logic [31:0] rdata;
    logic [31:0] address_before;
    bit          slverr;
    int          index;
    int          done_before;

    load_llr_tables();
    load_generator(3'b001);
    apb_write(ADDR_DEC_COUNT, 32'd0);

    // Mid-traffic, no access open: the core carries on with its registers
    index = find_dec_case(2, 1);
    set_ctrl(case_ctrl(index));
    apb_write(ADDR_ITER_CYCLES, 32'd0);
    done_before = dec_done;
    push_soft(case_job(index));
    enc_jobs.push_back(encode_job(find_enc_case(0)));
    wait_soft_started();
    wait_cycles(150);
    apb_reset_pulse(0);
    apb_check(ADDR_CTRL, case_ctrl(index), "CTRL after APB reset");
    apb_check(ADDR_GEN_CTRL, 32'd1, "GEN_CTRL after APB reset");
    wait_decoded(done_before + 1);
    apb_read(ADDR_ITER_CYCLES, value);
    check_iteration_cycles(case_iteration_beats(index), value, "case decoded across an APB reset");
    wait_idle();
    apb_check(ADDR_DEC_COUNT, 32'd1, "DEC_COUNT after a codeword across an APB reset");

    // Reset inside a read, at several points of the access
    for (int step = 0; step < 6; step++) begin
      fork
        apb_transfer(1'b0, ADDR_ID, 32'd0, rdata, slverr);
        apb_reset_pulse(3000 + step * 7300 + random_range(0, 999));
      join
      apb_check(ADDR_ID, ID_VALUE, "ID read after an abandoned read");
    end

    // A GEN_DATA3 write cut by the reset moves GEN_ADDR once at most
    set_gen_valid(1'b0);
    for (int step = 0; step < 8; step++) begin
      apb_read(ADDR_GEN_ADDR, address_before);
      fork
        apb_transfer(1'b1, ADDR_GEN_DATA3, 32'h0, rdata, slverr);
        apb_reset_pulse(2000 + step * 5100 + random_range(0, 999));
      join
      apb_read(ADDR_GEN_ADDR, value);
      if (value != address_before && value != ((address_before + 1) & 32'hFF))
        fail($sformatf("GEN_ADDR went from %0d to %0d over a write cut by APB reset", address_before, value));
    end

    // A CTRL write cut by the reset takes effect or not, and the next access works at once
    for (int step = 0; step < 4; step++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      old_value = step % 2 == 1 ? 32'h0000_0506 : 32'h0000_0A07;
      new_value = step % 2 == 1 ? 32'h0000_0A07 : 32'h0000_0506;
      apb_write(ADDR_CTRL, old_value);
      fork
        apb_transfer(1'b1, ADDR_CTRL, new_value, rdata, slverr);
        apb_reset_pulse(6000 + step * 9000 + random_range(0, 999));
      join
      apb_read(ADDR_CTRL, value);
      if (value != old_value && value != new_value)
        fail($sformatf("CTRL 0x%08h after a write cut by APB reset", value));
    end
    ctrl_model = 32'hFFFF_FFFF;

    // Access in the first cycle after the reset ends
    fork
      apb_reset_pulse(0);
      begin
        @(posedge presetn);
        apb_read(ADDR_ID, value);
        if (value != ID_VALUE) fail("ID read in the first cycle after APB reset");
      end
    join
    fork
      apb_reset_pulse(0);
      begin
        @(posedge presetn);
        apb_write(ADDR_CTRL, 32'h0000_0A05);
      end
    join
    apb_check(ADDR_CTRL, 32'h0000_0A05, "CTRL written in the first cycle after APB reset");
    ctrl_model = 32'h0000_0A05;

    // Traffic after the resets
    set_gen_valid(1'b1);
    index = find_dec_case(0, 1);
    decode_checked(index);
    enc_jobs.push_back(encode_job(find_enc_case(0)));
    wait_idle();
  endtask

  // ===========================================================================
  // framing: wrong soft_last and enc_last, rate code 3
  // ===========================================================================

  task automatic run_framing();
    int        good;
    int        good_enc;
    int        dec_errors_sent;
    int        enc_errors_sent;
    soft_job_t job;
    enc_job_t  ejob;
    int        lengths [$];

    load_llr_tables();
    load_generator(3'b011);
    good     = find_dec_case(1, 1);
    good_enc = find_enc_case(1);
    set_ctrl(case_ctrl(good));

    // Decoder: rate 3, early, one early, single beat, missing, each followed by a good codeword
    dec_errors_sent = 0;
    lengths = '{5, 11, 71, 1, 73, 75};
    foreach (lengths[i]) begin
      job = case_job(good);
      job.tag = 8'(8'hA0 + i);
      if (i == 0) job.rate = 2'd3;
      job.beats = lengths[i];
      if (i == 5) job.rate = 2'd0;
      push_soft(job);
      dec_errors_sent++;
      push_soft(case_job(good));
    end
    job = case_job(good);
    job.rate  = 2'd3;
    job.beats = 72;
    push_soft(job);
    dec_errors_sent++;
    push_soft(case_job(good));

    // Encoder: rate 3, early, at beat 0, one early, missing
    enc_errors_sent = 0;
    lengths = '{64, 21, 1, 63, 66};
    foreach (lengths[i]) begin
      ejob = encode_job(good_enc);
      if (i == 0) ejob.rate = 2'd3;
      ejob.beats = lengths[i];
      enc_jobs.push_back(ejob);
      enc_errors_sent++;
      enc_jobs.push_back(encode_job(good_enc));
    end
    ejob = encode_job(good_enc);
    ejob.rate  = 2'd3;
    ejob.beats = 2;
    enc_jobs.push_back(ejob);
    enc_errors_sent++;
    enc_jobs.push_back(encode_job(find_enc_case(0)));
    wait_idle();

    apb_check(ADDR_DEC_ERRORS, dec_errors_sent, "DEC_ERRORS");
    apb_check(ADDR_ENC_ERRORS, enc_errors_sent, "ENC_ERRORS");
    apb_check(ADDR_DEC_COUNT, 32'(dec_errors_sent), "DEC_COUNT counts only good codewords");
    apb_write(ADDR_DEC_ERRORS, 32'h1);
    apb_write(ADDR_ENC_ERRORS, 32'h1);
    apb_check(ADDR_DEC_ERRORS, 32'd0, "DEC_ERRORS cleared");
    apb_check(ADDR_ENC_ERRORS, 32'd0, "ENC_ERRORS cleared");
    apb_check(ADDR_DEC_COUNT, 32'(dec_errors_sent), "DEC_COUNT kept when the error counters are cleared");

    // Decoder busy while an error codeword is taken
    job = case_job(good, 80);
    job.rate  = 2'd3;
    job.beats = 60;
    push_soft(job);
    wait_soft_started();
    wait_cycles(20);
    apb_check(ADDR_STATUS, 32'd5, "STATUS during an error codeword");
    wait_idle();
    apb_check(ADDR_STATUS, 32'd4, "STATUS after an error codeword");
    apb_check(ADDR_DEC_ERRORS, 32'd1, "DEC_ERRORS after a long error codeword");
    apb_write(ADDR_DEC_ERRORS, 32'd0);

    // Error beats under back-pressure
    dec_ready_mode    = 1;
    dec_ready_percent = 30;
    cw_ready_mode     = 1;
    cw_ready_percent  = 30;
    job = case_job(good, 50);
    job.beats = 40;
    push_soft(job);
    push_soft(case_job(good, 50));
    ejob = encode_job(good_enc, 50);
    ejob.beats = 30;
    enc_jobs.push_back(ejob);
    enc_jobs.push_back(encode_job(good_enc, 50));
    wait_idle();
    dec_ready_mode = 0;
    cw_ready_mode  = 0;
    apb_check(ADDR_DEC_ERRORS, 32'd1, "DEC_ERRORS after a stalled error beat");
    apb_check(ADDR_ENC_ERRORS, 32'd1, "ENC_ERRORS after a stalled error beat");
  endtask

  // ===========================================================================
  // failing: codewords that end at MAX_ITER
  // ===========================================================================

  task automatic run_failing();
    int          count;
    int          good;
    logic [31:0] value;

    load_llr_tables();
    apb_write(ADDR_DEC_COUNT, 32'd0);
    good  = find_dec_case(-1, 1);
    count = 0;
    for (int i = 0; i < dec_cases; i++) begin
      if (case_success(i)) continue;
      if (case_iterations(i) != case_max_iter(i))
        fail($sformatf("case %0d fails with %0d iterations against MAX_ITER %0d", i, case_iterations(i), case_max_iter(i)));
      decode_checked(i);
      count++;
      decode_checked(good);
    end
    if (count == 0) fail("no failing case in the vectors");
    apb_check(ADDR_DEC_COUNT, {16'(count), 16'(2 * count)}, "DEC_COUNT with failures");

    // Failing and good codewords back to back, CTRL written while each is in flight
    for (int i = 0; i < dec_cases; i++) begin
      if (case_success(i)) continue;
      set_ctrl(case_ctrl(i));
      push_soft(case_job(i));
      wait_soft_started();
      set_ctrl(case_ctrl(good));
      push_soft(case_job(good));
      wait_soft_started();
      set_ctrl(case_ctrl(i));
      push_soft(case_job(i));
      wait_soft_started();
    end
    wait_idle();
  endtask

  // ===========================================================================
  // Main sequence and watchdog
  // ===========================================================================

  // A run ends when nothing has moved on any port for 60 us, or after 1.5 ms
  localparam int STALL_LIMIT_NS = 60000;
  localparam int RUN_LIMIT_NS   = 1500000;

  realtime last_progress;


  always @(negedge clk)
    if ((dec_valid === 1'b1 && dec_ready === 1'b1) || (cw_valid === 1'b1 && cw_ready === 1'b1)
        || (soft_valid === 1'b1 && soft_ready === 1'b1) || (enc_valid === 1'b1 && enc_ready === 1'b1))
      last_progress = $realtime;

  always @(negedge pclk)
    if (apb_pready === 1'b1) last_progress = $realtime;

  initial begin
    $timeformat(-9, 1, " ns", 10);
    errors            = 0;
    cycle             = 0;
    core_epoch        = 0;
    core_reset_edges  = 0;
    core_release_edges = 0;
    apb_reset_edges   = 0;
    apb_release_edges = 0;
    gen_valid_model   = 1'b0;
    gen_valid_known   = 1'b1;
    apb_lock          = 1'b0;
    apb_accesses      = 0;
    apb_waited_max    = 0;
    soft_serial       = 0;
    soft_started      = 0;
    soft_hold         = 1'b0;
    soft_loading      = 1'b0;
    soft_load_edges   = 0;
    enc_first_beats   = 0;
    enc_beats_taken   = 0;
    enc_in_flight     = 1'b0;
    enc_open          = 1'b0;
    dec_ready_mode    = 0;
    dec_ready_percent = 100;
    cw_ready_mode     = 0;
    cw_ready_percent  = 100;
    dec_beat          = 0;
    dec_wrong_beats   = 0;
    dec_first_wrong   = 0;
    dec_status_wrong  = 1'b0;
    dec_done          = 0;
    dec_held          = 1'b0;
    cw_beat           = 0;
    cw_done           = 0;
    cw_held           = 1'b0;
    encode_cycles_max = 0;
    lanes_factor      = 0;
    ctrl_model        = CTRL_DEFAULT;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9E37_79B9 ^ 32'(seed * 7919);
    if (random_state == 0) random_state = 1;

    load_vectors();
    power_up();

    case (test_name)
      "workload":     run_workload();
      "rates":        run_rates();
      "backpressure": run_backpressure();
      "apb":          run_apb();
      "core_reset":   run_core_reset();
      "apb_reset":    run_apb_reset();
      "framing":      run_framing();
      "failing":      run_failing();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    if (dec_expected.size() != 0 || cw_expected.size() != 0) fail("outputs missing at the end");
    note($sformatf("%0d decoded, %0d encoded, %0d APB accesses, %0d cycles", dec_done, cw_done, apb_accesses, cycle));
    note($sformatf("longest APB access %0d wait states", apb_waited_max));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    last_progress = 0;
    while ($realtime - last_progress < STALL_LIMIT_NS && $realtime < RUN_LIMIT_NS) #1000;
    $display("BENCH FAIL: watchdog at %t in %s, last progress at %t", $realtime, test_name, last_progress);
    $finish;
  end

endmodule
