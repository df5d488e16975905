.. ============================================================================
.. 006-top-signoff.rst : first whole sign-off run of the top
.. ============================================================================

=====================================
Run 006: first whole sign-off of top
=====================================

1. Result
=========

The top went through a whole sign-off run on the layout of the partition's
run 004. Every layout, deck, timing and power check passes: placement,
macros, grid, routing, antenna, IR drop, DRC, LVS, slack, clocks and
electrical among them. The verdict is FAIL on seven checks, none of which the
layout decides, as section 4 lists. The run took 28 minutes with 8 jobs.

2. Causes and fixes before the run
==================================

2.1 SRAM places in the GDS
--------------------------

A first attempt failed LVS on gds/cells, with the five SRAMs off their
database places. The DEF reader takes the point of a turned or mirrored
block as its origin when the block's LEF holds no shapes that the layer map
carries, so the R270 banks sat 683.1 um and the mirrored weight store 397.5
um below their places. The GDS step now moves each block so that its turned
LEF outline has the DEF point as its lower left corner.

2.2 Partition outline
---------------------

The partition's die grew from 663.78 um to 666.54 um with its new RTL, and
the top still read a copy of the older abstract. The top was built again on
the current abstract. Its outline grew to 2,836.36 um by 1,890.40 um, and the
feed points of the sign-off configuration moved with it.

2.3 Antennas at SRAM inputs
---------------------------

Sign-off found three SRAM address nets over the met3 side-area rule (ratios
808 to 1,137 against 400), where the router's own check found none. With a
gate area of 0.06 um2 the rule allows about 14 um of met3 into an SRAM input,
and diodes beside the pins were not credited on nets that climb to met4 and
back. Each of the 283 SRAM inputs is now driven from a buffer beside its pin,
kept through repair. The antenna group then passed.

2.4 Slew after extraction
-------------------------

One long net of the register block read 0.523 ns against the 0.5 ns limit
after extraction at the slow corner. The repair on global-route parasitics
now keeps 30% of each slew limit in hand, and runs again after the antenna
diodes.

3. Figures
==========

The table below compares the first attempt, stopped during DRC, with this
run. Slack is the worst over both modes.

=========================  =====================  =====================
Figure                     First attempt          Run 006
=========================  =====================  =====================
die (um)                   2,825.32 x 1,882.24    2,836.36 x 1,890.40
setup slack, slow (ns)     +0.520                 +1.386
hold slack, fast (ns)      +0.070                 +0.074
hold slack, slow (ns)      not read               +0.347
antenna                    3 nets                 pass
electrical                 1 pin over             pass
LVS                        10 cells misplaced     pass
DRC                        not finished           pass
IR drop                    not reached            0.35% (6.3 mV)
=========================  =====================  =====================

The clock figures of the run are listed below. The arrivals are the mean
over each clock's registers, midway between early and late.

=============================  ==========  ==========  ==========
Figure                         slow        typical     fast
=============================  ==========  ==========  ==========
clk mean arrival (ns)          3.253       1.807       1.221
axi_clk mean arrival (ns)      3.323       1.821       1.214
offset (ns)                    +0.070      +0.014      -0.007
=============================  ==========  ==========  ==========

Clock latency is 3.32 ns, clock skew 0.374 ns and the worst clock-pin slew
124 ps at the typical corner. The tree builder put the partitions' registers
0.09 ns to 0.14 ns before the top registers' mean at the slow corner and 0.01
ns to 0.05 ns before it at the fast corner, so no partition pin took a delay
buffer. The flat timing check on both final netlists, one mode a session,
passes at both corners, with hold across the partition boundaries of 0.32 ns
or more at the fast corner.

4. Report lines
===============

The run's summary reads::

    PASS  drc          3 of 3 items passed, 1346 s
    PASS  lvs          12 of 12 items passed, 945 s
    PASS  ir           2 of 2 items passed, 562 s
    PASS  slack        45 of 45 items passed, 399 s
    PASS  clocks       16 of 16 items passed, 484 s
    figures: ... power_mw=92.47 period_ns=12.5 setup_slack_ns=1.3859 hold_slack_ns=0.074365 ...
    SIGNOFF FAIL xbf_top (not signed off): 24 passed; failed: gatesim, equiv, rtl, structure, crossings, levels, record

The failing checks are listed below with their causes.

===========  ==================================================================
Check        Figure and cause
===========  ==================================================================
equiv        4 scan outputs and 4,075 of 4,095 registers differ from the
             synthesized netlist. Scan is added in layout and the
             configuration does not list it as inserted. With the entry
             that the partition's configuration has, equiv passes
             (6 of 6).
rtl          19 outputs, 3,264 registers, 600 resets and 65 macro inputs
             differ from the RTL, for the same reason. With the entry,
             rtl passes (6 of 6).
gatesim      test=reset_core fails on the synthesized and the final netlist
             alike at cycle 18,669 (STATUS stays 0x00000001).
structure    6 unread inputs, s_axi_arprot and s_axi_awprot, not listed
             under an allowance.
crossings    the two reset ports into their synchronizers have no crossing
             entry.
levels       the partition's report that the run named said FAIL. Against
             the partition's passing run of its current GDS the check
             passes.
record       runs/signoff.csv has no row for the top.
===========  ==================================================================

5. Not checked
==============

The deck left density out, and the SRAMs and partitions were checked as black
boxes. Power and IR drop rest on 5 mW for each SRAM and on the partition's own
run. The flat timing check fails when both modes share one session, where the
second mode's clock trees read as if without parasitics. Each mode alone
passes.
