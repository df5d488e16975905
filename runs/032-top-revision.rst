.. ============================================================================
.. 032-top-revision.rst : top revision of the 100 MHz speed grade
.. ============================================================================

=================================================
Run 032: top revision of the 100 MHz speed grade
=================================================

1. Run
======

The top revision (``xbf_top_100_rev``) is release 3.1's top with four RTL
patches (``rev100/rtl``) and settings of its own, around release 3.1's
partition, whose database it reads unchanged. Ten layouts were made in the
working build, each with the fixes that the one before showed. The figures
below come from ``make repair-census-lp`` (before) and
``make repair-census-rev`` (after), ``make check-reset-core-fourstate`` and
the sign-off runs named in each section.

2. Core reset in the four-state simulator
=========================================

The testbench's ``reset_core`` run was traced on 3.1's RTL before any
change. A trace of every design signal from cycle 16,000 to the failure
shows no signal unknown. The failure is the second pass of the
minimum-length core reset, which starts one ``clk`` cycle after a rising
edge of ``axi_clk`` and then reads WGT_DATA at once. The register block
takes that address at the next rising edge of ``axi_clk`` and answers
SLVERR, as the interface specification gives for a core in reset. The
testbench samples the handshake after that edge, since its sample point is
right only for a drive just after a rising edge, so it never sees the
address taken, keeps ``arvalid`` high and never raises ``rready``. The
register block then waits for ``rready`` as AXI4-Lite requires.

=====================  ===========================================  =========
RTL                    Four-state run of ``reset_core``             Verilator
=====================  ===========================================  =========
1.1 (its own bench)    passes; the bench has no minimum-length      passes
                       pass
2.0                    fails, cycle 24,479                          passes
3.0 and 3.1            fails, cycle 24,479                          passes
3.2                    fails, cycle 24,483                          passes
=====================  ===========================================  =========

The cause lies in the testbench, which is locked, so the item stands on the
pending list (``tb-four-state:reset_core``) and its fix follows 3.2. The
small case ``tests/cases/bench_axi_phase`` shows the lost handshake in both
simulators. In Verilator the full bench's read passes because the register
block takes the address one edge later there. No release carries a fault
from it, so the integration notes carry no erratum. The own check
``check-reset-traffic-rtl`` (and ``-gates`` on the routed netlists) now
asserts each reset alone in traffic, from an ``axi_clk`` edge and between
two, with a master that samples at the edge. It fails on a register block
whose ``arready`` stays low after a core reset (case
``reset_traffic_arready``).

3. Late ports
=============

On 3.1's placed top, the setup repair at placement meets the failing ends
below (after the electrical repair, placement parasitics, ideal clocks).
Logic depth counts the synthesized cells of each path.

=========================  ====  ========  =========  =========
Start point (3.1)          Ends  Worst ns  Depth max  Depth med
=========================  ====  ========  =========  =========
port ``beam_ready``        466   -1.128    12         9
``u_west0.u_skid``         35    -0.636    25         24
``u_merger.lane[0]``       1     -0.107    20         20
=========================  ====  ========  =========  =========

``beam_ready`` steered every push and pop of both lane buffers, the 672
slot enables and the port register, so it fanned out to some 700 enables.
The west paths ran from the skid buffer's head through the 6:1 choice of a
burst counter by ``head_local`` and a 16-bit increment into the counters.
The revision changes them at their cause.

============================  ===================================================
Patch                         Change
============================  ===================================================
``xbf_merger.sv.patch``       a spare beat behind the port register; the lane
                              buffers push and pop by the spare register's state
                              alone; port and spare registers behind clock gates,
                              so that ``beam_ready`` reaches two gate enables;
                              the lane's channel stored in the slots
``xbf_slice.sv.patch``        a burst end steps the counter of the registered
                              ``open_channel``, which equals the head's channel
                              in every cycle that uses it
``xbf_dump.sv.patch``         the same spare beat at the dump port, so that
                              ``dump_ready`` no longer reaches the banks or the
                              updater
``xbf_reset_sync.sv.patch``   the bypass output of the reset synchronizer kept
                              (section 5)
============================  ===================================================

The layouts that decided the entry slack are listed below, each on a new
synthesis and placement.

=====  ===========================================  ====  ======================
No.    Change                                       Ends  Entry slack
=====  ===========================================  ====  ======================
1      spare beat, counters by ``open_channel``,    2     -0.189 ns, from
       per-counter tags (1,213 more cells)                ``dump_ready``
1b     as 1 without per-counter tags                4     -0.104 ns
2      port and spare registers gated               0     +0.159 ns
3      dump port spare beat, reset bypass kept      12    -0.253 ns
4      reset ports through the synchronizers'       6     -0.099 ns
       test leg at the shift mode's 10 ns, the
       register block's enables kept as
       multiplexers (release layout)
=====  ===========================================  ====  ======================

The entry slack moves by some 0.4 ns from one synthesis and placement to
the next. In layout 3 the late ports were gone, and 9 of its 12 ends ran
from ``axi_rst_n`` through the test leg of its synchronizer into the weight
store's port registers, which the layout timed at the functional mode's
8 ns with ``test_mode`` free, while only the shift mode times that leg, at
10 ns. With that bound the release layout's 6 ends lie in the updater (17
to 20 levels), none from a port, and the sizing of section 4 closes them
with no buffer.

4. Repair and cells
===================

With no failing end at placement, the layout's repair of all paths still
sized and buffered some 13,000 cells for its own margin (8,184 buffers at
placement, 8,384 after the tree), and the global routes then met 3,592 slew
faults at the 30% margin. The revision's settings size cells alone at
placement and after the tree, with no buffering and no buffer removal, keep
the routed aim of 15% on global routes, repair only failing paths there,
and repair setup under 0.10 ns on the extracted wires in the hold stage.
The routed antenna rounds repair violations alone, and the macro inputs of
section 6 get a buffer each.

============================================  =============  =============
Figure                                        3.1 (run 031)  3.2 (release
                                                             layout)
============================================  =============  =============
failing ends at the repair's entry            502            6
entry slack                                   -1.128 ns      -0.099 ns
setup repair buffers, after placement         3,818          0
setup repair buffers, final                   3,809          0
electrical repair buffers, final              4,399          5,506
of them of size 12 or 16                      908            1,330
antenna diodes                                2,083          901
hold buffers                                  840            1,011
top cells as placed                           27,955         24,825
cells as placed (4 partitions and the top)    88,223         85,091
flow setup slack, slow corner                 +0.742 ns      +0.867 ns
============================================  =============  =============

The entry slack of -0.947 ns that earlier records give for the speed grade's
top is release 3.0's (run 025). 3.1's own stage reads -1.128 ns. Of the electrical repair, by the nets that it
buffers, the scan enable takes 484 buffers, the weight store's write bus to
all four partitions about 10 a bit, and the west skid heads 6 to 8 a bit.
These are nets that cross the die to loads in several partitions. Their
registers were not moved: a register that drives four partitions has no
place nearer all of them, and the placement already puts it between its
driver and its loads.

5. Flow findings
================

- The first netlists of the revision merged the reset synchronizer's bypass
  of ``axi_rst_n`` into the weight store's hand-over logic
  (``a21oi`` of the port and the second stage). Sign-off's crossing check
  found the port at ``u_weights.hand_ack`` and ``window_read_stage[1]``
  in the functional mode, and its gate-level runs of that netlist failed
  from every start state. Keeping the synchronizer's boundary in synthesis
  gave a consensus ``a222oi`` with the same fault. A kept output net gave a
  plain ``mux2`` with the port at no other cell.
- With setup repairs on failing paths alone, the routed wires read up to
  0.9 ns more than the global routes on the longest paths (``dump_ready``
  into the weight store's clock gate, ``vec_tag`` into the partitions).
  Sizing at placement left 0.45 ns at the routed stage.

6. Margins of specification 16.4
================================

The two antenna checkers read partition inputs apart by up to 0.31 of the
limit on the revision's layouts (sign-off's 116% at ``u_part1/vec_data[53]``
on met2, where it adds the block's own partial areas, against the flow's
reading under 85%), and the other way round on some pins. A stage after the
hold stage (``flow/xbf_top_100_rev/macro_inputs.tcl``) reads both checkers'
reports of the routed top and drives every macro input over 85% in either
from a ``buf_2`` beside the pin, which leaves the pin a short wire and puts
the long one on a cell input that both read alike. The release layout took
16 such buffers.

=====================================  ============  ============
Margin (flow of the release layout)    3.1           3.2
=====================================  ============  ============
worst macro input, either checker      97.4%         84.9%
worst standard-cell pin                99.3%         99.8%
clock pins over 0.43 ns, slow corner   1, 0.433 ns   0, 0.405 ns
data pins over 0.425 ns, slow corner   1, 0.426 ns   0
=====================================  ============  ============

The same stage first repairs, on extracted wires, the pins over the routed
slew aim of 0.425 ns, which the hold stage's cells had left on three nets
(0.436 ns). One buffer beside two pins of one net in different partitions
left 1.24 ns at sign-off on the first such layout, so each pin takes a
buffer of its own, and the stage stops if a new buffer's pin exceeds the
aim.

The worst standard-cell pin is the input of one of the new buffers, which
both checkers read alike. With the routed rounds on violations alone, 120
standard-cell pins read over 90% of their limit against 15 before.
