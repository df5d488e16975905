.. ============================================================================
.. 026-speed-first-pass.rst : first full pass of the 100 MHz speed grade
.. ============================================================================

===================================================
Run 026: first full pass of the 100 MHz speed grade
===================================================

1. Run
======

Both levels of the speed grade were laid out to GDS at 10 ns, with scan
chains, clock trees, routing and fill, and run through sign-off, the own
checks and the function checks. The RTL is release 2.0's without a patch
(run 024). The partition (``make part100``) was laid out anew in the 2.0
outline of 236 rows, and the top (``make top100``) in the 1.1 floorplan and
pins with the revision's reset stages and spare plan. Compared with the trial,
the pass carries the partition budgets set from the top's measured share,
the 10 ns reset bound in shift mode, the layout's exception on the test
inputs and the bypass stage (run 025), and the spares fixed after detailed
placement with a tighter cover. ``make speed-pass`` repeats the whole pass.

Each level took under two minutes to lay out (the partition 35 s, the top
75 s on 8 threads). The sign-off runs took 5.4 and 12.9 minutes, the own
checks 3.4 minutes and the function checks 34 s. ``make speed-pass`` on a
clean clone of commit 593e609, which also built the 1.1 databases whose
pins and macro places the top keeps, took 29.9 minutes and gave the same
layouts. Its partition run passed with the record check, and its top run
ended SIGNOFF OPEN with the slew pin below as its only open item. The own
checks, the function checks and the mutant proof passed there as well.

2. Sign-off
===========

The partition passed every check. The top passed every check but the slew
limit, on one pin at the slow corner. The runs end as below.

::

    SIGNOFF PASS xbf_part_100: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    FAIL  electrical   17 of 19 items passed, 147 s
            fail slew/func/ss_100C_1v60: 1 pins over; worst antbuf54907/A 0.5286 ns (at most 0.5)
            fail slew/shift/ss_100C_1v60: 1 pins over; worst antbuf54907/A 0.5286 ns (at most 0.5)
    SIGNOFF FAIL xbf_top_100 (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

Both runs were made with ``--record`` and wrote their figures to
``runs/signoff.csv``. The figures of both runs are listed below.

==============================  ==================  ==================
Figure                          xbf_part_100        xbf_top_100
==============================  ==================  ==================
setup slack, slow corner        +0.515 ns           +0.591 ns
hold slack, fast corner         +0.097 ns           +0.130 ns
cells in synthesis              13,784              14,031 own
cell area                       198,429 um2         289,652 um2
power                           11.70 mW            113.44 mW
static IR drop                  0.007%              0.43% (estimate)
throughput                      200 M vectors/s     200 M vectors/s
beam latency                    6 cycles            6 cycles
coverage, lines and branches    100%, 100%          100%, 100%
mutants, all and control        86.7%, 95%          100%, 85%
==============================  ==================  ==================

The top's slew pin is the input of a ``buf_8`` that the routed antenna repair
put on a long partition-input net, driven from a ``clkbuf_16``. The flow's
own extraction left it under the 10% margin of the post-route repair, and
sign-off's put it 29 ps over the limit. It is listed on the pending list and
is left to closure. An earlier run of the same flow, before the spares were
fixed in place, failed the antenna check instead, on one net into
``u_part1/vec_valid`` at a ratio of 400.67 against 400. Both are single
marginal items of the routed repairs.

The mutant draws kept the survivors of 1.1 and 2.0: at the partition the
broadcast phase register without reset and the ECO sticky bit 7, and at the
top slice 2's ``burst_end``. ``make mutant-proofs`` proves the third
equivalent at the top on the speed grade's sources
(``mutant-slice-channel-speed``, 209 s). The proofs of the first two run on
the 1.1 RTL and the ECO sources, whose files are byte for byte those of the
speed grade.

3. Own checks
=============

``make checks-100`` passed all 19 lines on the final netlists and
parasitics of both sign-off runs. The figures are listed below.

=======================  =====================================================
Line                     Result
=======================  =====================================================
scan shift               4 chains of the partition, 20 of the top, with
                         ``axi_clk`` at 0 and at +2 and -2 ns
four-state reset         4 and 14 control outputs known from the end of reset,
                         on the RTL and on the synthesized netlists
flat timing              slow corner +0.514 ns setup and +0.537 ns hold in
                         ``func``, +2.659 and +0.574 ns in ``shift``; fast
                         corner +3.426 and +0.130 ns in ``func``, +7.294 and
                         +0.130 ns in ``shift``
clock levels             every level within 0.148 ns of the mean arrival of
                         ``clk`` at the slow corner, ``axi_clk`` -0.009 ns
                         (slow) and -0.013 ns (fast)
utilization              49.8% of the 2.0 core (205,278 um2 with taps)
channels                 three of 29.90 um, no cell in them
spares                   809 spares in 103 clusters and 8 revision cells for
                         version 0x03, each within 20 um of its place
spare reach              worst flip-flop 249.0 um from a sufficient cluster
                         and 92.2 um from a spare ``buf_4``, 153 tie nets
                         on met2 and below
idle power               9.5% of the busy window's (14.1 mW against 148.6 mW)
macros held, feed        outline, pins, macros and feed points of the 1.1 top
points
reset stages             19 stages, 1,388 reset pins in 16 regions
test inputs              ``test_mode`` and ``scan_en`` held constant in both
                         sign-off modes
cells as placed          85,987 without fill, decap and taps (4 x 15,063 +
                         25,735), +3.6% over the estimate of 83,000
=======================  =====================================================

The flat timing also splits each partition's paths at its pins. At the slow
corner in ``func`` the paths into the partitions keep 0.751 to 1.020 ns and
those out of them 1.869 to 2.433 ns, so the partition budgets of the
specification, section 16.2, hold at all four placements.

4. Function
===========

``make speed-function`` passed every target at 10 ns: the beam port unit
bench (262,144 lane samples), the 12 runs of the design file with the clamp
run and the workload (160 vectors per 80 cycles, that is 200 M vectors/s,
latency 6), the random start at the six seeds of
``tests/random_start_seeds.txt`` (78 of 78), each of which fails without a
reset and passes with the resets, the clamp run and the workload on the
routed netlists of both levels, and the marker filter's two cases.

5. Outline and RTL freeze
=========================

The routed partition's cells fill 49.8% of the 2.0 outline, so the 2.0
floorplan is kept, with dies of 426,670 um2 for the partition and
5,162,576 um2 for the top (specification, section 16.5). The first layout at
the budgets scaled by 0.8 had filled 50.04%, which the outline rule would
have answered with 238 rows. ``make speed-outline-trial`` lays that outline
out as a trial: the partition at 658.26 um square, routed, and the top at
2,803.24 x 1,868.64 um with the pin placer's rules, placed with +0.989 ns of
setup slack. It is kept for closure, should the cells grow past 50%.

The RTL freeze of the speed grade is declared with this run, on the RTL of
release 2.0 (specification, section 16.6).

6. Not checked or open
======================

- The top's slew limit fails on one pin (0.529 ns against 0.5 ns), which the
  pending list carries.
- The sign-off runs were not release runs, and the hand-off views of the
  speed grade were not built.
- The 238-row outline was placed at the top only, and neither routed there
  nor signed off.
- Density rules were not run, and the SRAM figures rest on typical views.
