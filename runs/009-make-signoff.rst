.. ============================================================================
.. 009-make-signoff.rst : make signoff from a clean checkout
.. ============================================================================

===========================================
Run 009: make signoff from a clean checkout
===========================================

1. Run
======

``make signoff`` ran in a fresh clone of commit 6bbd38c with an empty build
folder. It synthesized, laid out and signed off the partition, then the top,
and then ran the project's own checks on the final netlists and parasitics of
those two runs. The whole command took 30 minutes on this machine, most of it
in the top's DRC. A first attempt at commit f237ce6 stopped at the top's final
checks, because the top read a report that the finishing step no longer wrote
in a clean build. The top now runs the shared final-check script on its DEF.

2. Result
=========

Both levels passed every check, the record check included, and every own
check passed::

    SIGNOFF PASS xbf_part: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS xbf_top: 31 passed; not applicable: frozen, rebuilt, faults
    scan_shift: PASS: 20 chains of xbf_top flush at their lengths
    flat: PASS: every corner
    clock_levels: PASS: every level within 0.3 ns of the mean arrival of top:clk
    floorplan: PASS: xbf_top meets its channels targets
    idle_power: PASS: idle cell power is 8.5% of the busy window's, limit 15%
    3 passed, 0 failed

The main figures are listed below. They equal those of runs 005 and 008, so
the build repeats.

=============================  ============  ============
Figure                         xbf_part      xbf_top
=============================  ============  ============
setup slack, slow (ns)         +0.760        +0.392
hold slack, fast (ns)          +0.113        +0.072
static IR drop                 0.005%        0.35%
power (mW)                     9.02          92.75
cell area (um2)                196,671       282,540
utilization                    47.4%         not a target
=============================  ============  ============

3. Not checked
==============

The DRC deck left density out, and the top's DRC and LVS treat the SRAMs and
the partition as black boxes; the partition passed both at its own level. The
SRAM timing and the IR figures of the top rest on the SRAMs' typical-only
views and are estimates. The ECO has not been made, so ``make signoff``
builds the frozen design only.
