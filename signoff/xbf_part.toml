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
