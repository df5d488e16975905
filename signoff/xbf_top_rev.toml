# ============================================================================
# xbf_top_rev.toml : sign-off of the base-layer revision of the top
# ============================================================================
include = ["signoff/xbf_top.limits.toml", "signoff/xbf_top.power.toml"]
design  = "designs/xbf_top_rev.json"
patience = 3

# The partition's own sign-off run, whose pass on the same GDS and RTL the
# top's level and deck checks read; another folder is given with -D.
[vars]
part_signoff = "build/signoff/xbf_part_eco"

# ----------------------------------------------------------------------------
# modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/xbf_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xbf_top.shift.sdc"]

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
lef    = "build/xbf_top_rev/views/xbf_part.lef"
gds    = "build/xbf_part_eco/final.gds"
report = "$part_signoff/report.json"
lib    = { slow = "build/xbf_part_eco/xbf_part.slow.lib", fast = "build/xbf_part_eco/xbf_part.fast.lib", typical = "build/xbf_part_eco/xbf_part.typical.lib" }

# ----------------------------------------------------------------------------
# port budgets beyond the locked ones
# ----------------------------------------------------------------------------
# scan, test and the rest of the north edge; drivers and loads everywhere
[[timing.port]]
name      = "*"
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# shift mode keeps the functional budgets of the data ports
[[timing.port]]
name      = "vec*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "beam_*"
modes     = ["shift"]
input_ns  = [0.0, 5.6]
output_ns = [0.0, 5.6]

[[timing.port]]
name      = "dump_*"
modes     = ["shift"]
input_ns  = [0.0, 5.6]
output_ns = [0.0, 5.6]

[[timing.port]]
name      = "s_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 12.5]
output_ns = [0.0, 12.5]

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
files    = ["build/rev/src/model/xbf_model_pkg.sv",
            "build/rev/src/tb/xbf_tb.sv",
            "tests/xbf_idle_clock_check.sv"]
inc      = ["build/rev/src/tb"]
plusargs = ["+test=rounding"]

# ----------------------------------------------------------------------------
# layout of the revision
# ----------------------------------------------------------------------------
# The top is synthesized and laid out anew from the patched RTL, with the
# floorplan, pins and grid of the 1.1 top.
[files]
synth = "build/xbf_top_rev/synth.v"
def   = "build/xbf_top_rev/final.def"
gds   = "build/xbf_top_rev/final.gds"

# Each SRAM is taken at 5 mW. The grid is the 1.1 top's, and so are the feed
# points, which make compares with the supply pins of the revision's DEF.
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# ----------------------------------------------------------------------------
# floorplan held from the 1.1 ECO top
# ----------------------------------------------------------------------------
# Every standard cell is placed anew, so the logic, netlist, clock tree and
# base layers are not kept. What is kept:
#   ports       the top's port list
#   pins        the shape and place of every pin, supply pins included
#   pin_order   the edge of every pin and their order along it
#   outline     die and core
#   placement   the four partitions, the five SRAMs and the tap cells
# The exceptions name every standard cell of the 1.1 top but its taps and
# fill, which sign-off does not hold, that is the generated names (_*), the
# flow's buffers, antenna and hold cells, the spares, the registers (u_*$*), the tie cells beside the SRAMs,
# and the clock gates and revision ties of the RTL. No pattern matches a
# macro (u_partN, u_bankN.u_ram.u_macro, u_weights.u_ram.u_macro). The taps
# stay, since the rows and macros that place them are unchanged. Signal wires
# share met4 and met5 with the grid, so no layer is held.
[frozen]
start  = "build/xbf_top_eco/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_*", "antbuf*", "antload*", "axi_clk_delay*", "clkbuf_*", "detour*",
          "hold*", "input*", "load_slew*", "max_cap*", "output*", "pin_*", "remap*", "scan_lockup_*",
          "scan_out_buffer_*", "spare_*", "wire*", "u_*$*", "u_*.u_ram.u_macro_*", "u_*.u_clock_gate.u_cell",
          "u_regs.g_version*"]
reason = "a new layout of the top from revised RTL in the 1.1 floorplan, whose partitions, SRAMs, taps, pins and outline stay"

# ----------------------------------------------------------------------------
# clamp and version faults
# ----------------------------------------------------------------------------
# Sign-off draws its mutants by its own seed and may miss the few lines of
# the clamp and the version field, so each is planted here as a fault in the
# patched copy of the RTL, and the bench must fail on it.
[[fault]]
patch = "tests/faults/rev_clamp_lane0_imag.patch"
fails = "bench:run/test=rounding"

[[fault]]
patch = "tests/faults/rev_clamp_lane1.patch"
fails = "bench:run/test=rounding"

[[fault]]
patch = "tests/faults/rev_clamp_wide.patch"
fails = "bench:run/test=rounding"

[[fault]]
patch = "tests/faults/rev_clamp_buffer.patch"
fails = "bench:run/test=rounding"

[[fault]]
patch = "tests/faults/rev_version_bit0.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/faults/rev_version_tie5.patch"
fails = "bench:run/test=registers"
