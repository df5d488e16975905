--- a/rtl/xbf_top.sv
+++ b/rtl/xbf_top.sv
@@ -569,6 +569,8 @@
   // Beam merger
   // ==========================================================================
 
+  logic [31:0] merger_beam_data;
+
   xbf_merger u_merger (
     .clk             (clk),
     .rst_n           (core_rst_n),
@@ -578,13 +580,25 @@
     .part_first      (part_beam_first),
     .beam_valid      (beam_valid),
     .beam_ready      (beam_ready),
-    .beam_data       (beam_data),
+    .beam_data       (merger_beam_data),
     .beam_lane_valid (beam_lane_valid),
     .beam_channel    (beam_channel),
     .beam_first      (beam_first),
     .credit_return   (credit_return)
   );
 
+  // A lane 0 part that leaves the merger as -128 leaves the port as -127.
+  // The gates follow the merger's output register and change bit 0 alone.
+  // Lane 1 parts arrive at the merger clamped.
+  for (genvar field = 0; field < 2; field++) begin : g_beam_clamp
+    logic [7:0] part;
+
+    assign part                    = merger_beam_data[8*field +: 8];
+    assign beam_data[8*field +: 8] = {part[7:1], part[0] | (part[7] & ~|part[6:1])};
+  end
+
+  assign beam_data[31:16] = merger_beam_data[31:16];
+
   // ==========================================================================
   // Visibility banks
   // ==========================================================================
