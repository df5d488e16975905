.. ============================================================================
.. 012-eco-layout.rst : ECO databases of both levels, signed off
.. ============================================================================

==============================================
Run 012: ECO databases of both levels
==============================================

1. Partition
============

The ECO stage ran on the routed frozen partition of run 011. It synthesized
the whole partition from the patched sources, took the fan-in cones of the
beam data registers, and replaced the output stage's 90 cells with the new
cones of 285 cells, of which 30 took spare cells of their type. Repair and
incremental routing then ran in rounds on extracted wires. The stage's log::

    eco: old cone of 90 cells, 90 removed with 90 nets
    eco: new cone of 285 cells, 30 on spares, 255 new, 0 dead gates swept
    eco: round 0 setup -5.904 ns, hold 0.107 ns, 218 slew and load violations on extracted wires
    eco: round 1 setup -1.113 ns, hold 0.107 ns, 0 slew and load violations on extracted wires
    eco: round 2 setup 0.437 ns, hold 0.107 ns, 1 slew and load violations on extracted wires
    eco: round 3 setup 0.434 ns, hold 0.108 ns, 0 slew and load violations on extracted wires
    eco: 120 cells removed, 375 added, 0 resized, 0 moved, 30 spares used, 415 nets routed again

The new cells enter with the sizes that synthesis gave them and no repair
buffers, and on the first extraction the new stage missed by 5.9 ns with 218
slew and load violations. Repair rounds with every other cell held brought it
to +0.43 ns on the flow's timing.
The equivalence check proved the ECO netlist equal to the patched RTL::

    Verdict: EQUIVALENT (exit 0)

Sign-off passed with the frozen table against the frozen partition's DEF,
keeping ports, pins, pin order, outline, placement and clock tree, with the
removed cells listed as its exceptions. Its figures against the frozen
partition are compared below.

==============================  ============  ============
Figure                          Frozen        ECO
==============================  ============  ============
verdict                         PASS          PASS
setup, slow (ns)                +0.992        +0.879
hold, fast (ns)                 +0.118        +0.118
cells (synthesis)               12,823        13,025
cells added                                   374
cells removed                                 120
cells resized, moved                          0, 0
nets routed again                             891
utilization                     49.6%         50.0% (49.998%)
power (mW)                      8.99          9.35
==============================  ============  ============

::

    PASS  frozen       7 of 7 items passed, 53 s
            note: placement: frozen.except allows 120 changes
    SIGNOFF PASS xbf_part_eco: 29 passed; not applicable: macros, rebuilt, levels, faults, record

2. Top
======

The ECO stage of the top read the routed frozen top with the ECO
partition's abstract and views. The abstract equals the frozen one, and the
top met both checks with the ECO partition, so it needed no repair::

    eco: the ECO partition's abstract equals the frozen one
    eco: with the ECO partition, setup 1.257 ns at slow, hold 0.067 ns at fast

Sign-off's frozen check stopped with an error on the first try::

    error run: frozen.start is the final layout itself

The ECO top's DEF equals the frozen top's, byte for byte. The frozen table
now starts from the frozen netlist and keeps ports, netlist, logic and clock
tree, and the project's own DEF comparison holds outline, pins and
placement::

    def_unchanged: outline: 1576 entries unchanged
    def_unchanged: pins: 430 entries unchanged
    def_unchanged: placement: 221522 entries unchanged

Sign-off then passed, reading the ECO partition's run::

    PASS  frozen       4 of 4 items passed, 28 s
    SIGNOFF PASS xbf_top_eco: 31 passed; not applicable: rebuilt, faults, record

Its timing figures are the frozen top's (setup +1.497 ns, hold +0.089 ns),
and its power is 89.93 mW against 92.40 mW, since the power of the ECO
configurations covers the whole ``rounding`` run.

3. Own checks
=============

``make checks-eco`` ran every check on the ECO netlists, parasitics, layouts
and patched sources, 11 passed and 0 failed. The lines that differ from the
frozen database's are::

    utilization     xbf_part  PASS xbf_part meets its utilization targets
    idle power      design    PASS idle cell power is 8.4% of the busy window's, limit 15%
    cell count      design    INFO 81,659 cells without fill, decap and taps (4 x 14,392 + 24,091), 125,387 with taps, -1.6% from about 83,000

The utilization check read 206,100 um2 of cells in the 412,215 um2 core.
Flat timing was worst at +0.877 ns of setup, in the new output stage of
``u_part3``, and +0.089 ns of hold.

4. Hand-off
===========

``make handoff`` built GDS, LEF, Liberty at the three corners, netlist, SPEF
at the three corners and both modes' SDC of each level, and the flat
netlist, for the frozen and the ECO databases (46 files).
