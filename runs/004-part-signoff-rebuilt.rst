.. ============================================================================
.. 004-part-signoff-rebuilt.rst : partition sign-off on the rebuilt layout
.. ============================================================================

================================================
Run 004: partition sign-off on the new RTL
================================================

1. Result
=========

The layout of run 003 was built again from the netlist of the partition's
new RTL (registered beam shift, recoded beam products) and run through a
whole sign-off, with its figures recorded in ``runs/signoff.csv``. Every
check passed but equiv and rtl. Bench, coverage, mutants and gatesim, which
failed in run 003, passed on the bench as it now stands.

Both remaining failures come from scan alone. The configuration does not list
the scan ports as inserted, so both checks compare the netlist with
``scan_en`` free, and every scan flip-flop's next state then differs. A run
of equiv and rtl on the same layout and RTL, from a copy of the configuration
with the entry below, passed both, with 239 of 11,603 compare points of rtl
resting on 20,000 random cycles rather than on proof::

    [[inserted]]
    hold   = { scan_en = 0, test_mode = 0 }
    ports  = ["scan_in*", "scan_out*"]
    stage  = "layout"
    reason = "scan flip-flops and chains are added in layout"

The entry belongs to the partition's configuration outside its list of
files, and is not yet there. The layout has nothing left to mend.

2. Figures
==========

The main figures of runs 003 and 004 are compared below. The setup gain
comes from the new RTL, whose output stage starts from a register.

=============================  ============  ============
Figure                         Run 003       Run 004
=============================  ============  ============
setup slack, slow (ns)         +0.669        +0.760
hold slack, fast (ns)          +0.094        +0.113
hold slack, slow (ns)          +0.380        +0.434
clock latency, slow (ns)       2.018         1.916
register skew (ns)             0.132         0.158
port register skew (ns)        0.077         0.074
clock pin slew, typical (ps)   117           105
IR drop                        0.005%        0.005%
power (mW)                     9.56          9.02
cell area (um2)                195,963       196,671
utilization                    47.3%         47.4%
wire length (um)               582,997       573,628
router and deck DRC markers    0             0
checks passed                  21            25
=============================  ============  ============

3. Report lines
===============

The sign-off run ended with::

    PASS  drc          3 of 3 items passed
    PASS  lvs          9 of 9 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  equiv        3 of 5 items passed
    FAIL  rtl          3 of 5 items passed
    SIGNOFF FAIL xbf_part (not signed off): 25 passed; failed: equiv, rtl

The flow's own final checks on the same layout read::

    final checks: all passed

They were seen to fail on ``tests/cases/final_bad``, a DEF with an unplaced
cell, two overlapping cells, no supply connections and two shorted wires,
by ``make test-final-checks``: six of the seven checks failed and the script
exited 1. The antenna check passed there, since the case has no long wire.

4. Not checked here
===================

The DRC deck left density out. The record check wrote the figures and did
not compare them, so it first judges them on the next run. Hold across the
partition's boundary is left to the flat timing check at the top.
