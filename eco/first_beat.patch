diff --git a/rtl/dec_sequencer.sv b/rtl/dec_sequencer.sv
index 3a0b08f..3b1c427 100644
--- a/rtl/dec_sequencer.sv
+++ b/rtl/dec_sequencer.sv
@@ -225,7 +225,11 @@ module dec_sequencer
         load_count_q <= '0;
         load_error_q <= 1'b0;
       end else if (beat_valid_q) begin
-        load_count_q <= load_count_q + 7'd1;
+        // The count holds at 127, so that no later beat of a long error
+        // codeword is taken for a first beat.
+        if (load_count_q != 7'd127) begin
+          load_count_q <= load_count_q + 7'd1;
+        end
         if (load_rate == 2'd3 || (!beat_last && load_count_q == load_columns - 7'd1)) begin
           load_error_q <= 1'b1;
         end
diff --git a/tb/ldpc_codec_tb.sv b/tb/ldpc_codec_tb.sv
index 0c5962d..b50f98d 100644
--- a/tb/ldpc_codec_tb.sv
+++ b/tb/ldpc_codec_tb.sv
@@ -263,6 +263,10 @@ module ldpc_codec_tb;
     int          beats;
     int          gap_percent;
     int          serial;
+    bit          later_fixed;
+    logic [1:0]  later_rate;
+    logic [1:0]  later_table;
+    logic [7:0]  later_tag;
   } soft_job_t;
 
   typedef struct {
@@ -556,12 +560,23 @@ module ldpc_codec_tb;
           continue;
         end
 
-        // Sidebands of later beats are random and must be ignored
+        // Sidebands of later beats are random, or fixed by the job, and must
+        // be ignored
         soft_valid <= 1'b1;
         soft_data  <= beat < SOFT_WORDS ? dec_soft[job.case_index * SOFT_WORDS + beat] : {3{random_block()}};
-        soft_rate  <= beat == 0 ? job.rate : 2'(random_word());
-        soft_table <= beat == 0 ? job.table_select : 2'(random_word());
-        soft_tag   <= beat == 0 ? job.tag : 8'(random_word());
+        if (beat == 0) begin
+          soft_rate  <= job.rate;
+          soft_table <= job.table_select;
+          soft_tag   <= job.tag;
+        end else if (job.later_fixed) begin
+          soft_rate  <= job.later_rate;
+          soft_table <= job.later_table;
+          soft_tag   <= job.later_tag;
+        end else begin
+          soft_rate  <= 2'(random_word());
+          soft_table <= 2'(random_word());
+          soft_tag   <= 8'(random_word());
+        end
         soft_last  <= beat == job.beats - 1;
 
         do begin
@@ -601,6 +616,10 @@ module ldpc_codec_tb;
     job.beats        = rate_columns(job.rate);
     job.gap_percent  = gap_percent;
     job.serial       = 0;
+    job.later_fixed  = 1'b0;
+    job.later_rate   = '0;
+    job.later_table  = '0;
+    job.later_tag    = '0;
     return job;
   endfunction
 
@@ -1700,6 +1719,23 @@ module ldpc_codec_tb;
   // framing: wrong soft_last and enc_last, rate code 3
   // ===========================================================================
 
+  // An error codeword whose later beats carry one other set of sidebands
+  function automatic soft_job_t long_error_job(input int index, input logic [1:0] rate, input logic [1:0] table_select,
+                                               input logic [7:0] tag, input int beats, input logic [1:0] later_rate,
+                                               input logic [1:0] later_table, input logic [7:0] later_tag);
+    soft_job_t job;
+    job              = case_job(index);
+    job.rate         = rate;
+    job.table_select = table_select;
+    job.tag          = tag;
+    job.beats        = beats;
+    job.later_fixed  = 1'b1;
+    job.later_rate   = later_rate;
+    job.later_table  = later_table;
+    job.later_tag    = later_tag;
+    return job;
+  endfunction
+
   task automatic run_framing();
     int        good;
     int        good_enc;
@@ -1794,6 +1830,32 @@ module ldpc_codec_tb;
     cw_ready_mode  = 0;
     apb_check(ADDR_DEC_ERRORS, 32'd1, "DEC_ERRORS after a stalled error beat");
     apb_check(ADDR_ENC_ERRORS, 32'd1, "ENC_ERRORS after a stalled error beat");
+
+    // Long error codewords
+    // Beats 128 and 256 carry sidebands other than the first beat's, and the
+    // error beat must still report the rate and tag of the first.
+    apb_write(ADDR_DEC_ERRORS, 32'd0);
+    apb_write(ADDR_ENC_ERRORS, 32'd0);
+    apb_write(ADDR_DEC_COUNT, 32'd0);
+    push_soft(long_error_job(good, 2'd3, 2'd0, 8'h34, 129, 2'd1, 2'd2, 8'h80));
+    push_soft(case_job(good));
+    push_soft(long_error_job(good, 2'd0, 2'd1, 8'h21, 170, 2'd2, 2'd3, 8'h5A));
+    push_soft(case_job(good));
+    push_soft(long_error_job(good, 2'd2, 2'd3, 8'hC7, 300, 2'd3, 2'd0, 8'h38));
+    push_soft(case_job(good));
+    ejob = encode_job(good_enc);
+    ejob.beats = 300;
+    enc_jobs.push_back(ejob);
+    enc_jobs.push_back(encode_job(good_enc));
+    ejob = encode_job(good_enc);
+    ejob.rate  = 2'd3;
+    ejob.beats = 130;
+    enc_jobs.push_back(ejob);
+    enc_jobs.push_back(encode_job(good_enc));
+    wait_idle();
+    apb_check(ADDR_DEC_ERRORS, 32'd3, "DEC_ERRORS after long error codewords");
+    apb_check(ADDR_ENC_ERRORS, 32'd2, "ENC_ERRORS after long error codewords");
+    apb_check(ADDR_DEC_COUNT, 32'd3, "DEC_COUNT after long error codewords");
   endtask
 
   // ===========================================================================
