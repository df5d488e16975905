.. ============================================================================
.. 011-locked-outline.rst : both levels at the locked outline, signed off
.. ============================================================================

===================================================
Run 011: locked outline, worst paths, both levels
===================================================

1. Outline
==========

The locked limits gained a goal on ``die_area_um2`` for each level, which the
outline of run 009 missed. The partition's side now follows from the growth
that run 009 measured between the scan netlist and the placed cells (6.0%,
with taps at 1.66% of the core), at a target of 49.5%. The top follows from
the partition row. The derivation is in the specification, section 8.1.1.
The outlines and their figures before and after are compared below.

=============================  ===================  ===================
Figure                         Run 009              Run 011
=============================  ===================  ===================
partition die (um)             666.54 x 666.54      653.20 x 653.20
partition die (um2)            444,276              426,670 (goal
                                                    427,000)
partition rows                 241                  236
partition utilization          47.4%                49.6%
top die (um)                   2,836.36 x 1,890.40  2,783.00 x 1,855.04
top die (um2)                  5,361,856            5,162,576 (goal
                                                    5,170,000)
channels (um)                  29.90 each           29.90 each
band, north strip (um)         329.0, 130.2         279.8, 157.4
=============================  ===================  ===================

Utilization is the project's own check, and the channels are the
floorplan check's, both on the final DEFs::

    floorplan: xbf_part core 642.2 x 641.9 um, cells 204429 um2 (taps 6849), 49.6% used, limit 50%
    floorplan: channel between u_part0 and u_part1 29.90 um wide, limit 30 um, 0 cells in it   pass

Global routing ended without overflow at both levels. The partition had 2
gcell edges over the adjusted capacity and the top 178, each by one track and
with free tracks left, where run 009's top had 896 edges over by 1,485
tracks.

2. Sign-off
===========

Both levels passed a whole ``signoff run`` with the new goals (partition 4.7
minutes, top 15.7 minutes, the top reading the partition's run). The main
figures are compared below.

==============================  ============  ============
Figure                          Run 009       Run 011
==============================  ============  ============
partition verdict               PASS          PASS
partition setup, slow (ns)      +0.760        +0.992
partition hold, fast (ns)       +0.113        +0.118
partition power (mW)            9.02          8.99
top verdict                     PASS          PASS
top setup, slow (ns)            +0.392        +1.497
top hold, fast (ns)             +0.072        +0.089
top power (mW)                  92.75         92.40
top wire length (mm)            2,148         2,087
partition IR drop               0.005%        0.006%
top IR drop (estimate)          0.35%         0.35%
==============================  ============  ============

The verdicts of the two runs::

    SIGNOFF PASS xbf_part: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS xbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Both ran with ``--record``, so the record check was not applicable, and
``runs/signoff.csv`` holds their figures.

3. Worst paths
==============

The ten worst setup paths at the slow corner and hold paths at the fast
corner of each level and mode are listed below (``make part-paths`` and
``make top-paths``, the flow's timer on the final database with one corner's
extracted parasitics). The flow's timer applies no derate, so its slacks
differ from sign-off's. Each path is classed by its ends, with "core logic"
for register paths inside one unit.

``xbf_part``, func mode, setup at ss_100C_1v60::

      +0.824  core logic          g_group[2].u_broadcast.data[56] -> g_unit[16].u_mac.product_im[7]
      +0.867  core logic          g_group[2].u_broadcast.data[61] -> g_unit[17].u_mac.product_im[7]
      +0.878  core logic          u_input.bnd_select[3] -> u_products.product_re[47]
      +0.880  core logic          g_group[1].u_broadcast.phase[0] -> g_unit[10].u_mac.product_im[7]
      +0.883  core logic          u_input.bnd_select[2] -> u_products.product_im[89]
      +0.890  core logic          u_input.bnd_data[9] -> u_products.product_im[24]
      +0.899  core logic          u_input.bnd_select[3] -> u_products.product_im[50]
      +0.915  core logic          u_input.bnd_select[2] -> u_products.product_im[90]
      +0.916  core logic          u_input.bnd_select[5] -> u_products.product_im[37]
      +0.919  core logic          u_input.bnd_select[0] -> u_products.product_re[71]

``xbf_part``, func mode, hold at ff_n40C_1v95::

      +0.117  partition boundary  vec_data[21] -> u_input.bnd_data[21]
      +0.122  partition boundary  vec_data[22] -> u_input.bnd_data[22]
      +0.136  partition boundary  wgt_valid -> u_weights.load_valid
      +0.141  partition boundary  vec_data[24] -> u_input.bnd_data[24]
      +0.143  partition boundary  vec_data[18] -> u_input.bnd_data[18]
      +0.143  partition boundary  vec_data[17] -> u_input.bnd_data[17]
      +0.144  partition boundary  vec_data[5] -> u_input.bnd_data[5]
      +0.146  partition boundary  vec_data[16] -> u_input.bnd_data[16]
      +0.146  core logic          g_unit[15].u_mac.acc_im[1][12] -> g_unit[15].u_mac.acc_im[0][12]
      +0.147  partition boundary  vec_data[48] -> u_input.bnd_data[48]

``xbf_part``, shift mode, setup at ss_100C_1v60::

     +21.376  reset and scan      u_input.bnd_data[12] -> scan_out[0]
     +22.870  reset and scan      u_dump.buffer[0][28] -> scan_out[3]
     +23.108  reset and scan      u_output.beam_data[5] -> scan_out[2]
     +23.159  reset and scan      u_weights.load_data[26] -> scan_out[1]
     +23.213  reset and scan      scan_in[2] -> rst_n_q
     +23.222  reset and scan      scan_in[0] -> u_weights.cache[2][101]
     +23.403  reset and scan      scan_in[3] -> g_unit[1].u_mac.acc_re[1][6]
     +23.478  reset and scan      scan_in[1] -> u_input.bnd_data[14]
     +38.324  core logic          g_group[2].u_broadcast.data[56] -> g_unit[16].u_mac.product_im[7]
     +38.367  core logic          g_group[2].u_broadcast.data[61] -> g_unit[17].u_mac.product_im[7]

``xbf_part``, shift mode, hold at ff_n40C_1v95::

      +0.117  partition boundary  vec_data[21] -> u_input.bnd_data[21]
      +0.122  partition boundary  vec_data[22] -> u_input.bnd_data[22]
      +0.136  partition boundary  wgt_valid -> u_weights.load_valid
      +0.141  partition boundary  vec_data[24] -> u_input.bnd_data[24]
      +0.143  partition boundary  vec_data[18] -> u_input.bnd_data[18]
      +0.143  partition boundary  vec_data[17] -> u_input.bnd_data[17]
      +0.144  partition boundary  vec_data[5] -> u_input.bnd_data[5]
      +0.146  partition boundary  vec_data[16] -> u_input.bnd_data[16]
      +0.146  core logic          g_unit[15].u_mac.acc_im[1][12] -> g_unit[15].u_mac.acc_im[0][12]
      +0.147  partition boundary  vec_data[48] -> u_input.bnd_data[48]

``xbf_top``, func mode, setup at ss_100C_1v60::

      +1.257  AXI                 u_regs.cfg_update_shift[4] -> u_weights.u_updater.queue[2][4]
      +1.266  AXI                 u_regs.cfg_update_shift[4] -> u_weights.u_updater.queue[0][4]
      +1.278  AXI                 u_regs.cfg_update_shift[4] -> u_weights.u_updater.queue[0][2]
      +1.281  AXI                 u_regs.cfg_update_shift[4] -> u_weights.u_updater.queue[2][2]
      +1.301  AXI                 u_regs.cfg_update_shift[4] -> u_weights.u_updater.queue[1][4]
      +1.305  AXI                 u_regs.cfg_update_shift[4] -> u_weights.u_updater.queue[1][2]
      +1.305  AXI                 u_regs.cfg_update_shift[4] -> u_weights.u_updater.queue[3][4]
      +1.453  core logic          u_weights.u_updater.stage[3][20] -> u_weights.port0_wdata_q[26]
      +1.505  AXI                 u_regs.cfg_update_shift[4] -> u_weights.u_updater.queue[2][11]
      +1.506  AXI                 u_regs.cfg_update_shift[4] -> u_weights.u_updater.queue[0][11]

``xbf_top``, func mode, hold at ff_n40C_1v95::

      +0.067  AXI                 u_west0.err_drop[11] -> u_regs.cfg_ref_station[0]
      +0.068  AXI                 u_west0.err_drop[2] -> u_regs.cfg_update_shift[1]
      +0.069  AXI                 u_west0.err_drop[5] -> u_regs.hand_addr[3]
      +0.073  AXI                 u_west0.err_drop[10] -> u_regs.cfg_int_length[0]
      +0.077  AXI                 u_weights.hand_rdata[1] -> u_regs.s_axi_rdata[1]
      +0.080  AXI                 u_weights.hand_rdata[9] -> u_regs.s_axi_rdata[9]
      +0.082  AXI                 u_weights.hand_rdata[20] -> u_regs.s_axi_rdata[20]
      +0.085  AXI                 u_weights.u_updater.stage[3][21] -> u_regs.hand_wdata[13]
      +0.087  AXI                 u_weights.hand_rdata[17] -> u_regs.s_axi_rdata[17]
      +0.087  AXI                 u_weights.hand_rdata[12] -> u_regs.s_axi_rdata[12]

``xbf_top``, shift mode, setup at ss_100C_1v60::

      +2.449  reset and scan      rst_n -> u_bank0.u_close_fifo.write_pointer[3]
      +2.781  reset and scan      rst_n -> u_west1.err_abandon[3]
      +2.781  reset and scan      rst_n -> u_west0.err_abandon[3]
      +2.781  reset and scan      rst_n -> u_west0.err_abandon[2]
      +2.781  reset and scan      rst_n -> u_west0.err_abandon[4]
      +2.782  reset and scan      rst_n -> u_west0.err_abandon[5]
      +2.782  reset and scan      rst_n -> u_west0.err_abandon[6]
      +2.932  reset and scan      rst_n -> u_west0.u_skid.out_valid
      +2.977  reset and scan      rst_n -> u_bank0.u_close_fifo.write_pointer[2]
      +2.978  reset and scan      rst_n -> u_bank0.u_close_fifo.read_pointer[2]

``xbf_top``, shift mode, hold at ff_n40C_1v95::

      +0.067  AXI                 u_west0.err_drop[11] -> u_regs.cfg_ref_station[0]
      +0.068  AXI                 u_west0.err_drop[2] -> u_regs.cfg_update_shift[1]
      +0.069  AXI                 u_west0.err_drop[5] -> u_regs.hand_addr[3]
      +0.073  AXI                 u_west0.err_drop[10] -> u_regs.cfg_int_length[0]
      +0.077  AXI                 u_weights.hand_rdata[1] -> u_regs.s_axi_rdata[1]
      +0.080  AXI                 u_weights.hand_rdata[9] -> u_regs.s_axi_rdata[9]
      +0.082  AXI                 u_weights.hand_rdata[20] -> u_regs.s_axi_rdata[20]
      +0.085  AXI                 u_weights.u_updater.stage[3][21] -> u_regs.hand_wdata[13]
      +0.087  AXI                 u_weights.hand_rdata[17] -> u_regs.s_axi_rdata[17]
      +0.087  AXI                 u_weights.hand_rdata[12] -> u_regs.s_axi_rdata[12]

The partition's setup paths are its MAC product stage, as in run 009, and
its hold paths are the vector inputs, whose budget allows a zero input delay.
The top's worst setup paths run from the register block's ``UPDATE_SHIFT``
into the updater's queue, between ``axi_clk`` and ``clk`` with their 0.45 ns
of uncertainty, and its hold paths are the other direction of that crossing.
In shift mode the worst setup paths are the core reset into the top's
registers. No SRAM path is among them: the worst path out of an SRAM is the
cache loads' read at +2.93 ns and the worst into one is +9.76 ns.

4. Cause of the 1 ns lost in run 008
====================================

In runs 008 and 009 the top's worst path ran from the weight store's port 0 read
register (``u_weights.port0_data_q``) through the updater's adders to the
port 0 write register (``port0_wdata_q``), at +0.392 ns. The store was
mirrored (MX), so its port 0 pins faced the north strip, while the updater's
snoops come from the dump unit in the band. The loop therefore straddled the
store: the read register lay in the north strip at y = 1,730 um, the adders
in the gap east of the store at y = 1,515 um and the write registers spread
from y = 1,295 to 1,733 um, with 1.2 ns of wire buffers on the path. Moving
the partitions by less than half a micron changed where the placer put these cells, and
so the slack. Three fixes were tried on the new outline, and the table below
gives what each gained at the flow's final timing.

=====================================  ==========  ==========  ==========  ===========
Trial                                  Top setup   Updater     Cache load  Outcome
                                       (ns)        loop (ns)   read (ns)
=====================================  ==========  ==========  ==========  ===========
mirrored store, placement free         +1.064      +1.276      +3.77       baseline
mirrored store, loop held to the       not routed  n/a         n/a         653 nets
north strip by a region                                                    over 526
                                                                           tracks in
                                                                           the gap
unturned store, read capture of        +0.951      not         +0.951      rejected
port 1 held to the north strip                     measured
unturned store, placement free         +1.257      +1.613      +2.93       taken
=====================================  ==========  ==========  ==========  ===========

With the store unturned (R0), as the specification had given it, port 0
faces the band, and the read register, the updater and the write register
all lie below the store (y = 1,199 to 1,251 um for both registers). The
cache loads' read now crosses the store, since port 1 faces the north strip,
and keeps 2.9 ns. Holding that read's capture registers beside port 1 made
repair string 14 buffers at the store's corner, where the SRAM's 0.028 pF
output limit met a crowded edge, and the read fell to +0.95 ns, so that
trial was dropped.

5. Register clock
=================

The ``axi_clk`` registers read +0.255 ns from the ``clk`` mean at the slow
corner in run 009. The tree stage sets a chain at the ``axi_clk`` root on
placement estimates, and on this layout the routed wires left the registers
+0.250 ns (slow) and +0.086 ns (fast) behind. A stage after detailed routing
now reads both corners on extracted parasitics and takes out whole chain
buffers (one here). The offsets on the flow's extraction went from +0.250,
+0.118 and +0.086 ns to +0.074, +0.034 and +0.024 ns at the slow, typical
and fast corners, and the clock-level check, on sign-off's extraction,
reads::

    ss_100C_1v60   top:axi_clk            203    3.205    3.553    3.563   0.358  -0.046  pass
    ff_n40C_1v95   top:axi_clk            203    1.185    1.316    1.320   0.134  -0.028  pass

The same stage repairs slew on the extracted wires. Nets routed round bank
2's mouth read up to 0.60 ns against the 0.50 ns limit in a first sign-off
run, although global routing had estimated them under it with 30% in hand.
Two rounds of repair with incremental routing (31 cells) left none over.

6. Own checks
=============

The project's own checks ran on the final layouts and on sign-off's
netlists and parasitics of this run, 11 passed and 0 failed::

    scan shift      xbf_part  PASS 4 chains of xbf_part flush at their lengths
    scan shift      xbf_top   PASS 20 chains of xbf_top flush at their lengths
    reset RTL       xbf_part  PASS 4 control outputs of xbf_part known from the end of reset on
    reset RTL       xbf_top   PASS 14 control outputs of xbf_top known from the end of reset on
    reset netlist   xbf_part  PASS 4 control outputs of xbf_part known from the end of reset on
    reset netlist   xbf_top   PASS 14 control outputs of xbf_top known from the end of reset on
    flat timing     design    PASS every corner
    clock levels    design    PASS every level within 0.3 ns of the mean arrival of top:clk
    utilization     xbf_part  PASS xbf_part meets its utilization targets
    channels        xbf_top   PASS xbf_top meets its channels targets
    idle power      design    PASS idle cell power is 8.5% of the busy window's, limit 15%
    cell count      design    INFO 80,639 cells without fill, decap and taps (4 x 14,137 + 24,091), 124,367 with taps, -2.8% from about 83,000

Flat timing across both levels was worst at +0.992 ns of setup (func, slow,
inside ``u_part0``) and +0.089 ns of hold (func, fast, at the top).

7. Not checked
==============

The sign-off decks' density rules were not run. SRAM timing and power rest
on the typical-only views, so the SRAM paths and the IR figures are
estimates. The register clock's offset at the typical corner was read on the
flow's extraction only, by a session outside the flow.
