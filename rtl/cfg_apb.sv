// ----------------------------------------------------------------------------
// cfg_apb.sv : APB slave and configuration registers
// ----------------------------------------------------------------------------

module cfg_apb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic [3:0]   cfg_norm,
  output logic [4:0]   cfg_max_iter,
  output logic         llr_write,
  output logic [4:0]   llr_index,
  output logic [5:0]   llr_value,
  input  logic         llr_write_ready,
  input  logic [191:0] llr_tables,
  input  logic         dec_busy,
  input  logic         dec_error_event,
  input  logic         dec_done_event,
  input  logic         dec_done_failed,
  input  logic         iteration_event,
  input  logic [15:0]  iteration_cycles,

  output logic         gen_valid,
  output logic         gen_write,
  output logic [7:0]   gen_addr,
  output logic [127:0] gen_wdata,
  input  logic         enc_busy,
  input  logic         enc_error_event
);

  localparam logic [31:0] ID_VALUE = 32'h4C44_5043;

  // Word addresses
  localparam logic [9:0] WORD_ID          = 10'h000;
  localparam logic [9:0] WORD_CTRL        = 10'h001;
  localparam logic [9:0] WORD_GEN_CTRL    = 10'h002;
  localparam logic [9:0] WORD_GEN_ADDR    = 10'h003;
  localparam logic [9:0] WORD_GEN_DATA0   = 10'h004;
  localparam logic [9:0] WORD_GEN_DATA3   = 10'h007;
  localparam logic [9:0] WORD_STATUS      = 10'h008;
  localparam logic [9:0] WORD_DEC_ERRORS  = 10'h009;
  localparam logic [9:0] WORD_ENC_ERRORS  = 10'h00A;
  localparam logic [9:0] WORD_DEC_COUNT   = 10'h00B;
  localparam logic [9:0] WORD_ITER_CYCLES = 10'h00C;
  localparam logic [9:0] WORD_LLR_FIRST   = 10'h040;
  localparam logic [9:0] WORD_LLR_LAST    = 10'h05F;

  // ==========================================================================
  // APB side (pclk)
  // ==========================================================================

  logic        request;
  logic        pending;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        core_open;
  logic        core_open_seen;
  logic [11:0] request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic [31:0] response_data;
  logic        response_error;

  ldpc_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  ldpc_sync u_core_open_sync (
    .clk (pclk),
    .d   (core_open),
    .q   (core_open_seen)
  );

  // An access is taken in its setup or access phase, so one that began
  // while this side was still in reset is served too.
  logic start;

  assign start = !pending && apb_psel && !(apb_penable && apb_pready);

  // Held without reset, so an APB reset cannot change them while the core
  // may still be taking a request.
  always_ff @(posedge pclk) begin
    if (start) begin
      request_address <= apb_paddr;
      request_write   <= apb_pwrite;
      request_data    <= apb_pwdata;
    end
  end

  // A new request waits until the previous acknowledge has fallen. While the
  // core is in reset every access, also one already requested, ends with an
  // error.
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      pending     <= 1'b0;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready <= 1'b0;
      if (start) begin
        pending <= 1'b1;
      end else if (pending && !core_open_seen) begin
        pending     <= 1'b0;
        request     <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata  <= '0;
      end else if (pending && !request && !acknowledge_seen) begin
        request <= 1'b1;
      end else if (pending && request && acknowledge_seen) begin
        pending     <= 1'b0;
        request     <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= response_error;
        apb_prdata  <= response_error ? '0 : response_data;
      end
    end
  end

  // ==========================================================================
  // Core side (clk)
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    TABLE_WRITE,
    DONE
  } access_state_t;

  access_state_t state;
  logic          request_seen;
  logic [11:0]   access_address;
  logic          access_write;
  logic [31:0]   access_data;

  logic [5:0]    closed_cycles;

  ldpc_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // After a reset the core stays closed for 64 cycles, longer than the pclk
  // side needs to see the closed level and drop a request raised before it
  // did, and then opens once the request is low. Opening earlier lets such a
  // request be carried out and still end with PSLVERR. A request high after
  // the reset may also be one already carried out before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed_cycles <= '0;
      core_open     <= 1'b0;
    end else if (closed_cycles != 6'd63) begin
      closed_cycles <= closed_cycles + 6'd1;
    end else if (!request_seen) begin
      core_open <= 1'b1;
    end
  end

  logic take;

  assign take = (state == IDLE) && core_open && request_seen;

  always_ff @(posedge clk) begin
    if (take) begin
      access_address <= request_address;
      access_write   <= request_write;
      access_data    <= request_data;
    end
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  logic [9:0] word;
  logic       aligned;
  logic       is_llr;
  logic       is_gen_data;
  logic       gen_locked;
  logic       norm_legal;
  logic       ctrl_legal;
  logic [4:0] table_index;

  assign word        = access_address[11:2];
  assign aligned     = (access_address[1:0] == 2'd0);
  assign is_llr      = (word >= WORD_LLR_FIRST) && (word <= WORD_LLR_LAST);
  assign is_gen_data = (word >= WORD_GEN_DATA0) && (word <= WORD_GEN_DATA3);
  assign gen_locked  = gen_valid || enc_busy;
  assign norm_legal  = (access_data[3:0] >= 4'd4) && (access_data[3:0] <= 4'd8);
  assign ctrl_legal  = norm_legal && (access_data[12:8] != 5'd0);
  assign table_index = word[4:0];

  logic [31:0] read_data;
  logic        access_error;
  logic [15:0] dec_errors;
  logic [15:0] enc_errors;
  logic [15:0] dec_count;
  logic [15:0] dec_failed;
  logic [15:0] iteration_longest;
  logic [15:0] iteration_last;

  always_comb begin
    read_data    = '0;
    access_error = 1'b0;
    if (!aligned) begin
      access_error = 1'b1;
    end else if (is_llr) begin
      read_data[5:0] = llr_tables[6*table_index +: 6];
    end else if (is_gen_data) begin
      access_error = access_write && gen_locked;
    end else begin
      case (word)
        WORD_ID: begin
          read_data    = ID_VALUE;
          access_error = access_write;
        end
        WORD_CTRL: begin
          read_data[3:0]  = cfg_norm;
          read_data[12:8] = cfg_max_iter;
          access_error    = access_write && !ctrl_legal;
        end
        WORD_GEN_CTRL: begin
          read_data[0] = gen_valid;
        end
        WORD_GEN_ADDR: begin
          read_data[7:0] = gen_addr;
          access_error   = access_write && gen_locked;
        end
        WORD_STATUS: begin
          read_data[0] = dec_busy;
          read_data[1] = enc_busy;
          read_data[2] = gen_valid;
          access_error = access_write;
        end
        WORD_DEC_ERRORS: begin
          read_data[15:0] = dec_errors;
        end
        WORD_ENC_ERRORS: begin
          read_data[15:0] = enc_errors;
        end
        WORD_DEC_COUNT: begin
          read_data[15:0]  = dec_count;
          read_data[31:16] = dec_failed;
        end
        WORD_ITER_CYCLES: begin
          read_data[15:0]  = iteration_longest;
          read_data[31:16] = iteration_last;
        end
        default: begin
          access_error = 1'b1;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------

  logic execute;
  logic write_done;

  assign execute    = (state == EXECUTE);
  assign write_done = execute && access_write && !access_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      acknowledge <= 1'b0;
      llr_write   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (access_write && is_llr && aligned) begin
            state     <= TABLE_WRITE;
            llr_write <= 1'b1;
          end else begin
            state       <= DONE;
            acknowledge <= 1'b1;
          end
        end
        TABLE_WRITE: begin
          state       <= DONE;
          acknowledge <= 1'b1;
          llr_write   <= 1'b0;
        end
        DONE: begin
          if (!request_seen) begin
            state       <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // A table write is tried for one cycle and refused while a codeword is
  // loaded, so a paused load never holds the access open.
  always_ff @(posedge clk) begin
    if (execute) begin
      response_data  <= read_data;
      response_error <= access_error;
      llr_index      <= table_index;
      llr_value      <= access_data[5:0];
    end else if (state == TABLE_WRITE && !llr_write_ready) begin
      response_error <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_norm     <= 4'd6;
      cfg_max_iter <= 5'd10;
    end else if (write_done && (word == WORD_CTRL)) begin
      cfg_norm     <= access_data[3:0];
      cfg_max_iter <= access_data[12:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_valid <= 1'b0;
    end else if (write_done && (word == WORD_GEN_CTRL)) begin
      gen_valid <= access_data[0];
    end
  end

  // The word address moves on the cycle after the write pulse, so the
  // encoder takes the address that was written to.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_write <= 1'b0;
      gen_addr  <= '0;
    end else begin
      gen_write <= write_done && (word == WORD_GEN_DATA3);
      if (write_done && (word == WORD_GEN_ADDR)) begin
        gen_addr <= access_data[7:0];
      end else if (gen_write) begin
        gen_addr <= gen_addr + 8'd1;
      end
    end
  end

  // Generator word in four gated 32-bit registers. Reset is in the enable,
  // so the clock runs while reset is asserted.
  for (genvar n = 0; n < 4; n++) begin : g_gen_data
    logic        enable;
    logic        gated_clk;
    logic [31:0] value;

    assign enable = !rst_n || (write_done && (word == WORD_GEN_DATA0 + 10'(n)));

    ldpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= access_data;
      end
    end

    assign gen_wdata[32*n +: 32] = value;
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // A clear and an event in the same cycle leave the count at one, so no
  // event is lost.
  logic        clear_dec_errors;
  logic        clear_enc_errors;
  logic        clear_dec_count;
  logic        clear_iterations;
  logic [15:0] longest_base;

  assign clear_dec_errors = write_done && (word == WORD_DEC_ERRORS);
  assign clear_enc_errors = write_done && (word == WORD_ENC_ERRORS);
  assign clear_dec_count  = write_done && (word == WORD_DEC_COUNT);
  assign clear_iterations = write_done && (word == WORD_ITER_CYCLES);
  assign longest_base     = clear_iterations ? 16'd0 : iteration_longest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_errors <= '0;
      enc_errors <= '0;
      dec_count  <= '0;
      dec_failed <= '0;
    end else begin
      dec_errors <= (clear_dec_errors ? 16'd0 : dec_errors) + 16'(dec_error_event);
      enc_errors <= (clear_enc_errors ? 16'd0 : enc_errors) + 16'(enc_error_event);
      dec_count  <= (clear_dec_count ? 16'd0 : dec_count) + 16'(dec_done_event);
      dec_failed <= (clear_dec_count ? 16'd0 : dec_failed) + 16'(dec_done_event && dec_done_failed);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iteration_longest <= '0;
      iteration_last    <= '0;
    end else if (iteration_event) begin
      iteration_last    <= iteration_cycles;
      iteration_longest <= (iteration_cycles > longest_base) ? iteration_cycles : longest_base;
    end else if (clear_iterations) begin
      iteration_last    <= '0;
      iteration_longest <= '0;
    end
  end

endmodule
