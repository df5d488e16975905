--- a/rtl/xbf_beam_output.sv
+++ b/rtl/xbf_beam_output.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// xbf_beam_output.sv : beam output stage, scaling to 8-bit parts
+// xbf_beam_output.sv : beam output stage, rounding to 8-bit parts
 // ============================================================================
 
 module xbf_beam_output (
@@ -22,18 +22,66 @@
 );
 
   // --------------------------------------------------------------------------
-  // truncation
+  // bits below the kept ones
   // --------------------------------------------------------------------------
 
-  // Bits shift+7 to shift of each part are kept, so higher bits wrap and
-  // lower bits are dropped.
-  logic [15:0] extended_re;
-  logic [7:0]  sample_re;
-  logic [7:0]  sample_im;
+  // Bit shift-1 is the half bit and bits shift-2 to 0 are the sticky bits.
+  // All masks are zero for a shift of 0.
+  logic [15:0] below_mask;
+  logic [15:0] sticky_mask;
+  logic [15:0] half_mask;
+
+  assign below_mask  = (16'd1 << shift) - 16'd1;
+  assign sticky_mask = below_mask >> 1;
+  assign half_mask   = below_mask ^ sticky_mask;
+
+  // --------------------------------------------------------------------------
+  // real part
+  // --------------------------------------------------------------------------
+
+  logic signed [15:0] extended_re;
+  logic signed [15:0] kept_re;
+  logic               half_re;
+  logic               sticky_re;
+  logic               round_up_re;
+  logic signed [15:0] rounded_re;
+  logic               above_re;
+  logic               below_re;
+  logic [7:0]         sample_re;
 
   assign extended_re = {sum_re[14], sum_re};
-  assign sample_re   = 8'(extended_re >> shift);
-  assign sample_im   = 8'(sum_im >> shift);
+  assign kept_re     = extended_re >>> shift;
+  assign half_re     = |(extended_re & half_mask);
+  assign sticky_re   = |(extended_re & sticky_mask);
+  assign round_up_re = half_re & (sticky_re | kept_re[0]);
+  assign rounded_re  = kept_re + 16'(round_up_re);
+  assign above_re    = ~rounded_re[15] & (|rounded_re[14:7]);
+  assign below_re    = rounded_re[15] & ~(&rounded_re[14:7]);
+  assign sample_re   = above_re ? 8'h7F : below_re ? 8'h80 : rounded_re[7:0];
+
+  // --------------------------------------------------------------------------
+  // imaginary part
+  // --------------------------------------------------------------------------
+
+  logic signed [15:0] extended_im;
+  logic signed [15:0] kept_im;
+  logic               half_im;
+  logic               sticky_im;
+  logic               round_up_im;
+  logic signed [15:0] rounded_im;
+  logic               above_im;
+  logic               below_im;
+  logic [7:0]         sample_im;
+
+  assign extended_im = sum_im;
+  assign kept_im     = extended_im >>> shift;
+  assign half_im     = |(extended_im & half_mask);
+  assign sticky_im   = |(extended_im & sticky_mask);
+  assign round_up_im = half_im & (sticky_im | kept_im[0]);
+  assign rounded_im  = kept_im + 16'(round_up_im);
+  assign above_im    = ~rounded_im[15] & (|rounded_im[14:7]);
+  assign below_im    = rounded_im[15] & ~(&rounded_im[14:7]);
+  assign sample_im   = above_im ? 8'h7F : below_im ? 8'h80 : rounded_im[7:0];
 
   // --------------------------------------------------------------------------
   // output register
