.. ============================================================================
.. 033-release-3.2.rst : make signoff of every database, release 3.2
.. ============================================================================

=============================================
Run 033: make signoff of every database, 3.2
=============================================

1. Run
======

``make signoff`` ran on a clean checkout of commit 34cd374, with the lock
beside it and an empty build folder. After the inputs that several releases
share, it ran three lanes side by side: the 1.x and 2.0 databases, the speed
grade (3.0), and the power-recovered grade (3.1) followed by the top
revision (3.2) around 3.1's partition, each with its release runs, own
checks, function checks and hand-off views, and then compared 3.1's socket
with 3.0's. The run took 182.5 minutes and ended "steps: 36 passed, 2 failed". The two
failures are the metal change on 1.1 (``top-metal-release`` and
``metal-function``), both on its listed slew item (110 pins, worst
0.792 ns), as in runs 023, 028 and 031. The lane of 3.1 and 3.2 passed all
17 of its steps.

A second clean clone of the same commit ran ``make rev100-pass`` alongside
it in 78.0 minutes. Both sign-off runs there ended SIGNOFF PASS, and its
final DEFs of both 3.2 levels equal the release run's and the working
build's byte for byte. Its socket step failed, because that target did not
build 3.1's top, whose DEF the step reads. The dependency was added in
commit 136ea12, after which the same clone's ``make checks-100-rev`` built
3.1's top and passed 19 of 19 own checks and the four revision steps
(10.9 minutes).

========================  ==========================================
Final DEF (sha256)        Builds that gave it
========================  ==========================================
3.2 top ``afcf54f3``      release run, second clone, working build
3.1 partition             release run, second clone, run 031
``00cdd9f1``
3.1 top ``2d3c0c01``      release run, second clone, run 031
3.0 partition             release run, runs 028 and 031
``3b242ef0``
3.0 top ``a181cdf6``      release run, runs 028 and 031
========================  ==========================================

2. Sign-off
===========

The verdicts of the release runs are listed below. Every run compared its
figures with ``runs/signoff.csv`` and found them within 2%.

=======================  ============================================
Configuration            Verdict
=======================  ============================================
``xbf_part``             SIGNOFF PASS, 29 checks
``xbf_top``              SIGNOFF PASS, 31
``xbf_part_eco``         SIGNOFF PASS, 30
``xbf_top_eco``          SIGNOFF PASS, 32
``xbf_top_metal``        SIGNOFF FAIL, electrical only (listed)
``xbf_top_rev``          SIGNOFF PASS, 33
``xbf_part_100``         SIGNOFF PASS, 29
``xbf_top_100``          SIGNOFF PASS, 31
``xbf_part_100_lp``      SIGNOFF PASS, 29
``xbf_top_100_lp``       SIGNOFF PASS, 31
``xbf_top_100_rev``      SIGNOFF PASS, 31
=======================  ============================================

The top revision's release run is excerpted below.

::

  SIGNOFF PASS xbf_top_100_rev: 31 passed; not applicable: frozen, rebuilt,
  faults
  slack      setup +0.976 ns (ss func), hold +0.124 ns (ff func)
  power      103.24 mW (SRAMs at 6.25 mW each, partitions at 10.81 mW)
  ir         0.41% static drop
  mutants    all 100%, control 85% (survivors 99 and 109, the
             partitions' busy from vec_ready, and 103, slice 2's
             burst_end, proven equivalent)
  coverage   100% lines, 100% branches
  bench      200 M vectors/s, beam latency 6 cycles

3. Own checks and function
==========================

``make checks-100-rev`` passed 19 of 19 on the release runs' netlists and
parasitics, then the repair census (6 failing ends at the repair's entry,
worst -0.099 ns, no setup repair buffer, 85,093 cells as placed), each
reset alone in traffic on the RTL and the routed netlists, and the socket
against 3.1. ``make rev100-function`` passed on the patched RTL and both
routed netlists, and ``make mutant-slice-channel-rev100`` proved slice 2's
mutant equivalent. The bench phase case, the known four-state failure of
``reset_core`` on 3.1's and 3.2's RTL, the failing case of the traffic
check, the beam stage bench (12 runs) and its three failing cases passed as
required. ``make handoff-rev100`` wrote 23 files.
