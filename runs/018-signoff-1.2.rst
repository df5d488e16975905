.. ============================================================================
.. 018-signoff-1.2.rst : make signoff with five configurations, release 1.2
.. ============================================================================

===================================================
Run 018: make signoff with five configurations, 1.2
===================================================

1. Run
======

``make signoff`` ran on a clean checkout of commit 61501ba with an empty
build folder. It rebuilt the frozen partition and top from synthesis to GDS,
the ECO partition and top from the frozen databases and the metal change from
the ECO top, ran ``signoff run --release`` on all five configurations, the
project's own checks on the three databases and the metal change's function
checks, and built the hand-off views. It took 75.4 minutes and ended::

    steps: 8 passed, 2 failed

The checkout had no change after the run. The metal change's final DEF was
byte-identical to that of run 017.

2. Sign-off
===========

The four configurations of release 1.1 passed again as release runs, and the
metal change failed on its open electrical check alone, since a release run
admits no open item::

    SIGNOFF PASS xbf_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xbf_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS xbf_part_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS xbf_top_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF FAIL xbf_top_metal (not signed off): 31 passed; failed: electrical; not applicable: rebuilt, faults

The metal change's electrical items and figures equal those of run 017::

    fail slew/func/ss_100C_1v60: 69 pins over; worst spare_merger_7_nor2_2/B 1.913 ns (at most 0.5)
    fail capacitance/func/ss_100C_1v60: 2 pins over; worst u_merger.beam_data[22]$_DFFE_PP0P_/Q 147.4 fF (at most 115.4)
    fail slew/func/tt_025C_1v80: 51 pins over; worst spare_merger_7_nor2_2/B 1.176 ns (at most 0.5)
    fail slew/func/ff_n40C_1v95: 31 pins over; worst spare_merger_7_nor2_2/B 0.8009 ns (at most 0.5)
    PASS  record       22 of 22 items passed

Setup is +0.484 ns at the slow corner, hold +0.087 ns at the fast corner,
with 82 nets routed again and no cell added, removed, resized or moved.

3. Own checks and function
==========================

``make checks`` and ``make checks-eco`` gave 15 passed and 0 failed each, and
``make checks-metal`` 18 passed and 0 failed, with the lines of run 017.
``make metal-function`` passed the clamp's unit bench (65,536 words), the
clamp run's failure on the 1.1 RTL and netlist and its pass on 1.2, the
workload on the 1.2 netlist (160 M vectors/s, latency 6 cycles) and the top's
equivalence (983 of 983 points), and failed on its electrical rule::

    electrical: slow: 71 pins over their limits
    electrical: fast: 23 pins over their limits

The rule reads the flow's own extraction, which finds two pins more than
sign-off at the slow corner.

4. Hand-off
===========

``make handoff`` wrote 69 files in ``build/handoff/frozen/``,
``build/handoff/eco/`` and ``build/handoff/metal/``.

5. Outcome
==========

Release 1.1 stays the release, and 1.2 is not declared. The two failed steps
are the lane 1 slew and load miss of Specification 14.6, which stands on the
pending list. The sign-off decks' density rules were not run.
