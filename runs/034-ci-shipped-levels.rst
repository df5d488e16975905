.. ============================================================================
.. 034-ci-shipped-levels.rst : CI on the levels that release 3.2 ships
.. ============================================================================

=============================================
Run 034: CI on the levels that 3.2 ships
=============================================

1. Cause
========

Up to commit 9f7661d, ``make ci`` ran the source groups (lock, design,
bench, coverage, mutants) of ``xbf_part`` and ``xbf_top`` (1.x), the lock,
design and bench groups of the ECO, metal-change, 2.0 and 3.0 levels, and the
flow through global placement of the 1.x partition with its equivalence
check. For ``xbf_part_100_lp`` and ``xbf_top_100_rev``, the levels that
release 3.2 ships, it ran lint, failing cases, the reset check in traffic
and the early sign-off alone. No sign-off group read the 3.1 or 3.2 RTL
patches, so the bench, coverage and mutants ran on the shipped RTL only in
the release runs of ``make signoff``, and a broken patch of the shipped
database could land green. The placed netlist proved equal to the RTL was
the 1.x partition's.

2. Fix
======

CI now checks the shipped levels on their patched RTL, and the older
configurations keep their source groups. Every flow and early run of an
older configuration left CI. Their release runs in ``make signoff`` run
every group on the routed databases. The CI steps are listed below.

=====  ============================================================================
Lane   Steps
=====  ============================================================================
1      3.1 partition through global placement, its placed checks, equivalence of
       its ``2_place`` netlist with ``build/lp/src/rtl``, floorplan check and early
       sign-off. Then the failing case of that equivalence (the same netlist
       against the 1.x RTL, whose output stage truncates, must end with a proven
       difference), and the early sign-off of ``xbf_top_100_rev`` on its
       synthesized netlist with the partition's views
2      lock, design, bench, coverage and mutants of ``xbf_part_100_lp`` and
       ``xbf_top_100_rev``
3      failing cases of the own checks, the partition at 12 units on the shipped
       RTL, the output stage's exhaustive test on the shipped copy, the revision's
       lint, the reset check in traffic, the bench phase case and the beam stage
       cases
4, 5   source groups of the older configurations: all five for ``xbf_part`` and
       ``xbf_top``, lock, design and bench for ``xbf_part_eco``, ``xbf_top_eco``,
       ``xbf_top_metal``, ``xbf_top_rev``, ``xbf_part_100``, ``xbf_top_100`` and
       ``xbf_top_100_lp`` (the last new in CI)
=====  ============================================================================

The partition at 12 units ran on the 1.x RTL and model before. It now runs
on the shipped RTL with the ECO sources' model, whose beam sample is the
partition's (``test-part12``). The 1.x variant (``test-part12-frozen``) and
the ECO's output-stage test on its own sources (``eco-unit``) moved to the
release steps of the 1.x lane. The partition equivalence script now ends
with its own verdict line and tells a proven difference (exit 1) from a run
without a verdict (exit 2), which the failing case reads.

3. Results
==========

``.ci/run`` ran with an empty HOME on a clean clone of commit 4081a04, on an
idle machine: 8.4 minutes (503 s), "steps: 31 passed, 0 failed". A clean
clone of ba6f7aa, with the older groups in one lane and without the
equivalence case, took 9.6 minutes (30 steps passed). The shipped levels'
groups in the 4081a04 clone gave the figures below.

=======================  ============================  ============================
Group                    ``xbf_part_100_lp``           ``xbf_top_100_rev``
=======================  ============================  ============================
lock, design             PASS                          PASS
bench                    PASS, 15 items, 93 s          PASS, 16 items, 92 s
coverage                 100% lines, 100% branches     100% lines, 100% branches
mutants                  PASS, 177 s. All 28 of 30     PASS, 323 s. All 30 of 30
                         (86.7%), control 20 of 20     (29 by the design's bench),
                                                       control 19 of 20 (17 by the
                                                       design's bench)
=======================  ============================  ============================

The lines below are from lane 1 of that run.

::

  checks: all passed
  equiv: PASS
  check_part_layout: all passed
  PASS  placement    2 of 2 items passed, 10 s
  PASS  constrained  19 of 19 items passed, 24 s
  part100lp-equiv-case: the placed netlist fails against the 1.x RTL as it must
  PASS  sdc          21 of 21 items passed, 32 s

The equivalence proof of the placed partition ended EQUIVALENT with
``scan_en`` and ``test_mode`` held at 0, and the failing case
NOT-EQUIVALENT, with 271 registers without a partner.

4. Not covered
==============

- The partition's mutant survivors 6 (``u_broadcast.phase`` never reset) and
  9 (bit 7 of the output stage's sticky mask stuck at 0) are those of the
  release runs. The top's survivor 103 is slice 2's ``burst_end``, proven
  equivalent by ``make mutant-slice-channel-rev100`` in the release steps.
  Three of the top's mutants (20, a merger slot's clock-gate enable stuck at
  1, and the partitions' busy mutants 99 and 109) are caught only by the
  idle clock bench, which counts in CI but not in a release run.
- CI runs no gate-level simulation, no layout beyond the partition's and no
  flow of an older configuration. Those run in ``make signoff``.
