# ============================================================================
# xbf_top.toml : sign-off configuration of the subsystem top
# ============================================================================
include = "signoff/xbf_top.limits.toml"
design  = "designs/xbf_top.json"
patience = 3

[files]
synth = "build/xbf_top/synth.v"
def   = "build/xbf_top/final.def"
gds   = "build/xbf_top/final.gds"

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
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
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
[[macro]]
name = "xbf_part"
lef  = "build/xbf_part/xbf_part.lef"
gds  = "build/xbf_part/final.gds"
lib  = { slow = "build/xbf_part/xbf_part.slow.lib", fast = "build/xbf_part/xbf_part.fast.lib", typical = "build/xbf_part/xbf_part.typical.lib" }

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
