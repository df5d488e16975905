.. ============================================================================
.. 028-release-3.0.rst : make signoff of every database, release 3.0
.. ============================================================================

=============================================
Run 028: make signoff of every database, 3.0
=============================================

1. Run
======

``make signoff`` ran on a clean checkout of commit 107d6b1, with the lock
beside it and an empty build folder. It rebuilt every database from its
sources: the 1.0 and 1.1 ECO levels, the metal change, the 2.0 revision and
both levels of the speed grade. It ran the eight sign-off configurations as
release runs, the own checks and function checks of each database and the
hand-off views of all five sets. The run took 160.5 minutes and ended
"steps: 17 passed, 2 failed". The two failures are the metal change on 1.1
(``top-metal-release`` and ``metal-function``), both on its listed slew
item, as in run 023.

A second clean clone of the same commit ran ``make speed-pass`` alongside it
in 51.1 minutes. Both builds and the working build of run 027 gave the same
final DEF of each speed grade level, byte for byte, and the same GDS with
its dates set aside. The second build's runs, which are not release runs,
ended SIGNOFF PASS with 29 and 31 checks passed, the record checks among
them, with the same figures.

2. Sign-off
===========

The verdicts of the release runs are listed below. Every run compared its
figures with ``runs/signoff.csv`` and found them within 2%.

=================  ==================================================  ========
Configuration      Verdict                                             Checks
=================  ==================================================  ========
``xbf_part``       SIGNOFF PASS                                        29
``xbf_top``        SIGNOFF PASS                                        31
``xbf_part_eco``   SIGNOFF PASS                                        30
``xbf_top_eco``    SIGNOFF PASS                                        32
``xbf_top_metal``  SIGNOFF FAIL on electrical, its listed slew item    31
``xbf_top_rev``    SIGNOFF PASS                                        33
``xbf_part_100``   SIGNOFF PASS                                        29
``xbf_top_100``    SIGNOFF PASS                                        31
=================  ==================================================  ========

The speed grade's top ended as below (lines of the release run's log).

::

    PASS  electrical   19 of 19 items passed, 149 s
    PASS  slack        45 of 45 items passed, 151 s
    PASS  antenna      1 of 1 items passed, 171 s
    PASS  drc          3 of 3 items passed, 817 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS xbf_top_100: 31 passed; not applicable: frozen, rebuilt, faults

The figures of the speed grade's release runs are listed below. Power and
IR drop of the top rest on the SRAMs' typical views and are estimates. The
worst slew and antenna ratio were read on the same database in run 027.

==============================  ==================  ==================
Figure                          xbf_part_100        xbf_top_100
==============================  ==================  ==================
setup slack, slow corner        +0.515 ns           +0.614 ns
hold slack, fast corner         +0.097 ns           +0.131 ns
die                             426,670 um2         5,162,576 um2
utilization                     49.8%
cell area                       198,429 um2         293,833 um2
power                           11.70 mW            113.49 mW
static IR drop                  0.007%              0.43%
coverage, lines and branches    100%, 100%          100%, 100%
mutants, all and control        86.7%, 95%          100%, 85%
worst slew, slow corner                             0.443 ns, 0.057 under
worst antenna ratio                                 96.4%, 3.6% under
==============================  ==================  ==================

3. Own checks, function and views
=================================

The own checks passed on all five databases, with 15, 15, 18, 19 and
19 lines. The speed grade's flat timing across both levels gave +0.514 ns
of setup and +0.564 ns of hold at the slow corner in ``func`` and +0.130 ns
of hold at the fast corner. The
metal change's function step failed on its own electrical rule, on the same
listed miss, as in runs 020 and 023. The revision's function step and the
speed grade's (``speed-function``) passed, as did the proof of slice 2's
``burst_end`` mutant on the speed grade's sources. ``make handoff`` wrote 92
files and ``make handoff-speed`` 23.

4. Outcome
==========

Release 3.0 is declared at commit 107d6b1. Both speed grade configurations
gave SIGNOFF PASS as release runs and their own checks passed. Releases 1.0,
1.1 and 2.0 rebuilt with the verdicts of run 023, and the metal change on
1.1 stays a listed miss. The 1.0 partition's files equal their release
digests, and the revision's run passed its record check, but the
revision's final DEF was not compared byte for byte with that of run 023,
whose files were not kept. The density rules were not run, and the SRAM
figures are estimates.
