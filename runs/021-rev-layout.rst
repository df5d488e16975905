.. ============================================================================
.. 021-rev-layout.rst : base-layer revision of the top, layout and sign-off
.. ============================================================================

==============================================================
Run 021: base-layer revision of the top, layout and sign-off
==============================================================

1. Run
======

The revision (Specification 15) was synthesized from the ECO sources with the
patches in ``rev/`` and laid out with ``make top-rev-signoff`` in
``build/xbf_top_rev``, with the ECO partition read file for file. The layout
was judged at placement and global routing first. Three faults were found
and mended on the way, each in the revision's own scripts.

- The pin placer orders pins by their connections, so the revised netlist
  moved 355 pin places along their sides. The revision's pin step now copies
  every signal pin from the routed ECO top, and the own DEF comparison finds
  the outline, all 430 pins and the 9 macros unchanged.
- The register block settled in the channel between the weight store and
  bank 2, where the clock tree then joined sinks on both sides of the bank
  and the routed repair put two detour buffers into a clock branch, 0.33 ns
  late on one leaf. A scan shift path across it missed hold by 0.035 ns at
  the fast corner. A soft blockage keeps the channel clear during global
  placement, and a scripted hold stage after the routed repair repairs hold
  on extracted wires and moves any clock driver over the slew limit up one
  size.
- The first trial of the spare plan failed (run 022). The spare tie nets are
  now held to met1 and met2, and each repeater site has two ``buf_4``.

The design review of the revision's plan (items 49 to 58 of the design
review record) was made before any layout, and its fixes went into the RTL
patches, the placement step and the own checks.

2. Reset paths
==============

``make top-rev-reset-report`` gives the worst recovery and removal of each
region on the flow's extracted parasitics, for the routed 1.1 top and the
revision, one corner a session. The figures are listed below in ns.

========  =====  ===========  ===========  ===========  ===========  ===========  ===========
Region    Pins   Recovery ss  Recovery ss  Removal ss   Removal ss   Removal ff   Removal ff
                 1.1          2.0          1.1          2.0          1.1          2.0
========  =====  ===========  ===========  ===========  ===========  ===========  ===========
west0     39     +7.185       +9.190       +1.631       +0.645       +0.541       +0.185
west1     39     +8.022       +10.105      +1.633       +0.622       +0.542       +0.186
slice0    122    +6.553       +9.955       +1.612       +0.694       +0.527       +0.236
slice1    122    +6.871       +9.950       +1.679       +0.599       +0.551       +0.180
slice2    122    +8.059       +10.097      +1.339       +0.852       +0.418       +0.268
slice3    122    +7.658       +9.918       +2.066       +0.828       +0.691       +0.267
bank0     30     +8.186       +8.503       +1.541       +0.995       +0.470       +0.267
bank1     30     +7.326       +9.734       +1.660       +0.755       +0.507       +0.205
bank2     30     +8.373       +9.856       +1.480       +0.856       +0.474       +0.222
bank3     30     +9.087       +8.837       +1.493       +0.832       +0.476       +0.222
weights   349    +7.664       +8.401       +1.600       +0.827       +0.520       +0.223
merger    69     +7.961       +9.393       +1.574       +0.630       +0.520       +0.191
dump      79     +7.980       +9.444       +1.224       +0.761       +0.394       +0.220
========  =====  ===========  ===========  ===========  ===========  ===========  ===========

The weights row holds the weight store, the updater and the core end of the
hand-over, and the merger row both lanes. Recovery gains 0.3 to 3.4 ns in
every region but bank 3, whose stage stands at the median of registers that
run 724 um along its SRAM. Removal loses 0.5 to 1.2 ns at the slow corner, as item 49 of the
design review foresaw, and keeps at least 0.180 ns at the fast corner after
the hold repair. The partitions' reset pins take no top-level recovery or
removal check, since their registers sit inside the partitions. Each stage
stands 3.6 to 17.0 um from its nearest load, and the farthest loads of the 15
stages of the top's regions lie 132 to 1,164 um away.

The worst setup path of the top is the ``dump_ready`` input to the weight
store's clock gate in both databases, a data path: +0.488 ns at sign-off in
1.1 and +1.572 ns in the revision. Run 015 named the reset recovery path to
slice 0 as the worst, from its 8.84 ns arrival, but its slack at sign-off was
6.65 ns. In the revision the worst recovery path at sign-off is
``u_rst_weights`` to ``u_weights.wgt_data[2]``, +8.488 ns.

3. Spares
=========

The placement step builds 24 clusters and 66 repeater sites from one cover of
the 4,109 top flip-flops, 750 cells, and holds their 138 tie nets to met1 and
met2. The reach check on the final DEF gives the lines below.

::

    spare_reach: cluster worst u_bank2.write_data[17]$_DFF_P_ 273.7 um from bank_10, limit 300.0 um, 0 over
    spare_reach: buf_4   worst u_slice1.burst_index[1][12]$_DFFE_PP0P_ 103.7 um from vector_6, limit 120.0 um, 0 over
    spare_reach: tie     138 nets on 138 tie cells, 4838.2 um of wire, limit met2, 0 above
    spare_reach: PASS: 4109 flip-flops, 24 of 90 clusters sufficient, 180 spare buf_4, 138 tie nets

The same check on the routed 1.1 top finds 2,762 of its 4,090 flip-flops more
than 300 um from a sufficient cluster, the worst 1,634.7 um away.

4. Sign-off and own checks
==========================

``signoff run signoff/xbf_top_rev.toml --record`` on this layout ended as
below, and its figures went into ``runs/signoff.csv``.

::

    SIGNOFF PASS xbf_top_rev: 32 passed; not applicable: rebuilt, record

The main figures against the ECO top of run 020 are listed below.

==================================  ==============  ==============
Figure                              ECO top (1.1)   Revision
==================================  ==============  ==============
setup, slow corner (ns)             +0.488          +1.572
hold, fast corner (ns)              +0.087          +0.125
recovery, slow corner (ns)          +6.653          +8.488
removal, slow corner (ns)           +1.175          +0.571
static IR drop, top share           0.34%           0.34%
top cells, synthesis                13,785          13,870
top cells as placed, without fill,  21,653          27,563
decap and taps
spare cells                         240             750
flat timing setup, slow (ns)        +0.562          +0.517 (shift)
flat timing hold, fast (ns)         +0.087          +0.125
idle cell power                     9.0%            9.3%
==================================  ==============  ==============

``make checks-rev`` passed its 19 lines, among them the scan shift of all 20
chains at 0 and plus and minus 2 ns, the four-state reset check, flat timing
at both corners and modes, the clock levels, the spares against their
record, the spare reach, the macro places, the feed points and the reset
stage structure. The flat timing's worst setup is +0.877 ns in ``func`` inside
the partition, and +0.517 ns in ``shift`` from the ``rst_n`` port, which the
test mode passes straight to the partition reset pins, into partition 0's
weight cache. In 1.1 that shift path kept 1.748 ns. The partition registers
now stand beside the partition pins, so the port's bypass net runs further.

``make rev-function`` passed: the clamp run fails on the ECO RTL and netlist
and passes on the revision's, ``reset_core`` fails on the metal change's RTL,
the random start passes 26 of 26 runs and fails without a reset, the reset
stage cases fail, the workload on the routed netlist gives 160.0 M vectors/s
and a latency of 6 cycles, and the equivalence checker proves the routed
netlist equal to the patched RTL at 983 of 983 points.

5. Not checked or weak
======================

The placement repair inserted 7,968 buffers and inverters and removed 2,441
where the 1.1 top's inserted 17, lifting the worst slack at placement from
0.26 to 1.63 ns, so the top has 5,900 more cells than in 1.1. No limit binds
on it, and it was left as it is. The spare share is 2.7% of the larger count.
The equivalence check holds ``scan_en`` and ``test_mode`` at 0. The sign-off
decks' density rules were not run. SRAM timing, power and IR figures are
estimates.
