=====================================
cowbridge-xbf interface specification
=====================================

1. Overview
===========

``xbf_top`` is the tied-array beamformer and cross-correlator of the 8-station
correlator chip. It takes two streams of station vectors from the corner-turn
block, correlates each burst of 64 vectors of one frequency channel in one of
four identical partitions (``xbf_part``), integrates the burst sums in four
visibility banks, and forms one weighted beam sample for every vector. At the
close of an integration it sends the visibilities out on the dump port and
adapts the beam weights from them.

All signals are active high unless the name ends in ``_n``. Every port except
the AXI4-Lite ports is timed against ``clk``. The AXI4-Lite ports are timed
against ``axi_clk``.

2. Number formats
=================

A station sample is complex with 4-bit two's complement parts. A station
vector holds the eight stations of one channel at one instant. The packing of
station ``s`` (0 to 7) into a 64-bit word is given in the table below.

=================  =========  ===========================================
Field              Bits       Range
=================  =========  ===========================================
real part of s     8s+3:8s    -8 to 7
imaginary part     8s+7:8s+4  -8 to 7
=================  =========  ===========================================

A weight is complex with 8-bit two's complement parts, real in bits 7:0 and
imaginary in bits 15:8. A weight word holds the weights of stations 2i (bits
15:0) and 2i+1 (bits 31:16), where i is the station pair (0 to 3).

Baseline (i, j) with 0 <= i <= j <= 7 has the index
``b = 8i - i(i-1)/2 + (j - i)``, so (0,0) is 0, (0,7) is 7, (1,1) is 8 and
(7,7) is 35. The channel has 36 baselines, the eight autos included.

3. Function
===========

3.1 Correlation
---------------

For every vector x of a burst and every baseline (i, j) the partition adds
``x_i * conj(x_j)`` to the burst sum of that baseline::

    re += xr_i * xr_j + xi_i * xi_j
    im += xi_i * xr_j - xr_i * xi_j

A burst sum is a pair of 15-bit signed numbers. It cannot overflow, because 64
products of at most 128 add to at most 8,192.

The visibility of a baseline is the sum of its burst sums over one
integration of ``int_length`` bursts, as two 32-bit signed numbers. It cannot
overflow for ``int_length`` up to 65,535.

3.2 Beam
--------

Every vector that a partition accepts gives one beam sample. With the active
weights w of the vector's channel::

    re = sum over s of (wr_s * xr_s - wi_s * xi_s)      (16-bit signed)
    im = sum over s of (wr_s * xi_s + wi_s * xr_s)      (16-bit signed)

The sample is bits ``beam_shift+7`` to ``beam_shift`` of each 16-bit sum.
Higher bits are dropped, so the sample wraps on overflow, and lower bits are
truncated.

3.2.1 ECO database
~~~~~~~~~~~~~~~~~~

In the ECO database each part of the sample is the 16-bit sum divided by
2^n, with n the value of BEAM_SHIFT, rounded to the nearest integer and then
limited to -128 to 127. A quotient exactly halfway between two integers goes
to the even one, so 2.5 gives 2, 3.5 gives 4, -2.5 gives -2 and 127.5 gives
128, which is limited to 127. With n = 0 the sum is only limited. The sample
never wraps. Examples for one part are listed below.

=========  ==========  ======
Sum        BEAM_SHIFT  Part
=========  ==========  ======
5          1           2
-7         1           -4
11         2           3
300        0           127
-257       1           -128
16,384     7           127
=========  ==========  ======

Everything else at the ports is as in the frozen database: the beam latency,
the ``beam_valid``, ``beam_lane_valid``, ``beam_channel`` and ``beam_first``
fields, the zero fields of a lane without a sample, and the cycle from which a
write of BEAM_SHIFT applies (section 6.2).

3.2.2 Metal-change database
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the metal-change database each part is formed as in the ECO database, and
a part of -128 (0x80) then leaves the port as -127 (0x81), in both parts of
both lanes. A part therefore lies within -127 to 127, and the beam stream is
symmetric about zero. Examples for one part are listed below.

=========  ==========  =============  ============
Sum        BEAM_SHIFT  ECO database   Metal change
=========  ==========  =============  ============
-257       1           -128           -127
-300       0           -128           -127
-255       1           -128           -127
-253       1           -126           -126
300        0           127            127
0          any         0              0
=========  ==========  =============  ============

Everything else at the ports is as in the ECO database, the zero fields of a
lane without a sample and the beam latency of 6 cycles included. The ID
register reads 0x1808_1202 (section 6.2).

The base-layer revision of the top (release 2.0) gives the same beam values
as the metal-change database, with the beam latency of 6 cycles. Its ID
register reads 0x1808_1203 (version field 0x03), a value that no other
database gives, from the same tie cells, so a later metal change can still
turn it. Its core reset takes one more cycle at the ports (section 7.2).

3.3 Integration framing
-----------------------

Each channel counts its complete bursts modulo ``int_length``. The burst with
index 0 starts an integration: its sums are written into the bank, not added.
After the burst with index ``int_length``-1 has been added, the channel is
closed and its 36 visibilities are queued for the dump port. The counters and
``int_length`` are restarted by the RESTART register (section 6.4), never by a
write of INT_LENGTH alone.

A burst counts only once its 64th vector has been accepted. An abandoned burst
(section 4.3) leaves no trace in the bank or in the counters.

3.4 Weight update
-----------------

The weight store holds two sets of weights for every channel. One set is
active and is used by the beam. The other, the shadow set, is the one that
software writes and the updater fills.

When the update is enabled (CTRL.UPDATE_EN) at the close of channel c, the
updater computes a new shadow set from the visibilities of that integration.
With r the reference station (REF_STATION), n the shift (UPDATE_SHIFT) and
V(i, j) the stored visibility of baseline (i, j), the correction of station s
is ``D = conj(V(s, r))``, that is

- ``D = V(r, s)`` for s >= r, and
- ``D = (Re V(s, r), -Im V(s, r))`` for s < r.

Each part of D is shifted right arithmetically by n (after the negation, in
33-bit arithmetic), and the new weight is::

    new_re = sat8(base_re + (D_re >>> n))
    new_im = sat8(base_im + (D_im >>> n))

where sat8 limits to -128 to 127. The base is the shadow set when a commit of
c is pending at the close, and the active set otherwise. The rule has no
decay, and the arithmetic shift rounds negative terms down, so weights drift
towards saturation over many integrations. Software is expected to rescale
them.

3.5 Weight swap
---------------

A swap of channel c is due after either of these events:

- the close of c with CTRL.UPDATE_EN set, or
- a write of WGT_COMMIT with bit c set.

A due swap is carried out once the shadow set is ready (the updater has
written all eight weights of c, or the swap came from a commit alone) and the
first burst of c that completes after the event with burst index 0 has
passed the products stage of its partition. The shadow set then becomes
active and is loaded into the partition's weight cache. Until the load is
done, a burst start of c waits at the head of its stream's skid buffer
(section 5.1), and the stream's ``ready`` is low once the buffer is full. The
hold acts when the dump is held back by ``dump_ready``, and also when the next
burst of c follows its index-0 burst before the update has ended.

The weights derived from integration k are therefore used from the second
burst (index 1) of integration k+1 on, in every input order. A swap never
happens within a burst. With the update disabled and no commit, the active
set never changes.

A commit of c while a swap of c is already due changes nothing further. The
swap loads the shadow words as they are when the load reads them.

4. Input streams
================

4.1 Ports
---------

The two streams have the same ports, with ``vec0_`` and ``vec1_`` as
prefixes. They are listed below for stream 0.

================  ====  =====  ===============================================
Port              Dir   Width  Function
================  ====  =====  ===============================================
vec0_valid        in    1      a vector is offered
vec0_ready        out   1      the vector is taken in this cycle if valid
vec0_data         in    64     station vector (section 2)
vec0_channel      in    5      frequency channel, 0 to 23
vec0_first        in    1      first vector of a burst
================  ====  =====  ===============================================

A transfer takes place in each cycle in which ``valid`` and ``ready`` are both
high. ``valid`` must stay high, with the data unchanged, until the transfer.
``ready`` is low while the core reset is active (section 7).

4.2 Order
---------

Channel c belongs to partition c/6 (integer division). Stream 0 carries
channels 0 to 11 (partitions 0 and 1), and stream 1 carries channels 12 to
23 (partitions 2 and 3). A burst is 64 vectors of one channel, the first
with ``first`` high.

A partition takes one vector every two cycles. The full rate of two vectors
per cycle is therefore reached only when each stream interleaves, beat by
beat, one burst of its even partition with one burst of its odd partition.
The corner-turn block must send in this order. Any other order is served
correctly at a lower rate.

4.3 Malformed input
-------------------

Every vector is taken, even one that cannot be used. Each stream keeps two
counters, ERR_DROP and ERR_ABANDON (section 6). The rules below are applied
in order to each vector of stream s (0 or 1).

=========================================================  ==========================================
Vector                                                     Outcome
=========================================================  ==========================================
channel 24 or higher, or a channel of the other stream     dropped, ERR_DROP[s] + 1
``first`` high                                             opens a burst of its channel in partition
                                                           c/6; if that partition had an open burst,
                                                           the open burst is abandoned and
                                                           ERR_ABANDON[s] + 1
``first`` low, continues the partition's open burst        accepted; the 64th vector completes it
``first`` low, any other case                              dropped, ERR_DROP[s] + 1
=========================================================  ==========================================

A vector continues the open burst when its channel equals the burst's and
fewer than 64 vectors have been taken. A partition has at most one open burst.
A dropped vector gives no beam sample. Every accepted vector gives one, also in
a burst that is later abandoned. The counters stop at 65,535.

5. Output ports
===============

5.1 Beam
--------

The beam port carries two lanes. Lane 0 carries the samples of stream 0 and
lane 1 those of stream 1.

================  ====  =====  ===============================================
Port              Dir   Width  Function
================  ====  =====  ===============================================
beam_valid        out   1      at least one lane holds a sample
beam_ready        in    1      the beat is taken in this cycle if valid
beam_data         out   32     lane 0 in 15:0, lane 1 in 31:16; real part in
                               the low byte of each lane
beam_lane_valid   out   2      bit l: lane l holds a sample
beam_channel      out   10     lane 0 in 4:0, lane 1 in 9:5
beam_first        out   2      bit l: the sample's vector was a burst start
================  ====  =====  ===============================================

The fields of a lane without a sample are zero. The samples of one lane leave
in the order of their vectors. Each stream has a two-entry skid buffer at its
input. With ``beam_ready`` high, a vector that leaves the skid buffer in the
cycle after its transfer gives its sample exactly 6 cycles after that
transfer, so in the order of section 4.2 samples of the two streams taken in
the same cycle share a beat. A vector that waits in the skid buffer leaves
later by the cycles it waited. It waits while the vector ahead of it waits,
when its partition took a vector in the previous cycle or is still leaving
reset (section 7.2), when it is a burst start held for a swap, when its
partition holds 63 vectors of the open burst while the sums of its previous
burst are still in the partition, and when its lane has no credit. A
vector that is dropped leaves the skid buffer in its first cycle at the head.
The beam latency is therefore 6 cycles in the order of section 4.2 and at most
8 in any order while ``beam_ready`` is high, and a vector that waits in the
skid buffer for a swap hold or for its partition's previous sums leaves later
by that wait, which the dump traffic sets.

Each lane has 16 credits. A vector takes one when it leaves the skid buffer
for a partition, and the credit returns when its sample leaves the beam port.
A credit returned by a beat taken in cycle n can be taken by a vector leaving
the skid buffer from cycle n+2 on.
At most 16 samples of a lane are therefore between the skid buffer and the
beam port, and at most 18 between the input port and the beam port. While
``beam_ready`` is low the beat on the port stays unchanged, samples wait in a
buffer of 16 per lane behind it, and a vector without a credit waits in the
skid buffer. A sample that arrives while the port holds a beat goes into the
next beat, which carries the oldest waiting sample of each lane. This holds
up to release 3.1. Release 3.2 keeps a second beat behind the port beat, as
described in section 5.1.1.

5.1.1 Backpressure (release 3.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 3.2 the beam port stage holds up to two beats, the beat on the
port and a spare beat behind it, that is at most two samples of each lane
beyond the lane buffer of 16. A beat is formed in every cycle in which the
spare register is empty, and in no other cycle. It carries in each lane the
oldest sample waiting in the lane buffer or, when none waits, the sample that
arrives from the partitions in that cycle. A lane with neither is empty in
the beat, and a beat with both lanes empty is not kept. Every other sample
joins the end of its lane buffer, also one that arrives in a cycle in which no
beat is formed.

The next state of the stage follows from its state in a cycle and from
``beam_ready`` in that cycle, as listed below. "Taken" means that the port
beat is transferred in that cycle.

==========  ==========  ==============  ============  ============================================
Port        Spare       ``beam_ready``  Beat formed   Next cycle
==========  ==========  ==============  ============  ============================================
empty       empty       low or high     yes           the formed beat is on the port
beat        empty       high            yes           the port beat is taken and the formed beat
                                                      is on the port
beat        empty       low             yes           the port beat is held and the formed beat is
                                                      the spare beat
beat        full        high            no            the port beat is taken and the spare beat is
                                                      on the port
beat        full        low             no            both beats are held
==========  ==========  ==============  ============  ============================================

While ``beam_valid`` is high and ``beam_ready`` is low, every field of the
beat on the port stays unchanged into the next cycle. The spare register is
filled in the first cycle of such a stall whose formed beat holds a sample,
and it keeps that beat until the port beat is taken. A sample that arrives in
that cycle at an empty lane buffer therefore leaves in the spare beat. When
``beam_ready`` is high in cycle n with the spare register full, the port beat
is taken in cycle n and the spare beat is on the port in cycle n+1. No beat
is formed in cycle n. The next beat is formed in cycle n+1 and is on the port
in cycle n+2 if the spare beat is taken in cycle n+1, so the beats follow each
other without a gap while ``beam_ready`` stays high.

In releases up to 3.1 no beat is formed while the port beat is held, so every
sample that arrives in a stall waits in the lane buffer, and the beat formed
in the cycle of the transfer is on the port in the next cycle. Both releases
give the samples of a lane in the same order. The pairing of lane 0 and lane
1 samples in one beat and the cycle of each beat after a stall differ.

The credits keep their meaning. A lane sample returns its credit when its
beat is taken with its ``beam_lane_valid`` bit high, and a sample in the spare
beat still holds its credit. At most 16 samples of a lane are therefore
between the skid buffer and the beam port, as in earlier releases, and the
lane buffer never overflows. A core reset empties the spare register together
with the port beat.

With ``beam_ready`` high the spare register stays empty and a beat is formed
and put on the port in every cycle. The beam latency is then that of section
5.1, the full rate of two vectors a cycle is kept, and every event at the ports
falls in the same cycle as in release 3.1. ``beam_ready`` reaches only the
clock-gate enables of the port and spare registers, the spare register's
valid bit and the credit registers. The lane buffers are pushed and popped by
the state of the spare register alone.

5.2 Visibility dump
-------------------

================  ====  =====  ===============================================
Port              Dir   Width  Function
================  ====  =====  ===============================================
dump_valid        out   1      a visibility is offered
dump_ready        in    1      the beat is taken in this cycle if valid
dump_data         out   64     real part in 31:0, imaginary part in 63:32
dump_channel      out   5      channel, 0 to 23
dump_baseline     out   6      baseline index, 0 to 35
dump_last         out   1      the last visibility of the channel's dump
================  ====  =====  ===============================================

Each close of a channel gives 36 beats, in baseline order, the last with
``dump_last`` high. The dumps of the channels of one bank (channels 6p to
6p+5) leave in the order in which the channels closed. Beats of dumps from
different banks may interleave in any order. While ``dump_ready`` is low, the
banks keep accumulating the other channels, and a channel whose dump has not
been read when its next integration starts holds the sums of that burst in
its partition. The inputs stop when the partition can hold no more.

5.2.1 Backpressure (release 3.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 3.2 the dump port holds up to two visibilities, the beat on the
port and a spare beat behind it. A visibility leaves its bank, and is seen by
the weight updater, in a cycle in which the spare register is empty, a bank
holds one and the updater can take it. It goes on the port when the port is
empty or its beat is taken in that cycle, and into the spare register when
the port beat is held. While the spare register is full no visibility leaves
a bank. When ``dump_ready`` is high with the spare register full, the port
beat is taken and the spare beat is on the port in the next cycle, and the
next visibility may leave its bank in that next cycle.

In releases up to 3.1 no visibility leaves a bank while the port beat is
held. In both releases the beats of one bank leave in the same order. Under
backpressure, release 3.2 takes one visibility more from the banks before it
stops, so the updater sees it earlier and the interleaving of beats from
different banks may differ. With
``dump_ready`` high, every event at the ports falls in the same cycle as in
release 3.1. ``dump_ready`` reaches only the clock-gate enables of the port
and spare registers and the spare register's valid bit, and the banks and
the updater see the spare register's state alone.

6. Registers
============

6.1 AXI4-Lite port
------------------

The register block is an AXI4-Lite slave with 32-bit data and 12-bit byte
addresses, on ``axi_clk``. The port names are the AXI4 names with the prefix
``s_axi_``: awvalid, awready, awaddr[11:0], awprot[2:0], wvalid, wready,
wdata[31:0], wstrb[3:0], bvalid, bready, bresp[1:0], arvalid, arready,
araddr[11:0], arprot[2:0], rvalid, rready, rdata[31:0] and rresp[1:0].

The slave takes one write and one read at a time; the address and data of a
write may arrive in either order or together. ``awprot`` and ``arprot`` are
ignored. A write uses ``wstrb`` on every register; bytes whose strobe is low
keep their value. An address that is not in the map below, or that is not a
multiple of 4, gives SLVERR; a read of it returns zero and a write changes
nothing. A read of a WO register returns zero and a write of an RO register
changes nothing, both with OKAY. A read that overlaps a write of the same
register, from the write's first handshake to its response, returns the value
before or after that write, and a WGT_DATA read taken while a WGT_ADDR write
awaits its response may use either address. All ready signals are low while
``axi_rst_n`` is active.

6.2 Map
-------

The registers are listed below. RW registers read back as written, within
their fields; other bits read as zero.

======  =================  ======  ===========  ===================================================
Offset  Name               Access  Reset        Fields
======  =================  ======  ===========  ===================================================
0x000   ID                 RO      0x1808_1201  channels (31:24), stations (23:16), units a
                                                partition (15:8), version (7:0)
0x004   CTRL               RW      0            0: UPDATE_EN
0x008   STATUS             RO      see text     0: CORE_RESET, 1: CLEAR_BUSY, 2: RESTART_BUSY
0x00C   INT_LENGTH         RW      16           15:0; 0 and 1 are stored as 2
0x010   INT_LENGTH_ACTIVE  RO      16           15:0, the length in use by the core
0x014   BEAM_SHIFT         RW      0            3:0; values above 8 are stored as 8
0x018   UPDATE_SHIFT       RW      0            4:0
0x01C   REF_STATION        RW      0            2:0
0x020   ERR_DROP0          RO      0            15:0, stream 0
0x024   ERR_DROP1          RO      0            15:0, stream 1
0x028   ERR_ABANDON0       RO      0            15:0, stream 0
0x02C   ERR_ABANDON1       RO      0            15:0, stream 1
0x030   ACTIVE_SET         RO      0            bit c: which physical set is active for channel c
0x034   SWAP_DUE           RO      0            bit c: a swap of channel c is due
0x040   WGT_ADDR           RW      0            1:0 station pair, 6:2 channel, 8: SET_SEL
0x044   WGT_DATA           RW      none         the weight word at WGT_ADDR (section 6.3)
0x048   WGT_COMMIT         WO      none         bit c (23:0): commit the shadow set of channel c
0x04C   RESTART            WO      none         any write restarts the integrations (section 6.4)
======  =================  ======  ===========  ===================================================

The ID register's version field is 0x01 in the frozen and ECO databases,
0x02 in the metal-change database, which reads 0x1808_1202, and 0x03 in the
base-layer revision (release 2.0), which reads 0x1808_1203. It is set by tie
cells that a metal-only change can turn, so a revision of the metal layers
reads a higher version with the same base layers (cowbridge-xbf
specification, sections 8.7 and 14).

STATUS.CORE_RESET is high while the core reset is active, as seen two
``axi_clk`` cycles late through a synchronizer. CLEAR_BUSY is high while the
weight store is cleared after a core reset. RESTART_BUSY is high from a
RESTART write until all four partitions have applied it. The registers read
from the core (INT_LENGTH_ACTIVE, ERR_*, ACTIVE_SET, SWAP_DUE and STATUS bits
1 and 2) read their reset values while the core reset is active.

CTRL, INT_LENGTH, BEAM_SHIFT, UPDATE_SHIFT and REF_STATION are used by the
core as they are, so a write takes effect within two cycles. BEAM_SHIFT should
only change while no vector is in the beam path (between beats, the sample
may be computed with either value). REF_STATION and UPDATE_SHIFT should not
change while a channel is closed and not yet dumped.

6.3 Weight window
-----------------

WGT_DATA reaches the weight store. WGT_ADDR is read when the access is taken
(the address handshake for a read, both handshakes for a write). Section 6.1
gives the address of a read beside a WGT_ADDR write.

- A write of WGT_DATA writes the shadow word of (channel, pair), with
  ``wstrb`` as a byte mask. It never writes the active set.
- A read of WGT_DATA returns the word of (channel, pair) in the active set
  (SET_SEL 0) or in the shadow set (SET_SEL 1).
- A channel of 24 or higher in WGT_ADDR gives SLVERR and no access.

The updater has priority on the weight store, and a window write waits while
a cache load reads the same word, so a window access may take several cycles.
A window write to the shadow set of a channel between its close and its swap,
with the update enabled, races the updater; each station's half of the word
(bits 15:0 and 31:16) then holds either value.

6.4 Restart
-----------

A write of RESTART loads INT_LENGTH into the core's working copy
(INT_LENGTH_ACTIVE) and clears the burst counters of all 24 channels. Each
partition applies it at the first cycle in which it has no open burst, so the
next burst of every channel has index 0 and every channel starts its new
integration together. A channel already closed is still dumped.

6.5 Accesses that reach the core
--------------------------------

WGT_DATA, WGT_COMMIT and RESTART need the core. Such an access is handed to
the core domain and answered when the core has finished it. When both a write
and a read that need the core are ready in the same ``axi_clk`` cycle, the
write goes first.

- While STATUS.CORE_RESET is high, the access ends at once with SLVERR and
  does nothing.
- If the core reset asserts while the access is in flight, the access ends
  with SLVERR. It is never carried out later. A write that the core had
  already started may have taken effect.
- If ``axi_rst_n`` asserts while the access is in flight, the core drops it
  if it has not started it, and the response is lost with the rest of the AXI
  state.

7. Clocks and resets
====================

7.1 Ports
---------

================  ====  =====  ===============================================
Port              Dir   Width  Function
================  ====  =====  ===============================================
clk               in    1      core clock, 80 MHz
axi_clk           in    1      register clock, 40 MHz, divided from clk
rst_n             in    1      core reset
axi_rst_n         in    1      register block reset
test_mode         in    1      bypasses the reset synchronizers for scan
scan_en           in    1      scan shift enable
scan_in           in    20     scan chain inputs
scan_out          out   20     scan chain outputs
================  ====  =====  ===============================================

``axi_clk`` is divided from ``clk`` by the chip's clock controller. Every
rising edge of ``axi_clk`` coincides with a rising edge of ``clk``. The skew
between the two ports at the block's boundary must stay within 0.10 ns.

7.2 Resets
----------

Both resets are asynchronous at the ports and are taken through two-stage
synchronizers, so each internal reset asserts and releases on a clock edge of
its own domain. Both clocks must run while a reset is low.

=========  ============  ================================================
Reset      Minimum       Effect of this reset alone
=========  ============  ================================================
rst_n      16 ``clk``    the core: streams, partitions, banks, dump, weight
           cycles        store control and updater. Open bursts, sums,
                         pending dumps and due swaps are lost. The beam and
                         dump ports and ``vec*_ready`` go low two to three
                         cycles after the port falls. Register values are kept.
                         After release, the weight store clears both sets
                         (192 cycles) and the caches start at zero; the
                         working copy of INT_LENGTH returns to 16.
axi_rst_n  8             the register block: all registers return to
           ``axi_clk``   their reset values, which the core uses from then
           cycles        on (the update stops, BEAM_SHIFT returns to 0).
                         The core keeps its state and its working copy of
                         INT_LENGTH. An access in flight is handled as in
                         section 6.5.
=========  ============  ================================================

The minimum lengths cover the synchronizers, the registered reset into the
partitions and the core reset's two-cycle passage into the register block,
which must see it before the core leaves reset.

The first cycles after a core reset are counted from the first rising edge of
``clk`` at which ``rst_n`` is high, which starts cycle 1. With ``test_mode``
low the streams leave reset after the two synchronizer stages, and the
partitions two cycles later, after the partition reset register and the
partition's own reset register. A vector offered on a stream before cycle 3
is therefore transferred in cycle 3 and waits one cycle in the skid buffer
for its partition. Its sample leaves 7 cycles after the transfer. A
vector of the stream's other partition transferred in cycle 4 leaves the skid
buffer in cycle 6 and also gives its sample 7 cycles after its transfer. From
then on the rules of section 5.1 apply. With ``test_mode`` high the
synchronizers and both reset registers are bypassed, and the first vector
gives its sample after 6 cycles. The cycles are listed below.

==========================================  ===============  ===============  ================
Event after the release                     ``test_mode`` 0  ``test_mode`` 0  ``test_mode`` 1
                                            1.x              2.0              all
==========================================  ===============  ===============  ================
``vec*_ready`` first high                   cycle 3          cycle 4          cycle 1
partitions first take a vector              cycle 5          cycle 6          cycle 2
first vector's sample on the beam port      cycle 10         cycle 11         cycle 7
latency of the first vector                 7 cycles         7 cycles         6 cycles
==========================================  ===============  ===============  ================

In the base-layer revision (release 2.0) each region of the core takes its
reset from a local stage register after the synchronizer, so every effect of
``rst_n`` at the ports, assertion and release alike, comes one ``clk`` cycle
later than in releases 1.0 to 1.2. The ports go low three to four cycles
after ``rst_n`` falls, and the second column above applies. The register
block sees the core reset through the same stage, so STATUS.CORE_RESET and
the window of SLVERR answers move by 0 or 1 ``axi_clk`` cycle, depending on
whether the core reset changes on a ``clk`` edge that coincides with an
``axi_clk`` edge. The minimum lengths, the effect of each reset and the
behaviour with ``test_mode`` high are unchanged.

7.3 Test
--------

With ``test_mode`` high the reset synchronizers are bypassed. With
``scan_en`` high every flip-flop shifts along its chain. Chains 0 to 3 lie in
the top, and chains 4p+4 to 4p+7 in partition p (0 to 3). In the RTL ``scan_out`` is
driven low; the chains are stitched during layout.

7.4 Speed grade
---------------

The 100 MHz speed grade runs the design of release 2.0 at the clocks listed
below.

============  ====================  ==========  ==============================
Port          ``func``              Scan shift  Source
============  ====================  ==========  ==============================
clk           100 MHz (10.0 ns)     20 MHz      chip's clock controller
axi_clk       50 MHz (20.0 ns)      20 MHz      ``clk`` divided by two, in
                                                phase with ``clk`` in shift
============  ====================  ==========  ==============================

``axi_clk`` is divided from ``clk`` synchronously, so every rising edge of
``axi_clk`` still coincides with a rising edge of ``clk``, and the skew
between the two ports must stay within 0.10 ns as above. The ports, the
registers, the ID value (0x1808_1203), the reset lengths and first cycles of
section 7.2 and the beam latency of 6 cycles are those of release 2.0. Every
event at the ports falls in the same cycle as in release 2.0, so only the
length of a cycle changes, and the full rate of two vectors a cycle is
200 M vectors/s.

8. Partition ports
==================

The partition ``xbf_part`` is placed four times. Its ports are listed below;
all are timed against ``clk``. ``MAC_UNITS`` is 18 (two baselines a unit) or
12 (three baselines a unit).

================  ====  =====  ===============================================
Port              Dir   Width  Function
================  ====  =====  ===============================================
clk               in    1      core clock
rst_n             in    1      registered core reset from the top
test_mode         in    1      test mode
scan_en           in    1      scan shift enable
scan_in           in    4      scan chain inputs
scan_out          out   4      scan chain outputs
vec_valid         in    1      a vector is offered
vec_ready         out   1      registered; the vector is taken if valid
vec_data          in    64     station vector
vec_channel       in    3      local channel, 0 to 5
vec_first         in    1      first vector of a burst
vec_tag           in    2      burst tag, taken with the first vector
wgt_valid         in    1      a weight word is loaded
wgt_data          in    32     weight word
wgt_channel       in    3      local channel
wgt_index         in    2      station pair
sum_valid         out   1      a burst-sum word is offered
sum_ready         in    1      registered in the top; the word is taken
sum_data          out   15     signed burst-sum word
sum_channel       out   3      local channel of the burst
sum_word          out   7      word index, 0 to 71: real (2b) and imaginary
                               (2b+1) of baseline b
sum_tag           out   2      the burst's tag
beam_valid        out   1      a beam sample
beam_data         out   16     real part in 7:0, imaginary part in 15:8
beam_channel      out   3      local channel
beam_first        out   1      the vector was a burst start
cfg_beam_shift    in    4      BEAM_SHIFT, registered in the partition
================  ====  =====  ===============================================

``vec_ready`` is low in the cycle after each transfer (two cycles with 12
units), from the cycle after ``rst_n`` falls until reset ends, and while a
burst is one vector from its end and the previous burst's sums have not all
been taken. ``vec_ready`` is first high in cycle 2 after ``rst_n`` rises,
counted as in section 7.2, and in cycle 1 with ``test_mode`` high. A
``vec_first`` vector restarts the accumulators, so an open burst is abandoned.
At the 64th vector of a burst the 36 sums are copied to a dump buffer, which
sends 72 words in order. With the sum port empty, word 0 is offered 7 cycles
after the 64th vector's transfer at the pins with 18 units, and 8 with 12
units. The tag is returned unchanged with the burst's sums. The top uses bit 0
for burst index 0 (write, not add) and bit 1 for the last burst of an
integration (close).

A ``wgt_valid`` word is written into the weight cache of its channel. The top
loads a channel only while no vector of that channel is in the partition.
``beam_valid`` rises exactly four cycles after the vector's transfer, with
``beam_shift`` applied as in section 3.2.
