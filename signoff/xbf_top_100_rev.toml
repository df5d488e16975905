# ============================================================================
# xbf_top_100_rev.toml : sign-off of the 100 MHz top revision
# ============================================================================
include = ["signoff/xbf_top_100_rev.limits.toml", "signoff/xbf_top.power.toml"]
design  = "designs/xbf_top_100_rev.json"
patience = 3

# The partition's own sign-off run, whose pass on the same GDS and RTL the
# top's level and deck checks read; another folder is given with -D.
[vars]
part_signoff = "build/signoff/xbf_part_100_lp"

# ----------------------------------------------------------------------------
# modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/xbf_top_100.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xbf_top_100.shift.sdc"]

# ----------------------------------------------------------------------------
# macros
# ----------------------------------------------------------------------------
# The layout was made with copies of the SRAM LEFs that give each input pin
# a gate area, so that nets into the SRAMs are held to the antenna rules.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# ----------------------------------------------------------------------------
# SRAM pins
# ----------------------------------------------------------------------------
# The macros' views set 0.04 ns on address and mask pins, which no cell
# meets. The constraints bound these pins with set_max_transition instead.
[[timing.macro_pin]]
name   = ["u_bank*.u_ram.u_macro/addr0*", "u_bank*.u_ram.u_macro/addr1*", "u_bank*.u_ram.u_macro/wmask0*",
          "u_weights.u_ram.u_macro/addr0*", "u_weights.u_ram.u_macro/addr1*", "u_weights.u_ram.u_macro/wmask0*"]
reason = "the SRAM views' 0.04 ns transition limit is met by no cell; the constraints bound these pins"

# ----------------------------------------------------------------------------
# hardened partition, placed four times
# ----------------------------------------------------------------------------
# The top reads a copy of the partition's abstract with a gate area on each
# input pin, for the same reason as the SRAMs.
[[macro]]
name   = "xbf_part"
lef    = "build/xbf_top_100_rev/views/xbf_part.lef"
gds    = "build/xbf_part_100_lp/final.gds"
report = "$part_signoff/report.json"
lib    = { slow = "build/xbf_part_100_lp/xbf_part.slow.lib", fast = "build/xbf_part_100_lp/xbf_part.fast.lib", typical = "build/xbf_part_100_lp/xbf_part.typical.lib" }

# ----------------------------------------------------------------------------
# port budgets beyond the locked ones
# ----------------------------------------------------------------------------
# scan, test and the rest of the north edge; drivers and loads everywhere
[[timing.port]]
name      = "*"
input_ns  = [0.0, 2.4]
output_ns = [0.0, 2.4]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# shift mode keeps the functional budgets of the data ports
[[timing.port]]
name      = "vec*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "beam_*"
modes     = ["shift"]
input_ns  = [0.0, 4.48]
output_ns = [0.0, 4.48]

[[timing.port]]
name      = "dump_*"
modes     = ["shift"]
input_ns  = [0.0, 4.48]
output_ns = [0.0, 4.48]

[[timing.port]]
name      = "s_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 20.0]

# ----------------------------------------------------------------------------
# structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_axi_arprot", "s_axi_awprot"]
reason = "AXI4-Lite protection bits are accepted and ignored, as the interface specification states"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches at each change of clock along a top scan chain; each loads only the scan input of the next flip-flop"

# ----------------------------------------------------------------------------
# crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset.u_core_sync.stages"]
modes  = ["func"]
reason = "core reset port, asserted and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["axi_rst_n"]
to     = ["u_reset.u_axi_sync.stages"]
modes  = ["func"]
reason = "register reset port, asserted and released through its two-stage synchronizer"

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
files    = ["build/rev100/src/model/xbf_model_pkg.sv",
            "build/rev100/src/tb/xbf_tb.sv",
            "tests/xbf_idle_clock_check.sv"]
inc      = ["build/rev100/src/tb"]
plusargs = ["+test=rounding"]

# ----------------------------------------------------------------------------
# layout
# ----------------------------------------------------------------------------
# The top is synthesized and laid out from the revision's patched copy of
# the power-recovered grade's RTL, around that grade's partition, with the
# floorplan, pins and grid of the 1.1 top.
[files]
synth = "build/xbf_top_100_rev/synth.v"
def   = "build/xbf_top_100_rev/final.def"
gds   = "build/xbf_top_100_rev/final.gds"

# Each SRAM is taken at 6.25 mW, its 5 mW at 80 MHz scaled to 100 MHz. The
# grid and the feed points are those of the 1.1 top.
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.25
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.25
