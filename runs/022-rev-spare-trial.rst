.. ============================================================================
.. 022-rev-spare-trial.rst : metal-only trial of the revision's spare plan
.. ============================================================================

======================================================
Run 022: metal-only trial of the revision's spare plan
======================================================

1. Trial
========

The revision places its spares by reach. Every top flip-flop has a cluster of
17 logic cells and two ``buf_4`` within 300 um and a spare ``buf_4`` within
120 um (Specification 15.4). This run tries the plan on the final routed
revision with the layout stage of the metal change (Specification 14.4),
started from ``build/xbf_top_rev/final.odb`` with the revision's partition
abstract and the ECO partition views. It is a trial and not a release, so no
RTL was patched and nothing was signed off. The rules are in
``flow/xbf_top_rev/trial.mk``, which make reads after the top's makefile
(``make -f Makefile -f flow/xbf_top_rev/trial.mk top-rev-trial``), and the
map has a folder under ``build/xbf_top_rev_trial``.

The change clamps bytes 2 and 3 of ``u_bank2.write_data``, the word that the
bank's read-modify-write stage writes into its SRAM, with the function of the
beam clamp (Specification 14.1), so that a byte of -128 is written as -127.
It has no use in the design and stands in for a small change at the group
that stands farthest from its nearest cluster: two parts of seven logic cells
and a ``buf_4`` each, 16 taps and two moved loads. The register and the scan
chain keep their values. The map is
``flow/xbf_top_rev/maps/bank_write_clamp.tcl``.

The layout stage of the metal change takes an optional start database,
partition LEF and partition view folder, and the metal configuration calls
it as before (the same commands under ``make -n -B``, and the same
``final.def`` digest in a scratch build). Two faults that the ECO top never
met were mended for the trial. The marker filter accepts a mark on a
partition pin of a branch net, where the kept wire ends on met2 and not on
li1. The anchor file is read as text, so that a register output with an
escaped bus name keeps its anchor.

2. First attempt
================

On the first layout of the revision the change could not be routed. The
router found no access point for seven pins on six cells of cluster
``bank_10``, all in flipped rows. Six of them lay under met1 and via pieces of
the cluster's own tie nets ``spare_bank_10_tie_0_low`` and
``spare_bank_10_tie_1_low``. The base route had wired those nets along their
rows on met3 (23.5 and 27.6 um). When the change moves the loads off a tie
net, the stage keeps its met3 so that the via2 to met5 masks stay unchanged,
and with it the via and met1 pieces that lead down to the old tie pins. The
router holds those pieces fixed over the pins that the change must reach. The
seventh pin, the output of ``nor2_5``, was not traced. On that layout 12 tie
nets of 8 clusters were wired above met2, and none of the 68 repeaters'.

A byte 2 map on cells whose pins the router had reached passed at the slow
corner with 0.436 ns on its worst changed net. It also showed that one
repeater a site was thin: ``rep53`` was the nearest repeater of 11 of the 16
bits, and bits 16 and 24 shared ``rep52``. That map named cells of the first
layout and is not kept.

3. Plan change
==============

The spare plan was changed in two points, and the reach check gained a
third test.

- The placement step holds every tie net of the clusters and repeaters to
  met1 and met2 once the spares are built, through a per-net layer range
  of the layout tool (see ``tools/``). The step stops if the command is
  missing. The range is kept in the database, so the global and detailed
  routes of the later stages keep to it. The repairs added no buffer on a
  tie net, as ``scripts/spare_check.py`` finds every tied input still on its
  row's tie cell.
- Each repeater site holds its tie cell and two ``buf_4`` on the same row
  tie, so that one site serves two size 1 taps.
- ``scripts/spare_reach.py`` counts the tie nets of the final DEF that have
  wire or vias on met3 or above, and fails on any. A via is resolved from the
  DEF's via section, from the LEF files given or from the PDK's via
  names, and an unknown via fails the check. The case
  ``tests/cases/spare_reach_bad`` gained one tie net that climbs to met3 and
  now fails on all three tests.

4. Rebuilt revision
===================

The revision was rebuilt from placement with ``make top-rev-signoff``, with
synthesis, the 1.1 outputs and the partition held. The table below compares
the first layout with the rebuilt one.

=======================================  ==============  ==============
Figure                                   First layout    Rebuilt
=======================================  ==============  ==============
setup, slow (ns)                         +1.479          +1.533
hold, slow (ns)                          +0.539          +0.586
setup, typical (ns)                      +3.868          +3.959
hold, typical (ns)                       +0.255          +0.254
setup, fast (ns)                         +4.615          +4.603
hold, fast (ns)                          +0.134          +0.129
router markers                           0               0
clusters, repeater sites                 24, 68          24, 66
spare ``buf_4``                          116             180
tie nets above met2                      12              0
worst flip-flop to a cluster (um)        273.5           273.7
worst flip-flop to a spare buf_4 (um)    103.5           103.7
=======================================  ==============  ==============

The final layout checks passed, and so did the spare check as the
revision's checks call it (750 spare cells in 90 groups, largest move
12.4 um), the reset stage check on the routed netlist and the cases of the
revision's checks. The reach check gives these lines.

::

    spare_reach: cluster worst u_bank2.write_data[17]$_DFF_P_ 273.7 um from bank_10, limit 300.0 um, 0 over
    spare_reach: buf_4   worst u_slice1.burst_index[1][12]$_DFFE_PP0P_ 103.7 um from vector_6, limit 120.0 um, 0 over
    spare_reach: tie     138 nets on 138 tie cells, 4838.2 um of wire, limit met2, 0 above
    spare_reach: PASS: 4109 flip-flops, 24 of 90 clusters sufficient, 180 spare buf_4, 138 tie nets

5. Second attempt
=================

Each byte is mapped onto ``bank_10`` as three NOR terms of bits 1 to 6, two
NANDs, an inverter of bit 0 and an OAI21, with a ``buf_4`` onto the SRAM data
path of bit 0. Each bit is taken from a driver of its fan-out tree of the
right polarity near the cluster, and size 1 register outputs far from it go
through a repeater. Both buffers of ``rep55`` are used. The taps are listed
below, with distances along x and y to the cluster's centre.

=====  ==========  ==========  ==========================  ==========  ==========
Bit    Register    Register    Tap                         Tap         Tap to
                   to cluster                              master      cluster
                   (um)                                                (um)
=====  ==========  ==========  ==========================  ==========  ==========
16     sdfxtp_1    316         ``rebuffer61480``           inv_12      324
17     sdfxtp_1    274         ``rebuffer57504``           inv_12      282
18     sdfxtp_1    207         ``rebuffer61482``           inv_12      210
19     sdfxtp_2    149         register output             sdfxtp_2    149
20     sdfxtp_1    101         ``rebuffer57512``           buf_12      116
21     sdfxtp_1    65          ``load_slew50941``          buf_12      68
22     sdfxtp_1    60          register output             sdfxtp_1    60
23     sdfxtp_1    41          ``load_slew50944``          clkbuf_4    53
24     sdfxtp_1    325         ``spare_rep52_1_buf_4``     buf_4       304
25     sdfxtp_1    191         ``spare_rep55_1_buf_4``     buf_4       99
26     sdfxtp_2    163         register output             sdfxtp_2    163
27     sdfxtp_1    153         ``load_slew50950``          clkbuf_4    157
28     sdfxtp_1    118         ``spare_rep55_2_buf_4``     buf_4       96
29     sdfxtp_1    129         ``rebuffer57527``           inv_8       144
30     sdfxtp_1    137         ``rebuffer57529``           inv_4       102
31     sdfxtp_1    143         ``rebuffer57531``           buf_6       167
=====  ==========  ==========  ==========================  ==========  ==========

``flow/xbf_top_rev/map_logic.py`` evaluates the mapped gates for all 256
values of each byte, with every tap traced back to its register bit through
the buffers and inverters of the start layout, and both moved loads were
right for all values. It failed on two altered maps, one with the bit 18 tap
taken one inverter earlier and one with the bit 24 tap behind a moved load.

The first run of this map took bit 30 at its size 1 register output through
an ``a21oi``. It routed, but that net reached 0.552 ns at the slow corner on
``spare_bank_10_12_a21oi_2/B1``, so the trial failed. Bit 30 is now taken
inverted at the ``inv_4`` of its tree, and the term of bits 29 and 30 is a
spare mux that passes it while bit 29 is low. The second run passed. Its
figures from ``summary.txt`` are compared with the start below.

===========================================  ==============  ==============
Figure                                       Start           Two-byte change
===========================================  ==============  ==============
setup, slow (ns)                             +1.533          +1.533
hold, slow (ns)                              +0.586          +0.586
setup, fast (ns)                             +4.603          +4.602
hold, fast (ns)                              +0.129          +0.129
pins over 0.5 ns, slow and fast              0 and 0         0 and 0
loads and fanouts over their limits          0               0
worst changed net slew, slow (ns)            n/a             0.432
setup through a spare buf_4, slow (ns)       n/a             +7.815
nets changed / branches                      n/a             43 / 6
router markers outside branch marks          n/a             0
antenna faults (flow check)                  0               0
nets outside the change with other wires     n/a             0
tie nets above met2                          0               0
===========================================  ==============  ==============

The slowest changed nets at the slow corner are listed below.

===================================  ==========  ==========
Net (driver)                         Pins        Slew, slow
                                                 (ns)
===================================  ==========  ==========
``a21oi_13`` output (bits 27, 28)    2           0.432
bit 22 (``sdfxtp_1`` output)         4           0.430
bit 26 (``sdfxtp_2`` output)         4           0.420
bit 19 (``sdfxtp_2`` output)         4           0.385
bit 18 (``inv_12`` of its tree)      4           0.337
bit 16 (``inv_12`` of its tree)      3           0.329
===================================  ==========  ==========

6. Outcome
==========

With the tie nets on met2 and below, the two-byte change routes on the
metal layers with no marker outside the branch marks and meets the slew,
load and fanout limits at both corners. Size 1 register outputs remain the
weak taps. Bit 30 had to move to a stronger driver, and bits 22 and 26 stand
within 0.08 ns of the limit, so a change that taps several such outputs at
one group should plan a repeater buffer for each one beyond about 100 um.
Bits 16 and 24 are still nearest to ``bank_8``, and the cover does not place
a register group within reach of one cluster.

7. Not checked
==============

The change was not checked for equivalence, simulated, compared mask by mask
or signed off, and the typical corner was not reported for it. Setup and hold
at the fast corner were read from the stage's timing only. The revision's
sign-off and own checks on the rebuilt layout are in run 021.
