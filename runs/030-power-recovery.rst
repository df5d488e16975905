.. ============================================================================
.. 030-power-recovery.rst : layouts of the power-recovered speed grade
.. ============================================================================

=====================================================
Run 030: power recovery of the 100 MHz speed grade
=====================================================

1. Run
======

The power-recovered grade (``xbf_part_100_lp``, ``xbf_top_100_lp``) is the
speed grade with the RTL patches of the specification, section 17, and
layout settings of its own. Five passes were laid out to GDS and signed off
in the working build, each with the fixes that the one before showed. The
target is at most 105.2 mW at the top, 10% less standard-cell power than
3.0's 82.24 mW with the SRAMs at 6.25 mW each (run 029).

2. Passes
=========

The passes are listed below. Top power is sign-off's, with each partition
at its own run's figure. Pass A's top run was stopped after its power
check, so its figure is the instance table's sum.

====  ====================================  ==========  ==========  =============================
Pass  Change over the pass before           Partition   Top         Result
====  ====================================  ==========  ==========  =============================
A     top clock gates (slice counters,      11.23 mW    104.79 mW   clock-pin slew at the typical
      merger slots); tree aims 0.30 ns at                           corner 204 ps (partition) and
      both levels                                                   178 ps (top) against 150 ps;
                                                                    9 top clock pins over 0.5 ns
B     partition load enables; aims          10.88 mW    103.99 mW   every check passed; the
      0.19 ns and 0.22 ns                                           partition filled 50.02% of its
                                                                    outline (own check)
C     partition repair gives spare slack    10.92 mW    not signed  top setup -1.828 ns in the
      to area and power                                 off         flow's final timing
D     C undone; partition repair on         10.81 mW    104.29 mW   top failed slew on the
      global routes on failing paths                                ``axi_clk`` root (0.539 ns)
      alone; slice window on a taken
      restart
E     top tree aim back to 0.20 ns          10.81 mW    103.81 mW   both SIGNOFF PASS
====  ====================================  ==========  ==========  =============================

Pass A showed the gain of the top's gates at once: the merger fell from
3.05 mW to 0.53 mW and the slices from 2.31 mW to 0.52 mW. The estimate of
run 029 had priced them at a quarter of that (design review record, item
75). The looser trees failed sign-off's clock-pin slew at the typical
corner, which the flow does not read. In pass B the partition's 36
inferred gates (about 720 um2) took the routed partition over 50% by
0.016 points, and pass C's slack for area brought it back to 49.8% but
slowed the partition's ports. The top's routed repair then strung 25 small
buffers on ``u_part0/beam_data[14]``, and the path to the merger missed
setup by 1.828 ns. In pass D the repair on global routes changed 11 cells
where it had sized some 750 on paths that met, and the partition filled
49.7%. The top's tree at 0.22 ns left the ``axi_clk`` root net at
0.539 ns, and a layout at 0.20 ns read 0.5 mW less in the stage estimate,
although it has 592 tree cells against 414, so pass E keeps 3.0's aim.

3. Where the power went
=======================

The classes of pass E are compared below with 3.0 (run 029), in mW.

==========================  =========  =========  =========  =========
Class                       Partition  Partition  Top        Top
                            3.0        3.1        3.0        3.1
==========================  =========  =========  =========  =========
registers                   5.57       5.03       11.43      7.00
clock tree cells            2.54       2.13       8.48       6.67
clock gates                 0.53       0.62       0.04       0.13
synthesized logic           2.63       2.62       0.72       0.78
setup repair buffers        0.30       0.29       1.55       1.82
electrical repair buffers   0.00       0.00       3.23       2.92
other                       0.13       0.13       0.65       0.65
SRAMs (Liberty)             --         --         9.34       9.34
instance table              11.70      10.81      35.44      29.30
==========================  =========  =========  =========  =========

The top's standard cells and the SRAMs' Liberty power take 72.56 mW
against 82.24 mW, 11.8% less. Of the 9.68 mW, the four partitions give
3.54 mW and the top's own cells 6.14 mW. The top's registers fall by
4.43 mW and its tree by 1.80 mW, as the gated slots and counters take their
leaves behind gates. The repair buffers stay near 3.0's: the placement
repair still meets ``beam_ready`` paths (run 029) with 3,809 buffers.

4. Slack and margins
====================

The sign-off slacks of pass E are listed below against 3.0 (run 028).

=====================  ==================  ==================
Figure                 3.0                 3.1 (pass E)
=====================  ==================  ==================
partition setup, hold  +0.515, +0.097 ns   +0.149, +0.092 ns
top setup, hold        +0.614, +0.131 ns   +0.742, +0.116 ns
clock-pin slew at the  118 ps, 113 ps      124 ps, 119 ps
typical corner
partition utilization  49.8%               49.7%
=====================  ==================  ==================

The partition spends 0.366 ns of setup slack, mostly on the looser tree and
on the repair on global routes, which now stops at its aim. Pass E's own
checks (19 of 19) and function checks passed in the working build, and run
031 repeats them.

``make top100lp-correlate`` read the routed margins of the specification,
section 16.4, on pass E's top. They are listed below against 3.0 (run 027).

================================  ==================  ==================
Figure                            3.0                 3.1 (pass E)
================================  ==================  ==================
worst slew, flow                  0.426 ns            0.433 ns (clock)
worst slew, sign-off              0.443 ns            0.459 ns (clock)
pins of 0.35 ns or more, sign-    up to 1.093         up to 1.110
off over flow
worst antenna ratio, sign-off     96.4%               99.3%
worst macro input, sign-off       72.7%               97.4%
================================  ==================  ==================

Two aims are missed. The worst pin is the input of a ``clkbuf_16`` on the
root net of a gated branch, whose driver is already the largest clock
buffer, 3 ps over the flow's 0.43 ns for clock nets. Two macro inputs
stay over 85% of their antenna limit after the routed rounds, and a layout
with five rounds (two more, with bridges only) left the same two nets
(design review record, item 77). Sign-off passes both checks.

5. Not checked
==============

The passes were not repeated from clean clones. Pass C's top was not
signed off, and pass A's top run was stopped before its end.
