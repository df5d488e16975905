.. ============================================================================
.. integration.rst : integration notes of xbf_top for the chip
.. ============================================================================

=================================
cowbridge-xbf integration notes
=================================

1. Design
=========

``xbf_top`` is the tied-array beamformer and cross-correlator of the
8-station correlator chip, in sky130hd at 80 MHz. It is delivered as one hard
block with a power grid of its own. The block holds four placements of the
hardened partition ``xbf_part``, five SRAMs and the top's logic, and the chip
sees only ``xbf_top``. The partition's views are delivered as well, because the top's
timing views and the flat netlist are built from them.

The two levels are listed below with the figures of the locked outline, as
laid out in run 011.

=============  ======================  ============================  =================  =========
Level          Die (um)                Placement                     Routing layers     Pins
=============  ======================  ============================  =================  =========
``xbf_top``    2,783.00 x 1,855.04     placed by the chip            met1 to met5       428
``xbf_part``   653.20 x 653.20         four times inside the top,    met1 to met4       176
                                       R0
=============  ======================  ============================  =================  =========

The top's abstract obstructs every layer from li1 to met5 over the whole
outline, and no chip wire may cross the block. The top's supply pins are not
counted among its pins (section 6).

The macros inside the top are listed below with their lower left corners in
the top's coordinates. The partitions stand in a row along the south edge,
with 29.90 um channels between them.

==========================  ======================================  ======================  ===========
Instance                    Master                                  Origin (um)             Orientation
==========================  ======================================  ======================  ===========
``u_part0``                 ``xbf_part``                            40.02, 40.80            R0
``u_part1``                 ``xbf_part``                            723.12, 40.80           R0
``u_part2``                 ``xbf_part``                            1,406.22, 40.80         R0
``u_part3``                 ``xbf_part``                            2,089.32, 40.80         R0
``u_bank0`` to ``u_bank3``  ``sky130_sram_2kbyte_1rw1r_32x512_8``   x 118.68, 635.26,       R270
                                                                    1,731.90, 2,248.48,
                                                                    y 973.76
``u_weights``               ``sky130_sram_1kbyte_1rw1r_32x256_8``   1,151.84, 1,259.36      R0
==========================  ======================================  ======================  ===========

2. Pins
=======

2.1 Top pins
------------

The top's pins are placed by the flow's pin stage within fixed edges and
spans. The streams enter on the west edge and the beam and dump ports leave on
the east edge, both at the height of the band between the partitions and the
SRAM row. Every other port is on the north edge. Within a span the pin
stage orders the pins for the shortest wires to the logic inside, not by name
or bit. The LEF and DEF of the hand-off give the place of each pin.
The edges are listed below, as read from the final DEF of run 011. Positions
on the west and east edges count from the south edge, and those on the north
edge from the west edge.

=======  ===================================  =====  =====  =============  =====================  ==============
Edge     Ports                                Pins   Layer  Shape (um)     Span (um)              Least spacing
=======  ===================================  =====  =====  =============  =====================  ==============
west     ``vec0_*``, ``vec1_*``               144    met3   0.80 x 0.30    695.30 to 889.78       1.36 um
east     ``beam_*``                           48     met3   0.80 x 0.30    738.82 to 804.10       1.36 um
east     ``dump_*``                           78     met3   0.80 x 0.30    868.02 to 972.74       1.36 um
north    AXI4-Lite, clocks, resets, test,     158    met2   0.14 x 0.485   1.61 to 2,780.93       0.92 um
         scan
south    none                                 0
=======  ===================================  =====  =====  =============  =====================  ==============

The west pins of both streams are interleaved along one span at a pitch of
1.36 um (two met3 tracks). The pin stage reports these counts and spacings in
its log. The north edge holds the groups listed below.

=====================================  =====  ==================================================
Ports on the north edge                Pins   Position (um from the west edge)
=====================================  =====  ==================================================
``s_axi_*`` except the ``prot`` bits   106    1,497.53 to 1,760.65
``s_axi_awprot``, ``s_axi_arprot``     6      2,772.65 to 2,780.93 (inputs that are not read)
``clk``                                1      1,646.57
``axi_clk``                            1      1,607.01
``rst_n``, ``axi_rst_n``               2      1,424.85 and 1,650.25
``test_mode``, ``scan_en``             2      1,385.29 and 1,527.89
chains 4 to 7 (partition 0)            8      403.65 to 416.53
chains 8 to 11 (partition 1)           8      1,086.29 to 1,099.17
chains 12 to 15 (partition 2)          8      1,769.85 to 1,782.73
chains 16 to 19 (partition 3)          8      2,452.49 to 2,465.37
chains 0 to 3 (top), ``scan_in``       4      1.61, 2.53, 2,770.81 and 2,771.73
chains 0 to 3 (top), ``scan_out``      4      1,340.21 to 1,457.05
=====================================  =====  ==================================================

2.2 Partition pins
------------------

A partition has its 176 pins on its north edge only, on met2 (0.14 x 0.49 um)
at four tracks (1.84 um). They stand in six groups, 20 um apart, and within a
group in the order of the group's names in the partition's layout settings,
each bus from bit 0 upwards. The order is the same at all four placements and
in the ECO database. The groups are listed below from west to east, as read
from the partition's final DEF of run 011.

=================================================================  =====  ===================
Group                                                              Pins   Span (um)
=================================================================  =====  ===================
``vec_valid``, ``vec_ready``, ``vec_first``, ``vec_tag``,          72     115.69 to 246.33
``vec_channel``, ``vec_data``
``wgt_valid``, ``wgt_index``, ``wgt_channel``, ``wgt_data``        38     267.95 to 336.03
``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``,  12     358.11 to 378.35
``clk``
``cfg_beam_shift``                                                 4      399.97 to 405.49
``sum_valid``, ``sum_ready``, ``sum_tag``, ``sum_channel``,        29     427.57 to 479.09
``sum_word``, ``sum_data``
``beam_valid``, ``beam_first``, ``beam_channel``, ``beam_data``    21     500.71 to 537.51
=================================================================  =====  ===================

3. Clocks
=========

3.1 Clock ports
---------------

``clk`` is the core clock and ``axi_clk`` the register clock of the AXI4-Lite
port. The chip's clock controller divides ``axi_clk`` from ``clk``, so that
every rising edge of ``axi_clk`` coincides with a rising edge of ``clk``. The
periods of both modes are listed below.

=============  ============  =============  ====================================
Clock          ``func``      ``shift``      Loads
=============  ============  =============  ====================================
``clk``        12.5 ns       50.0 ns        top registers, partitions, SRAMs
``axi_clk``    25.0 ns       50.0 ns        register block only
=============  ============  =============  ====================================

In ``shift`` both clocks run at 20 MHz in phase. The constraints declare
``axi_clk`` at its port as a clock generated from ``clk``, divided by 2 in
``func`` and by 1 in ``shift``. Both clocks carry 0.35 ns of setup and
0.05 ns of hold uncertainty, and cells and nets are derated by 5% each way.

3.2 Alignment of clk and axi_clk
--------------------------------

The two clocks form one timing domain, and the signals between them have no
synchronizers. The chip must therefore deliver ``clk`` and ``axi_clk`` to the
block's ports within 0.10 ns of each other, at every corner and in both modes.
The constraints see no skew between the ports, because ``axi_clk`` is derived
from ``clk`` at the ``axi_clk`` port. They add the 0.10 ns instead as uncertainty on
every path between the two clocks, which gives 0.45 ns for setup and 0.15 ns
for hold. A larger skew at the ports is covered by no check of the block.

Inside the block the ``axi_clk`` registers are balanced against the mean
arrival of ``clk`` at the top's registers, so that the ports' 0.10 ns is all
that lies between the two clocks. The mean offsets of the ``axi_clk``
registers measured on the routed top of run 011 are listed below, on the
flow's extraction before and after the trim and on sign-off's extraction of
the final layout (the specification, section 10.1).

=============  ================  ================  ====================
Corner         Before the trim   After the trim    Sign-off parasitics
               (ns)              (ns)              (ns)
=============  ================  ================  ====================
ss_100C_1v60   +0.250            +0.074            -0.046
tt_025C_1v80   +0.118            +0.034            not measured
ff_n40C_1v95   +0.086            +0.024            -0.028
=============  ================  ================  ====================

The project's clock-level check bounds these offsets, and those of the four
partitions, at 0.30 ns.

3.3 Partition clock
-------------------

Each partition has a clock tree behind its root clock gate. The top's tree
reaches the partition's ``clk`` pin early by the partition's insertion delay,
so that the registers of both levels see the same mean arrival. The
partition's mean arrival from its ``clk`` pin, as measured by the partition's
sign-off in run 011, is listed below. That run gave a clock skew of 0.119 ns
within the partition.

=============  =================
Corner         Mean arrival (ns)
=============  =================
ss_100C_1v60   1.94
tt_025C_1v80   1.06
ff_n40C_1v95   0.71
=============  =================

4. Resets
=========

``rst_n`` is the core reset and ``axi_rst_n`` the reset of the register block.
Both are asynchronous and active low at the ports, and each passes a
two-stage synchronizer in its own clock domain. Both clocks must run while
either reset is low. The minimum lengths and the effect of each reset alone
are those of the interface specification, section 7.2, and are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Resets the core: streams, partitions, banks, dump unit, weight store
       control and updater. Open bursts, sums, pending dumps and due swaps are
       lost, and the register values are kept. The beam and dump ports and
       ``vec0_ready`` and ``vec1_ready`` go low two to three cycles after the
       port falls. After release the weight store clears both weight sets in
       192 cycles, and INT_LENGTH_ACTIVE returns to 16.
   * - ``axi_rst_n``
     - 8 ``axi_clk`` cycles
     - Resets the register block. Every register returns to its reset value,
       which the core uses from then on. The update stops and BEAM_SHIFT
       returns to 0. The core keeps its state and INT_LENGTH_ACTIVE. An access
       in flight is handled as in the interface specification, section 6.5.

The lengths are twice the needs derived in the specification, section 6.3.
After a core reset with ``test_mode`` low, ``vec0_ready`` and ``vec1_ready``
first rise in the third cycle after release (the fourth in release 2.0,
section 12), and the first vector's sample leaves 7 cycles after its
transfer. The constraints bound the path from each
reset port to its synchronizer's first stage at 10.0 ns, without a hold
check. With ``test_mode`` high both ports bypass the synchronizers and reach
the reset pins directly.

5. Port budgets
===============

5.1 Top ports
-------------

The budgets of the top's ports are listed below for both modes. An input
budget is the latest arrival at the port, and an output budget is the time
that the chip's logic needs after the port. Each counts from the mean arrival
of the port's clock at the block's registers, and the block keeps the rest of
the cycle. Every minimum delay is 0.0 ns. The values are those of the
constraints of each mode and of the top's sign-off configuration, which holds
every other port to 3.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 34 12 9 9 9 9 18

   * - Ports
     - Clock
     - ``func`` in (ns)
     - ``func`` out (ns)
     - ``shift`` in (ns)
     - ``shift`` out (ns)
     - Inside
   * - ``vec0_*``, ``vec1_*`` (valid, data, channel, first)
     - ``clk``
     - 5.0
     -
     - 5.0
     -
     - skid buffer registers
   * - ``vec0_ready``, ``vec1_ready``
     - ``clk``
     -
     - 5.0
     -
     - 5.0
     - skid buffer register
   * - ``beam_*`` outputs
     - ``clk``
     -
     - 5.6
     -
     - 5.6
     - merger output register
   * - ``beam_ready``
     - ``clk``
     - 5.6
     -
     - 5.6
     -
     - merger
   * - ``dump_*`` outputs
     - ``clk``
     -
     - 5.6
     -
     - 5.6
     - dump output register
   * - ``dump_ready``
     - ``clk``
     - 5.6
     -
     - 5.6
     -
     - dump unit
   * - ``s_axi_*`` inputs
     - ``axi_clk``
     - 12.5
     -
     - 12.5
     -
     - register block
   * - ``s_axi_*`` outputs
     - ``axi_clk``
     -
     - 12.5
     -
     - 12.5
     - register block
   * - ``test_mode``, ``scan_en``
     - ``clk``
     - 3.0
     -
     - 3.0
     -
     - held by case analysis
   * - ``scan_in``
     - ``clk``
     - 3.0
     -
     - 20.0
     -
     - first flip-flop of each chain
   * - ``scan_out``
     - ``clk``
     -
     - 3.0
     -
     - 20.0
     - last flip-flop of each chain
   * - ``rst_n``, ``axi_rst_n``
     - none
     - 10.0 max
     -
     - 10.0 max
     -
     - synchronizer first stage

The inputs are driven by a ``sky130_fd_sc_hd__buf_4`` and the outputs drive
10 fF. The whole top, its ports included, is held to a transition of 0.5 ns.

5.2 Partition ports
-------------------

The partition's budgets are listed below. They hold at all four placements,
and the flat timing of both levels checks them against the real wires of the
top. The values are those of the partition's constraints and of its sign-off
configuration. Every minimum delay is 0.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 44 10 10 10 10 16

   * - Ports
     - ``func`` in (ns)
     - ``func`` out (ns)
     - ``shift`` in (ns)
     - ``shift`` out (ns)
     - From or to
   * - ``vec_valid``, ``vec_data``, ``vec_channel``, ``vec_first``,
       ``vec_tag``
     - 6.0
     -
     - 6.0
     -
     - slice
   * - ``vec_ready``
     -
     - 8.0
     -
     - 8.0
     - slice
   * - ``wgt_*``
     - 6.0
     -
     - 6.0
     -
     - weight store
   * - ``cfg_beam_shift``
     - 6.0
     -
     - 6.0
     -
     - register block
   * - ``rst_n``, ``test_mode``, ``scan_en``
     - 6.0
     -
     - 6.0
     -
     - north of the top
   * - ``scan_in``
     - 6.0
     -
     - 25.0
     -
     - north of the top
   * - ``scan_out``
     -
     - 6.0
     -
     - 25.0
     - north of the top
   * - ``sum_ready``
     - 4.0
     -
     - 4.0
     -
     - bank controller
   * - ``sum_*`` outputs
     -
     - 7.0
     -
     - 7.0
     - bank controller
   * - ``beam_*``
     -
     - 7.0
     -
     - 7.0
     - merger

The partition's inputs are driven by a ``sky130_fd_sc_hd__buf_4`` and its
outputs drive 10 fF.

5.3 Traffic at the ports
------------------------

A partition takes one vector every two cycles. The full rate of
160 M vectors/s is therefore reached only when the corner-turn block interleaves each
stream, beat by beat, between one burst of the stream's even partition and one
of its odd partition (interface specification, section 4.2). Any other order
is served correctly at a lower rate. The packetizer must hold ``dump_ready``
high in normal operation, because the dump deadlines of a close round assume
it (specification, section 9.4). While ``dump_ready`` is low the inputs stop
once a partition can hold no more sums.

6. Power
========

6.1 Supply pins and feed points
-------------------------------

The block has one supply, ``VPWR`` at 1.80 V typical, with ground ``VGND``.
The top's grid has met1 rails, met4 straps over the top's rows and met5 strap
pairs over the whole block, the partitions and SRAMs included. It is fed at
the ends of the met5 straps on the west and east die edges, where the grid
stage puts the supply pins listed below. The chip must connect its supply to
these pins on both edges.

=========  ============================  ==============  ====================================
Net        Pins                          Layer, shape    Position (um from the south edge)
=========  ============================  ==============  ====================================
``VPWR``   66 on the west edge, 66 on    met5,           61.05 to 1,813.29
           the east edge                 2.00 x 1.74
``VGND``   65 on the west edge, 65 on    met5,           57.65 to 1,786.29
           the east edge                 2.00 x 1.74
=========  ============================  ==============  ====================================

The met5 straps are 1.74 um wide, in pairs 1.66 um apart, two pairs in each
period of 54.02 um, as the grid stage of run 011 reports. Within the top each
partition is joined through its supply pins, which are 13 met4 straps of each
net, 1.60 um wide, in pairs 1.60 um apart every 50 um, over the partition's
full height. Each bank is joined through the met4 ring bars that lie under
the met5 pairs, and the weight store by vias where its bars cross met5.

6.2 Static IR drop
------------------

The static drop may reach 3% of the supply, 54 mV of 1.80 V at the typical
corner. The drops of the two levels add, so the limit is shared between them
as listed below, with the drops measured by sign-off. Each SRAM is taken at
5 mW for this analysis, and the top's figures are estimates (section 9).

.. list-table::
   :header-rows: 1
   :widths: 12 8 8 28 22 22

   * - Level
     - Share
     - Drop
     - Measured from
     - Old outline, runs 005 and 008
     - Locked outline, run 011
   * - partition
     - 1.0%
     - 18 mV
     - its met4 supply pins to its cells
     - 0.005%
     - 0.006% (0.10 mV)
   * - top
     - 2.0%
     - 36 mV
     - the met5 strap ends to the top's cells and the partition and SRAM
       pins
     - 0.35% (6.3 mV), estimate
     - 0.35% (6.3 mV), estimate; 0.34% with the ECO partition (run 012)

The old outline's figures were repeated by run 009. The partition's current
is that of the partition's workload run.

7. Scan and test
================

7.1 Chains
----------

Scan is full, with muxed scan flip-flops, and has 20 chains. Their lengths,
traced through the final netlists of run 015, are listed below.

=============  =============  =============================  ========================
Chains         Level          Ports                          Flip-flops a chain
=============  =============  =============================  ========================
0 to 3         top            ``scan_in[3:0]``,              1,022, 1,023, 1,022,
                              ``scan_out[3:0]``              1,023 (4,090 in all)
4p+4 to 4p+7   partition p    ``scan_in[4p+7:4p+4]``,        962, 963, 963, 963
                              ``scan_out[4p+7:4p+4]``        (3,851 a partition)
=============  =============  =============================  ========================

A chain's output repeats its input after the chain's length in shift cycles,
without inversion. At 20 MHz the longest chain takes 1,023 x 50 ns =
51.15 us to load.

Top chain 1 holds 820 ``clk`` flip-flops followed by the 203 ``axi_clk``
flip-flops (the register block and its reset synchronizer), and the other
chains hold ``clk`` flip-flops only. The one change of clock has a lockup
latch, ``scan_lockup_1_0`` (``sky130_fd_sc_hd__dlxtn_1``), enabled by the
clock of the last ``clk`` flip-flop. The shift-mode hold at the crossing is
25.29 ns at the fast corner and 26.09 ns at the slow one (run 015), so the
chains work with the two clock ports anywhere within a few nanoseconds of
each other. The chip still feeds both from one source in ``shift``. Release
1.0 had 86 changes of clock in chains 1 and 2, without latches, with a worst
hold of 0.067 ns.

7.2 Modes
---------

The block is constrained and signed off in the two modes listed below. The
chip holds ``test_mode`` and ``scan_en`` static in each.

==========  =============  ===========  ===========================================
Mode        ``test_mode``  ``scan_en``  Use
==========  =============  ===========  ===========================================
``func``    0              0            operation, ``clk`` 80 MHz, ``axi_clk`` 40 MHz
``shift``   1              1            scan shift, both clocks 20 MHz in phase
==========  =============  ===========  ===========================================

In ``shift`` every clock gate is open through its test enable, and
``test_mode`` takes both reset ports past their synchronizers and the
partitions' reset registers to the reset pins. The chip must hold ``rst_n``
and ``axi_rst_n`` high while the chains shift. The scan ports have 20.0 ns
each way of the 50 ns shift cycle (section 5.1).

7.3 Spare cells
---------------

The top holds 240 spare cells in eight clusters for a metal-only change, and
each partition 58 beside its beam output stage. The top's clusters, placed by
run 015, are listed below with the lower left corner of each block before
legalization.

==========  ========================  =====  ======================
Cluster     Beside                    Cells  Corner (um)
==========  ========================  =====  ======================
regs        register block            40     1,075.5, 1,384.5
weights     weight updater and store  40     1,457.7, 1,112.5
merger      beam merger               40     2,061.5, 794.2
dump        dump unit                 24     1,615.1, 957.4
slice0      distributor slice 0       24     1,087.3, 1,022.7
slice1      distributor slice 1       24     1,090.5, 897.6
slice2      distributor slice 2       24     1,292.5, 903.0
slice3      distributor slice 3       24     1,189.2, 897.6
==========  ========================  =====  ======================

A cluster holds 2-input NAND and NOR gates, inverters, AOI and OAI gates,
multiplexers, XOR gates, buffers, flip-flops with and without reset, and one
tie cell a row. Spare inputs are tied low, and spare outputs are open. The
spare flip-flops are clocked by ``axi_clk`` (regs) or ``clk`` (the rest) and
are no scan cells. Their instances are named ``spare_<cluster>_*``, and
``build/xbf_top/spares.txt`` lists every one with its master.

7.4 Revision cells
------------------

The version field of the ID register (bits 7:0, 0x01) comes from eight tie
cells, ``u_regs.g_version[0].u_tie.u_cell`` to
``u_regs.g_version[7].u_tie.u_cell``, placed in one row from (1,131.2,
1,232.2) um, 4 um apart, beside the register block's read data registers. Bit
0 is taken from the HI pin and bits 7 to 1 from the LO pin. A metal-only
change sets a bit by moving its net to the other pin of the same cell.

8. ECO database
===============

The ECO changes the value of the beam sample only. Each part of a sample
(real and imaginary) is the 16-bit sum divided by 2^n, with n the value of
BEAM_SHIFT, rounded to the nearest integer with ties to the even one, and
limited to -128 to 127, where the frozen database truncates and wraps. The
rule and its examples are given in the interface specification, section
3.2.1, and the arithmetic in the specification, section 11.1. The two
databases are compared below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Frozen database
     - ECO database
   * - Beam sample part, BEAM_SHIFT = n
     - bits n + 7 to n of the sum, lower bits truncated, wraps on overflow
     - sum / 2^n rounded to nearest, ties to even, limited to -128 to 127
   * - Beam sample part, BEAM_SHIFT = 0
     - bits 7 to 0 of the sum
     - the sum limited to -128 to 127
   * - ``beam_valid``, ``beam_lane_valid``, ``beam_channel``,
       ``beam_first``, zero fields of a lane without a sample
     - as specified
     - unchanged
   * - Beam latency
     - 6 cycles in ordered traffic (interface specification, section 5.1)
     - unchanged
   * - Registers, reset values, BEAM_SHIFT clamp to 8, ID
     - as specified
     - unchanged
   * - BEAM_SHIFT write to first sample with the new value
     - within two cycles
     - unchanged
   * - Ports, pin shapes, pin order, outline, supply pins
     - as in section 2
     - unchanged
   * - Port budgets and constraints
     - section 5
     - unchanged, same files

The ECO adds no register and no register stage, and the registers keep their
names. Only the combinational logic of the partition's beam output stage
changes, in all four placements, and the top takes the ECO partition's views.
The ID register reads the same value in both databases, and software cannot
tell them apart by it.

9. Estimates
============

The SRAMs have a typical timing view only, at 1.80 V and 25 C, which every
corner of the analysis uses with a derate of 10% in place of 5%. The SRAMs'
power is an assumed 5 mW each. The figures that rest on these views are
estimates wherever they are given, and are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Why it is an estimate
   * - SRAM read-data capture slack, about 5 ns (specification, section 4.1)
     - read data timing of the typical view at every corner
   * - the top's setup and hold slack on paths through the SRAMs, and the
       top's worst setup slack where an SRAM path sets it
     - SRAM timing of the typical view at the slow and fast corners
   * - arcs of the top's Liberty views that pass an SRAM
     - the views are written with the SRAMs' typical view at each corner
   * - the top's static IR drop (section 6.2) and power
     - SRAM currents from the assumed 5 mW

The partition contains no SRAM, and its figures do not rest on these views.

10. Hand-off files
==================

``make handoff`` writes the views of the frozen, the ECO, the metal-change
and the revision databases, ``make handoff-frozen``, ``make handoff-eco``,
``make handoff-metal`` and ``make handoff-rev`` one set each. The files of a
set are listed below, with the set's name (``frozen``, ``eco``, ``metal`` or
``rev``) in place of SET.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - File in ``build/handoff/SET/``
     - Contents
   * - ``xbf_top/xbf_top.gds``
     - layout of the top, with the kit's cells, the five SRAMs and the four
       partitions merged in
   * - ``xbf_top/xbf_top.lef``
     - abstract of the top, pins and obstructions
   * - ``xbf_top/xbf_top.slow.lib``, ``.typical.lib``, ``.fast.lib``
     - timing view of the top at ss_100C_1v60, tt_025C_1v80 and
       ff_n40C_1v95, each written with the partition's view of that corner
   * - ``xbf_top/xbf_top.v``
     - netlist of the top, the partitions as instances of ``xbf_part``
   * - ``xbf_top/xbf_top.slow.spef``, ``.typical.spef``, ``.fast.spef``
     - parasitics of the top's wires at the three corners
   * - ``xbf_top/xbf_top.func.sdc``, ``xbf_top.shift.sdc``
     - constraints of the two modes
   * - ``xbf_part/xbf_part.gds``, ``.lef``, ``.slow.lib``, ``.typical.lib``,
       ``.fast.lib``, ``.v``, ``.slow.spef``, ``.typical.spef``,
       ``.fast.spef``, ``.func.sdc``, ``.shift.sdc``
     - the same views of the partition
   * - ``xbf_top_flat.v``
     - the whole design as one flat netlist of kit cells and SRAM instances

The timing views are written from the routed database with its extracted
parasitics, one corner in each session, from the constraints of ``func``
without their driving cells. They hold the functional mode only. The
constraints read the sign-off command's
helper for the mean clock arrival (``at_mean_arrival``), so they are read
where that command is installed. The ECO set is built from the ECO databases
of both levels, and its files have the same names. The metal set holds the
metal-change top with the ECO partition, whose files equal those of the ECO
set. The revision set holds the revision's top with the ECO partition, whose
files also equal those of the ECO set.

11. Metal-change database
=========================

The metal-change database (release 1.2) is the routed ECO top with 36 spare
cells and two revision tie cells connected anew in the metal layers. Its base
layers, cells, places, pins, outline and clock tree equal the ECO top's, and
the partitions are the ECO partition. The differences at the chip's view are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ECO database
     - Metal-change database
   * - Each 8-bit part of ``beam_data``
     - -128 to 127
     - -127 to 127; a part of -128 leaves as -127
   * - ID register
     - 0x1808_1201 (version 0x01)
     - 0x1808_1202 (version 0x02)
   * - Beam latency, other beam fields, zero fields of an empty lane
     - as specified
     - unchanged
   * - Ports, pin shapes, pin order, outline, supply pins, constraints
     - as in sections 2 and 5
     - unchanged, same files
   * - GDS layers
     - 
     - mcon, met1, via and met2 differ; every other layer is equal

A chip that takes this database needs new masks for mcon, met1, via and met2
only. Software tells the databases apart by the version field. Lane 0's clamp
gates follow the merger's output register, so the paths to bit 0 of its parts
are longer at the slow corner and keep at least 2.0 ns of setup slack within
their 5.6 ns budget. Lane 1 is clamped on the merger's arriving sample, so the
lane's buffer slots and output register hold clamped values, and the paths
through that clamp keep at least 3.7 ns (run 019).

The cells in use are listed in the specification, section 14.2, and the
clusters in section 7.3. The lane 1 clamp breaks the top's 0.5 ns transition
limit at the slow corner on 15 nets, whose drivers lie 480 to 690 um from the
nearest spares, and three placements of it were tried (specification, section
14.6). The database is therefore not released, and a chip that needs the
clamp on both lanes with every limit met needs spares beside the lane 1 logic
in the base layers.

12. Revision database
=====================

The revision database (release 2.0) is the top synthesized and laid out anew
from the ECO RTL with the patches of the specification, section 15, and the
ECO partition file for file. The outline, the pins, their shapes and their
order, the supply pins and feed points, the partition and SRAM places and
orientations, the constraints and the port budgets are those of the 1.1
tops, and an own check compares the outline, pins and macro places with the
ECO top's DEF. The differences at the chip's view are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ECO database (1.1)
     - Revision database (2.0)
   * - Each 8-bit part of ``beam_data``
     - -128 to 127
     - -127 to 127; a part of -128 leaves as -127
   * - ID register
     - 0x1808_1201 (version 0x01)
     - 0x1808_1203 (version 0x03)
   * - Beam latency, other beam fields, zero fields of an empty lane
     - as specified
     - unchanged, 6 cycles
   * - Ports, pin shapes, pin order, outline, supply pins, constraints
     - as in sections 2 and 5
     - unchanged, same files
   * - Ports low after ``rst_n`` falls
     - two to three cycles
     - three to four cycles
   * - First cycles after a core reset ends (``test_mode`` low)
     - ``vec*_ready`` high in cycle 3, partitions take in cycle 5, first
       sample in cycle 10
     - cycle 4, cycle 6 and cycle 11; the first vector's latency stays 7
   * - STATUS.CORE_RESET and the SLVERR window of a core reset
     - two ``axi_clk`` cycles behind the internal core reset
     - 0 or 1 ``axi_clk`` cycle later, by the phase of the ``clk`` edge
   * - Reset minimum lengths, ``axi_rst_n``, ``test_mode`` high
     - as in section 4
     - unchanged
   * - Spare cells for a later metal-only change
     - 240 in eight clusters beside units
     - clusters and repeaters within 300 um and 120 um of every top
       flip-flop (specification, section 8.6)

Inside the top each region takes the synchronized core reset through a local
stage register placed beside it, so the top's reset paths are short and none
of them is among the top's worst setup paths (specification, section 6.1).
The reset ports themselves stay short nets into the synchronizers and the
partition registers. The integrator's view of the reset ports is otherwise
that of section 4.

13. Speed grade
===============

The 100 MHz speed grade is release 2.0 with ``clk`` at 10.0 ns and
``axi_clk`` at 20.0 ns. Its RTL, ports, pins, outline, supply pins and feed
points are those of section 12, and it behaves cycle for cycle as release
2.0 (interface specification, section 7.4). Its sign-off configurations are
``xbf_part_100`` and ``xbf_top_100``.

13.1 Clocks
-----------

The chip's clock controller divides ``axi_clk`` from ``clk`` by two,
synchronously, so that every rising edge of ``axi_clk`` coincides with a
rising edge of ``clk``. The two ports must stay within 0.10 ns of each other
as in section 3.2, and in ``shift`` both clocks still run at 20 MHz in
phase. The periods are listed below.

=============  ============  =============  ====================================
Clock          ``func``      ``shift``      Loads
=============  ============  =============  ====================================
``clk``        10.0 ns       50.0 ns        top registers, partitions, SRAMs
``axi_clk``    20.0 ns       50.0 ns        register block only
=============  ============  =============  ====================================

13.2 Budgets of the neighbours
------------------------------

The clock controller, the corner-turn block, the packetizer and the register
master move to the new clock with the block, so each keeps the 80 MHz part's
share of the period, 0.8 of its budget at 80 MHz. The block cannot return
the old shares, because its path from ``dump_ready`` to the weight store's
clock gate, with +0.589 ns at 4.48 ns, would miss by 0.53 ns at 5.6 ns
(design review record, item 62). The functional budgets at the top's ports
are listed below. Every minimum delay is 0.0 ns, and the drivers and loads
are those of section 5.1.

.. list-table::
   :header-rows: 1
   :widths: 36 24 14 14 12

   * - Port group
     - Neighbour
     - 80 MHz (ns)
     - Speed grade (ns)
     - Direction
   * - ``vec0_*``, ``vec1_*``
     - corner-turn block
     - 5.0
     - 4.0
     - both
   * - ``beam_*``
     - packetizer
     - 5.6
     - 4.48
     - both
   * - ``dump_*``
     - packetizer
     - 5.6
     - 4.48
     - both
   * - ``s_axi_*``
     - register master
     - 12.5
     - 10.0
     - both
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - the chip
     - 3.0
     - 2.4
     - both
   * - ``rst_n``, ``axi_rst_n``
     - the chip
     - 10.0 max
     - 8.0 max
     - in

In ``shift`` the data ports keep their functional budgets, the scan ports
have 20.0 ns each way of the 50 ns cycle and the reset ports keep the bound
of 10.0 ns, all as at 80 MHz.

13.3 Partition budgets
----------------------

The partition's budgets are 0.8 of those of section 5.2, except on three
pin groups. The wires between the top's logic and the partition pins keep
their length at the new period, so ``vec_valid``, ``vec_ready`` and
``beam_*`` take the top's measured share at the worst of the four
placements. The budgets are listed below. They hold at all four placements
and in both modes, and every minimum delay is 0.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 44 10 10 10 10 16

   * - Ports
     - ``func`` in (ns)
     - ``func`` out (ns)
     - ``shift`` in (ns)
     - ``shift`` out (ns)
     - From or to
   * - ``vec_data``, ``vec_channel``, ``vec_first``, ``vec_tag``
     - 4.8
     -
     - 4.8
     -
     - slice
   * - ``vec_valid``
     - 5.3
     -
     - 5.3
     -
     - slice
   * - ``vec_ready``
     -
     - 7.0
     -
     - 7.0
     - slice
   * - ``wgt_*``
     - 4.8
     -
     - 4.8
     -
     - weight store
   * - ``cfg_beam_shift``
     - 4.8
     -
     - 4.8
     -
     - register block
   * - ``rst_n``, ``test_mode``, ``scan_en``
     - 4.8
     -
     - 4.8
     -
     - north of the top
   * - ``scan_in``
     - 4.8
     -
     - 25.0
     -
     - north of the top
   * - ``scan_out``
     -
     - 4.8
     -
     - 25.0
     - north of the top
   * - ``sum_ready``
     - 3.2
     -
     - 3.2
     -
     - bank controller
   * - ``sum_*`` outputs
     -
     - 5.6
     -
     - 5.6
     - bank controller
   * - ``beam_*``
     -
     - 6.8
     -
     - 6.8
     - merger

The top's share of the three wider budgets at the scaled values is given in
the specification, section 16.2.

13.4 Power
----------

Each SRAM is taken at 6.25 mW for the top's power and IR analysis, its 5 mW
at 80 MHz scaled to 100 MHz, so the five take 31.25 mW. The top's power and
IR drop therefore remain estimates (section 9). The IR drop limits are those
of section 6.2.

The power figures of the release run of 3.0 (run 028) are listed below.

==================  ====================  ======================================
Figure              ``xbf_part_100``      ``xbf_top_100``
==================  ====================  ======================================
power               11.70 mW              113.5 mW (estimate, the five SRAMs
                                          at 6.25 mW each)
static IR drop      0.007% (limit 1.0%)   0.43% (estimate, limit 2.0%)
idle cell power                           9.5% of the busy window's (limit 15%)
==================  ====================  ======================================

13.5 Hand-off files
-------------------

``make handoff-speed`` writes the set ``speed`` in ``build/handoff/speed/``,
with the file names of section 10. It holds the GDS, LEF and netlist of
``xbf_top`` and ``xbf_part``, their Liberty views at the slow, typical and
fast corners (ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, functional mode
only), their SPEF at the three corners, the SDC of ``func`` and ``shift`` and
the flat netlist ``xbf_top_flat.v``. The set is built from the routed
databases in ``build/xbf_part_100`` and ``build/xbf_top_100``, and its SDC
files are taken from ``constraints/xbf_part_100.*.sdc`` and
``constraints/xbf_top_100.*.sdc``. ``make signoff`` built the set, 23 files,
in run 028.

13.6 Socket
-----------

The speed grade keeps the pins, macro places, supply pins, feed points and
outline of release 2.0 (specification, section 16.5), and an own check
compares them with the 1.1 top (run 028). The dies are listed below. The
speed grade's limits carry the outline as die-area goals, which both
release runs met.

=============  ======================  ============  =====================
Level          Die (um)                Area (um2)    Goal (um2)
=============  ======================  ============  =====================
``xbf_part``   653.20 x 653.20         426,670       at most 427,000
``xbf_top``    2,783.00 x 1,855.04     5,162,576     at most 5,170,000
=============  ======================  ============  =====================

The routed partition fills 49.8% of the 2.0 core, 0.4 row inside the limit
of 50% (run 028). A partition that grows past 50% needs the 238-row outline
of the specification, section 16.5, which changes the socket.

13.7 Checks run and not run
---------------------------

The checks of the release run (run 028) are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - sign-off of ``xbf_part_100``
     - SIGNOFF PASS as a release run, die-area goal and record included
   * - sign-off of ``xbf_top_100``
     - SIGNOFF PASS as a release run, die-area goal and record included.
       The worst slew at the slow corner is 0.443 ns against 0.5 ns, and
       the worst antenna ratio 96.4% of its limit
   * - own checks (``make checks-100``)
     - 19 of 19 on the final netlists and parasitics of both release runs
   * - function at 10 ns (``make speed-function``)
     - every target passed, among them the workload at 200 M vectors/s and
       a beam latency of 6 cycles, the random start at six seeds and the
       clamp and workload runs on the routed netlists
   * - mutant proof
     - slice 2's ``burst_end`` proved equivalent at the top on the speed
       grade's sources
   * - second build
     - ``make speed-pass`` on another clean clone of the same commit gave
       byte-identical final DEFs and the same verdicts

The checks below were not run, or rest on less than a full check.

- The sign-off decks' density rules were not run.
- The SRAM timing, power and IR figures rest on the SRAMs' typical-only
  views and are estimates (section 9).
- The top's equivalence check holds ``scan_en`` and ``test_mode`` at 0,
  counts no clock tick in its reset and leaves crossings to sign-off.
- The layout declares paths from ``test_mode`` and ``scan_en`` false.
  Sign-off does not read that exception, and the own check
  ``test_inputs_held`` shows that both sign-off modes hold the two ports
  constant.
- The antenna checkers of the flow and of sign-off read macro inputs up to
  0.097 of the limit apart, measured on three databases of one floorplan
  (run 027). The flow keeps macro inputs under 85% of their limit for that
  reason.

13.8 Metal changes at 10 ns
---------------------------

The spares follow the rule of release 2.0 (section 12), whose reach was set
by the transition limit alone. The top holds 809 spares in 103 clusters, and
its worst flip-flop stands 249.0 um from a sufficient cluster and 92.2 um
from a spare ``buf_4`` (run 028). A change through a cluster 300 um away
adds about 1.5 to 2.5 ns to its path, and the lane 1 clamp trials lost at
least 2.3 ns over 480 to 690 um (run 019). The register data pins of the
top with little setup slack are counted below (design review record, item
63).

=====================  =====================  =====================
Setup slack            Pins at 12.5 ns (2.0)  Pins at 10 ns
=====================  =====================  =====================
below 2.0 ns           74                     1,336
below 2.5 ns           382                    1,738
=====================  =====================  =====================

The top has 10,346 register data pins. A metal change at 10 ns can
therefore reach only the endpoints whose slack covers the added delay. The
spare rule stays as it is, but its use at 10 ns is limited to those
endpoints (specification, section 16.7).

14. Power-recovered speed grade (release 3.1)
=============================================

Release 3.1 is the speed grade of section 13 with clock gates on the top's
slice counters and merger slots and load enables in the partition
(specification, section 17). Its ports, pins, register map, ID value,
budgets, reset lengths, beam latency and throughput are those of section
13, and every output of the top is the same in every cycle under the
locked bench. Its sign-off configurations are ``xbf_part_100_lp`` and
``xbf_top_100_lp``, with the speed grade's limits. The RTL is the speed
grade's with three patches in ``lp/rtl``.

14.1 What changed
-----------------

The changes are listed below. The clock trees, the placement and the
routing of the top otherwise follow the speed grade's flow.

==========================  ==============================================
Item                        Change from release 3.0
==========================  ==============================================
top clock gates             36 more (``sdlclkp_4``), 41 in all, each with
                            ``scan_en`` at its test enable
partition clock gates       36 more from load enables, 239 in all
partition clock tree        aim of 0.19 ns at the register pins
partition repair on global  changes the cells of failing paths alone
routes
new RTL file                ``xbf_slot_fifo.sv``, the merger's lane FIFO
==========================  ==============================================

14.2 Power
----------

The power figures of the release run of 3.1 (run 031) are compared below
with 3.0 (run 028). The SRAMs stay at 6.25 mW each (section 13.4), so the
top's figures are estimates. The standard cells of both levels with the
SRAMs' Liberty power take 72.56 mW against 82.24 mW, 11.8% less.

==================  ====================  ====================
Figure              3.0                   3.1
==================  ====================  ====================
partition power     11.70 mW              10.81 mW
top power           113.49 mW (estimate)  103.81 mW (estimate)
static IR drop,     0.007%, 0.43%         0.007%, 0.41%
partition and top   (estimate)            (estimate)
idle cell power     9.5% of busy          5.6% of busy
==================  ====================  ====================

The idle ratio falls with the busy power because the new gates are closed
while the ports idle.

14.3 Hand-off files
-------------------

``make handoff-lp`` writes the set ``lp`` in ``build/handoff/lp/``, with the
23 files of the speed grade's set (section 13.5) from the databases in
``build/xbf_part_100_lp`` and ``build/xbf_top_100_lp``. The SDC files are
the speed grade's, which 3.1 shares.

14.4 Socket
-----------

Release 3.1 keeps the socket of 3.0. ``make socket-lp``, the last step of
``make signoff``, compares the final DEFs of both grades from the same run:
the partition's outline, rows and pins, and the top's outline, rows, pins
(supply pins among them) and the places of its four partitions and five
SRAMs, entry by entry. The own check ``macros_held`` compares the top with
the 1.1 ECO top and ``feed_points`` its supply pins with the feed points of
sign-off's power configuration. The partition fills 49.7% of its outline
(run 031).

14.5 Checks run and not run
---------------------------

The checks of the release run (run 031) are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - sign-off of ``xbf_part_100_lp``
     - SIGNOFF PASS as a release run, die-area goal and record included,
       setup +0.149 ns, hold +0.092 ns
   * - sign-off of ``xbf_top_100_lp``
     - SIGNOFF PASS as a release run, die-area goal and record included,
       setup +0.742 ns, hold +0.116 ns
   * - own checks (``make checks-100-lp``)
     - 19 of 19 on the final netlists and parasitics of both release runs,
       among them the scan shift of all 24 chains, the four-state reset
       check and flat timing across both levels
   * - function at 10 ns (``make lp-function``)
     - every target passed on the patched RTL and on both routed
       netlists, among them the workload at 200 M vectors/s and a beam
       latency of 6 cycles
   * - mutant proof
     - slice 2's ``burst_end`` proved equivalent at the top on this
       grade's slice (``make mutant-slice-channel-lp``)
   * - socket
     - ``make socket-lp`` passed against 3.0's final DEFs of the same run
   * - second build
     - ``make lp-pass`` on another clean clone of the same commit gave
       byte-identical final DEFs of both levels and the same verdicts and
       figures, the mutant shares aside, which its runs count with the
       extra benches

The checks below were not run, or rest on less than a full check.

- The sign-off decks' density rules were not run, and the SRAM figures
  rest on typical-only views.
- Edits that widen a gate's window or drop a load enable change no output,
  so neither the bench nor sign-off's mutant check can catch them. Only the
  power figure and the gate count show them (design review record, item
  71).
- The equivalence checks hold ``scan_en`` and ``test_mode`` at 0, and the
  layout declares paths from both false, as in 3.0.
- The partition keeps +0.149 ns of setup at the slow corner, against
  +0.515 ns in 3.0.

15. Top revision of the speed grade (release 3.2)
=================================================

Release 3.2 is release 3.1's top with registered-ready stages at the beam
and dump ports, laid out around release 3.1's partition database, which it
reads unchanged (specification, section 18). Its ports, pins, register map,
ID value, budgets, reset lengths, beam latency of 6 cycles and throughput
are those of section 14, and it fits the same socket. Its sign-off
configuration is ``xbf_top_100_rev``, with the limits of
``xbf_top_100_lp``, and the partition's is ``xbf_part_100_lp``. The RTL is
3.1's with four patches in ``rev100/rtl``.

15.1 What changed at the ports
------------------------------

With ``beam_ready`` and ``dump_ready`` held high every output is the same
in every cycle as in release 3.1. Under backpressure each port holds one
more beat behind the one it offers, so a stalled port takes one more beat
from the design before it stops, and the beats after a stall leave in other
cycles (Interface specification, sections 5.1.1 and 5.2.1). The beats of a
lane or of a bank keep their order, the credits keep their meaning, and
every valid/ready rule of section 5 holds. A receiver that reads beats by
the handshake alone sees no difference. One that counts cycles after a
stall, or pairs the samples of the two beam lanes by cycle, must follow
section 5.1.1.

=========================  ================================================
Item                       Change from release 3.1
=========================  ================================================
beam port                  spare beat behind the port register; the lane
                           buffers move by the spare register's state
dump port                  spare visibility behind the port register; the
                           banks and the updater are served while it is
                           empty
port registers             behind four new clock gates (``sdlclkp_4``,
                           ``scan_en`` at the test enable)
slice counters             stepped from the registered open channel
lane buffer slots          hold the lane's channel, 0 to 11
reset synchronizers        bypass output kept as a net
layout                     setup repairs by sizing at placement and after
                           the tree, macro inputs over 85% of their antenna
                           limit driven from a buffer beside the pin
=========================  ================================================

15.2 Power and cells
--------------------

The figures of the release runs of 3.2 (run 033) are compared below with
3.1 (run 031). The SRAMs stay at 6.25 mW each, so the top's figures are
estimates.

==========================  ====================  ====================
Figure                      3.1                   3.2
==========================  ====================  ====================
top power                   103.81 mW (estimate)  103.24 mW (estimate)
partition power             10.81 mW              10.81 mW
idle cell power             5.6% of busy          4.9% of busy
cells as placed             88,223                85,093
setup repair buffers, top   3,809                 0
setup slack, slow corner    +0.742 ns             +0.976 ns
hold slack, fast corner     +0.116 ns             +0.124 ns
==========================  ====================  ====================

15.3 Erratum
------------

None. The testbench's ``reset_core`` run fails in a four-state simulator on
every release from 2.0 on, at a window read started between ``axi_clk``
edges in the first cycle after a core reset. The register block takes that
address and answers SLVERR as section 6 gives, and the testbench misses the
handshake at its late sample point (run 032). No register or output goes
unknown, and the own check of each reset alone in traffic passes on the RTL
and the routed netlists of 3.1 and 3.2. The testbench is locked, and its
fix follows this release.

15.4 Hand-off files and socket
------------------------------

``make handoff-rev100`` writes the set ``rev100`` in
``build/handoff/rev100/``, with the 23 files of the speed grade's set from
``build/xbf_part_100_lp`` and ``build/xbf_top_100_rev``. The partition's
files are 3.1's. ``make socket-rev`` compares the top's final DEF with
3.1's: outline, rows, pins (supply pins among them) and the places of the
four partitions and five SRAMs, entry by entry. The own checks
``macros_held`` and ``feed_points`` hold them to the 1.1 ECO top and the
power configuration.

15.5 Checks run and not run
---------------------------

The checks of the release run (run 033) are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - sign-off of ``xbf_part_100_lp``
     - SIGNOFF PASS as a release run, record included, setup +0.149 ns,
       hold +0.092 ns, final DEF equal to run 031's
   * - sign-off of ``xbf_top_100_rev``
     - SIGNOFF PASS as a release run, record included, setup +0.976 ns,
       hold +0.124 ns, 103.24 mW (estimate)
   * - own checks (``make checks-100-rev``)
     - 19 of 19 on the final netlists and parasitics of both release runs,
       among them scan shift of all 24 chains, the four-state reset check
       and flat timing across both levels, then the repair census, each
       reset alone in traffic on the RTL and the routed netlists, and the
       socket
   * - function at 10 ns (``make rev100-function``)
     - every target passed on the patched RTL and on both routed
       netlists, among them the workload at 200 M vectors/s and a beam
       latency of 6 cycles
   * - beam stage alone (``make review-beam-stage``)
     - 12 runs of the merger against a model of section 5.1.1 of the
       Interface specification, in Verilator and in the four-state
       simulator, and three failing mergers that its runs catch
   * - core reset in the four-state simulator
     - the testbench's known failure, held by
       ``make check-reset-core-fourstate`` on 3.1's and 3.2's RTL, and the
       small case ``make check-case-bench-phase``
   * - mutant proof
     - slice 2's ``burst_end`` proved equivalent on the revision's slice
       (``make mutant-slice-channel-rev100``)
   * - second build
     - ``make rev100-pass`` on another clean clone gave the same final DEFs
       of both levels and SIGNOFF PASS for both. Its socket step failed on
       3.1's top, which that target did not build; with the dependency
       added after the release commit (136ea12) the own checks passed 19
       of 19 and the four revision steps there

The checks below were not run, or rest on less than a full check.

- The dump port's spare beat has no bench of its own. The locked bench's
  ``dump_stall`` run and the 14 runs cover it at the top.
- The own check of resets in traffic compares no beam or dump content with
  a model across a reset, and runs one fixed random sequence.
- The sign-off decks' density rules were not run, and the SRAM figures rest
  on typical-only views.
- The equivalence checks hold ``scan_en`` and ``test_mode`` at 0, and the
  layout declares paths from both false, as in 3.0.
- 120 standard-cell pins read over 90% of their antenna limit in both
  checkers, the worst 99.8%, with the routed rounds on violations alone.
