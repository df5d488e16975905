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
