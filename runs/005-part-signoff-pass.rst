.. ============================================================================
.. 005-part-signoff-pass.rst : partition signed off
.. ============================================================================

===================================
Run 005: partition signed off
===================================

1. Cause and fix
================

Run 004 failed equiv and rtl on scan alone. The scan flip-flops, the four
chains and the scan outputs are added in layout, and the configuration did
not yet say so, so the comparison with the synthesized netlist and the RTL
counted every scan mux and the scan outputs as differences. The partition's
configuration now lists scan as inserted in layout, with ``scan_en`` and
``test_mode`` held low for the functional comparison and the scan ports left
out of it. The layout was not changed. The scan chains themselves are checked
by the project's scan shift check.

2. Result
=========

The whole sign-off run on the layout of run 004 ended as follows::

    PASS  equiv        5 of 5 items passed
            note: compared only with scan_en = 0, test_mode = 0
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS xbf_part: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

The figures before and after are compared below.

=====================  ============  ============
Figure                 Run 004       Run 005
=====================  ============  ============
verdict                FAIL          PASS
equiv                  fail          pass
rtl                    fail          pass
setup slack (ns)       +0.760        +0.760
hold slack (ns)        +0.113        +0.113
cells (synthesis)      12,823        12,823
utilization            47.4%         47.4%
=====================  ============  ============

3. Not checked
==============

The deck left density out. Four mutants survived within the bar: two terms of
the partition's root clock-gate enable, the reset of one broadcast copy's
phase register, and one term of the weight cache's write select. The bench
answers them as its plan describes. Flat timing across the four placements is
judged at the top.
