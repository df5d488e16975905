.. ============================================================================
.. 020-signoff-1.2.rst : make signoff with the arriving-sample clamp
.. ============================================================================

=====================================================
Run 020: make signoff with the arriving-sample clamp
=====================================================

1. Run
======

``make signoff`` ran on a clean checkout of commit 84eb119 with an empty
build folder, with the metal change on the arriving-sample map of run 019. It
rebuilt the frozen partition and top from synthesis to GDS, the ECO partition
and top from the frozen databases and the metal change from the ECO top, ran
``signoff run --release`` on all five configurations, the project's own
checks on the three databases and the metal change's function checks, and
built the hand-off views. It took 69.7 minutes and ended::

    steps: 8 passed, 2 failed

The checkout had no change after the run. The metal change's final DEF was
byte-identical to that of the working build on which run 019's figures were
taken.

2. Sign-off
===========

The four configurations of release 1.1 passed again as release runs. The
metal change failed on its electrical check alone, whose item stands on the
pending list, since a release run admits no open item::

    SIGNOFF PASS xbf_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xbf_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS xbf_part_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS xbf_top_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF FAIL xbf_top_metal (not signed off): 31 passed; failed: electrical; not applicable: rebuilt, faults

    FAIL  electrical   17 of 19 items passed
      fail slew/func/ss_100C_1v60: 110 pins over; worst spare_merger_1_nand2_2/A 0.7922 ns (at most 0.5)
      fail slew/shift/ss_100C_1v60: 110 pins over; worst spare_merger_1_nand2_2/A 0.7922 ns (at most 0.5)

The typical and fast corners passed the slew limit, and no pin broke a load
or fanout limit. Every other check of the metal change passed, among them
frozen (13 items), equivalence with the patched RTL, DRC, LVS, antennas and
mutants. The metal change's figures are compared with run 018's below.

=============================  ==============  ==============
Figure                         run 018         run 020
=============================  ==============  ==============
lane 1 clamp                   after the       on the arriving
                               register        sample
setup, slow (ns)               +0.484          +0.484
hold, fast (ns)                +0.087          +0.087
pins over 0.5 ns, slow         69              110
worst slew, slow (ns)          1.913           0.792
pins over 0.5 ns, typical      51              0
pins over 0.5 ns, fast         31              0
loads over the cell limit      2               0
power (mW, estimate)           90.15           90.14
=============================  ==============  ==============

3. Own checks and function
==========================

The own checks passed on all three databases (15, 15 and 18). On the metal
change they found 36 spares used as mapped with 5 logic pins moved, every
constant input on its construction row's tie, the version field 0x02, every
net outside the 84 changed ones with its wires, the masks mcon, met1, via and
met2 alone, flat timing of +0.558 ns setup and +0.087 ns hold and idle power
at 9.0% of busy. ``metal-function`` failed on its electrical rule alone::

    65536 merger words checked
    eco-metal checks: the unit test and the clamp run FAIL on the rounding ECO's RTL and the clamp run PASSES on the metal change's
    clamp on build/xbf_top_eco/final.v: BENCH FAIL, as expected
    clamp: lane 1 real part, -128 from saturation: 85 through the bypass, 8 through the buffer
    clamp: lane 1 imaginary part, -128 from saturation: 87 through the bypass, 7 through the buffer
    points: 983 of 983 compared, 0 open, broken or one-sided, 0 differences; 187 outputs, 781 box pins
    top-metal-equiv-case: the 1.1 netlist fails against the patched RTL as it must
    electrical: slow: slew 111 pins over (worst 0.815 at spare_merger_15_a21oi_2/A1), load 0
    electrical: fast: slew 0 pins over

The hand-off views of all three databases were built (72 files).

4. After the run
================

The partition-alone bench was then added to both partition configurations as
an extra bench (commit e6f9d95), with documents and the mutant proofs. On
the same build, updated to commit 7b201e1, ``make part-release
part-eco-release`` gave SIGNOFF PASS for both partitions again, and
``signoff run --only mutants`` on both partition configurations caught mutant 108
(section 5). ``make mutant-proofs`` ran on that checkout too.

5. Mutants
==========

The four mutants that survived the release runs of run 014 and that no
other check killed were answered as below. None is caught by a release run,
which counts no extra bench and reads no proof.

========================  ==========================  ==========================================
Mutant                    Configurations              Answer
========================  ==========================  ==========================================
broadcast ``phase``       partition, ECO partition    proved equivalent at the top, func mode
without reset (6)                                     (``make mutant-proofs``, 1,109 s)
cache pair-3 select       partition, ECO partition    caught by the partition-alone extra bench
stuck at 1 (108)                                      (``xbf_part18_tb``) in the mutant check
ECO sticky bit 7 (9)      ECO partition               proved equivalent at the top, func mode
                                                      (4 s)
``u_slice2.burst_end``    top, ECO top, metal top     proved equivalent at the top, func mode
inverted (102)                                        (193 s, and 192 s on the metal RTL)
========================  ==========================  ==========================================

The mutant checks after commit e6f9d95 gave::

    108,control,caught,xbf_part18_tb.seed=1,"rtl/xbf_part_weights.sv:59: 'load_index == 2'(i)' stuck at 1 in ..."
    108,control,caught,xbf_part18_tb.seed=2,"../../var/cache/xbf-rel14/eco/src/rtl/xbf_part_weights.sv:59: ..."

and ``make mutant-proofs``::

    mutant sticky-bit7: Networks are equivalent.  Time =     4.18 sec
    mutant sticky-bit5: Networks are not equivalent.
    mutant slice-channel: Networks are equivalent.  Time =   193.13 sec
    mutant slice-channel-metal: Networks are equivalent.  Time =   191.71 sec
    mutant broadcast-phase: Networks are equivalent.  Time =  1109.47 sec

The sticky bit 5 case must be found different, and is. The proofs cover the
partition inside the top only, with ``test_mode`` and ``scan_en`` low, and
at its own pins mutants 6 and 9 do change outputs. The clock-enable mutants
that change power only stay survivors, as run 014 gives them.

6. Not run
==========

The sign-off decks' density rules were not run. SRAM timing, power and IR
figures rest on the typical-only views and are estimates.
