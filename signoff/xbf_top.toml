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
# straps on the west and east die edges, at the centres of the supply pins
# that the grid stage puts there. They move with the outline.
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
sources.VPWR = [
  ["met5", 1.00, 69.59], ["met5", 2835.36, 69.59], ["met5", 1.00, 93.19],
  ["met5", 2835.36, 93.19], ["met5", 1.00, 123.61], ["met5", 2835.36, 123.61],
  ["met5", 1.00, 147.21], ["met5", 2835.36, 147.21], ["met5", 1.00, 177.63],
  ["met5", 2835.36, 177.63], ["met5", 1.00, 201.23], ["met5", 2835.36, 201.23],
  ["met5", 1.00, 231.65], ["met5", 2835.36, 231.65], ["met5", 1.00, 255.25],
  ["met5", 2835.36, 255.25], ["met5", 1.00, 285.67], ["met5", 2835.36, 285.67],
  ["met5", 1.00, 309.27], ["met5", 2835.36, 309.27], ["met5", 1.00, 339.69],
  ["met5", 2835.36, 339.69], ["met5", 1.00, 363.29], ["met5", 2835.36, 363.29],
  ["met5", 1.00, 393.71], ["met5", 2835.36, 393.71], ["met5", 1.00, 417.31],
  ["met5", 2835.36, 417.31], ["met5", 1.00, 447.73], ["met5", 2835.36, 447.73],
  ["met5", 1.00, 471.33], ["met5", 2835.36, 471.33], ["met5", 1.00, 501.75],
  ["met5", 2835.36, 501.75], ["met5", 1.00, 525.35], ["met5", 2835.36, 525.35],
  ["met5", 1.00, 555.77], ["met5", 2835.36, 555.77], ["met5", 1.00, 579.37],
  ["met5", 2835.36, 579.37], ["met5", 1.00, 609.79], ["met5", 2835.36, 609.79],
  ["met5", 1.00, 633.39], ["met5", 2835.36, 633.39], ["met5", 1.00, 663.81],
  ["met5", 2835.36, 663.81], ["met5", 1.00, 687.41], ["met5", 2835.36, 687.41],
  ["met5", 1.00, 717.83], ["met5", 2835.36, 717.83], ["met5", 1.00, 741.43],
  ["met5", 2835.36, 741.43], ["met5", 1.00, 771.85], ["met5", 2835.36, 771.85],
  ["met5", 1.00, 795.45], ["met5", 2835.36, 795.45], ["met5", 1.00, 825.87],
  ["met5", 2835.36, 825.87], ["met5", 1.00, 849.47], ["met5", 2835.36, 849.47],
  ["met5", 1.00, 879.89], ["met5", 2835.36, 879.89], ["met5", 1.00, 903.49],
  ["met5", 2835.36, 903.49], ["met5", 1.00, 933.91], ["met5", 2835.36, 933.91],
  ["met5", 1.00, 957.51], ["met5", 2835.36, 957.51], ["met5", 1.00, 987.93],
  ["met5", 2835.36, 987.93], ["met5", 1.00, 1011.53], ["met5", 2835.36, 1011.53],
  ["met5", 1.00, 1041.95], ["met5", 2835.36, 1041.95], ["met5", 1.00, 1065.55],
  ["met5", 2835.36, 1065.55], ["met5", 1.00, 1095.97], ["met5", 2835.36, 1095.97],
  ["met5", 1.00, 1119.57], ["met5", 2835.36, 1119.57], ["met5", 1.00, 1149.99],
  ["met5", 2835.36, 1149.99], ["met5", 1.00, 1173.59], ["met5", 2835.36, 1173.59],
  ["met5", 1.00, 1204.01], ["met5", 2835.36, 1204.01], ["met5", 1.00, 1227.61],
  ["met5", 2835.36, 1227.61], ["met5", 1.00, 1258.03], ["met5", 2835.36, 1258.03],
  ["met5", 1.00, 1281.63], ["met5", 2835.36, 1281.63], ["met5", 1.00, 1312.05],
  ["met5", 2835.36, 1312.05], ["met5", 1.00, 1335.65], ["met5", 2835.36, 1335.65],
  ["met5", 1.00, 1366.07], ["met5", 2835.36, 1366.07], ["met5", 1.00, 1389.67],
  ["met5", 2835.36, 1389.67], ["met5", 1.00, 1420.09], ["met5", 2835.36, 1420.09],
  ["met5", 1.00, 1443.69], ["met5", 2835.36, 1443.69], ["met5", 1.00, 1474.11],
  ["met5", 2835.36, 1474.11], ["met5", 1.00, 1497.71], ["met5", 2835.36, 1497.71],
  ["met5", 1.00, 1528.13], ["met5", 2835.36, 1528.13], ["met5", 1.00, 1551.73],
  ["met5", 2835.36, 1551.73], ["met5", 1.00, 1582.15], ["met5", 2835.36, 1582.15],
  ["met5", 1.00, 1605.75], ["met5", 2835.36, 1605.75], ["met5", 1.00, 1636.17],
  ["met5", 2835.36, 1636.17], ["met5", 1.00, 1659.77], ["met5", 2835.36, 1659.77],
  ["met5", 1.00, 1690.19], ["met5", 2835.36, 1690.19], ["met5", 1.00, 1713.79],
  ["met5", 2835.36, 1713.79], ["met5", 1.00, 1744.21], ["met5", 2835.36, 1744.21],
  ["met5", 1.00, 1767.81], ["met5", 2835.36, 1767.81], ["met5", 1.00, 1798.23],
  ["met5", 2835.36, 1798.23], ["met5", 1.00, 1821.83], ["met5", 2835.36, 1821.83],
]
sources.VGND = [
  ["met5", 1.00, 66.19], ["met5", 2835.36, 66.19], ["met5", 1.00, 96.59],
  ["met5", 2835.36, 96.59], ["met5", 1.00, 120.21], ["met5", 2835.36, 120.21],
  ["met5", 1.00, 150.61], ["met5", 2835.36, 150.61], ["met5", 1.00, 174.23],
  ["met5", 2835.36, 174.23], ["met5", 1.00, 204.63], ["met5", 2835.36, 204.63],
  ["met5", 1.00, 228.25], ["met5", 2835.36, 228.25], ["met5", 1.00, 258.65],
  ["met5", 2835.36, 258.65], ["met5", 1.00, 282.27], ["met5", 2835.36, 282.27],
  ["met5", 1.00, 312.67], ["met5", 2835.36, 312.67], ["met5", 1.00, 336.29],
  ["met5", 2835.36, 336.29], ["met5", 1.00, 366.69], ["met5", 2835.36, 366.69],
  ["met5", 1.00, 390.31], ["met5", 2835.36, 390.31], ["met5", 1.00, 420.71],
  ["met5", 2835.36, 420.71], ["met5", 1.00, 444.33], ["met5", 2835.36, 444.33],
  ["met5", 1.00, 474.73], ["met5", 2835.36, 474.73], ["met5", 1.00, 498.35],
  ["met5", 2835.36, 498.35], ["met5", 1.00, 528.75], ["met5", 2835.36, 528.75],
  ["met5", 1.00, 552.37], ["met5", 2835.36, 552.37], ["met5", 1.00, 582.77],
  ["met5", 2835.36, 582.77], ["met5", 1.00, 606.39], ["met5", 2835.36, 606.39],
  ["met5", 1.00, 636.79], ["met5", 2835.36, 636.79], ["met5", 1.00, 660.41],
  ["met5", 2835.36, 660.41], ["met5", 1.00, 690.81], ["met5", 2835.36, 690.81],
  ["met5", 1.00, 714.43], ["met5", 2835.36, 714.43], ["met5", 1.00, 744.83],
  ["met5", 2835.36, 744.83], ["met5", 1.00, 768.45], ["met5", 2835.36, 768.45],
  ["met5", 1.00, 798.85], ["met5", 2835.36, 798.85], ["met5", 1.00, 822.47],
  ["met5", 2835.36, 822.47], ["met5", 1.00, 852.87], ["met5", 2835.36, 852.87],
  ["met5", 1.00, 876.49], ["met5", 2835.36, 876.49], ["met5", 1.00, 906.89],
  ["met5", 2835.36, 906.89], ["met5", 1.00, 930.51], ["met5", 2835.36, 930.51],
  ["met5", 1.00, 960.91], ["met5", 2835.36, 960.91], ["met5", 1.00, 984.53],
  ["met5", 2835.36, 984.53], ["met5", 1.00, 1014.93], ["met5", 2835.36, 1014.93],
  ["met5", 1.00, 1038.55], ["met5", 2835.36, 1038.55], ["met5", 1.00, 1068.95],
  ["met5", 2835.36, 1068.95], ["met5", 1.00, 1092.57], ["met5", 2835.36, 1092.57],
  ["met5", 1.00, 1122.97], ["met5", 2835.36, 1122.97], ["met5", 1.00, 1146.59],
  ["met5", 2835.36, 1146.59], ["met5", 1.00, 1176.99], ["met5", 2835.36, 1176.99],
  ["met5", 1.00, 1200.61], ["met5", 2835.36, 1200.61], ["met5", 1.00, 1231.01],
  ["met5", 2835.36, 1231.01], ["met5", 1.00, 1254.63], ["met5", 2835.36, 1254.63],
  ["met5", 1.00, 1285.03], ["met5", 2835.36, 1285.03], ["met5", 1.00, 1308.65],
  ["met5", 2835.36, 1308.65], ["met5", 1.00, 1339.05], ["met5", 2835.36, 1339.05],
  ["met5", 1.00, 1362.67], ["met5", 2835.36, 1362.67], ["met5", 1.00, 1393.07],
  ["met5", 2835.36, 1393.07], ["met5", 1.00, 1416.69], ["met5", 2835.36, 1416.69],
  ["met5", 1.00, 1447.09], ["met5", 2835.36, 1447.09], ["met5", 1.00, 1470.71],
  ["met5", 2835.36, 1470.71], ["met5", 1.00, 1501.11], ["met5", 2835.36, 1501.11],
  ["met5", 1.00, 1524.73], ["met5", 2835.36, 1524.73], ["met5", 1.00, 1555.13],
  ["met5", 2835.36, 1555.13], ["met5", 1.00, 1578.75], ["met5", 2835.36, 1578.75],
  ["met5", 1.00, 1609.15], ["met5", 2835.36, 1609.15], ["met5", 1.00, 1632.77],
  ["met5", 2835.36, 1632.77], ["met5", 1.00, 1663.17], ["met5", 2835.36, 1663.17],
  ["met5", 1.00, 1686.79], ["met5", 2835.36, 1686.79], ["met5", 1.00, 1717.19],
  ["met5", 2835.36, 1717.19], ["met5", 1.00, 1740.81], ["met5", 2835.36, 1740.81],
  ["met5", 1.00, 1771.21], ["met5", 2835.36, 1771.21], ["met5", 1.00, 1794.83],
  ["met5", 2835.36, 1794.83], ["met5", 1.00, 1825.23], ["met5", 2835.36, 1825.23],
  ["met5", 1.00, 1848.85], ["met5", 2835.36, 1848.85],
]

# ----------------------------------------------------------------------------
# structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_axi_arprot", "s_axi_awprot"]
reason = "AXI4-Lite protection bits are accepted and ignored, as the interface specification states"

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
