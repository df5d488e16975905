.. ============================================================================
.. 015-top-test-and-spares.rst : top with lockup latch, spares and revision cells
.. ============================================================================

=====================================================
Run 015: top with lockup latch, spares and revision
=====================================================

1. Change
=========

The top was laid out again with the frozen and with the ECO partition, at the
outline, pin places, grid and limits of release 1.0. Its placement stage now
orders the scan chains by clock with a lockup latch at each change
(Specification 7.1), places 240 spare cells in eight clusters (8.6), and
places the eight revision tie cells of the ID register's version field (8.7).
The partitions were not laid out again. Their synthesis ran once more, since
it reads every RTL file, and gave the same netlist, and every later stage
found its inputs unchanged.

2. Scan chains
==============

The chain report (``make top-scan-report``) walks each top chain on the
final database in ``shift``. Its summary lines before, on the release 1.0
build of run 013, and after are listed below::

    scan_report: xbf_top fast, chains 4, flops 4090 of 4090, domain changes 86, latches 0, worst crossing hold 0.067 ns (chain 2 position 97)
    scan_report: xbf_top slow, chains 4, flops 4090 of 4090, domain changes 86, latches 0, worst crossing hold 0.664 ns (chain 1 position 960)

    scan_report: xbf_top fast, chains 4, flops 4090 of 4090, domain changes 1, latches 1, worst crossing hold 25.290 ns (chain 1 position 821)
    scan_report: xbf_top slow, chains 4, flops 4090 of 4090, domain changes 1, latches 1, worst crossing hold 26.093 ns (chain 1 position 821)

The table below compares the two.

==============================  ======================  =======================
Figure                          Release 1.0             Run 015
==============================  ======================  =======================
chain lengths                   1,022, 1,023, 1,022,    1,022, 1,023, 1,022,
                                1,023                   1,023
changes of clock                86 (20 in chain 1, 66   1 (chain 1, after 820
                                in chain 2)             ``clk`` flip-flops)
lockup latches                  0                       1 (``scan_lockup_1_0``)
worst shift hold at a           0.067 ns (fast),        25.290 ns (fast),
crossing                        0.664 ns (slow)         26.093 ns (slow)
setup at that crossing, slow    45.8 ns or more         22.190 ns
==============================  ======================  =======================

The scan shift check ran on the release 1.0 netlists with ``axi_clk`` moved
2.0 ns against ``clk``. Chains 1 and 2 lost one cycle at each change in the
racing direction, and both offsets failed::

    chain  1:  1023 flip-flops,     flushes after 1013  FAIL
    chain  2:  1022 flip-flops,      flushes after 989  FAIL
    scan_shift: FAIL: 2 of 20 chains do not flush at their length with axi_clk at +2 ns
    scan_shift: FAIL: 2 of 20 chains do not flush at their length with axi_clk at -2 ns

On run 015 all 20 chains flushed at their lengths at 0, +2 and -2 ns.

3. Layout
=========

The first layout of the new top failed two sign-off checks. The slew check
found three pins over 0.50 ns at the slow corner (worst 0.643 ns), on nets
whose driver and load lay on either side of SRAM ``u_bank2``. The register
block and the read data registers of bank 2 had moved west in the new
placement, while the bank's port 1 pins face east. Repair sees such a net as
a straight wire over the macro and finds no site for a buffer, and the route
goes round the SRAM. The repair stage now puts a buffer 10 um beyond the
macro's nearer end for each load still over its limit across a macro, and
repairs again. The flow's count went from 11 pins to 4 after the first round
and 0 after the second. The decks found one met4 hole of 0.11 um2 (rule
m4.7, 0.2 um2), closed by one net's wire and a via pad. A new stage finds
holes under each layer's area limit in the routed DEF and fills them with a
box of the bounding net's metal. It found and filled that one hole.

The sign-off figures of the two tops are listed below, with those of release
1.0. Both runs passed with ``--record``.

=====================  ==============  ==============  ==============
Figure                 Release 1.0     xbf_top         xbf_top_eco
=====================  ==============  ==============  ==============
setup, slow (ns)       +1.497          +0.488          +0.488
hold, fast (ns)        +0.089          +0.087          +0.087
top cells, synthesis   13,969          13,785          13,785
cell area (um2)        279,607         279,666         279,666
wire length (um)       2,087,140       2,118,660       2,118,660
power (mW)             92.40           92.86           90.38
=====================  ==============  ==============  ==============

The worst setup path is now the recovery check of the core reset, from the
second stage of its synchronizer through 15 buffers to the burst index
registers of distributor slice 0, with 8.84 ns of arrival. The synthesized
netlist changed with the revision cells, and the placement with it, so the
reset tree runs further than in release 1.0.

The placement step put the spare clusters and the revision row in free
windows beside their units. The legalizer moved a spare by 10.61 um at most
(dump cluster) and a revision cell by 5.88 um. Repair resized the 40 spare
flip-flops to their ``_1`` variants, which are left free for the tree
builder.

4. Own checks
=============

``make checks`` and ``make checks-eco`` gave 15 passed and 0 failed each,
with the offset scan runs, the spare check and the partition file check
among them. The partition file check found all 20 files of both partitions
equal to their release 1.0 digests. The lines that changed from release 1.0
are::

    idle power      design    PASS idle cell power is 9.1% of the busy window's, limit 15%
    cell count      design    INFO 78,201 cells without fill, decap and taps (4 x 14,137 + 21,653), 121,929 with taps, -5.8% from about 83,000

The ECO database gave 9.0% and 79,221 cells (4 x 14,392 + 21,653).

5. Not run
==========

No trial metal change of a revision bit was made on the routed database.
The sign-off decks' density rules were not run.
