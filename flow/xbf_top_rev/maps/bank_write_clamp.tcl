# ============================================================================
# bank_write_clamp.tcl : write word clamp of bank 2 on the bank_10 spares
# ============================================================================

# ----------------------------------------------------------------------------
# write word byte clamp
# ----------------------------------------------------------------------------
# Bit 0 of bytes 2 and 3 of the bank's write word (write_data bits 23:16 and
# 31:24) becomes b0 | (b7 & ~|b[6:1]) on its way to the bank's SRAM, so that
# a byte of -128 is written as -127. The register and the scan chain keep
# their values. Each byte is mapped by hand onto the spare mix:
#
#   p12 = nor(b1, b2)   p34 = nor(b3, b4)   p56 = nor(b5, b6)
#   x = nand(b7, p12)   y = nand(p34, p56)  f = o21ai(x, y, inv(b0))
#
# In byte 3, p34 is an a21oi cell with A2 high, and p56 a mux that passes
# the inverted bit 30 while bit 29 is low. y is a mux that passes p56 while
# p34 is high, followed by an inverter.
#
# Each bit is taken from the strongest driver of its tree nearest the
# cluster. Size 1 register outputs far from the cluster go through the two
# buffers of a spare repeater: bit 24 through rep52, bits 25 and 28 through
# rep55. Bit 30 is taken at the inv_4 of its tree, since its size 1 register
# output reached 0.55 ns of slew at the slow corner. Bit 22 is taken at its
# size 1 register output, and bits 19 and 26 at their size 2 ones.
#
# Sources: tap:INST/PIN (the net that the pin drives), spare:INST (the
# spare's output), high:TIE and low:TIE (a spare tie cell).

set clamp_connections {
  spare_bank_10_4_nor2_2       A    tap:rebuffer57504/Y
  spare_bank_10_4_nor2_2       B    tap:rebuffer61482/Y
  spare_bank_10_5_nor2_2       A    tap:u_bank2.write_data\[19\]$_DFF_P_/Q
  spare_bank_10_5_nor2_2       B    tap:rebuffer57512/X
  spare_bank_10_6_nor2_2       A    tap:load_slew50941/X
  spare_bank_10_6_nor2_2       B    tap:u_bank2.write_data\[22\]$_DFF_P_/Q
  spare_bank_10_1_nand2_2      A    tap:load_slew50944/X
  spare_bank_10_1_nand2_2      B    spare:spare_bank_10_4_nor2_2
  spare_bank_10_2_nand2_2      A    spare:spare_bank_10_5_nor2_2
  spare_bank_10_2_nand2_2      B    spare:spare_bank_10_6_nor2_2
  spare_bank_10_9_inv_2        A    tap:rebuffer61480/Y
  spare_bank_10_14_o21ai_2     A1   spare:spare_bank_10_1_nand2_2
  spare_bank_10_14_o21ai_2     A2   spare:spare_bank_10_2_nand2_2
  spare_bank_10_14_o21ai_2     B1   spare:spare_bank_10_9_inv_2
  spare_bank_10_20_buf_4       A    spare:spare_bank_10_14_o21ai_2

  spare_rep52_1_buf_4          A    tap:u_bank2.write_data\[24\]$_DFF_P_/Q
  spare_rep55_1_buf_4          A    tap:u_bank2.write_data\[25\]$_DFF_P_/Q
  spare_rep55_2_buf_4          A    tap:u_bank2.write_data\[28\]$_DFF_P_/Q
  spare_bank_10_7_nor2_2       A    spare:spare_rep55_1_buf_4
  spare_bank_10_7_nor2_2       B    tap:u_bank2.write_data\[26\]$_DFF_P_/Q
  spare_bank_10_13_a21oi_2     A1   tap:load_slew50950/X
  spare_bank_10_13_a21oi_2     A2   high:spare_bank_10_tie_1
  spare_bank_10_13_a21oi_2     B1   spare:spare_rep55_2_buf_4
  spare_bank_10_18_mux2_2      A0   tap:rebuffer57529/Y
  spare_bank_10_18_mux2_2      A1   low:spare_bank_10_tie_2
  spare_bank_10_18_mux2_2      S    tap:rebuffer57527/Y
  spare_bank_10_3_nand2_2      A    tap:rebuffer57531/X
  spare_bank_10_3_nand2_2      B    spare:spare_bank_10_7_nor2_2
  spare_bank_10_17_mux2_2      A0   low:spare_bank_10_tie_2
  spare_bank_10_17_mux2_2      A1   spare:spare_bank_10_18_mux2_2
  spare_bank_10_17_mux2_2      S    spare:spare_bank_10_13_a21oi_2
  spare_bank_10_10_inv_2       A    spare:spare_bank_10_17_mux2_2
  spare_bank_10_11_inv_2       A    spare:spare_rep52_1_buf_4
  spare_bank_10_15_o21ai_2     A1   spare:spare_bank_10_3_nand2_2
  spare_bank_10_15_o21ai_2     A2   spare:spare_bank_10_10_inv_2
  spare_bank_10_15_o21ai_2     B1   spare:spare_bank_10_11_inv_2
  spare_bank_10_21_buf_4       A    spare:spare_bank_10_15_o21ai_2
}

# The SRAM data input path of each bit 0 takes its byte's buf_4. Bit 16's
# other branch, which ends at a scan input, stays on the register.
set clamp_outputs {
  pin_u_bank2_u_ram_u_macro_din0_16_63510  A  spare:spare_bank_10_20_buf_4
  load_slew50947                           A  spare:spare_bank_10_21_buf_4
}

set version_connections {}
