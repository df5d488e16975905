.. ============================================================================
.. 017-metal-change.rst : metal-only change of the top, release 1.2 candidate
.. ============================================================================

===================================================
Run 017: metal-only change of the top (release 1.2)
===================================================

1. Change
=========

The routed 1.1 ECO top was changed in its metal layers alone, as
Specification 14 describes: bit 0 of each 8-bit beam part is clamped after
the merger's output register, so -128 leaves as -127, and the ID register's
version field reads 0x02. The sources are the second patch set in
``eco/metal/``, and the layout is the scripted stage in
``flow/xbf_top_metal/`` on the database of ``build/xbf_top_eco``. The whole
stage, from the connections to the extracted database, takes about 15
seconds.

.. image:: ../doc/pictures/xbf_top_metal.png
   :width: 600
   :alt: new and removed wires of the change, red, between the dump and
         merger clusters and the merger's output registers

2. Trial and review
===================

The first trial build routed every changed net anew on met1 and met2. The GDS
comparison then found via2, met3, via3 and met4 changed as well, because the
old wires of those nets were gone. The stage was rewritten to cut the old
wires back only on met2 and below and to route each new pin as a branch, and
the comparison then found mcon, met1, via and met2 alone.

The design review (items 33 to 39 of the design review record) was made on
that build. Its fixes were the dump part's cells, lane 1 taps on existing
buffers, a rule on slew and load violators, a check of every held wire and a
stricter filter of the scratch copy's router markers. The next build then
broke the antenna rule on two branches, at a met1 side-area ratio of 420 and
413 against 400, because each joined its net above met2, where the driver's
diffusion does not drain it. Branches now join the driver's wires below met3,
and the router cures antennas by bridges alone. The final checks then found
no antenna fault.

3. Sign-off
===========

``signoff run signoff/xbf_top_metal.toml --record`` on the final database
ended::

    SIGNOFF OPEN xbf_top_metal (not signed off): 30 passed; open: electrical; not applicable: rebuilt, faults, record

The electrical check is open on the pending list::

    OPEN  electrical   11 of 19 items passed
      fail slew/func/ss_100C_1v60: 69 pins over; worst spare_merger_7_nor2_2/B 1.913 ns (at most 0.5)
      fail capacitance/func/ss_100C_1v60: 2 pins over; worst u_merger.beam_data[22]$_DFFE_PP0P_/Q 147.4 fF (at most 115.4)
      fail slew/func/tt_025C_1v80: 51 pins over; worst spare_merger_7_nor2_2/B 1.176 ns (at most 0.5)
      fail slew/func/ff_n40C_1v95: 31 pins over; worst spare_merger_7_nor2_2/B 0.8009 ns (at most 0.5)

The frozen check passed every item against the routed ECO top: base layers,
placement, clock tree, ports, pins, pin order, outline, and no change on via2,
met3, via3, met4, via4 and met5, with 0 cells added, removed, resized or
moved and 82 nets routed again. Equivalence with the patched RTL's synthesis
and with the RTL proved 167 outputs, 4,095 registers and 781 macro inputs.
DRC, LVS and antennas passed. The figures are compared with the 1.1 ECO top
(run 016) below.

=============================  ==============  ==============
Figure                         1.1 ECO top     metal change
=============================  ==============  ==============
setup, slow (ns)               +0.488          +0.484
hold, fast (ns)                +0.087          +0.087
pins over 0.5 ns slew (ss)     0               69
loads over the cell limit      0               2
setup to bit 0 ports, slow     +4.33 to +4.80  +1.92 to +2.38
spares in use, merger          0 of 40         28
spares in use, dump            0 of 24         8
nets routed again              0               82 (31 branches, 45 whole,
                                               6 cut back only)
masks changed                  none            mcon, met1, via, met2
power (mW)                     90.38           90.15
IR drop (estimate)             0.34%           0.34%
=============================  ==============  ==============

The bit 0 port slacks are from the flow's timing of the ECO top and of the
metal change at the slow corner. The power and IR figures rest on the SRAMs'
typical-only views and are estimates.

4. Masks
========

The layer-by-layer comparison of the two GDS files gave::

    67/44 mcon: 256 differing shapes
    68/20 met1: 4040 differing shapes
    68/44 via: 776 differing shapes
    69/20 met2: 2923 differing shapes
    masks: 4 touched (mcon met1 via met2)

mcon takes the contacts of the spares' pins, the new tie pins and the
revision cells' other pins. met1 and via carry the new wires and their turns
to met2, and met2 their vertical runs and the routes of nets that were wired
on met2 and below. The version bits changed only the contact on their tie
cell and a short met1 branch.

5. Function
===========

The function checks of ``make metal-function`` gave::

    65536 merger words checked
    eco-metal checks: the unit test and the clamp run FAIL on the rounding ECO's RTL and the clamp run PASSES on the metal change's
    clamp on build/xbf_top_eco/final.v: BENCH FAIL, as expected
    clamp: lane 0 real part, -128 from saturation: 87 through the bypass, 10 through the buffer
    clamp: lane 0 imaginary part, -128 from saturation: 92 through the bypass, 8 through the buffer
    clamp: lane 1 real part, -128 from saturation: 85 through the bypass, 8 through the buffer
    clamp: lane 1 imaginary part, -128 from saturation: 87 through the bypass, 7 through the buffer
    clamp on build/xbf_top_metal/final.v: BENCH PASS
    FIGURE mvectors_per_s 160.0
    FIGURE beam_latency_cycles 6
    points: 983 of 983 compared, 0 open, broken or one-sided, 0 differences; 187 outputs, 781 box pins
    top-metal-equiv-case: the 1.1 netlist fails against the patched RTL as it must, beam_data[16] of the RTL against beam_data[16] of the netlist, frame 20
    electrical: slow: 71 pins over their limits
    electrical: fast: 23 pins over their limits

The last rule fails, as the sign-off check does, and stands as a listed miss.
Sign-off's mutants check caught 30 of 30 mutants of the whole design and 19
of 20 of the control logic, the survivor being slice 2's ``burst_end`` of
release 1.1. Its draw held one mutant of the clamp and none of the version
field. A separate campaign on copies of the patched RTL in the build folder
flipped or held each gate's inputs and output in the four clamps (112
mutants) and flipped each of the 8 version bits, and the clamp run killed all
120. That campaign is not part of ``make``.

6. Own checks
=============

``make checks-metal`` gave 18 passed and 0 failed::

    flat timing     design    PASS every corner
    clock levels    design    PASS every level within 0.3 ns of the mean arrival of top:clk
    spares          xbf_top   PASS 240 spare cells in 8 clusters and 8 revision cells for 0x02, each moved at most 20 um, 36 used as mapped
    idle power      design    PASS idle cell power is 9.0% of the busy window's, limit 15%
    part release    xbf_part  PASS 20 files equal their digests in flow/xbf_part/release-1.0.digests
    cells unchanged xbf_top   PASS build/xbf_top_metal/final.def keeps the outline, pins and placement of build/xbf_top_eco/final.def
    wires held      xbf_top   PASS every net outside the 82 changed ones keeps its wires
    masks           xbf_top   PASS 4 masks touched (mcon met1 via met2), within mcon met1 via met2

The scan shift checks flushed all 20 chains with ``axi_clk`` at 0, +2 and
-2 ns, and the four-state reset runs passed on the RTL and the netlists.
Flat timing over all four placements gave +0.558 ns of setup (``func``,
slow) and +0.087 ns of hold (fast).

7. Open and not run
===================

The lane 1 clamp's slew and load misses stand on the pending list, so the
change is not released (Specification 14.6). The cut-back wires leave met3
stubs on some nets, whose load the extracted parasitics hold. The sign-off
decks' density rules were not run.
