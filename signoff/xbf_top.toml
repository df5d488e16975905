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
