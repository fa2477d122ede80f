diff --git a/rtl/bilimbi_gtc.sv b/rtl/bilimbi_gtc.sv
index 7a60354..7ebd21e 100644
--- a/rtl/bilimbi_gtc.sv
+++ b/rtl/bilimbi_gtc.sv
@@ -107,6 +107,7 @@ module bilimbi_gtc #(
 
   // PCBd and grants
   logic [2:0]  cur_frame;
+  logic [18:0] cur_time;
   logic        gr_valid;
   logic [4:0]  gr_tcont;
   logic [2:0]  gr_frame;
@@ -737,6 +738,9 @@ module bilimbi_gtc #(
     .rst_ln_n   (rst_ln_n),
     .scan_en    (scan_en),
     .up_flush_ln(up_flush_ln),
+    .sh_pre_len (sh_pre_len),
+    .cur_frame  (cur_frame),
+    .cur_time   (cur_time),
     .gr_valid   (gr_valid),
     .gr_tcont   (gr_tcont),
     .gr_frame   (gr_frame),
@@ -769,7 +773,7 @@ module bilimbi_gtc #(
     .ctr_load      (ctr_load),
     .ctr_load_value(ctr_load_value),
     .cur_frame     (cur_frame),
-    .cur_time      (),
+    .cur_time      (cur_time),
     .fr_sync       (fr_sync),
     .core_reset_ln (core_reset_ln),
     .up_flush_ack  (up_flush_ack),
diff --git a/rtl/us_grant.sv b/rtl/us_grant.sv
index 52c165a..4362cfb 100644
--- a/rtl/us_grant.sv
+++ b/rtl/us_grant.sv
@@ -8,6 +8,11 @@ module us_grant #(
   input  logic        scan_en,
   input  logic        up_flush_ln,
 
+  // Preamble length and frame counter, for the overlap check
+  input  logic [4:0]  sh_pre_len,
+  input  logic [2:0]  cur_frame,
+  input  logic [18:0] cur_time,
+
   // Grants from the bandwidth map
   input  logic        gr_valid,
   input  logic [4:0]  gr_tcont,
@@ -34,7 +39,7 @@ module us_grant #(
   output logic        hd_fec,
   output logic        hd_first,
 
-  // Grants dropped for want of room
+  // Grants dropped on arrival
   output logic        gq_drop,
   output logic [7:0]  gq_drop_seq
 );
@@ -58,6 +63,23 @@ module us_grant #(
   logic [7:0]    read_seq;
   logic          accept;
   logic          write;
+  logic          keep_ok;
+
+  logic [2:0]    end_frame;
+  logic [18:0]   end_time;
+  logic          end_live;
+  logic          drop_burst;
+  logic [20:0]   end_sum;
+  logic          end_wraps;
+  logic [19:0]   lead;
+  logic [2:0]    overlap_frames;
+  logic [19:0]   overlap_time;
+  logic [20:0]   overlap_next;
+  logic          overlap_ahead;
+  logic          overlap;
+  logic [2:0]    passed_frames;
+  logic [19:0]   passed_time;
+  logic          passed;
 
   logic          read_go;
   logic          read_for_head;
@@ -71,9 +93,34 @@ module us_grant #(
   logic          record_clk;
   logic          head_clk;
 
+  // Drop a burst that would begin before the last kept grant ends
+  // The drop is made here, before the record reaches us_payload, because the words of
+  // such a grant, written and then discarded behind the running burst, could hold up
+  // the next grant's header until that grant had passed. The burst begins
+  // 16 (PRE_LEN + 6) bit times ahead of its grant.
+  assign lead           = {11'd0, sh_pre_len, 4'd0} + 20'd96;
+  assign overlap_frames = gr_frame - end_frame;
+  assign overlap_time   = {1'b0, gr_time} - {1'b0, end_time};
+  assign overlap_next   = {overlap_time[19], overlap_time} + 21'd311040;
+
+  always_comb begin
+    case (overlap_frames)
+      3'd0:    overlap_ahead = overlap_time[19] || (overlap_time < lead);
+      3'd1:    overlap_ahead = overlap_next < {1'b0, lead};
+      3'd2,
+      3'd3:    overlap_ahead = 1'b0;
+      default: overlap_ahead = 1'b1;
+    endcase
+  end
+
+  assign overlap = overlap_ahead && end_live;
+
+  // Keep a first grant that overlaps nothing and a grant that continues a kept burst
+  assign keep_ok = gr_first ? !overlap : !drop_burst;
+
   // Number the grants that are kept, so that the numbers in the queue run on without gaps
   assign accept = gr_valid && !up_flush_ln;
-  assign write  = accept && (stored != FULL);
+  assign write  = accept && (stored != FULL) && keep_ok;
 
   always_ff @(posedge clk_ln or negedge rst_ln_n) begin
     if (!rst_ln_n) begin
@@ -89,6 +136,39 @@ module us_grant #(
     end
   end
 
+  // End of each kept grant, 16 bit times a byte after its due time
+  assign end_sum   = {2'b0, gr_time} + {1'b0, gr_len, 4'd0};
+  assign end_wraps = end_sum >= 21'd311040;
+
+  // The last kept grant stays live until the counter reaches its end
+  assign passed_frames = cur_frame - end_frame;
+  assign passed_time   = {1'b0, cur_time} - {1'b0, end_time};
+  assign passed        = !passed_frames[2] && !((passed_frames == 3'd0) && passed_time[19]);
+
+  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
+    if (!rst_ln_n) begin
+      end_frame  <= '0;
+      end_time   <= '0;
+      end_live   <= 1'b0;
+      drop_burst <= 1'b0;
+    end else begin
+      if (write) begin
+        end_frame <= gr_frame + 3'(end_wraps);
+        end_time  <= end_wraps ? 19'(end_sum - 21'd311040) : end_sum[18:0];
+      end
+      if (up_flush_ln) begin
+        end_live <= 1'b0;
+      end else if (write) begin
+        end_live <= 1'b1;
+      end else if (passed) begin
+        end_live <= 1'b0;
+      end
+      if (gr_valid) begin
+        drop_burst <= gr_first ? !write : (drop_burst || !write);
+      end
+    end
+  end
+
   // Write each grant into its own gated entry
   for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
     logic        entry_clk;
