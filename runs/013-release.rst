.. ============================================================================
.. 013-release.rst : make signoff from a clean checkout, release 1.0
.. ============================================================================

==================================================
Run 013: make signoff from a clean checkout, 1.0
==================================================

1. Run
======

``make signoff`` ran on a clean checkout of commit 28e7102 with an empty
build folder. It rebuilt the frozen partition and top from synthesis to GDS,
the ECO partition and top from the frozen databases, ran ``signoff run`` on
all four configurations, the project's own checks on both databases, and
built the hand-off views. It took 59.7 minutes and ended::

    steps: 7 passed, 0 failed

The two files that the build writes into the sign-off configurations
(``signoff/xbf_top.power.toml`` and ``signoff/xbf_part_eco.frozen.toml``)
came out equal to the committed ones.

2. Sign-off
===========

Every configuration passed, with its record check against
``runs/signoff.csv``::

    SIGNOFF PASS xbf_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xbf_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS xbf_part_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS xbf_top_eco: 32 passed; not applicable: rebuilt, faults

The main figures of the four runs are listed below. They equal those of
runs 011 and 012.

=====================  ===========  ===========  ===========  ============
Figure                 xbf_part     xbf_top      xbf_part     xbf_top
                                                 _eco         _eco
=====================  ===========  ===========  ===========  ============
setup, slow (ns)       +0.992       +1.497       +0.879       +1.497
hold, fast (ns)        +0.118       +0.089       +0.118       +0.089
die (um2)              426,670      5,162,576    426,670      5,162,576
IR drop                0.006%       0.35%        0.006%       0.34%
power (mW)             9.00         92.40        9.35         89.93
throughput (M/s)       160          160          160          160
latency (cycles)       6            6            6            6
cells added, removed                             374, 120     0, 0
=====================  ===========  ===========  ===========  ============

The top's setup figure and both tops' IR and power rest on the SRAMs'
typical-only views and are estimates.

3. Own checks
=============

``make checks`` and ``make checks-eco`` each gave 11 passed and 0 failed.
The lines that differ between the two databases are::

    idle power      design    PASS idle cell power is 8.5% of the busy window's, limit 15%
    cell count      design    INFO 80,639 cells without fill, decap and taps (4 x 14,137 + 24,091), 124,367 with taps, -2.8% from about 83,000

    idle power      design    PASS idle cell power is 8.4% of the busy window's, limit 15%
    cell count      design    INFO 81,659 cells without fill, decap and taps (4 x 14,392 + 24,091), 125,387 with taps, -1.6% from about 83,000

4. Hand-off
===========

``make handoff`` wrote 46 files in ``build/handoff/frozen/`` and
``build/handoff/eco/``: GDS, LEF, Liberty at three corners, netlist, SPEF at
three corners and both modes' SDC of each level, and each database's flat
netlist.

5. Not run
==========

The sign-off decks' density rules were not run. The release bars of
``signoff run --release`` were not applied, since the idle clock check is an
extra bench, which a release does not count.
