.. ============================================================================
.. 029-power-breakdown.rst : where the speed grade's 113.49 mW go
.. ============================================================================

=========================================================
Run 029: power breakdown of release 3.0 and layout trials
=========================================================

1. Run
======

Release 3.0 signs off at 10 ns with the top at 113.49 mW (run 028). The
five SRAMs count 6.25 mW each on top of their Liberty power, and each of the
four partitions counts its own run's 11.70 mW, so the standard cells of both
levels and the SRAMs' Liberty power come to 82.24 mW. This run breaks that
figure down before any change, on the sign-off results of the release
databases (the final DEFs of run 028, byte-identical to those of the working
build that was read here), and judges the first means of recovery on
layout trials.

``make power-breakdown-100`` (``scripts/power_breakdown.py``) reads each
level's instance table from sign-off's power check, sums it by cell class
and by design unit, and traces the clock nets from the clock ports through
buffers, inverters and clock gates. It fails on a row that it cannot read,
on a name that no class takes, and where the class or unit totals differ
from the table or from sign-off's group figures. Its failing case
(``make check-cases-power``) is a table with one unreadable row. A
combinational cell takes the unit of the registers that its output reaches
first.

2. Groups
=========

Sign-off's group figures of both levels are listed below.

=================  ============  ============
Figure (mW)        Partition     Top
=================  ============  ============
clock              3.07          8.52
sequential         5.60          11.52
combinational      3.02          6.07
macro              0             87.38
total              11.70         113.49
=================  ============  ============

The top's macro figure holds the four partitions (46.79 mW), the SRAMs'
6.25 mW each (31.25 mW) and their Liberty power (9.34 mW). The top's own
instance table is 35.44 mW with that Liberty power, 26.10 mW without.

3. Classes
==========

The classes of each level's instance table are listed below, in mW.

==========================  =========  =======  =========  =======
Class                       Partition  Cells    Top        Cells
==========================  =========  =======  =========  =======
registers                   5.57       3,851    11.43      4,110
clock tree cells            2.54       360      8.48       451
clock gates                 0.53       204      0.04       5
synthesized logic           2.63       9,603    0.72       9,499
electrical repair buffers   0.00       5        3.23       4,791
setup repair buffers        0.30       598      1.55       3,551
port buffers                0.06       179      0.33       422
hold buffers                0.02       89       0.05       799
antenna diodes, repeaters   0.00       15       0.03       2,068
spares and ties             0.03       66       0.10       841
other buffers and logic     0.02       93       0.15       1,023
SRAMs (Liberty)             --         --       9.34       5
==========================  =========  =======  =========  =======

4. Units
========

The partition's units are listed below, with their registers and the
logic that feeds them.

==============================  =========  ==========
Unit                            mW         Registers
==============================  =========  ==========
MAC units (18)                  6.18       1,404
clock tree                      2.54       --
beam products and sum           1.34       241
broadcast                       0.52       175
dump buffer                     0.41       1,107
input stage                     0.34       92
weight cache                    0.18       806
output stage                    0.14       21
==============================  =========  ==========

Every partition register is behind a clock gate, the partition's root gate
first. The MAC units' 324 product registers and the 200 product and 35 sum
registers of the beam stages load in every cycle of that gated clock
(1.19e8 edges a second at the product registers against 9.13e7 at the
accumulators), while only the cycles with a vector or an accumulation read
them.

The top's units are listed below.

==============================  =========  ==========  ==============
Unit                            mW         Registers   Free-running
==============================  =========  ==========  ==============
clock tree                      8.48       --          --
bank pipelines                  4.59       1,496       0
merger                          4.09       741         741
west stage                      2.82       360         360
distributor slices              2.39       488         488
partition interface             0.95       --          --
dump unit                       0.84       79          79
weight store, updater           1.24       717         0
register block                  0.50       201         201
SRAMs (Liberty)                 9.34       --          --
==============================  =========  ==========  ==============

5. Causes
=========

**Free-running top registers.** Only the banks, the weight store and the
updater sit behind clock gates. The other 1,896 registers take 7.95 mW,
7.86 mW of it internal power at the clock pin, while their data switch for
0.10 mW. Synthesis put no gate at the top: of 792 register bits with an
enable, 654 have one that comes late in the cycle (from ``beam_ready`` or a
partition's ``vec_ready``) and 138 lie in small sets. A run of synthesis
with a price on power, and one with gates down to sets of three, found no
more to gate (one gate of 70 bits). The largest groups need no late term:
the merger's 672 slot bits (2.67 mW) are written only in a cycle with an
arriving sample, and the slices' 384 burst counter bits (1.83 mW) change
only at a restart or at a burst's last transfer. Both can be gated from
registered terms that hold every load, by a change of the RTL. Most of this
share can be recovered.

**Top clock tree.** 8.48 mW, 6.23 mW of it ahead of any gate, in 437 cells
and 81.9 mm of wire. Wire and pin capacitance are about equal (14.3 and
15.1 pF). The tree aims at 0.20 ns at the register pins, and the top's
registers wait about 2 ns for the partitions' internal latency, so the
paths are 6 to 13 cells deep. Gating the registers above puts their leaves
behind gates. A looser slew aim takes cells out, up to the 150 ps that
sign-off allows at clock pins at the typical corner.

**Top repair buffers.** 4.79 mW. The electrical repair at placement finds
3,185 slew and 1,167 capacitance faults on the top's long nets and inserts
5,092 buffers, 918 of them ``buf_12`` or ``clkbuf_16``. The setup repair
starts at -0.947 ns on paths from ``beam_ready`` (input at 4.48 ns, ten
levels of logic to the merger's slot enables), sizes 10,819 cells up and
ends at +0.534 ns, far above its aim. The paths are logic depth behind a
late port, not placement. About 2,600 ``clkbuf`` cells on data nets are
repair buffers too, not clock cells.

**Partition clock tree.** 2.54 mW in 360 cells and 64.9 mm, counted four
times at the top. The builder's own aim gave 0.16 ns at the registers.

6. Layout trials
================

Each trial reran one stage of the 3.0 layout with one change and priced the
stage by ``flow/common/power_estimate.tcl``: the activity of run 028's
workload, placement parasitics, and each clock-tree cell at the rate of the
gate or port that drives its branch. On the final databases with their
typical SPEF the script reads 12.05 mW for the partition (sign-off 11.70)
and 35.49 mW for the top's table (sign-off 35.44). It prices a register
behind a new gate poorly, so the RTL change was judged by a sign-off run.

==============================================  ===========  ===========
Trial (stage)                                   Clock tree   Stage total
==============================================  ===========  ===========
partition, 3.0 tree (5_clock)                   1.762        10.757
partition, slew aim 0.30 ns                     1.294        10.317
partition, slew aim 0.35 ns                     1.268        10.283
partition, slew aim 0.40 ns                     1.345        10.376
partition, clusters of 32, 150 um               1.686        10.677
partition, slew aim 0.20 ns                     1.554        10.557
top, 3.0 tree (7_clock)                         8.950        36.329
top, slew aim 0.30 ns                           7.517        34.902
top setup repair as 3.0 (5_resize)              --           34.519
top setup repair with slack given to power      --           34.136
top setup repair on failing paths alone         --           34.014
==============================================  ===========  ===========

The partition at 0.30 ns and the top at 0.30 ns were laid out in full and
signed off: clock-pin slew at the typical corner read 204 ps and 178 ps
against sign-off's 150 ps, and the top had 9 pins over 0.5 ns at the slow
corner. The partition's aim was set to 0.19 ns, for which its placed tree
reads about 0.10 ns at the typical corner, and the top kept 0.20 ns (run
030). The repair on failing paths
alone left the top at -0.947 ns, and giving slack to power inserted 7,783
buffers for 0.38 mW, so the placement repair was left as in 3.0. Power
recovery on the placed top and partition (``repair_timing -recover_power``)
changed no cell in either.

7. Not checked
==============

The unit of a combinational cell follows its nearest registers, so logic
shared by two units counts once, in one of them. The trial estimates price
wires from placement. The SRAMs' 6.25 mW each is an estimate of the
specification and lies outside this run.
