--- a/rtl/xbf_merger.sv
+++ b/rtl/xbf_merger.sv
@@ -46,6 +46,23 @@
                           {part_first[2*l+1], 1'b1, part_channel[6*l+5 -: 3], part_data[32*l+31 -: 16]} :
                           {part_first[2*l],   1'b0, part_channel[6*l+2 -: 3], part_data[32*l+15 -: 16]};
 
+    // Lane 1 parts that arrive as -128 are stored and passed as -127. The
+    // gates stand on the arriving sample, ahead of the buffer and the bypass,
+    // where the spare cells can reach the lane.
+    logic [SAMPLE_WIDTH-1:0] arrive_clamped;
+
+    if (l == 1) begin : g_clamp
+      for (genvar part = 0; part < 2; part++) begin : g_part
+        logic [7:0] value;
+
+        assign value                          = arrive[8*part +: 8];
+        assign arrive_clamped[8*part +: 8]    = {value[7:1], value[0] | (value[7] & ~|value[6:1])};
+      end
+      assign arrive_clamped[SAMPLE_WIDTH-1:16] = arrive[SAMPLE_WIDTH-1:16];
+    end else begin : g_pass
+      assign arrive_clamped = arrive;
+    end
+
     // waiting samples
     logic                    waiting;
     logic [SAMPLE_WIDTH-1:0] oldest;
@@ -62,14 +79,14 @@
       .clk        (clk),
       .rst_n      (rst_n),
       .push       (push),
-      .push_data  (arrive),
+      .push_data  (arrive_clamped),
       .head_valid (waiting),
       .pop        (pop),
       .head_data  (oldest)
     );
 
     // next sample of the beat, the oldest first
-    assign sample[l]          = waiting ? oldest : arrive;
+    assign sample[l]          = waiting ? oldest : arrive_clamped;
     assign lane_valid_next[l] = waiting | arrive_valid;
     assign channel[l]         = 5'(12 * l) + (sample[l][19] ? 5'd6 : 5'd0) + 5'(sample[l][18:16]);
 
