# ============================================================================
# xbf_part.toml : sign-off configuration of the partition
# ============================================================================
include = "signoff/xbf_part.limits.toml"
design  = "designs/xbf_part.json"

[files]
synth = "build/xbf_part/synth.v"
def   = "build/xbf_part/final.def"
gds   = "build/xbf_part/final.gds"

# ----------------------------------------------------------------------------
# modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/xbf_part.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xbf_part.shift.sdc"]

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
input_ns  = [0.0, 4.0]
output_ns = [0.0, 6.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

[[timing.port]]
name      = "vec_*"
input_ns  = [0.0, 6.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name     = "wgt_*"
input_ns = [0.0, 6.0]

[[timing.port]]
name      = "sum_*"
output_ns = [0.0, 7.0]

[[timing.port]]
name      = "beam_*"
output_ns = [0.0, 7.0]

[[timing.port]]
name     = "cfg_*"
input_ns = [0.0, 6.0]

[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 6.0]

[[timing.port]]
name     = "test_mode"
input_ns = [0.0, 6.0]

[[timing.port]]
name     = "scan_*"
modes    = ["func"]
input_ns = [0.0, 6.0]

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
input_ns = [0.0, 6.0]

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
# The workload run again with probes on every clock gate cell, which fail it
# when a gated clock runs through a stretch of idle ports. The design's own
# bench may not reach inside the design, so these probes run here.
[[extra_bench]]
top      = "xbf_tb"
files    = ["rtl/xbf_bank.sv",
            "rtl/xbf_bank_ram.sv",
            "rtl/xbf_dump.sv",
            "rtl/xbf_fifo.sv",
            "rtl/xbf_merger.sv",
            "tb/models/xbf_metal_tie.sv",
            "rtl/xbf_regs.sv",
            "rtl/xbf_reset.sv",
            "rtl/xbf_reset_sync.sv",
            "rtl/xbf_skid.sv",
            "rtl/xbf_slice.sv",
            "rtl/xbf_sync.sv",
            "rtl/xbf_top.sv",
            "rtl/xbf_updater.sv",
            "rtl/xbf_weight_ram.sv",
            "rtl/xbf_weights.sv",
            "rtl/xbf_west.sv",
            "model/xbf_model_pkg.sv",
            "tb/xbf_tb.sv",
            "tests/xbf_idle_clock_check.sv"]
inc      = ["tb"]
plusargs = ["+test=workload"]

# ----------------------------------------------------------------------------
# partition alone
# ----------------------------------------------------------------------------
# The partition-alone bench at the default 18 units, which loads the words of
# each channel's weights in a random order. The top always loads them in pair
# order, so only this bench sees a cache slot written by the wrong word.
# The define drops the partition's parameter, which the mutant check's netlist
# does not have.
[[extra_bench]]
top      = "xbf_part18_tb"
files    = ["model/xbf_model_pkg.sv",
            "tests/xbf_part12_tb.sv",
            "tests/xbf_part18_tb.sv"]
defines  = ["XBF_PART_DEFAULT_UNITS"]
plusargs = ["+seed=1", "+seed=2"]
