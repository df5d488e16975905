.. ============================================================================
.. 016-release-1.1.rst : make signoff with the release bars, release 1.1
.. ============================================================================

====================================================
Run 016: make signoff with the release bars, 1.1
====================================================

1. Run
======

``make signoff`` ran on a clean checkout of commit 5e3b18b with an empty
build folder. It rebuilt the frozen partition and top from synthesis to GDS,
the ECO partition and top from the frozen databases, ran ``signoff run
--release`` on all four configurations, the project's own checks on both
databases, and built the hand-off views. It took 66.6 minutes and ended::

    steps: 7 passed, 0 failed

The files that the build writes into the sign-off configurations came out
equal to the committed ones, and the checkout had no change after the run.
The top's final DEF and netlist were byte-identical to those of run 015.

2. Sign-off
===========

Every configuration passed as a release run, with its record check against
``runs/signoff.csv``. Each report gives ``release: true`` and no check left
out::

    SIGNOFF PASS xbf_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xbf_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS xbf_part_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS xbf_top_eco: 32 passed; not applicable: rebuilt, faults

The main figures are listed below with those of release 1.0 (run 013).

=====================  ===========  ===========  ===========  ============
Figure                 xbf_part     xbf_top      xbf_part     xbf_top
                                                 _eco         _eco
=====================  ===========  ===========  ===========  ============
setup, slow (ns)       +0.992       +0.488       +0.879       +0.488
setup in 1.0 (ns)      +0.992       +1.497       +0.879       +1.497
hold, fast (ns)        +0.118       +0.087       +0.118       +0.087
hold in 1.0 (ns)       +0.118       +0.089       +0.118       +0.089
die (um2)              426,670      5,162,576    426,670      5,162,576
IR drop                0.006%       0.35%        0.006%       0.34%
power (mW)             8.99         92.86        9.35         90.38
throughput (M/s)       160          160          160          160
latency (cycles)       6            6            6            6
=====================  ===========  ===========  ===========  ============

The top's IR and power figures rest on the SRAMs' typical-only views and are
estimates. The mutants that survived the release runs are those of run 014.

3. Partitions
=============

Both partitions were synthesized and laid out again from the same sources
and scripts. The own check of the partition files found the netlist, DEF,
GDS, abstract, timing views and parasitics of each, frozen and ECO, equal to
the digests of release 1.0 (20 files), the GDS files with their dates set to
zero. The GDS files differ from those of release 1.0 in their dates only.

4. Own checks
=============

``make checks`` and ``make checks-eco`` each gave 15 passed and 0 failed. The
frozen database's lines are::

    scan shift      xbf_part  PASS 4 chains of xbf_part flush at their lengths
    scan shift      xbf_top   PASS 20 chains of xbf_top flush at their lengths with axi_clk at +0 ns
    scan axi late   xbf_top   PASS 20 chains of xbf_top flush at their lengths with axi_clk at +2 ns
    scan axi early  xbf_top   PASS 20 chains of xbf_top flush at their lengths with axi_clk at -2 ns
    flat timing     design    PASS every corner
    clock levels    design    PASS every level within 0.3 ns of the mean arrival of top:clk
    spares          xbf_top   PASS 240 spare cells in 8 clusters and 8 revision cells for 0x01, each moved at most 20 um
    idle power      design    PASS idle cell power is 9.1% of the busy window's, limit 15%
    part release    xbf_part  PASS 20 files equal their digests in flow/xbf_part/release-1.0.digests
    cell count      design    INFO 78,201 cells without fill, decap and taps (4 x 14,137 + 21,653), 121,929 with taps, -5.8% from about 83,000

Flat timing over all four placements gave a worst setup of +0.566 ns
(``func``, slow) and a worst hold of +0.087 ns (fast) for the frozen
database, and +0.562 ns and +0.087 ns for the ECO database. The ECO
database's idle power is 9.0% and its cell count 79,221.

5. Hand-off
===========

``make handoff`` wrote 46 files in ``build/handoff/frozen/`` and
``build/handoff/eco/``, as in release 1.0.

6. Not run
==========

The sign-off decks' density rules were not run. No trial metal change of a
revision bit was made. The scan chain report is not part of ``make
signoff``; its figures are those of run 015, whose top database this run
rebuilt byte for byte.
