.. ============================================================================
.. 003-part-route-signoff.rst : partition from the clock tree to sign-off
.. ============================================================================

=================================================
Run 003: partition routing, GDS and sign-off
=================================================

1. Result
=========

The partition was taken from its clock stage through global routing, detailed
routing, fill, the final database with its parasitics at three corners, the
merged GDS, and the abstract and timing views for the top. A whole sign-off
run on that layout passed every layout, deck and timing check: routing,
antenna, grid, placement, DRC, LVS, IR drop, power, slack, electrical, clocks,
corners, parasitics, sdc, constrained and exceptions. It failed bench,
coverage, mutants, gatesim, equiv, rtl and record, none of them on a fault
of the layout. Section 5 gives each with its figure and cause.

The partition's RTL changed while the first layout was in sign-off, so the
layout was built again from the new netlist and timed by the sign-off groups
slack, electrical, clocks, antenna and routing, which all passed again.

2. Flow
=======

The stages added after the clock stage are listed below with their wall
times on 8 threads.

===============  =====================================================  ==========
Stage            Work                                                   Time (s)
===============  =====================================================  ==========
6_groute         global route on met1 to met4, repair of slew, setup    3.0
                 and hold on routed estimates, antenna diodes at a 30%
                 ratio margin
7_route          detailed route, antenna rounds on the routed wires     3.1
8_fill           filler cells, supply connections                       0.9
final            database, DEF and netlist, checks, SPEF per corner     3.8
final timing     one session a corner, from the final SPEF              0.7 each
GDS              KLayout merge, pin shapes copied from datatype 16      6.4
                 to 20
views            abstract and one timing view a corner, each in its     1.4 each
                 own session, from constraints without driving cells
===============  =====================================================  ==========

On the second layout, global routing ended without overflow and with no
gcell edge over its adjusted capacity. Detailed routing ended with no marker,
and antenna repair left no violation. At global routing 51 nets were mended
with 5 diodes, 2 repeaters and 2 load gates, and on the routed wires 76 nets
with 110 jumpers. The global-route repair added 31 hold buffers.

3. Hold margin
==============

With a hold margin of 0.10 ns in the global-route repair, the extracted
layout met hold by only 0.069 ns at the fast corner. A margin of 0.15 ns
raised it to 0.105 ns without a loss of setup. The partition is placed four
times and hold across its boundary is judged flat at the top, where a
block's inner hold has read a few picoseconds worse, so the larger margin was
kept. The flow's own figures after extraction are
compared below.

=========================  ============  ============
Figure                     Margin 0.10   Margin 0.15
=========================  ============  ============
setup, slow corner (ns)    +0.484        +0.490
hold, fast corner (ns)     +0.069        +0.105
hold, slow corner (ns)     +0.342        +0.458
=========================  ============  ============

4. Clock tree
=============

The clock stage's tree, with its skew bound of 0.25 ns, needed no change.
After extraction the slew at register clock pins at the typical corner is
117 ps at most, within the sign-off limit of 150 ps, and every register on
a port path lies within 0.08 ns of the mean arrival against a bound of
0.30 ns. At the slow corner the same pins reach 205 ps, which no limit
binds. The figures of both layouts as sign-off read them are listed below.

===========================  ============  ============
Figure                       First layout  Second layout
===========================  ============  ============
latency, slow corner (ns)    2.018         1.916
latency, typical (ns)        1.094         1.038
latency, fast corner (ns)    0.728         0.692
register skew (ns)           0.132         0.158
port register skew (ns)      0.077         0.074
clock pin slew, typical      117           105
(ps)
===========================  ============  ============

The timing views carry the latency, so that the top's tree can deliver the
clock early by it. Without the driving cell the views give 1.80 ns to
1.90 ns as the slow corner's insertion delay.

5. Sign-off
===========

The figures of the whole run and of the groups on the second layout are
listed below.

===========================  ============  ============
Figure                       Whole run     Groups,
                             (first)       second
===========================  ============  ============
setup slack, slow (ns)       +0.669        +0.760
hold slack, fast (ns)        +0.094        +0.113
hold slack, slow (ns)        +0.380        +0.431
router markers               0             0
DRC markers (deck)           0             not run
LVS                          pass          not run
IR drop                      0.005%        not run
power (mW)                   9.56          not run
cell area (um2)              195,963       not run
utilization                  47.3%         not run
wire length (um)             582,997       573,628
===========================  ============  ============

The checks that failed are listed below.

===========  ================================================  ===============================
Check        Figure                                            Cause
===========  ================================================  ===============================
equiv        scan_out[3:0] and 3,846 of 3,847 registers        scan is not listed as inserted
             differ from the synthesized netlist               in the configuration
rtl          scan_out[3:0], beam_channel[2:1] and 3,831        scan as above, and the RTL of
             registers differ from the RTL                     the output stage changed after
                                                               the netlist was synthesized
bench        8 of 15 runs fail, such as "lane 0: 17 samples    the top's bench and RTL
             in flight, more than the buffer"
coverage     cannot run: a bench run fails                     as bench
mutants      cannot run: a bench run fails                     as bench
gatesim      0 of 24 runs pass, each stopping at cycle 0       the bench's start on a netlist,
             on "unexpected dump beat channel 11 baseline      not the layout
             6", on the synthesized netlist too
record       runs/signoff.csv has no row for the partition     no run was recorded yet
===========  ================================================  ===============================

With an entry that lists the scan ports as inserted and holds ``scan_en`` and
``test_mode`` at 0, equiv and rtl both passed on the second layout, which was
built from the new RTL. In rtl, 425 of 11,603 compare points rest on 20,000
random cycles rather than on proof. That entry is not yet in the partition's
configuration. The layout cannot mend the other failures.

6. Report lines
===============

The flow's final checks and its timing of the second layout read as
follows::

    final: PASS: 0 nets break the antenna rules
    final: PASS: 0 routing rule markers
    timing: slow    setup 0.599 ns, tns 0.000 ns, hold 0.330 ns
    timing: typical clock pin slew 0.114 ns at g_unit[5].u_mac.acc_im[0][14]$_DFFE_PP_/CLK, 0 of 3863 pins over 0.150
    timing: fast    setup 3.573 ns, tns 0.000 ns, hold 0.089 ns

The whole sign-off run ended with::

    PASS  drc          3 of 3 items passed
    PASS  lvs          9 of 9 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF FAIL xbf_part (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, equiv, rtl, record

7. Not checked here
===================

DRC, LVS, IR drop and power were not run on the second layout here. Run 004
ran them in a whole sign-off. The
DRC deck left density out. The spare cells moved at most 11 um in legal
placement and stay beside the beam output stage. Hold across the partition's
boundary is left to the flat timing check at the top.
