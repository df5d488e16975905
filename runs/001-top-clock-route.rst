.. ============================================================================
.. 001-top-clock-route.rst : top from the placed database to GDS
.. ============================================================================

=====================================
Run 001: top clock trees and routing
=====================================

1. Result
=========

The top was taken from its legal placement through the clock trees, global
and detailed routing, fill, the final database with its parasitics and the
merged GDS. The routed layout has no router markers and no antenna faults.
After extraction it meets setup by 0.42 ns at the slow corner and hold by
0.03 ns at the fast corner, with the partition views of the routed partition.
The sign-off groups slack, electrical, clocks, placement, macros, grid,
routing, antenna, sdc, constrained, exceptions, corners and parasitics pass
on it. Run 002 records the whole sign-off run.

2. Clock trees
==============

2.1 Partition branches
----------------------

``clk`` feeds one tree for the top registers, the ten SRAM clock pins behind
the bank and weight store root gates, and the four partition clock pins. The
tree builder balances the partition pins by the insertion delay that the
partition views give, which is 1.80 ns to 1.93 ns at the slow corner.
A first tree built without a skew bound put the top registers at 5.3 ns and
the partition pins at 2.0 ns, so that the partitions' registers ran 1.3 ns
ahead of the top's. With the skew bound at 0.30 ns the top registers came to
3.4 ns, and the partitions' registers lay 0.11 ns to 0.19 ns early at the slow
corner.

The clock stage now estimates the mean arrival at each partition's registers
as the pin's arrival plus the midpoint of the view's earliest and latest
insertion delay, at the pin's slew. It adds a buffer in front of a partition
pin while that brings the partition's mean closer to the top registers' mean
at both corners, the slow offset scaled down by the ratio of the tree's
latencies. Two partitions took one buffer each. The table below lists the
offsets of the partitions' registers from the top registers' mean arrival.

==========  ==============  ==============  ===========
Partition   Slow (ns)       Fast (ns)       Buffers
==========  ==============  ==============  ===========
u_part0     -0.123          -0.031          0
u_part1     +0.107          +0.048          1
u_part2     -0.162          -0.032          0
u_part3     +0.118          +0.057          1
==========  ==============  ==============  ===========

The flat timing check on both final netlists with both sets of parasitics
gives the hold slack across each partition boundary at the fast corner in
the functional mode, listed below.

==========  ================  ================
Partition   Into (ns)         Out of (ns)
==========  ================  ================
u_part0     0.340             0.410
u_part1     0.404             0.450
u_part2     0.412             0.368
u_part3     0.429             0.493
==========  ================  ================

2.2 SRAM clock pins
-------------------

A stock tree had clocked SRAMs 1.5 ns before the top's flip-flops on an
earlier design. Here each bank's root gate drives its SRAM's two clock pins
and the bank controller's registers, and the tree builder hangs both pins on
that gate's branch like registers. After repair the ten pins lie between
-0.054 ns and +0.045 ns of the top registers' mean arrival at the slow corner
and between -0.032 ns and +0.017 ns at the fast corner, so no pin was moved
by hand. The clock stage reports these offsets on every run.

2.3 Register clock
------------------

``axi_clk`` has a tree of 203 registers, whose latency of 0.8 ns lay 2.6 ns
before the ``clk`` registers. A chain of 16 buffers at its root brings it to
the same mean arrival, chosen by the same rule as the partition buffers. The
constraints carry the 0.10 ns allowed between the two clock ports as 0.10 ns
of extra uncertainty on paths between the clocks (0.45 ns setup, 0.15 ns
hold), as the specification states. The offsets after extraction are listed
below.

==========  =====================  =====================  ============
Corner      clk mean (ns)          axi_clk mean (ns)      Offset (ns)
==========  =====================  =====================  ============
slow        3.373                  3.591                  +0.218
typical     1.879                  1.955                  +0.076
fast        1.265                  1.298                  +0.033
==========  =====================  =====================  ============

3. Global routing
=================

At a placement density of 0.60 the cells crowded the gaps on both sides of
the weight store. Global routing ran 1,243 tracks over its adjusted capacity
on 810 gcell edges, and the router judged that detailed routing could fill
only half of the demand near the east gap (216% at 1752.6, 1421.4 um). The
layout was not routed on. At a density of 0.45 the excess fell to 433 tracks
on 375 edges, all within the free tracks, with no such warning. Detailed
routing then ended without markers after five passes.

The table below compares the two placements at global routing.

=======================  ==============  ==============
Figure                   Density 0.60    Density 0.45
=======================  ==============  ==============
edges over capacity      810             375
tracks over capacity     1,243           433
overflow                 0               0
setup slack (ns)         +0.255          +0.343
hold slack (ns)          +0.100          +0.100
=======================  ==============  ==============

4. Electrical limits
====================

The first extracted layout read two SRAM read-data nets into the banks'
registers 5 ps and 7 ps over the 0.5 ns slew limit. Keeping 20% of each slew
limit in hand in the global-route repair left one scan input 16 ps over,
because the antenna diodes come after that repair and load their nets. The
repair now runs again once the diodes are in. A 50% margin also cleared it,
but took 3,161 buffers against 72.

5. Report lines
===============

The final timing of the flow, one corner a session with that corner's
partition view, reads as follows::

    timing: slow    setup 0.416 ns, tns 0.000 ns, hold 0.377 ns
    timing: typical setup 3.601 ns, tns 0.000 ns, hold 0.137 ns
    timing: typical clock pin slew 0.128 ns at u_bank1.u_ram.u_macro/clk0, 0 of 4104 pins over 0.150
    timing: fast    setup 4.638 ns, tns 0.000 ns, hold 0.029 ns

The sign-off groups that were run on it gave::

    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    figures: period_ns=12.5 setup_slack_ns=0.51953 hold_slack_ns=0.070333
    PASS  clocks       16 of 16 items passed

6. Not checked here
===================

The flat timing check fails in the scan shift mode when both modes are timed
in one session. The second mode's clock trees then read 1.4 ns faster than in
a session of their own, as if without parasitics, and hold from ``clk`` to
``axi_clk`` registers reads -0.485 ns. Timed alone, the shift mode meets
hold by 0.420 ns at the slow corner and 0.034 ns at the fast corner. The
check script is not changed by this run. Function, logic, power, IR drop,
DRC and LVS were left to run 002.
