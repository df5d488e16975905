.. ============================================================================
.. 031-release-3.1.rst : make signoff of every database, release 3.1
.. ============================================================================

=============================================
Run 031: make signoff of every database, 3.1
=============================================

1. Run
======

``make signoff`` ran on a clean checkout of commit ab4d371, with the lock
beside it and an empty build folder. After the inputs that several releases
share (the patched sources, the SRAM views and the routed 1.1 ECO top), it
ran three lanes side by side: the 1.x and 2.0 databases, the speed grade
(3.0) and its power-recovered copy (3.1), each with its release runs, own
checks, function checks and hand-off views, and then compared 3.1's socket
with 3.0's. The run took 132.8 minutes and ended "steps: 25 passed, 2
failed". The two failures are the metal change on 1.1
(``top-metal-release`` and ``metal-function``), both on its listed slew
item (110 pins, worst 0.792 ns), as in runs 023 and 028. The 1.1 frozen
and ECO tops and the ECO partition gave the same final DEFs as the working
build.

A second clean clone of the same commit ran ``make lp-pass`` alongside it
in 65.6 minutes. Both builds and the working build of run 030 (pass E)
gave the same final DEF of each 3.1 level, byte for byte, and the second
build's runs, which are not release runs, ended SIGNOFF PASS with 29 and 31
checks passed and the same figures, but for the mutant shares, which a run
that is not a release run counts with the extra benches (93.3% of all at
the partition and 95% of control at the top, against 86.7% and 90%). 3.0's final DEFs from this run equal
those of run 028 byte for byte (sha256 ``3b242ef0`` for the partition and
``a181cdf6`` for the top), and the 1.0 partition equals its digests.

2. Sign-off
===========

The verdicts of the release runs are listed below. Every run compared its
figures with ``runs/signoff.csv`` and found them within 2%.

=====================  ==================================================  ========
Configuration          Verdict                                             Checks
=====================  ==================================================  ========
``xbf_part``           SIGNOFF PASS                                        29
``xbf_top``            SIGNOFF PASS                                        31
``xbf_part_eco``       SIGNOFF PASS                                        30
``xbf_top_eco``        SIGNOFF PASS                                        32
``xbf_top_metal``      SIGNOFF FAIL on electrical, its listed slew item    31
``xbf_top_rev``        SIGNOFF PASS                                        33
``xbf_part_100``       SIGNOFF PASS                                        29
``xbf_top_100``        SIGNOFF PASS                                        31
``xbf_part_100_lp``    SIGNOFF PASS                                        29
``xbf_top_100_lp``     SIGNOFF PASS                                        31
=====================  ==================================================  ========

The power-recovered top ended as below (lines of the release run's log).

::

    PASS  drc          3 of 3 items passed, 1442 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS xbf_top_100_lp: 31 passed; not applicable: frozen, rebuilt, faults

The release runs count the design's own bench alone. They left four
partition mutants and two top control mutants alive. Slice 2's
``burst_end`` (top 105) is proven equivalent on 3.1's slice, the broadcast
phase register without reset (6) and the sticky bit 7 of the output stage
(9) are 3.0's and 1.1's survivors with their proofs. The other three (2 and
22 in the partition, 100 at the top) hold the partition's root gate enable
``busy`` open, which changes no output. The idle clock check, an extra
bench of the partition's sign-off that release runs do not count, killed
all three in the runs of pass E (run 030), whose partition and top reported
only 6, 9 and 105.

3. Figures of 3.1
=================

The figures of both release runs are listed below against 3.0 (run 028).

=================================  ==================  ==================
Figure                             3.0                 3.1
=================================  ==================  ==================
top power (estimate)               113.49 mW           103.81 mW
standard cells and SRAM Liberty    82.24 mW            72.56 mW (-11.8%)
partition power                    11.70 mW            10.81 mW
partition setup, hold              +0.515, +0.097 ns   +0.149, +0.092 ns
top setup, hold                    +0.614, +0.131 ns   +0.742, +0.116 ns
static IR drop, top (estimate)     0.43%               0.41%
mutants, partition, all/control    86.7%, 95%          86.7%, 100%
mutants, top, all/control          100%, 85%           100%, 90%
=================================  ==================  ==================

The own checks (``make checks-100-lp``) passed 19 of 19, with flat timing
at +0.148 ns setup (slow corner) and +0.116 ns hold (fast corner), idle
power at 5.6% of the busy window's and 88,223 cells as placed. The function
checks at 10 ns passed, with 200 M vectors/s and a beam latency of 6 cycles
on the bench, and the mutant proof of slice 2's ``burst_end`` held on 3.1's
slice. ``make handoff-lp`` wrote 23 files and ``make socket-lp`` passed.
The own checks of the other databases passed with 15, 15, 18, 19 and 19
lines, as in run 028, and the hand-off sets hold 138 files.

4. Not checked
==============

The density rules were not run, and the SRAM figures rest on typical-only
views. The misses of the routed margins of the specification, section
16.4, listed in run 030 stand, since the databases are the same.
