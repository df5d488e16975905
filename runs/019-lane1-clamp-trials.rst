.. ============================================================================
.. 019-lane1-clamp-trials.rst : three placements of the lane 1 clamp
.. ============================================================================

=================================================
Run 019: three placements of the lane 1 clamp
=================================================

1. Trials
=========

Runs 017 and 018 clamped every beam part after the merger's output register
and left lane 1 over the top's 0.5 ns transition limit. Two further
placements of the lane 1 clamp were mapped onto the same spares and built as
trials of the metal change's layout stage, each from its own map in its own
folder (``make top-metal-trials``). Lane 0 keeps its clamp after the register
in all three, on the same cells and taps. Each trial is judged first by the
flow's own slew, load and fanout report at the slow and fast corners.

================  ============================================================
Trial             Lane 1 clamp
================  ============================================================
after register    after the output register, as in run 017, taps on the
                  register's flip-flops or the buffer after some of them
ahead of          ahead of the output register, taps on the register's
register          data-input nets, each ``buf_4`` onto the data input of its
                  bit 0
arriving sample   on the merger's arriving sample, ahead of the 16 buffer
                  slots and the bypass, taps on the strongest driver of each
                  bit's fan-out tree
================  ============================================================

The design review of the two new placements (items 40 to 48 of the design
review record) was made on their maps and on measurements of the ECO top
before the layout trials. Its fixes went into the arriving-sample map: bit 9
taken from the ``inv_8`` of its tree, and both maps' comments rewritten.

2. Measurements
===============

Every part of lane 1's logic stands at x = 2,550 to 2,780 um beside
partition 3's beam pins, and the merger cluster, the nearest spares, at
(2,096, 801) um. The data inputs of the output register are driven by the
cells below, each beside its flip-flop, and their nets have no buffer. The
distance is taken along x and y from the cluster's centre.

=====  ==============  ============  ==================  ==============
Bit    Driver          Cell          Place (um)          To cluster
                                                         (um)
=====  ==============  ============  ==================  ==============
16     ``_17409_``     a2bb2o_1      (2,613, 771)        548
17     ``_17425_``     a2bb2o_1      (2,657, 774)        589
18     ``_17440_``     a2bb2o_1      (2,617, 777)        546
19     ``_17452_``     a2bb2o_1      (2,727, 796)        637
20     ``_17464_``     a2bb2o_1      (2,695, 804)        602
21     ``_17478_``     a2bb2o_1      (2,726, 806)        635
22     ``_17492_``     a2bb2o_1      (2,722, 806)        631
23     ``_17507_``     a2bb2o_1      (2,721, 801)        625
24     ``remap49123``  o2bb2ai_1     (2,630, 801)        535
25     ``_17539_``     o2bb2ai_1     (2,716, 796)        626
26     ``_17554_``     a2bb2o_1      (2,709, 801)        614
27     ``_17570_``     a2bb2o_1      (2,614, 801)        519
28     ``_17586_``     a2bb2o_1      (2,662, 798)        569
29     ``_17601_``     a2bb2o_1      (2,715, 779)        642
30     ``_17616_``     a2bb2o_1      (2,637, 774)        568
31     ``_17631_``     a2bb2o_1      (2,712, 790)        628
=====  ==============  ============  ==================  ==============

The roots of the arriving bits are the lane's slot-select gates at
x = 2,581 to 2,626 um, y = 700 to 706 um, next to partition 3's pins, whose
samples reach no other cell first. Partition 2's samples reach the same gates
through repeaters along y = 700 um. Each arriving bit fans out to the 16
slots and the bypass through a tree of up to three buffers of size 1 to 8, all
within the lane.

Clamping each partition's sample at its pins was ruled out before layout.
Partition 3's beam pins stand 610 um or more from every cluster, the slice2
and slice3 clusters 1,400 um and more, and four parts need 32 cells where the
merger and dump clusters hold 14 and 10 logic cells beside lane 0's parts.
Partition 2's pins stand 260 to 290 um from the merger cluster, and its
samples pass 100 um below it on their way east, but partition 3's would still
need the long wires. A part needs three NOR terms, two NANDs, an inverter, an
OAI21 and a ``buf_4``. The merger cluster's mix (25 logic cells and three
``buf_4``) holds three parts, the third with muxes and xor2s. A 24-cell
cluster's mix (17 logic cells and two ``buf_4``) holds one part, since a
second needs one more inverter for its mux NAND, so the slice clusters could
not take a partition's two parts even where they stood near.

3. Results
==========

The three trials gave the figures below, from the final timing of each
trial's database (``summary.txt`` of its folder).

=======================================  ================  ================  ================
Figure                                   after register    ahead of          arriving sample
                                                           register
=======================================  ================  ================  ================
nets over 0.5 ns, slow                   18                17                15
pins over 0.5 ns, slow                   69                48                111
worst slew, slow (ns)                    1.948             4.691             0.815
pins over 0.5 ns, fast                   23                46                0
loads over the cell limit, slow          2                 14                0
worst load, slow (fF)                    151 (115 limit)   145 (102 limit)   none over
setup, slow (ns)                         +0.614            -1.913            +0.613
hold, fast (ns)                          +0.077            +0.077            +0.077
setup through the lane 1 clamp (ns)      +1.90, +2.03      +0.13, -1.91      +4.42, +3.70
nets routed again                        82                82                84
branches / whole / cut back              31 / 45 / 6       17 / 59 / 6       32 / 46 / 6
spares used, merger and dump             28 and 8          28 and 8          28 and 8
antenna faults (flow check)              0                 0                 0
=======================================  ================  ================  ================

The placement ahead of the register is worse than run 017 in every figure,
as the review estimated: its taps are size 1 gates, the ``o2bb2ai_1`` nets
reach 4.7 ns, and the slow tap nets make bit 24's own data input miss setup
by 1.91 ns. The clamp on the arriving sample brings every slew within the
library's 1.5 ns tables, loads no cell beyond its limit, is clean at the fast
corner and leaves the fewest nets over. Its 111 pins come from 15 nets, each
driving up to 14 buffer slots. The nets over the limit are listed below.

::

    slew: slow    net45563             10 pins, worst 0.815 ns   clkbuf_4, bit 13
    slew: slow    net45640              9 pins, worst 0.801 ns   buf_4, bit 15
    slew: slow    _07799_               7 pins, worst 0.791 ns   a21bo_4, bit 5
    slew: slow    _07813_               6 pins, worst 0.769 ns   a21bo_4, bit 6
    slew: slow    _07734_               7 pins, worst 0.750 ns   a21bo_4, bit 3
    slew: slow    _06652_               7 pins, worst 0.749 ns   a21bo_4, bit 4
    slew: slow    net45638             10 pins, worst 0.726 ns   clkbuf_4, bit 12
    slew: slow    net45380              5 pins, worst 0.711 ns   clkbuf_4, bit 2
    slew: slow    eco_arrive_8          2 pins, worst 0.681 ns   a21bo_4, bit 8
    slew: slow    _07844_               7 pins, worst 0.648 ns   spare buf_4, bit 8
    slew: slow    net45385             13 pins, worst 0.588 ns   bufbuf_8, bit 7
    slew: slow    net45639             14 pins, worst 0.564 ns   buf_6, bit 14
    slew: slow    net45560             12 pins, worst 0.549 ns   buf_6, bit 1
    slew: slow    _07850_              15 pins, worst 0.522 ns   inv_8, bit 9
    slew: slow    net45377              2 pins, worst 0.507 ns   clkbuf_4, bit 0

Two taps of the arriving sample left their first choice during the trials.
Bit 6 was to come from the ``buf_8`` of its tree, but its branch left a met1
spacing marker against a held net at a 0.46 um anchor, so it comes from its
``a21bo_4`` root. Bit 15 from its ``a21o_4`` root gave 0.72 ns, but its
460 um branch ran on met1 joined to the driver through met2 alone and broke
the met1 antenna ratio (418 against 400), so it comes from the ``buf_4`` of
its tree at 0.80 ns. The same fault on a lane 0 branch (1,061 against 400)
was mended in the stage: a net's wire within 150 um of a new pin now serves
as the branch's anchor when it is less than a third as far as the driver's
side, which left every trial without an antenna fault.

4. Outcome
==========

The clamp on the arriving sample became the metal change's map. No
placement meets the limit, because the taps and the ``buf_4`` outputs run
480 to 690 um and the strongest drivers of the lane's bits are of size 4 to
8. The miss stays on the pending list with these three attempts, and the
base-layer need is stated in Specification 14.6 and 8.6.

5. Stubs kept above met2
========================

A cut-back net keeps its wires above met2 where they no longer lead to a
pin, so that via2 to met5 stay unchanged. The stage lists them
(``stubs.txt``). On the arriving-sample map they are:

==========================  ======  ======  ======  ======  =======
Net                         met1    met2    met3    met4    total
                            (um)    (um)    (um)    (um)    (um)
==========================  ======  ======  ======  ======  =======
``net42923`` (lane 0 bit 8  216.5   3.9     280.3   2.5     503.2
output path)
``spare_dump_tie_0_low``    8.3     1.9     9.7     0       19.8
==========================  ======  ======  ======  ======  =======

The first trial has a third, ``net41723`` (82.6 um, 77.4 of them on met3),
which the other two do not cut. None was shortened. Each stub runs from its
net through met3 and, for ``net42923``, met4, with its met1 and met2 pieces
between them, so removing any piece would either leave met3 and met4 metal
floating or change the via2 to met4 masks. Their load is in the extracted
parasitics, and ``net42923`` is driven by a ``clkbuf_16``.

6. Not run
==========

The trials were judged by the flow's timing and checks alone. Sign-off ran on
the arriving-sample map only, as the metal configuration (run 020).
