.. ============================================================================
.. 024-speed-trial.rst : trial netlist of the 100 MHz speed grade
.. ============================================================================

=================================================
Run 024: trial netlist of the 100 MHz speed grade
=================================================

1. Trial
========

The speed grade starts from release 2.0, that is the 1.1 ECO partition's RTL
and the revision's top RTL, with ``clk`` at 10.0 ns and ``axi_clk`` at
20.0 ns. Before any RTL change both levels were synthesized and placed
unchanged at 10 ns, with scan flip-flops, clock gates, the 5% derates and the
0.35 ns setup uncertainty, to find the long paths while a change is cheap.
The partition was placed in the 2.0 outline (236 rows) and the top in the 1.1
floorplan and pins, with the revision's reset stages and spare plan, the
stock placement repair and the ECO partition's views.

``make speed-trial-paths`` reports the 2,000 worst setup endpoints of each
placed level at the slow corner, with ideal clocks and placement parasitics,
and counts them by class. The trial ran at commit 515bd63 with
``T100_PART_DIR=build/xbf_part_eco``, and its partition budgets were those of
2.0 scaled by 0.8.

2. Results
==========

Synthesis gave 13,515 cells for the partition (worst slack -0.712 ns before
any wire or repair) and 14,040 of the top's own (-2.366 ns). The worst path
of each class after placement and its repair is listed below, with the
number of the 2,000 endpoints in that class.

=========  ====================  ========  =========  ===================================================
Level      Class                 Slack     Endpoints  Worst path
                                 (ns)
=========  ====================  ========  =========  ===================================================
xbf_part   beam products         +0.339    237        ``u_products.product_re[61]`` to ``u_tree.sum_re[13]``
xbf_part   broadcast to MAC      +0.437    490        ``g_group[0].u_broadcast.phase[0]`` to
                                                      ``g_unit[5].u_mac.product_im[6]``
xbf_part   ports                 +1.363    30         ``vec_channel[2]`` to ``u_input.bnd_select[5]``
xbf_part   dump and other        +1.406    1,529      ``u_dump.sum_word[1]`` to ``u_dump.sum_data[14]``
xbf_part   MAC accumulators      +1.925    539        ``scan_en`` to ``g_unit[15].u_mac.acc_re[1][10]``
xbf_part   reset                 +2.197    23         ``vec_valid`` to ``u_input.burst_count[4]``
xbf_top    hand-over             +0.882    551        ``u_regs.cfg_update_shift[4]`` to
                                                      ``u_weights.u_updater.queue[3][0]``
xbf_top    bank and other        +0.944    1,059      ``u_bank2.rmw_restart[1]`` to ``u_bank2.write_data[25]``
xbf_top    partition pins        +1.029    16         ``u_west0.u_skid.out_data[66]`` to ``u_part1/vec_valid``
xbf_top    reset                 +1.033    1,097      ``test_mode`` to ``u_part3/rst_n``
xbf_top    ports                 +1.070    1,003      ``beam_ready`` to ``u_merger.lane[0].u_fifo.slots[3][8]``
xbf_top    SRAM                  +1.519    43         ``u_bank0.u_close_fifo.read_pointer[0]`` to
                                                      ``u_bank0.u_ram.u_macro/addr1[7]``
xbf_top    AXI                   +2.178    472        ``test_mode`` to ``u_regs.aw_addr_q[9]``
=========  ====================  ========  =========  ===================================================

Both levels met 10 ns at placement, the partition with +0.339 ns and the top
with +0.882 ns. The MAC and beam product paths are the partition's longest,
as at 12.5 ns, and the top's longest are the hand-over paths into the
updater's queue. Both levels were then routed with the 2.0 flows. The
partition kept +0.168 ns at the slow corner and +0.116 ns of hold at the fast
one, and the top +0.101 ns and +0.128 ns (flow timing on extracted
parasitics). The partition's first sign-off run gave +0.321 ns of setup and
+0.110 ns of hold.

3. Decision
===========

No RTL change was made. Every class met 10 ns at placement and after
routing, and the worst setup slack of the partition's first sign-off run was
3.2% of the period. A pipeline stage on the MAC or beam path would have had to keep
every port-visible cycle and the beam latency of 6, at a cost in registers
and in verification, for a margin that the flow reaches without it. The
design review of the speed grade came to the same conclusion (design review
record, the speed grade's cases without a fault). The speed grade's RTL is therefore release 2.0's, and
``speed/rtl`` holds no patch.

The trial showed three faults outside the RTL, which the first full pass
(run 026) mends.

- The scaled partition budgets are too small for the top's own paths at
  three placements, because the wires to the slices and the merger do not
  shorten with the period (design review, item 59).
- The top's placement repair rebuffered paths that had met, and rebuilt a
  reset bypass mux so that ``rst_n`` reached a partition's reset in the
  functional mode (run 025).
- The routed partition used 50.04% of the 2.0 outline.

4. Not checked
==============

The trial's top was placed with the ECO partition's views, whose delays are
those of the 2.0 partition, and its placement repair was the stock one. No
hold repair, routing or sign-off was run on the trial databases themselves.
