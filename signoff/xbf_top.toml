# ============================================================================
# xbf_top.toml : sign-off configuration of the subsystem top
# ============================================================================
include = "signoff/xbf_top.limits.toml"
design  = "designs/xbf_top.json"
patience = 3

# The partition's own sign-off run, whose pass on the same GDS and RTL the
# top's level and deck checks read; another folder is given with -D.
[vars]
part_signoff = "build/signoff/xbf_part"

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
lef    = "build/xbf_top/views/xbf_part.lef"
gds    = "build/xbf_part/final.gds"
report = "$part_signoff/report.json"
lib    = { slow = "build/xbf_part/xbf_part.slow.lib", fast = "build/xbf_part/xbf_part.fast.lib", typical = "build/xbf_part/xbf_part.typical.lib" }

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
# power
# ----------------------------------------------------------------------------
# Each SRAM is taken at 5 mW, and the top is fed at the ends of its met5
# straps on the west and east die edges.
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
sources.VPWR = [
  ["met5", 1.00, 61.05], ["met5", 2824.32, 61.05], ["met5", 1.00, 84.65],
  ["met5", 2824.32, 84.65], ["met5", 1.00, 115.07], ["met5", 2824.32, 115.07],
  ["met5", 1.00, 138.67], ["met5", 2824.32, 138.67], ["met5", 1.00, 169.09],
  ["met5", 2824.32, 169.09], ["met5", 1.00, 192.69], ["met5", 2824.32, 192.69],
  ["met5", 1.00, 223.11], ["met5", 2824.32, 223.11], ["met5", 1.00, 246.71],
  ["met5", 2824.32, 246.71], ["met5", 1.00, 277.13], ["met5", 2824.32, 277.13],
  ["met5", 1.00, 300.73], ["met5", 2824.32, 300.73], ["met5", 1.00, 331.15],
  ["met5", 2824.32, 331.15], ["met5", 1.00, 354.75], ["met5", 2824.32, 354.75],
  ["met5", 1.00, 385.17], ["met5", 2824.32, 385.17], ["met5", 1.00, 408.77],
  ["met5", 2824.32, 408.77], ["met5", 1.00, 439.19], ["met5", 2824.32, 439.19],
  ["met5", 1.00, 462.79], ["met5", 2824.32, 462.79], ["met5", 1.00, 493.21],
  ["met5", 2824.32, 493.21], ["met5", 1.00, 516.81], ["met5", 2824.32, 516.81],
  ["met5", 1.00, 547.23], ["met5", 2824.32, 547.23], ["met5", 1.00, 570.83],
  ["met5", 2824.32, 570.83], ["met5", 1.00, 601.25], ["met5", 2824.32, 601.25],
  ["met5", 1.00, 624.85], ["met5", 2824.32, 624.85], ["met5", 1.00, 655.27],
  ["met5", 2824.32, 655.27], ["met5", 1.00, 678.87], ["met5", 2824.32, 678.87],
  ["met5", 1.00, 709.29], ["met5", 2824.32, 709.29], ["met5", 1.00, 732.89],
  ["met5", 2824.32, 732.89], ["met5", 1.00, 763.31], ["met5", 2824.32, 763.31],
  ["met5", 1.00, 786.91], ["met5", 2824.32, 786.91], ["met5", 1.00, 817.33],
  ["met5", 2824.32, 817.33], ["met5", 1.00, 840.93], ["met5", 2824.32, 840.93],
  ["met5", 1.00, 871.35], ["met5", 2824.32, 871.35], ["met5", 1.00, 894.95],
  ["met5", 2824.32, 894.95], ["met5", 1.00, 925.37], ["met5", 2824.32, 925.37],
  ["met5", 1.00, 948.97], ["met5", 2824.32, 948.97], ["met5", 1.00, 979.39],
  ["met5", 2824.32, 979.39], ["met5", 1.00, 1002.99], ["met5", 2824.32, 1002.99],
  ["met5", 1.00, 1033.41], ["met5", 2824.32, 1033.41], ["met5", 1.00, 1057.01],
  ["met5", 2824.32, 1057.01], ["met5", 1.00, 1087.43], ["met5", 2824.32, 1087.43],
  ["met5", 1.00, 1111.03], ["met5", 2824.32, 1111.03], ["met5", 1.00, 1141.45],
  ["met5", 2824.32, 1141.45], ["met5", 1.00, 1165.05], ["met5", 2824.32, 1165.05],
  ["met5", 1.00, 1195.47], ["met5", 2824.32, 1195.47], ["met5", 1.00, 1219.07],
  ["met5", 2824.32, 1219.07], ["met5", 1.00, 1249.49], ["met5", 2824.32, 1249.49],
  ["met5", 1.00, 1273.09], ["met5", 2824.32, 1273.09], ["met5", 1.00, 1303.51],
  ["met5", 2824.32, 1303.51], ["met5", 1.00, 1327.11], ["met5", 2824.32, 1327.11],
  ["met5", 1.00, 1357.53], ["met5", 2824.32, 1357.53], ["met5", 1.00, 1381.13],
  ["met5", 2824.32, 1381.13], ["met5", 1.00, 1411.55], ["met5", 2824.32, 1411.55],
  ["met5", 1.00, 1435.15], ["met5", 2824.32, 1435.15], ["met5", 1.00, 1465.57],
  ["met5", 2824.32, 1465.57], ["met5", 1.00, 1489.17], ["met5", 2824.32, 1489.17],
  ["met5", 1.00, 1519.59], ["met5", 2824.32, 1519.59], ["met5", 1.00, 1543.19],
  ["met5", 2824.32, 1543.19], ["met5", 1.00, 1573.61], ["met5", 2824.32, 1573.61],
  ["met5", 1.00, 1597.21], ["met5", 2824.32, 1597.21], ["met5", 1.00, 1627.63],
  ["met5", 2824.32, 1627.63], ["met5", 1.00, 1651.23], ["met5", 2824.32, 1651.23],
  ["met5", 1.00, 1681.65], ["met5", 2824.32, 1681.65], ["met5", 1.00, 1705.25],
  ["met5", 2824.32, 1705.25], ["met5", 1.00, 1735.67], ["met5", 2824.32, 1735.67],
  ["met5", 1.00, 1759.27], ["met5", 2824.32, 1759.27], ["met5", 1.00, 1789.69],
  ["met5", 2824.32, 1789.69], ["met5", 1.00, 1813.29], ["met5", 2824.32, 1813.29],
]
sources.VGND = [
  ["met5", 1.00, 57.65], ["met5", 2824.32, 57.65], ["met5", 1.00, 88.05],
  ["met5", 2824.32, 88.05], ["met5", 1.00, 111.67], ["met5", 2824.32, 111.67],
  ["met5", 1.00, 142.07], ["met5", 2824.32, 142.07], ["met5", 1.00, 165.69],
  ["met5", 2824.32, 165.69], ["met5", 1.00, 196.09], ["met5", 2824.32, 196.09],
  ["met5", 1.00, 219.71], ["met5", 2824.32, 219.71], ["met5", 1.00, 250.11],
  ["met5", 2824.32, 250.11], ["met5", 1.00, 273.73], ["met5", 2824.32, 273.73],
  ["met5", 1.00, 304.13], ["met5", 2824.32, 304.13], ["met5", 1.00, 327.75],
  ["met5", 2824.32, 327.75], ["met5", 1.00, 358.15], ["met5", 2824.32, 358.15],
  ["met5", 1.00, 381.77], ["met5", 2824.32, 381.77], ["met5", 1.00, 412.17],
  ["met5", 2824.32, 412.17], ["met5", 1.00, 435.79], ["met5", 2824.32, 435.79],
  ["met5", 1.00, 466.19], ["met5", 2824.32, 466.19], ["met5", 1.00, 489.81],
  ["met5", 2824.32, 489.81], ["met5", 1.00, 520.21], ["met5", 2824.32, 520.21],
  ["met5", 1.00, 543.83], ["met5", 2824.32, 543.83], ["met5", 1.00, 574.23],
  ["met5", 2824.32, 574.23], ["met5", 1.00, 597.85], ["met5", 2824.32, 597.85],
  ["met5", 1.00, 628.25], ["met5", 2824.32, 628.25], ["met5", 1.00, 651.87],
  ["met5", 2824.32, 651.87], ["met5", 1.00, 682.27], ["met5", 2824.32, 682.27],
  ["met5", 1.00, 705.89], ["met5", 2824.32, 705.89], ["met5", 1.00, 736.29],
  ["met5", 2824.32, 736.29], ["met5", 1.00, 759.91], ["met5", 2824.32, 759.91],
  ["met5", 1.00, 790.31], ["met5", 2824.32, 790.31], ["met5", 1.00, 813.93],
  ["met5", 2824.32, 813.93], ["met5", 1.00, 844.33], ["met5", 2824.32, 844.33],
  ["met5", 1.00, 867.95], ["met5", 2824.32, 867.95], ["met5", 1.00, 898.35],
  ["met5", 2824.32, 898.35], ["met5", 1.00, 921.97], ["met5", 2824.32, 921.97],
  ["met5", 1.00, 952.37], ["met5", 2824.32, 952.37], ["met5", 1.00, 975.99],
  ["met5", 2824.32, 975.99], ["met5", 1.00, 1006.39], ["met5", 2824.32, 1006.39],
  ["met5", 1.00, 1030.01], ["met5", 2824.32, 1030.01], ["met5", 1.00, 1060.41],
  ["met5", 2824.32, 1060.41], ["met5", 1.00, 1084.03], ["met5", 2824.32, 1084.03],
  ["met5", 1.00, 1114.43], ["met5", 2824.32, 1114.43], ["met5", 1.00, 1138.05],
  ["met5", 2824.32, 1138.05], ["met5", 1.00, 1168.45], ["met5", 2824.32, 1168.45],
  ["met5", 1.00, 1192.07], ["met5", 2824.32, 1192.07], ["met5", 1.00, 1222.47],
  ["met5", 2824.32, 1222.47], ["met5", 1.00, 1246.09], ["met5", 2824.32, 1246.09],
  ["met5", 1.00, 1276.49], ["met5", 2824.32, 1276.49], ["met5", 1.00, 1300.11],
  ["met5", 2824.32, 1300.11], ["met5", 1.00, 1330.51], ["met5", 2824.32, 1330.51],
  ["met5", 1.00, 1354.13], ["met5", 2824.32, 1354.13], ["met5", 1.00, 1384.53],
  ["met5", 2824.32, 1384.53], ["met5", 1.00, 1408.15], ["met5", 2824.32, 1408.15],
  ["met5", 1.00, 1438.55], ["met5", 2824.32, 1438.55], ["met5", 1.00, 1462.17],
  ["met5", 2824.32, 1462.17], ["met5", 1.00, 1492.57], ["met5", 2824.32, 1492.57],
  ["met5", 1.00, 1516.19], ["met5", 2824.32, 1516.19], ["met5", 1.00, 1546.59],
  ["met5", 2824.32, 1546.59], ["met5", 1.00, 1570.21], ["met5", 2824.32, 1570.21],
  ["met5", 1.00, 1600.61], ["met5", 2824.32, 1600.61], ["met5", 1.00, 1624.23],
  ["met5", 2824.32, 1624.23], ["met5", 1.00, 1654.63], ["met5", 2824.32, 1654.63],
  ["met5", 1.00, 1678.25], ["met5", 2824.32, 1678.25], ["met5", 1.00, 1708.65],
  ["met5", 2824.32, 1708.65], ["met5", 1.00, 1732.27], ["met5", 2824.32, 1732.27],
  ["met5", 1.00, 1762.67], ["met5", 2824.32, 1762.67], ["met5", 1.00, 1786.29],
  ["met5", 2824.32, 1786.29], ["met5", 1.00, 1816.69], ["met5", 2824.32, 1816.69],
  ["met5", 1.00, 1840.31], ["met5", 2824.32, 1840.31],
]
