.. ============================================================================
.. 027-speed-top-closure.rst : slew and antenna closure of the speed top
.. ============================================================================

==========================================================
Run 027: slew and antenna closure of the speed grade's top
==========================================================

1. Run
======

Run 026 left the speed grade's top one pin over the 0.5 ns slew limit at the
slow corner (``antbuf54907/A``, 0.529 ns at sign-off), and an earlier build
of the same flow had failed the antenna check on one net into
``u_part1/vec_valid`` (400.67 against 400). Both were taken to their cause
on the routed top of run 026, rebuilt at commit 17283c0 with the same
layout, and the fixes went into the top's routing settings
(``flow/xbf_top_100/route.tcl``) at commit 9373d99. The top was then laid
out again from its floorplan and run through a whole sign-off of both
levels, the second with ``--record``.

``make top100-correlate`` makes the two measurements below on any routed
top and a sign-off run of it. The slews are read in one timing session on
three sets of parasitics of the slow corner: the flow's final SPEF,
sign-off's SPEF of the same database, and the routed wires extracted again
with the kit's contact resistances. The antenna ratios of every pin are
read from the final DEF by the flow's checker and by OpenROAD's, which
sign-off runs.

2. Slew
=======

The pin's net feeds the output buffer of ``dump_data[60]`` from a
``clkbuf_16`` at x = 1,708 um, and runs 1,030 um over ``u_bank2`` and
``u_bank3`` on met5 to a ``buf_8`` and a ``buf_6`` that the antenna repair
had put beside the buffer at the east edge. The flow's extraction gave the
pin 0.497 ns. The routed repair held pins to the limit itself, so the pin
passed the flow and the repair's detour, which splits a net over an SRAM,
never saw it.

The two extractions disagree as listed below, on the run 026 database.
Contact resistance is not the cause. The technology LEF gives the cut
layers none, and sign-off sets the kit's, but the wires extracted with them
moved no slew by more than 0.5%. The rest is the extractors' own. Clock
nets read high as well (``clkbuf_1_0_0_axi_clk/A`` 0.410 ns in the flow and
0.456 ns at sign-off).

===========================  =========  ==========================  ========
Pins at the slow corner      Pins       Sign-off over flow          Median
===========================  =========  ==========================  ========
0.30 ns or more              1,084      up to 1.248                 0.988
0.35 ns or more              191        up to 1.113                 1.007
0.40 ns or more              33         up to 1.113                 1.005
===========================  =========  ==========================  ========

A first rebuild with the new limits read up to 1.150 over 182 pins at
0.35 ns or more, and the final top up to 1.093 over 179. Pins near the limit
therefore need about 15% in hand, and the routed
repair and the hold stage now hold every pin to 0.425 ns and clock drivers
to 0.43 ns (0.5 ns less 0.07 ns). The cut layers take the kit's contact
resistances before each extraction. At the lower limit the repair found 31
pins, and its detour put 28 buffers beside the SRAMs in the first round,
one of them in the 100 um gap between ``u_bank2`` and ``u_bank3``.

The ``clkbuf_16`` is there because the layout's repair may take any buffer
of the library. About 2,600 of the top's 2,665 ``clkbuf`` cells sit on data
nets. ``clkbuf_16`` takes 7.5 fF at its input and 25.0 um2, against
``buf_16``'s 13.3 fF and 27.5 um2, so the repair prefers it on long nets.
That use is intended, and the fault lay in the net's length and its
repeaters, not in its driver (design review record, item 68).

3. Antennas
===========

The router takes nets up to the antenna limit, and the routed rounds
started only on a violation, so the repair's 30% margin never applied after
detailed routing. The two checkers read every standard-cell pin alike. On
partition and SRAM inputs sign-off's reads up to 0.097 of the limit higher
(``u_part0/vec_valid``), because the two treat the macro pin's own metal
differently, and that is how ``u_part1/vec_valid`` failed at 400.67.

Macro inputs over 85% of their limit now start a routed round as a
violation does, which leaves at least 0.05 of the limit after the largest
disagreement. The first round adds diodes alone and the next bridges to an
upper layer, since a diode may find no room beside a partition pin. Repair
at global routing adds diodes alone, so that no repeater loads a long net
at its far end. The router still adds repeaters of its own. The rebuilt
top's detailed routing found 12 pins to repair, all macro inputs over 85%.
The diode round left 2, and the bridge round, which added 60 bridges on 79
nets over 70% of their limit, left none.

4. Results
==========

The figures of both databases at sign-off are compared below. Antenna
shares are of each pin's required ratio, as sign-off's checker reads them.

================================  ==========================  ==========================
Figure                            run 026                     run 027
================================  ==========================  ==========================
worst slew, slow corner           0.529 ns, antbuf54907/A     0.443 ns, a clock buffer
pins over 0.5 ns                  1                           0
worst antenna share               0.999 (load_slew44451/A)    0.964 (net45200, met5)
worst antenna share, macro input  0.983 (u_part2/wgt_valid)   0.727 (u_part1/vec_data[50])
pins over 90% / 95% of limit      128 / 62                    5 / 3
antenna repeaters                 151                         87
antenna diodes                    57                          1,934
setup slack, slow corner          +0.591 ns                   +0.614 ns
hold slack, fast corner           +0.130 ns                   +0.131 ns
cell area                         289,652 um2                 293,830 um2
power                             113.44 mW                   113.49 mW
================================  ==========================  ==========================

The partition was not changed. Its routing stage ran again on the changed
common script and gave the same database, and its sign-off run passed with
its record check (29 passed). The 1.1 top's global routing, routing and
repair stages, run again on the changed scripts, also gave the same
databases. The top's run without ``--record`` failed only the record check,
on 3,262 excepted endpoints against the 3,234 of run 026, and the run with
``--record`` renewed the figures in ``runs/signoff.csv``. It ended as below.

::

    PASS  antenna      1 of 1 items passed, 211 s
    PASS  electrical   19 of 19 items passed, 278 s
    PASS  slack        45 of 45 items passed, 280 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS xbf_top_100: 30 passed; not applicable: frozen, rebuilt, faults, record

The worst slew at sign-off is on ``clkbuf_leaf_28_clk/A``, a pin of the
clock tree, 0.057 ns under the limit. The worst data pin is
``load_slew56011/A`` at 0.423 ns (0.426 ns in the flow). The own checks
(``make checks-100``) passed 19 of 19 on the runs' netlists and parasitics.
The cells as placed rose from 85,987 to 87,812, 5.8% over the estimate of
83,000, most of them diodes.

5. Not covered
==============

The sign-off checker's reading of macro pins was measured on two databases
of one floorplan. A layout with other pin shapes could disagree by more
than 0.097 of the limit. The slew ratio was measured on two databases, and
a pin could read above 1.150 on another.
