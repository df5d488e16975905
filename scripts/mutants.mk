# ============================================================================
# mutants.mk : equivalence proofs of mutants that no bench reaches
# ============================================================================

# ----------------------------------------------------------------------------
# setting
# ----------------------------------------------------------------------------
# The SRAMs and the modules listed for a proof are cut out of both tops. Their
# outputs become shared inputs and their inputs are compared as outputs, so a
# proof holds whatever they do.
MUTANT_DIR     ?= $(BUILD_DIR)/mutants
MUTANT_TIMEOUT ?= 3600
MUTANT_YOSYS   ?= yosys
MUTANT_ABC     ?= yosys-abc
MUTANT_MODELS   = tb/models/sky130_fd_sc_hd__conb_1.v tb/models/sky130_fd_sc_hd__sdlclkp_4.v \
                  tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
MUTANT_SRAMS    = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

# ----------------------------------------------------------------------------
# mutants
# ----------------------------------------------------------------------------
# top 102: the completion channel of slice 2 loaded while burst_end is low
define MUTANT_PATCH_slice-channel
--- a/xbf_slice.sv
+++ b/xbf_slice.sv
@@ -148,8 +148,10 @@
       burst_close   <= 1'b0;
     end else begin
       burst_done <= burst_end;
-      if (burst_end) begin
+      if (PARTITION == 2 ? !burst_end : burst_end) begin
         burst_channel <= FIRST_CHANNEL + 5'(open_channel);
+      end
+      if (burst_end) begin
         burst_index0  <= open_tag[0];
         burst_close   <= open_tag[1];
       end
endef

# partition 6: the phase register of broadcast group 1 without its reset
define MUTANT_PATCH_broadcast-phase
--- a/xbf_part.sv
+++ b/xbf_part.sv
@@ -127,7 +127,8 @@
 
   for (genvar g = 0; g < GROUPS; g++) begin : g_group
     xbf_part_broadcast #(
-      .PHASES (PHASES)
+      .PHASES (PHASES),
+      .GROUP  (g)
     ) u_broadcast (
       .clk          (gated_clk),
       .rst_n        (rst_local),
--- a/xbf_part_broadcast.sv
+++ b/xbf_part_broadcast.sv
@@ -3,7 +3,8 @@
 // ============================================================================
 
 module xbf_part_broadcast #(
-  parameter int PHASES = 2
+  parameter int PHASES = 2,
+  parameter int GROUP  = 0
 ) (
   input  logic              clk,
   input  logic              rst_n,
@@ -31,12 +32,24 @@
   end
 
   // phase sequence
+  if (GROUP == 1) begin : g_mutant
+    always_ff @(posedge clk) begin
+      phase <= (phase << 1) | PHASES'(vector_valid);
+    end
+  end else begin : g_phase
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        phase <= '0;
+      end else begin
+        phase <= (phase << 1) | PHASES'(vector_valid);
+      end
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      phase      <= '0;
       accumulate <= 1'b0;
     end else begin
-      phase      <= (phase << 1) | PHASES'(vector_valid);
       accumulate <= |phase;
     end
   end
endef

# ECO partition 9: bit 7 of the real part's sticky bits stuck at 0
define MUTANT_PATCH_sticky-bit7
--- a/xbf_beam_output.sv
+++ b/xbf_beam_output.sv
@@ -52,7 +52,7 @@
   assign extended_re = {sum_re[14], sum_re};
   assign kept_re     = extended_re >>> shift;
   assign half_re     = |(extended_re & half_mask);
-  assign sticky_re   = |(extended_re & sticky_mask);
+  assign sticky_re   = |((extended_re & sticky_mask) & 16'hFF7F);
   assign round_up_re = half_re & (sticky_re | kept_re[0]);
   assign rounded_re  = kept_re + 16'(round_up_re);
   assign above_re    = ~rounded_re[15] & (|rounded_re[14:7]);
endef

# failing case: bit 5 of the same sticky bits, read at shifts 7 and 8
define MUTANT_PATCH_sticky-bit5
--- a/xbf_beam_output.sv
+++ b/xbf_beam_output.sv
@@ -52,7 +52,7 @@
   assign extended_re = {sum_re[14], sum_re};
   assign kept_re     = extended_re >>> shift;
   assign half_re     = |(extended_re & half_mask);
-  assign sticky_re   = |(extended_re & sticky_mask);
+  assign sticky_re   = |((extended_re & sticky_mask) & 16'hFFDF);
   assign round_up_re = half_re & (sticky_re | kept_re[0]);
   assign rounded_re  = kept_re + 16'(round_up_re);
   assign above_re    = ~rounded_re[15] & (|rounded_re[14:7]);
endef

# ----------------------------------------------------------------------------
# top in func mode
# ----------------------------------------------------------------------------
# The ports of xbf_top but its clocks and test inputs, which the wrapper
# drives. Every other port is joined by name, so a port that this list misses
# stops the elaboration.
define MUTANT_WRAPPER_BODY
);

  // clk toggles at every step of the proof
  logic [1:0] step = 2'd0;

  always @($$global_clock) begin
    step <= step + 2'd1;
  end

  xbf_top dut (
    .clk       (step[0]),
    .axi_clk   (step[0] ^ step[1]),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .*
  );

endmodule
endef

$(MUTANT_DIR):
	mkdir -p $@

$(MUTANT_DIR)/xbf_formal.sv: rtl/xbf_top.sv scripts/mutants.mk | $(MUTANT_DIR)
	$(file >$@.body,$(MUTANT_WRAPPER_BODY))
	{ echo 'module xbf_formal ('; \
	  sed -n '/^module xbf_top/,/^);/p' $< | grep -E '^ *(input|output) ' \
	    | grep -vwE 'clk|axi_clk|test_mode|scan_en' | sed 's/,$$//' | sed '$$!s/$$/,/'; \
	  cat $@.body; } > $@
	rm -f $@.body

# ----------------------------------------------------------------------------
# proofs
# ----------------------------------------------------------------------------
# folder, side, boxes
mutant_read = $(MUTANT_YOSYS) -q -l $(1)/$(2).log -p \
  'read_slang --top xbf_top --single-unit --ignore-timing --ignore-assertions \
   $(foreach box,$(3) $(MUTANT_SRAMS),--blackboxed-module $(box)) '"$$(echo $(1)/$(2)/*.sv)"' $(MUTANT_MODELS); \
   read_verilog -sv -formal $(MUTANT_DIR)/xbf_formal.sv; hierarchy -top xbf_formal; \
   proc; flatten; memory_map; opt_clean; expose -evert $(foreach box,$(3) $(MUTANT_SRAMS),t:$(box)); \
   rename xbf_formal $(2); write_rtlil $(1)/$(2).il' > /dev/null 2>&1 || { tail -5 $(1)/$(2).log; false; }

# Every register becomes a register of the proof's step, with its clock an
# input, so the clock gates and both clocks act as in the design.
mutant_miter = $(MUTANT_YOSYS) -q -l $(1)/miter.log -p \
  'read_rtlil $(1)/gold.il; read_rtlil $(1)/gate.il; \
   miter -equiv -flatten gold gate miter; hierarchy -top miter; flatten; \
   clk2fflogic; setundef -zero -init; setundef -zero; opt_clean; techmap; opt -fast; aigmap; \
   opt_clean; setundef -zero; write_aiger -zinit $(1)/miter.aig' > /dev/null 2>&1 || { tail -5 $(1)/miter.log; false; }

# The four steps of a clk cycle pair are folded into one frame before the
# proof, so that the induction counts cycles.
mutant_prove = timeout $(MUTANT_TIMEOUT) $(MUTANT_ABC) -c \
  'read_aiger $(1)/miter.aig; strash; scleanup; print_stats; phase -F 4; print_stats; dprove -v' \
  > $(1)/abc.log 2>&1 || true

# name, mutant, RTL folder, boxes, verdict (equivalent or not equivalent)
define mutant_proof
$(MUTANT_DIR)/$(1)/proof.log: $(MUTANT_DIR)/xbf_formal.sv $(RTL) scripts/mutants.mk
	rm -rf $(MUTANT_DIR)/$(1)
	mkdir -p $(MUTANT_DIR)/$(1)
	$$(file >$(MUTANT_DIR)/$(1).patch,$$(MUTANT_PATCH_$(2)))
	cp -r $(3) $(MUTANT_DIR)/$(1)/gold
	cp -r $(3) $(MUTANT_DIR)/$(1)/gate
	patch -d $(MUTANT_DIR)/$(1)/gate -p1 --no-backup-if-mismatch < $(MUTANT_DIR)/$(1).patch
	$$(call mutant_read,$(MUTANT_DIR)/$(1),gold,$(4))
	$$(call mutant_read,$(MUTANT_DIR)/$(1),gate,$(4))
	$$(call mutant_miter,$(MUTANT_DIR)/$(1))
	$$(call mutant_prove,$(MUTANT_DIR)/$(1))
	{ echo "mutant $(2), boxes: $(or $(4),none)"; cat $(MUTANT_DIR)/$(1).patch; echo; \
	  sed 's/\x1b\[[0-9;]*m//g' $(MUTANT_DIR)/$(1)/abc.log | grep -E 'i/o =|^K-step|^Property|^Output .* asserted|^Networks are'; \
	} > $$@.tmp
	@grep -q '^Networks are $(5)\.' $$@.tmp \
	  || { cat $$@.tmp; echo "mutant $(1): FAIL, not shown $(5)"; rm -f $$@.tmp; false; }
	mv $$@.tmp $$@
	@grep '^Networks are' $$@ | sed 's/^/mutant $(1): /'

mutant-$(1): $(MUTANT_DIR)/$(1)/proof.log

.PHONY: mutant-$(1)
endef

MUTANT_PHASE_BOXES  = xbf_part_dump xbf_merger xbf_bank xbf_regs xbf_weights xbf_beam_products xbf_beam_tree \
                      xbf_beam_output xbf_part_weights
MUTANT_STICKY_BOXES = xbf_beam_tree xbf_beam_products xbf_mac xbf_part_dump xbf_part_input xbf_part_weights \
                      xbf_part_broadcast xbf_merger xbf_bank xbf_weights xbf_west xbf_slice

$(eval $(call mutant_proof,slice-channel,slice-channel,rtl,xbf_part,equivalent))
$(eval $(call mutant_proof,slice-channel-metal,slice-channel,$(METAL_SRC)/rtl,xbf_part,equivalent))
$(eval $(call mutant_proof,slice-channel-rev,slice-channel,$(BUILD_DIR)/rev/src/rtl,xbf_part,equivalent))
$(eval $(call mutant_proof,slice-channel-speed,slice-channel,$(BUILD_DIR)/speed/src/rtl,xbf_part,equivalent))
$(eval $(call mutant_proof,broadcast-phase,broadcast-phase,rtl,$(MUTANT_PHASE_BOXES),equivalent))
$(eval $(call mutant_proof,sticky-bit7,sticky-bit7,$(ECO_SRC)/rtl,$(MUTANT_STICKY_BOXES),equivalent))
$(eval $(call mutant_proof,sticky-bit5,sticky-bit5,$(ECO_SRC)/rtl,$(MUTANT_STICKY_BOXES),not equivalent))

$(MUTANT_DIR)/sticky-bit7/proof.log $(MUTANT_DIR)/sticky-bit5/proof.log: $(ECO_SRC)/applied
$(MUTANT_DIR)/slice-channel-metal/proof.log: $(METAL_SRC)/applied
$(MUTANT_DIR)/slice-channel-rev/proof.log: $(BUILD_DIR)/rev/src/applied
$(MUTANT_DIR)/slice-channel-speed/proof.log: $(BUILD_DIR)/speed/src/applied

mutant-proofs: mutant-slice-channel mutant-slice-channel-metal mutant-slice-channel-rev mutant-slice-channel-speed \
  mutant-broadcast-phase mutant-sticky-bit7 mutant-sticky-bit5

.PHONY: mutant-proofs
