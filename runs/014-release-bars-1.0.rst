.. ============================================================================
.. 014-release-bars-1.0.rst : release bars on the release 1.0 databases
.. ============================================================================

==============================================
Run 014: release bars on the 1.0 databases
==============================================

1. Run
======

``signoff run --release`` ran on the four configurations of commit 28e7102,
each with its own output folder, on the databases that the clean
``make signoff`` of run 013 had built. No file of that build was rebuilt. The
runs went side by side with 3 or 4 threads each.

Each configuration passed, and none had a pending item or a check left out::

    SIGNOFF PASS xbf_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xbf_part_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS xbf_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS xbf_top_eco: 32 passed; not applicable: rebuilt, faults

Each report gives ``release: true`` and an empty list of checks not run. The
runs took 746 s, 857 s, 1,432 s and 1,798 s. Their figures equal those of
run 013.

2. What the bars changed
========================

A release run does not count the extra bench, so the idle clock probes of
``tests/xbf_idle_clock_check.sv`` no longer kill mutants. The survivors that
the release runs printed are listed below. The mutant check still passed at
every configuration.

=============  ======================================================  ==========
Level          Survivor                                                Killed
                                                                       outside a
                                                                       release
=============  ======================================================  ==========
partition      ``busy`` term ``~vec_ready`` stuck at 1 (clock enable)  yes
partition      ``u_input.bnd_valid`` inverted in ``busy``              yes
partition      broadcast ``phase`` register without reset              no
partition      weight cache pair-3 select stuck at 1 (control)         no
ECO partition  the four above, and sticky bit 7 of the output stage    no
top            ``u_part1.busy`` term stuck at 1 (control)              yes
top            ``u_part2.busy`` term inverted (control)                yes
top            ``u_slice2.burst_end`` inverted (control)               no
=============  ======================================================  ==========

The clock-enable mutants change power only, and only a probe inside the
design sees them, which the design's own bench may not place. They stay as
survivors at a release.

3. Not run
==========

The sign-off decks' density rules were not run (``drc`` notes "density was
not checked"), as in run 013.
