# ============================================================================
# xbf_part_eco.toml : sign-off configuration of the ECO partition
# ============================================================================
include = "signoff/xbf_part.limits.toml"
design  = "designs/xbf_part_eco.json"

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

# ============================================================================
# layout of the ECO database
# ============================================================================
# The ECO database's files and its frozen table against the routed frozen
# partition follow here.

# A run on a build folder elsewhere sets these with -D.
[vars]
build  = "build"
frozen = "build/xbf_part"

[files]
synth = "$build/xbf_part_eco/synth.v"
def   = "$build/xbf_part_eco/final.def"
gds   = "$build/xbf_part_eco/final.gds"

# The start is the frozen partition's final DEF, written from its routed
# database. The removed cells are the old output stage of that database. The
# ECO stage lists them in eco.changes.txt, and make part-eco-except prints
# them for this table whenever the frozen database changes.
[frozen]
start  = "$frozen/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare*", "_14779_", "_14780_", "_14781_", "_14782_", "_14785_", "_14786_", "_14787_",
          "_14788_", "_14789_", "_14790_", "_14791_", "_14792_", "_14793_", "_14794_", "_14795_",
          "_14796_", "_14797_", "_14798_", "_14799_", "_14800_", "_14801_", "_14802_", "_14803_",
          "_14804_", "_14805_", "_14806_", "_14807_", "_14808_", "_14809_", "_14810_", "_14811_",
          "_14812_", "_14813_", "_14814_", "_14815_", "_14816_", "_14817_", "_14818_", "_14819_",
          "_14820_", "_14821_", "_14827_", "_14828_", "_14829_", "_14830_", "_14831_", "_14832_",
          "_14833_", "_14834_", "_14835_", "_14838_", "_14839_", "_14841_", "_14843_", "_14844_",
          "_14845_", "_14846_", "_14847_", "_14848_", "_14849_", "_14852_", "_14853_", "_14854_",
          "_14855_", "_14856_", "_14857_", "_14858_", "_14859_", "_14860_", "_14861_", "_14862_",
          "_14863_", "_14864_", "_14865_", "_14866_", "_14867_", "_14868_", "_14869_", "_14870_",
          "_14871_", "_14872_", "_14873_", "_14874_", "_14875_", "rebuffer702", "rebuffer830",
          "remap1199", "remap1200", "remap1201", "remap1202"]
reason = "the output stage's old cells are removed and the spares in use take the names of their new cells"
