.. ============================================================================
.. 023-release-2.0.rst : make signoff of release 2.0
.. ============================================================================

===================================
Run 023: make signoff of release 2.0
===================================

1. Run
======

``make signoff`` ran on a clean checkout of commit 83cdad9 with an empty
build folder. It rebuilt the frozen partition and top from synthesis to GDS,
the ECO partition and top from the frozen databases, the metal change from
the ECO top and the revision from its patched sources with the ECO
partition, ran ``signoff run --release`` on all six configurations, the
project's own checks on the four databases and the function checks of the
metal change and the revision, and built the hand-off views. It took 86.8
minutes and ended::

    steps: 11 passed, 2 failed

The checkout had no change after the run. The revision's final DEF was
byte-identical to that of the working build of run 021.

2. Sign-off
===========

The four configurations of release 1.1 and the revision passed as release
runs. The metal change on 1.1 failed on its electrical check alone, whose
item stands on its pending list, since a release run admits no open item::

    SIGNOFF PASS xbf_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xbf_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS xbf_part_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS xbf_top_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF FAIL xbf_top_metal (not signed off): 31 passed; failed: electrical; not applicable: rebuilt, faults
    SIGNOFF PASS xbf_top_rev: 33 passed; not applicable: rebuilt

The revision's report states ``release: true`` and no check left out. Its
figures equal those of run 021 and of ``runs/signoff.csv``: setup +1.572 ns at
the slow corner, hold +0.125 ns at the fast corner, 13,870 cells in
synthesis, 90.26 mW, 160 M vectors/s and a beam latency of 6 cycles. Its
frozen check held the ports, pins, pin order, outline and the places of the
partitions, SRAMs and taps of the 1.1 ECO top, and its faults check failed
the bench on all six clamp and version faults.

3. Own checks, function and hand-off
====================================

The own checks passed on all four databases, 15, 15, 18 and 19 lines.
``metal-function`` failed on its electrical rule alone, as in run 020.
``rev-function`` passed. Its lines are below.

::

    rev checks: the unit test and the clamp run FAIL on the rounding ECO's RTL, reset_core FAILS on the metal change's, and all three PASS on the revision's
    rev-random-start-case: registers FAILS at seeds 1 and 3 without a reset and PASSES with the full resets
    cases: 8 passed, 0 failed
    clamp on build/xbf_top_eco/final.v: BENCH FAIL, as expected
    workload on build/xbf_top_rev/final.v: BENCH PASS
    points: 983 of 983 compared, 0 open, broken or one-sided, 0 differences; 187 outputs, 781 box pins
    equiv_top: PASS

The hand-off views of the four databases were built, 92 files, 23 of them
in the revision's set.

4. Release
==========

Release 2.0 is declared at commit 83cdad9. The metal change on 1.1 still
fails on its listed electrical item, and 2.0 does not ship it. The sign-off
decks' density rules were not run, and the SRAM timing, power and IR figures
are estimates.
