# ============================================================================
# xbf_part_100_lp.toml : sign-off of the power-recovered 100 MHz partition
# ============================================================================
include = "signoff/xbf_part_100_lp.limits.toml"
design  = "designs/xbf_part_100_lp.json"

# ----------------------------------------------------------------------------
# modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/xbf_part_100.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xbf_part_100.shift.sdc"]

# ----------------------------------------------------------------------------
# macros used by the bench
# ----------------------------------------------------------------------------
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# ----------------------------------------------------------------------------
# port budgets, the same at all four placements
# ----------------------------------------------------------------------------
[[timing.port]]
name      = "*"
input_ns  = [0.0, 3.2]
output_ns = [0.0, 4.8]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

[[timing.port]]
name      = "vec_*"
input_ns  = [0.0, 4.8]

[[timing.port]]
name      = "vec_valid"
input_ns  = [0.0, 5.3]

[[timing.port]]
name      = "vec_ready"
output_ns = [0.0, 7.0]

[[timing.port]]
name     = "wgt_*"
input_ns = [0.0, 4.8]

[[timing.port]]
name      = "sum_*"
output_ns = [0.0, 5.6]

[[timing.port]]
name      = "beam_*"
output_ns = [0.0, 6.8]

[[timing.port]]
name     = "cfg_*"
input_ns = [0.0, 4.8]

[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 4.8]

[[timing.port]]
name     = "test_mode"
input_ns = [0.0, 4.8]

[[timing.port]]
name     = "scan_*"
modes    = ["func"]
input_ns = [0.0, 4.8]

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 25.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 25.0]

[[timing.port]]
name     = "scan_en"
modes    = ["shift"]
input_ns = [0.0, 4.8]

# ----------------------------------------------------------------------------
# scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are added in layout"

# ----------------------------------------------------------------------------
# idle clocks
# ----------------------------------------------------------------------------
# The rounding run, which ends with the workload's steps, again with probes on
# every clock gate cell, which fail it when a gated clock runs through a
# stretch of idle ports. The design's own bench may not reach inside the
# design, so these probes run here.
[[extra_bench]]
top      = "xbf_tb"
files    = ["build/lp/src/rtl/xbf_bank.sv",
            "build/lp/src/rtl/xbf_bank_ram.sv",
            "build/lp/src/rtl/xbf_dump.sv",
            "build/lp/src/rtl/xbf_fifo.sv",
            "build/lp/src/rtl/xbf_merger.sv",
            "build/lp/src/tb/models/xbf_metal_tie.sv",
            "build/lp/src/rtl/xbf_regs.sv",
            "build/lp/src/rtl/xbf_reset.sv",
            "build/lp/src/rtl/xbf_reset_sync.sv",
            "build/lp/src/rtl/xbf_skid.sv",
            "build/lp/src/rtl/xbf_slot_fifo.sv",
            "build/lp/src/rtl/xbf_slice.sv",
            "build/lp/src/rtl/xbf_sync.sv",
            "build/lp/src/rtl/xbf_top.sv",
            "build/lp/src/rtl/xbf_updater.sv",
            "build/lp/src/rtl/xbf_weight_ram.sv",
            "build/lp/src/rtl/xbf_weights.sv",
            "build/lp/src/rtl/xbf_west.sv",
            "build/lp/src/model/xbf_model_pkg.sv",
            "build/lp/src/tb/xbf_tb.sv",
            "tests/xbf_idle_clock_check.sv"]
inc      = ["build/lp/src/tb"]
plusargs = ["+test=rounding"]

# ----------------------------------------------------------------------------
# partition alone
# ----------------------------------------------------------------------------
# The partition-alone bench at the default 18 units, which loads the words of
# each channel's weights in a random order. The top always loads them in pair
# order, so only this bench sees a cache slot written by the wrong word.
# The define drops the partition's parameter, which the mutant check's netlist
# does not have. The model comes from the ECO sources, because the beam
# clamp of the revision's model is the top's and not the partition's.
[[extra_bench]]
top      = "xbf_part18_tb"
files    = ["build/eco/src/model/xbf_model_pkg.sv",
            "tests/xbf_part12_tb.sv",
            "tests/xbf_part18_tb.sv"]
defines  = ["XBF_PART_DEFAULT_UNITS"]
plusargs = ["+seed=1", "+seed=2"]

# ----------------------------------------------------------------------------
# layout
# ----------------------------------------------------------------------------
[files]
synth = "build/xbf_part_100_lp/synth.v"
def   = "build/xbf_part_100_lp/final.def"
gds   = "build/xbf_part_100_lp/final.gds"
