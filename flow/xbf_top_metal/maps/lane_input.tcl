# ============================================================================
# lane_input.tcl : lane 1 clamp on the arriving sample
# ============================================================================

# ----------------------------------------------------------------------------
# beam part clamp
# ----------------------------------------------------------------------------
# Bit 0 of each 8-bit part becomes b0 | (b7 & ~|b[6:1]), so that -128 leaves
# as -127. Each part is mapped by hand onto the spare mix:
#
#   p12 = nor(b1, b2)   p34 = nor(b3, b4)   p56 = nor(b5, b6)
#   x = nand(b7, p12)   y = nand(p34, p56)  f = o21ai(x, y, inv(b0))
#
# A nor is also an a21oi with A2 high, an o21ai with B1 high, or a mux that
# passes the inverse of one input while the other is low. A nand is also a
# mux that passes one input while the other is high, and an inverter after
# it; an xor2 with B high is an inverter. Each part's result drives a buf_4
# onto the wire to the output path.
#
# The merger cluster's 25 logic spares, all used, hold the lane 1 parts and
# the lane 0 imaginary part, the last with muxes and xor2s. The lane 0 real
# part takes the dump cluster's spares. Lane 0 bits are taken from the long
# nets of their first output buffers, which pass both clusters.
#
# Lane 1 is clamped on the arriving sample, ahead of the slots and the
# bypass. Each bit is taken from the strongest driver of its tree on the
# unclamped side. The roots of bits 1 and 10 carry the inverted bit, so those
# bits are taken after their inverting buffers load_slew45560 and _17542_.
# The tree of bit 0 is split at its root: the clkbuf_4 on the root drives
# the tap alone, and its loads move to the inv_8 of the tree, which the clamp
# feeds through the inv_1 ahead of it. The root of bit 8 drives the tap alone
# on a new net, and the clamp drives the root's old net.
#
# Sources: tap:INST/PIN (the net that the pin drives), spare:INST (the
# spare's output), high:TIE and low:TIE (a spare tie cell), net:NAME (a net,
# made if missing).

set clamp_connections {
  spare_dump_4_nor2_2      A    tap:load_slew42901/X
  spare_dump_4_nor2_2      B    tap:load_slew42909/X
  spare_dump_5_nor2_2      A    tap:load_slew42912/X
  spare_dump_5_nor2_2      B    tap:load_slew42915/X
  spare_dump_6_nor2_2      A    tap:load_slew42917/X
  spare_dump_6_nor2_2      B    tap:load_slew42919/X
  spare_dump_1_nand2_2     A    tap:load_slew42921/X
  spare_dump_1_nand2_2     B    spare:spare_dump_4_nor2_2
  spare_dump_3_nand2_2     A    spare:spare_dump_5_nor2_2
  spare_dump_3_nand2_2     B    spare:spare_dump_6_nor2_2
  spare_dump_7_inv_2       A    tap:u_merger.beam_data\[0\]$_DFFE_PP0P_/Q
  spare_dump_12_o21ai_2    A1   spare:spare_dump_1_nand2_2
  spare_dump_12_o21ai_2    A2   spare:spare_dump_3_nand2_2
  spare_dump_12_o21ai_2    B1   spare:spare_dump_7_inv_2
  spare_dump_18_buf_4      A    spare:spare_dump_12_o21ai_2

  spare_merger_17_a21oi_2  A1   tap:load_slew42925/X
  spare_merger_17_a21oi_2  A2   high:spare_merger_tie_2
  spare_merger_17_a21oi_2  B1   tap:load_slew42885/X
  spare_merger_26_xor2_2   A    tap:load_slew42887/X
  spare_merger_26_xor2_2   B    high:spare_merger_tie_3
  spare_merger_21_mux2_2   A0   spare:spare_merger_26_xor2_2
  spare_merger_21_mux2_2   A1   low:spare_merger_tie_2
  spare_merger_21_mux2_2   S    tap:load_slew42889/X
  spare_merger_27_xor2_2   A    tap:load_slew42891/X
  spare_merger_27_xor2_2   B    high:spare_merger_tie_3
  spare_merger_22_mux2_2   A0   spare:spare_merger_27_xor2_2
  spare_merger_22_mux2_2   A1   low:spare_merger_tie_2
  spare_merger_22_mux2_2   S    tap:load_slew42894/X
  spare_merger_23_mux2_2   A0   low:spare_merger_tie_2
  spare_merger_23_mux2_2   A1   tap:load_slew42897/X
  spare_merger_23_mux2_2   S    spare:spare_merger_17_a21oi_2
  spare_merger_12_inv_2    A    spare:spare_merger_23_mux2_2
  spare_merger_25_mux2_2   A0   low:spare_merger_tie_3
  spare_merger_25_mux2_2   A1   spare:spare_merger_21_mux2_2
  spare_merger_25_mux2_2   S    spare:spare_merger_22_mux2_2
  spare_merger_28_xor2_2   A    spare:spare_merger_25_mux2_2
  spare_merger_28_xor2_2   B    high:spare_merger_tie_3
  spare_merger_13_inv_2    A    tap:load_slew42923/X
  spare_merger_20_o21ai_2  A1   spare:spare_merger_12_inv_2
  spare_merger_20_o21ai_2  A2   spare:spare_merger_28_xor2_2
  spare_merger_20_o21ai_2  B1   spare:spare_merger_13_inv_2
  spare_merger_31_buf_4    A    spare:spare_merger_20_o21ai_2

  spare_merger_5_nor2_2    A    tap:load_slew45560/X
  spare_merger_5_nor2_2    B    tap:load_slew45380/X
  spare_merger_6_nor2_2    A    tap:_17411_/X
  spare_merger_6_nor2_2    B    tap:_16346_/X
  spare_merger_7_nor2_2    A    tap:_17476_/X
  spare_merger_7_nor2_2    B    tap:_17490_/X
  spare_merger_3_nand2_2   A    tap:load_slew45385/X
  spare_merger_3_nand2_2   B    spare:spare_merger_5_nor2_2
  spare_merger_4_nand2_2   A    spare:spare_merger_6_nor2_2
  spare_merger_4_nand2_2   B    spare:spare_merger_7_nor2_2
  spare_merger_11_inv_2    A    tap:load_slew45377/X
  spare_merger_19_o21ai_2  A1   spare:spare_merger_3_nand2_2
  spare_merger_19_o21ai_2  A2   spare:spare_merger_4_nand2_2
  spare_merger_19_o21ai_2  B1   spare:spare_merger_11_inv_2
  spare_merger_29_buf_4    A    spare:spare_merger_19_o21ai_2

  spare_merger_9_nor2_2    A    tap:_17527_/Y
  spare_merger_9_nor2_2    B    tap:_17542_/Y
  spare_merger_14_a21oi_2  A1   tap:_17558_/Y
  spare_merger_14_a21oi_2  A2   high:spare_merger_tie_1
  spare_merger_14_a21oi_2  B1   tap:load_slew45638/X
  spare_merger_15_a21oi_2  A1   tap:load_slew45563/X
  spare_merger_15_a21oi_2  A2   high:spare_merger_tie_1
  spare_merger_15_a21oi_2  B1   tap:load_slew45639/X
  spare_merger_1_nand2_2   A    tap:load_slew45640/X
  spare_merger_1_nand2_2   B    spare:spare_merger_9_nor2_2
  spare_merger_2_nand2_2   A    spare:spare_merger_14_a21oi_2
  spare_merger_2_nand2_2   B    spare:spare_merger_15_a21oi_2
  spare_merger_10_inv_2    A    net:eco_arrive_8
  spare_merger_18_o21ai_2  A1   spare:spare_merger_1_nand2_2
  spare_merger_18_o21ai_2  A2   spare:spare_merger_2_nand2_2
  spare_merger_18_o21ai_2  B1   spare:spare_merger_10_inv_2
  spare_merger_30_buf_4    A    spare:spare_merger_18_o21ai_2
}

# Each lane 0 bit 0 takes the clamped value at the first buffer of its output
# path, and each lane 1 bit 0 at the head of its split tree.
set clamp_outputs {
  load_slew42883           A    spare:spare_dump_18_buf_4
  load_slew42924           A    spare:spare_merger_31_buf_4
  _17406_                  A    spare:spare_merger_29_buf_4
  _18249_                  B1   tap:_17407_/Y
  _18083_                  B1   tap:_17407_/Y
  _18151_                  B1   tap:_17407_/Y
  _18200_                  A2   tap:_17407_/Y
  _17521_                  X    net:eco_arrive_8
  spare_merger_30_buf_4    X    net:_07844_
}

# ----------------------------------------------------------------------------
# version field
# ----------------------------------------------------------------------------
# 0x02: the loads of bits 0 and 1 move to the other pin of their tie cells.
set version_connections {
  u_regs.g_version\[0\].u_tie.u_cell   HI   LO
  u_regs.g_version\[1\].u_tie.u_cell   LO   HI
}
