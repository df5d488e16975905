===========================
cowbridge-xbf specification
===========================

1. Design overview
==================

cowbridge-xbf is the tied-array beamformer and cross-correlator of the
8-station correlator chip, built in sky130hd for an 80 MHz core clock. The top
level ``xbf_top`` takes two streams of station vectors from the corner-turn
block on its west edge. Each burst of 64 vectors of one frequency channel is
correlated in one of four copies of the hardened partition ``xbf_part``, and
the burst sums are integrated in four visibility banks. Every accepted vector
also gives one weighted beam sample. At the close of an integration the
visibilities leave on the dump port at the east edge, and the beam weights are
adapted from them.

The ports, the register map and the behaviour seen at them are given in the
interface specification and are not repeated here.

The data flow through the units is shown in figure 1.

::

    vec0 -> west skid 0 -+-> slice 0 -> u_part0 -- sums --> u_bank0 -+
                         +-> slice 1 -> u_part1 -- sums --> u_bank1 -+
    vec1 -> west skid 1 -+-> slice 2 -> u_part2 -- sums --> u_bank2 -+-> dump unit -> dump
                         +-> slice 3 -> u_part3 -- sums --> u_bank3 -+       |
                                         |                                snoop
                            beam samples +--> merger -> beam                 v
                                                                          updater
                                              u_weights <--------------------+
                                                  |
                                                  +-- weight loads --> u_part0 to u_part3

    Figure 1. Data flow of xbf_top

The main figures of the design are listed below.

=============================  ==================================================
Item                           Value
=============================  ==================================================
process and cells              sky130A, sky130_fd_sc_hd
core clock                     80 MHz (12.5 ns)
register clock                 40 MHz, divided from the core clock
sustained throughput           2 vectors a cycle, 160 M vectors/s
beam latency                   6 cycles port to port in the order of the
                               interface specification, section 4.2, and at
                               most 8 in any order while ``beam_ready`` is
                               high, plus any wait in the skid buffer for a
                               swap hold or for a partition's previous sums
                               (section 9.2)
partitions                     4 x ``xbf_part``, 6 channels and 18 MAC units each
memories                       4 banks of 512 x 32, one weight store of 256 x 32
estimated size                 18,000 cells a partition, 11,000 in the top
first-cut outline              about 2,814 x 1,876 um (3:2)
=============================  ==================================================

2. Levels, clocks and modes
===========================

2.1 Levels
----------

The design is built in two levels. Their names are fixed, because the limits of
sign-off use them.

==========  ============  ==========================================  =========  =========
Level       Module        Contents                                    Estimate   Ceiling
==========  ============  ==========================================  =========  =========
top         ``xbf_top``   west stage, slices, merger, banks, dump     11,000     22,000
                          unit, weight store, updater, registers,
                          resets, four partition instances
partition   ``xbf_part``  6 channels, ``MAC_UNITS`` = 18, dump        18,000     36,000
                          buffer, weight cache, beam sum
==========  ============  ==========================================  =========  =========

The instances of the top that the flow and the sign-off configuration find by
name are listed below.

==========================  ====================================================
Instance                    Contents
==========================  ====================================================
``u_part0`` to ``u_part3``  ``xbf_part``, no parameter override
``u_bank0`` to ``u_bank3``  bank controller, holding ``u_ram`` (512 x 32)
``u_weights``               weight store control, holding ``u_ram`` (256 x 32)
``u_regs``                  AXI4-Lite register block on ``axi_clk``
``u_reset``                 reset synchronizers and partition reset registers
==========================  ====================================================

2.2 Clocks
----------

The two clocks are listed below for each mode. ``axi_clk`` is divided from
``clk`` by the chip's clock controller, so its rising edges coincide with every
second rising edge of ``clk``. The constraints declare it at its own port as a
clock generated from ``clk`` (divided by 2 in ``func`` and by 1 in ``shift``),
and the two form one timing domain without synchronizers between them.

=============  ============  =============  ======================================
Clock          ``func``      ``shift``      Loads
=============  ============  =============  ======================================
``clk``        12.5 ns       50.0 ns        top registers, partitions, SRAMs
``axi_clk``    25.0 ns       50.0 ns        register block only
=============  ============  =============  ======================================

Both clocks have a setup uncertainty of 0.35 ns and a hold uncertainty of 0.05
ns. Paths between ``clk`` and ``axi_clk`` carry 0.10 ns more in both checks
(0.45 ns and 0.15 ns), which stands for the skew allowed between the two clock
ports (section 10.1). Cells and nets are derated by 5% early and late. The
SRAMs have only a typical view, so their cells are derated by 10%.

``clk`` enters on the north edge and drives one tree. It serves the top's own
registers, the clock pins of the four partitions and the two clock pins of each
SRAM. Each partition has its own tree behind its root clock gate, and the top's
tree delivers ``clk`` to the partition pins early by the latency that the
partition's timing view gives, so that the registers of both levels see the
same mean arrival. ``axi_clk`` has a tree of its own for the register block,
balanced to the same mean arrival as ``clk``. Clock routing uses met3 to met5
in the top and met3 to met4 in the partition.

2.3 Modes and corners
---------------------

The two modes are held by case analysis on the test inputs, as listed below.

==========  =============  ===========  ==============================================
Mode        ``test_mode``  ``scan_en``  Use
==========  =============  ===========  ==============================================
``func``    0              0            operation at 80 MHz and 40 MHz
``shift``   1              1            scan shift at 20 MHz on both clocks, in phase
==========  =============  ===========  ==============================================

Setup is checked at ss_100C_1v60 and hold at ff_n40C_1v95 and ss_100C_1v60.
Power and static IR drop are taken at tt_025C_1v80.

3. Data flow and pipeline
=========================

3.1 West skid buffers
---------------------

Each stream enters a skid buffer of two entries at the west edge. Its head is a
register and its ready is a register, which drives ``vec0_ready`` or
``vec1_ready`` directly. The buffer is the first of the six beam stages.

The west stage of stream s looks at the head vector and its channel c. A
channel of 24 or more, or a channel of the other stream (c/12 not equal to s),
is dropped. The head is popped in that cycle and ERR_DROP[s] counts it. Any
other vector goes to the slice of partition p = c/6 with the local channel k =
c mod 6. The stream's head is popped when that slice takes the vector, either
by a transfer into the partition or by a drop. The stream waits while the slice
cannot send the vector, because the partition is not ready, the lane has no
credit or the burst start is held.

The counters ERR_DROP and ERR_ABANDON of each stream are 16 bits wide and stop
at 65,535. They sit in the core and are read by the register block directly.

3.2 Slices
----------

There is one slice for each partition, placed in the band above it. Slices 0
and 1 serve stream 0 and slices 2 and 3 serve stream 1, so no slice ever waits
on the other stream. A slice is combinational between the west skid head and
the partition's ``vec_`` pins, and the wire from the west edge to partition 3
(about 2.5 mm) has the whole cycle.

A slice keeps the open burst of its partition (valid, local channel, count 1 to
64, and the tags taken at its start) and a 16-bit burst index for each of its
six channels. It applies the rules of the interface specification, section 4.3,
to each vector in this order:

1. A vector with ``first`` high is sent to the partition. If a burst was open,
   it is abandoned and ERR_ABANDON counts it. The new burst opens with its
   tags.
2. A vector with ``first`` low that continues the open burst (same channel,
   fewer than 64 taken) is sent to the partition. The 64th completes it.
3. Any other vector is dropped and counted in ERR_DROP.

A vector is sent only when its lane has a beam credit (section 3.7). The slice
raises ``vec_valid`` and the transfer takes place when the partition's
registered ``vec_ready`` is high. A burst start of channel c is held while
``hold(c)`` is set (section 3.11). A dropped vector needs neither a credit nor
the partition.

The tags of a burst are taken at its start. ``tag[0]`` is set for burst index 0
and ``tag[1]`` for the last burst of the integration, that is an index of
``INT_LENGTH_ACTIVE`` - 1 or more. At the 64th vector the channel's index
returns to 0 if ``tag[1]`` was set, and otherwise counts up by one. In the
cycle after the 64th vector's transfer the slice gives a registered one-cycle
event to the weight store with the global channel and both tags
(``burst_done``, ``burst_channel``, ``burst_index0``, ``burst_close``).
Integration framing and restarts are described in section 5.

3.3 Partition pipeline
----------------------

The partition takes at most one vector every two cycles, because each MAC unit
serves two baselines, one in each cycle. Its register stages are listed below,
counted from the transfer at its pins in cycle t.

=========  ======================  =========================================================
Cycle      Stage                   Contents
=========  ======================  =========================================================
t          pins                    ``vec_*`` from the slice, ``vec_ready`` is a register
t+1        boundary register       vector, local channel, ``first``, tags
t+2        broadcast register      one copy for each group of six units, with a phase bit
t+2, t+3   MAC phases              operand selection, complex product and accumulation
t+2        beam products           8 complex products with the cached weights
t+3        beam adder tree         16-bit complex sum
t+4        beam output stage       registered ``beam_*`` outputs
=========  ======================  =========================================================

``vec_ready`` is low in the cycle after each transfer, while the partition is
in reset, and while the open burst holds 63 vectors and the dump buffer still
holds words of the previous burst. With ``MAC_UNITS`` = 12 it is low for two
cycles after each transfer.

A weight word from ``wgt_*`` passes one boundary register and is then written
into the cache entry of its channel and station pair. The cache holds 6
channels x 8 stations x 16 bits in flip-flops, which reset to zero.

3.4 MAC unit baseline assignment
--------------------------------

Each unit holds one 4-bit complex multiplier and the 15-bit real and imaginary
accumulators of its baselines. Unit u serves baseline 2u in the first cycle of
a vector and 2u + 1 in the second. The operand selection is fixed wiring for
each unit and phase. The assignment of the 18 units is listed below, as
baseline index and station pair (i, j). The index follows the interface
specification, section 2.

======  ==================  ==================  ======  ==================  ==================
Unit    First cycle         Second cycle        Unit    First cycle         Second cycle
======  ==================  ==================  ======  ==================  ==================
0       0 (0, 0)            1 (0, 1)            9       18 (2, 5)           19 (2, 6)
1       2 (0, 2)            3 (0, 3)            10      20 (2, 7)           21 (3, 3)
2       4 (0, 4)            5 (0, 5)            11      22 (3, 4)           23 (3, 5)
3       6 (0, 6)            7 (0, 7)            12      24 (3, 6)           25 (3, 7)
4       8 (1, 1)            9 (1, 2)            13      26 (4, 4)           27 (4, 5)
5       10 (1, 3)           11 (1, 4)           14      28 (4, 6)           29 (4, 7)
6       12 (1, 5)           13 (1, 6)           15      30 (5, 5)           31 (5, 6)
7       14 (1, 7)           15 (2, 2)           16      32 (5, 7)           33 (6, 6)
8       16 (2, 3)           17 (2, 4)           17      34 (6, 7)           35 (7, 7)
======  ==================  ==================  ======  ==================  ==================

With ``MAC_UNITS`` = 12 unit u serves baselines 3u, 3u + 1 and 3u + 2 in three
cycles. A vector with ``first`` high loads the accumulators with its products
instead of adding them, so an open burst is abandoned without any other action.

3.5 Dump buffer and sum port
----------------------------

After the last phase of the 64th vector the 36 sums (36 x 30 bits) are copied
into the dump buffer, so the next burst can start without a gap. The buffer
sends 72 words in order on the ``sum_`` port, one a cycle while ``sum_ready``
is high. Word w = 2b carries the real part and w = 2b + 1 the imaginary part of
baseline b, with the burst's local channel and the tags that came with its
first vector. The buffer must be empty before the next burst reaches its 64th
vector, 128 cycles after the previous one at full rate, and the 72 words take
72 of these cycles.

3.6 Beam path
-------------

The beam sum takes the vector from the boundary register, not from the
broadcast copies. Its products stage reads the cache entry of the vector's
channel and forms, for each station, the complex product of the 8-bit weight
and the 4-bit sample (13 bits for each part). The adder tree adds the eight
products into 16-bit real and imaginary sums and registers them. The output
stage keeps bits ``cfg_beam_shift`` + 7 to ``cfg_beam_shift`` of each part,
which truncates the low bits and wraps on overflow, as the interface
specification, section 3.2, requires.

The output stage is a register stage of its own, after the registered full sum,
and most of its cycle is free. The ECO of section 11 replaces the truncation
with rounding and saturation in this stage and may add no stage.

3.7 Merger and credits
----------------------

The merger turns the partitions' samples into the two lanes of the beam port.
Lane 0 takes the samples of partitions 0 and 1 and lane 1 those of partitions 2
and 3. At most one sample a lane arrives in a cycle, because a stream transfers
at most one vector a cycle and all partitions have the same depth. The global
channel of a sample is 6p + k.

Each lane has a FIFO of 16 samples with a bypass. While ``beam_ready`` is high
and the FIFO is empty, a sample goes straight into the output register, which
drives ``beam_*``. Samples of the two streams taken in the same input cycle
therefore share a beat, 6 cycles after their transfer at the input. While
``beam_ready`` is low the samples wait, and a beat carries the oldest waiting
sample of each lane.

Each lane has 16 credits. The west stage sends a vector to a partition only if
the vector's lane has a credit, and takes the credit with the transfer. A
credit returns, through a register, when the lane's sample leaves the output
register. Samples in flight and waiting therefore stay at 16 a lane or fewer,
and the FIFO cannot overflow. At full rate with ``beam_ready`` high the sample
of a vector that leaves the skid buffer in cycle t is taken at the port in
cycle t+5, and its credit can be taken again from cycle t+7 on (interface
specification, section 5.1). At most 7 credits a lane are then in use, so the
credits do not slow ordered traffic.

3.8 Visibility banks
--------------------

Bank p holds the 216 visibilities of partition p in a 512 x 32 SRAM, the real
and imaginary parts in separate 32-bit words. The sum words enter through a
two-entry input buffer whose ready is the registered ``sum_ready``.

For a word of a burst with ``tag[0]`` low the controller reads the stored word
on port 1, registers the read data next to the macro at the next edge, adds the
sign-extended 15-bit word in 32 bits and writes the result on port 0 two cycles
after the read. A word of a burst with ``tag[0]`` high (burst index 0) is
written without a read, so it restarts the visibility. Such a word waits while
the channel's earlier dump has not yet read all of the channel's words.

When word 71 of a burst with ``tag[1]`` high has been written, the channel is
closed and queued for its dump in a FIFO of channels, in close order. The dump
reads the closed channel's words 2b and 2b + 1 on port 1 in the cycles that
read-modify-write leaves free, and read-modify-write always has priority. Each
completed visibility is loaded into the bank's output register, with its local
channel and baseline. The imaginary word is read only when that register will
be free for it two cycles later, so no read is lost.

No word is read on one port in the cycle in which the other port writes it.
Read-modify-write reads word w while it writes word w - 2 of the same burst,
and the dump reads only closed channels, which take no sums until their dump
has ended.

The bank has a root clock gate, which also gates the SRAM's two clock pins. Its
enable is ``sum_valid`` or the controller's registered busy state (input
buffer, pipeline, queued channels or output register not empty).

3.9 Dump unit
-------------

The dump unit takes visibilities from the four banks' output registers in round
robin, starting after the bank served last. It takes one only in a cycle in
which the updater's registered ``snoop_ready`` is high and its own output
register has room, and it shows that visibility to the updater in the same
cycle (``snoop_valid`` high for one cycle, with the global channel, baseline
and both parts). The output register drives ``dump_*``, and ``dump_last`` is
set for baseline 35.

3.10 Weight store
-----------------

The weight store holds two physical sets of 24 x 8 weights in a 256 x 32 SRAM.
A 24-bit register ``active_set`` selects which physical set is active for each
channel. The address map is given in section 4.3.

Port 0 serves, in this order of priority, the clear after a core reset, the
updater, and the register window. Port 1 serves only the cache loads. A window
write waits while port 1 reads the same word. After a core reset the 192 used
words are written with zero, one a cycle, while ``clear_busy`` is high, and the
updater, the cache loads and the window wait for the clear to end.

A cache load reads the four words of a channel's new active set on port 1, one
a cycle. Each word is registered next to the macro and sent to partition c/6 on
the common ``wgt_data``, ``wgt_channel`` and ``wgt_index`` lines with that
partition's own ``wgt_valid``.

3.11 Swap rule and hold
-----------------------

A swap makes the shadow set of a channel active. The rule of the interface
specification, section 3.5, is carried out by the per-channel state below.

====================  ===================================================================
State of c            Meaning
====================  ===================================================================
``swap_due``          a swap is due, set by a close with the update enabled or by a commit
``shadow_ready``      the shadow set is complete (updater done, or set by the commit)
``update_pending``    the updater is to compute the shadow set from the next dump of c
``base_is_shadow``    the update adds to the shadow set, because a commit was pending
``armed``             a burst of c with index 0 has completed since the swap became due
====================  ===================================================================

A close of c with ``CTRL.UPDATE_EN`` set makes the swap due, clears
``shadow_ready`` and sets ``update_pending``. It sets ``base_is_shadow`` when
the swap was already due, which can only come from a commit, so committed
weights are the base of the update and are not lost. A commit of c when no swap
is due makes it due with ``shadow_ready`` set. A commit while a swap is already
due changes nothing.

The swap is armed by a ``burst_done`` event of c with ``burst_index0`` set, if
the swap was due in the cycle of that burst's last transfer. The load starts
when the swap is due, armed and the shadow set is ready, and no clear is
running. The first ``wgt_valid`` of the load comes at least two cycles after
the arming event, so the burst's last vector has read the cache before it
changes. When the four words have been sent, ``active_set[c]`` flips and
``swap_due[c]`` and ``armed[c]`` clear.

The slice holds the next burst start of c while ``hold(c)`` is set. It sets its
own copy of the arming when it transfers the 64th vector of an index-0 burst of
c while ``swap_due[c]`` is high, and clears it when ``swap_due[c]`` is low, so
``hold(c)`` is set while both that copy and ``swap_due[c]`` are set.
``swap_due[c]`` falls in the cycle after the last word's ``wgt_valid`` at the
earliest. A burst start released by it reaches the boundary register one cycle
later and reads the cache in the cycle after the last word was written.

The weights derived from integration k are therefore in use from the second
burst of integration k + 1, in every input order, and a swap does not fall
within a burst.

3.12 Updater
------------

The updater takes the snoops of a channel whose update is pending, from
baseline 0 of the dump that follows the close. For each of the 8 baselines that
involve the reference station r it forms the correction D of station s
(interface specification, section 3.4), shifts it right arithmetically by
``UPDATE_SHIFT`` and limits it to the range that gives the same saturated
result. The entry waits in a queue of four. For each entry the updater reads
the base word (the shadow set if ``base_is_shadow``, the active set otherwise)
on port 0, adds the term with saturation to 8 bits and writes station s's half
of the shadow word with a byte mask three cycles later. A read starts only in a
cycle without such a write, so each update takes two port cycles. After the
eighth station it sets ``shadow_ready`` and clears ``update_pending``.

``snoop_ready`` is a register that means one more visibility may come. The
updater takes visibilities that give no entry at one a cycle, and holds the
dump only while its queue is full.

3.13 Register hand-over
-----------------------

The register block runs on ``axi_clk`` and the weight store on ``clk``.
WGT_DATA, WGT_COMMIT and RESTART accesses cross with a four-phase level
handshake. Because the two clocks form one timing domain, the handshake signals
need no synchronizer, and each phase is seen once.

1. The register block raises ``hand_req`` with the kind, direction, address,
   data and strobes held stable, only while ``hand_ack`` is low. The kinds are
   0 for WGT_DATA, 1 for WGT_COMMIT (channel mask in bits 23:0) and 2 for
   RESTART. The address is WGT_ADDR[8:0] as taken.
2. The core end takes the request when ``hand_req`` is high, ``hand_ack`` is
   low and it is idle. It carries the access out and raises ``hand_ack``, with
   ``hand_rdata`` for a read.
3. The register block answers the AXI access and lowers ``hand_req``.
4. The core end lowers ``hand_ack``.

The core end is cleared by the core reset and, synchronously, in each cycle in
which the register block's reset is active, so an access not yet started is
dropped. The register block sees the core reset through a two-stage
synchronizer on ``axi_clk``. When that shows the core in reset it ends a
waiting access with SLVERR, lowers ``hand_req`` and answers new core accesses
with SLVERR at once.

4. Memories and their address maps
===================================

4.1 Macros
----------

The five SRAMs are listed below. Each sits behind a wrapper with one read-write
port (port 0) and one read port (port 1).

==============  =======================================  ================  ======  =============
Instance        Macro                                    Size (um)         Words   Orientation
==============  =======================================  ================  ======  =============
``u_bank0-3``   ``sky130_sram_2kbyte_1rw1r_32x512_8``    683.10 x 416.54   432     turned, R270
``u_weights``   ``sky130_sram_1kbyte_1rw1r_32x256_8``    479.78 x 397.50   192     R0
==============  =======================================  ================  ======  =============

The macros give read data after the falling edge of the read cycle, and only
until the next rising edge. Read data is therefore registered at the next
rising edge, beside the macro, before any logic. In the typical view the data
is valid 0.38 to 0.53 ns after the falling edge. With the 10% derate this
leaves the capture register about 5 ns of slack at 80 MHz. This figure rests on
the typical-only view and is an estimate, and the measured slack is in the run
table.

The views set a 0.04 ns transition limit on the address and mask pins, which no
cell meets. The flow reads a copy of the views without that limit, and the
constraints hold these pins, like the rest of the top, to 0.5 ns, the views'
own default limit. The sign-off configuration lists the pins as macro pins
whose limit no cell meets.

4.2 Bank address map
--------------------

A bank word is addressed by its local channel k (0 to 5) and word w (0 to 71),
as listed below.

=================  ===================================  ==============================
Address            Contents                             Use
=================  ===================================  ==============================
72k + 2b           real part of baseline b, channel k   read-modify-write, dump reads
72k + 2b + 1       imaginary part                       read-modify-write, dump reads
432 to 511         not used
=================  ===================================  ==============================

4.3 Weight store address map
----------------------------

A weight word holds the weights of stations 2i (bits 15:0) and 2i + 1 (bits
31:16), each with the real part in its low byte. Its address is built from the
physical set, the channel and the station pair as listed below.

=========  ==================  ===============================================
Bits       Field               Values
=========  ==================  ===============================================
7          physical set        0 or 1
6:2        channel             0 to 23 (24 to 31 not used)
1:0        station pair i      0 to 3
=========  ==================  ===============================================

The 192 used words are addresses 0 to 95 and 128 to 223. The active set of
channel c is physical set ``active_set[c]`` and the shadow set is the other
one. A window read with SET_SEL 0 reads the active set and one with SET_SEL 1
the shadow set. A window write always writes the shadow set.

5. Integration framing
======================

The slices count the complete bursts of each channel in a 16-bit burst index,
as described in section 3.2. The length used is the core's working copy
``INT_LENGTH_ACTIVE``, not the INT_LENGTH register. The working copy changes
only on a RESTART write, which loads it from INT_LENGTH. It returns to 16 on a
core reset and keeps its value through a reset of the register block alone. A
write of INT_LENGTH during traffic therefore changes nothing until RESTART.

A RESTART write reaches the core through the hand-over. The core loads the
working copy and sets ``restart_req`` for all four slices. Each slice applies
the restart in the first cycle in which it has no open burst. It then clears
its six burst indices and answers with ``restart_ack``. A burst start in that
same cycle is already tagged as index 0. RESTART_BUSY is high while any slice
has not yet answered. A channel already closed is still dumped.

Burst tags and index updates happen only at a burst's start and its 64th
vector. An abandoned burst reaches neither the bank nor the counters, so it
leaves no trace in either.

INT_LENGTH values of 0 and 1 are stored as 2, because of the dump port. A close
round gives 864 visibilities (24 channels x 36), and an integration of one
burst would close each channel once in 768 cycles, which needs 864 / 768 =
1.125 visibilities a cycle against the port's one. With a length of two or more
the port needs at most 864 / 1,536 = 0.56 a cycle on average.

6. Resets
=========

6.1 Structure
-------------

``rst_n`` is the core reset and ``axi_rst_n`` the register block's reset. Each
is taken through a two-stage synchronizer in its own clock domain, which times
both assertion and release, so every internal reset changes on a clock edge of
its domain. Signals between the domains are timed as one clock domain, and they
would not be if a reset changed them between edges. ``test_mode`` passes both
ports straight through for scan.

The top registers the synchronized core reset once more for each partition, in
a register without reset placed near the partition's ``rst_n`` pin. The
partition registers it again behind its clock gate and uses that register, or
the pin itself in test mode, as the asynchronous reset of its flip-flops. The
partition's reset recovery and removal paths then start at one local register,
and the path into the partition is an ordinary register-to-register path. The
partitions enter and leave reset two cycles after the top.

In releases 1.0 to 1.2 the synchronized core reset reached the top's own
flip-flops through one buffer tree across the die. Its recovery path, from
the synchronizer's second stage through 15 buffers to distributor slice 0,
arrived at 8.84 ns. Run 015 took it for the top's worst setup path, but
sign-off gave it 6.65 ns of slack, and the worst setup path of 1.1 is the
``dump_ready`` input to the weight store's clock gate (+0.488 ns). The
base-layer revision (release 2.0, section 15) replaces that tree with local
reset stages. ``core_rst_n`` feeds one stage register for each region of the
top, a flip-flop without reset that is placed beside the registers it
serves, and each stage drives only its own region's reset pins, through a
tree that layout builds. The stages and their regions are listed below, with
the reset pins of each region in the synthesized netlist of the revision.

=================  ===========================================  ==========
Stage              Region                                       Reset pins
=================  ===========================================  ==========
``u_rst_west0``    west skid buffer 0                           40
``u_rst_west1``    west skid buffer 1                           40
``u_rst_slice0``   distributor slice 0 (each slice alike)       122
``u_rst_bank0``    bank controller 0 (each bank alike)          30
``u_rst_weights``  weight store control and updater             315
``u_rst_hand``     core end of the hand-over, and the register  36 + 1
                   block's copy of the core reset
``u_rst_merger0``  merger lane 0 and the beat's valid           35
``u_rst_merger1``  merger lane 1                                34
``u_rst_dump``     dump unit                                    79
``u_rst_part0``    partition register 0 (each partition alike)  1
=================  ===========================================  ==========

There are 19 stages. Every top region takes its reset after the synchronizer
and one stage, so all leave reset on the same ``clk`` edge, one cycle later
than in 1.x. The partitions take the synchronizer, their stage, the partition
register beside their pin and their own register, so they still enter and
leave reset two cycles after the top. In test mode each stage passes
``core_rst_n`` on, which is then the port itself, so the port stays one short
net into the synchronizer and the partition registers, as in 1.x. The stage
flip-flops become scan cells like every other register.

A stage is on the rising edge. A falling-edge stage would give half a cycle to
recovery and to removal, but it needs an inverted clock in the tree, leaves
half a cycle for the path from the synchronizer across the die and mixes
clock edges within the scan chains. Both budgets of the rising-edge stage are
derived below for the slow (ss, 100 C, 1.60 V) and fast (ff, -40 C, 1.95 V)
corners, with the 12.5 ns cycle, the 0.35 ns setup and 0.05 ns hold
uncertainty and the clock tree's 0.30 ns skew bound.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Path
     - Slow corner
     - Fast corner
   * - synchronizer to stage (setup)
     - 12.5 - 0.35 - 0.30 skew - 0.3 setup leaves about 11.5 for a die-wide
       net of about 3
     - not binding
   * - stage to region (recovery)
     - 12.5 - 0.35 - 0.30 skew - 0.6 recovery leaves about 11.2 for the
       clock-to-output, the bypass and a tree of 2 to 3 levels, about 2.5
     - not binding
   * - stage to region (removal)
     - needs 0.6 to 0.7 removal, 0.05 uncertainty and up to 0.30 of skew to
       a later load, about 1.0, against about 0.9 beside the stage
     - needs 0.2 to 0.33 removal, 0.05 uncertainty and up to 0.30 of skew,
       about 0.7, against about 0.3 beside the stage

Recovery keeps about 9 ns of margin at the slow corner, so the reset paths
leave the top's worst setup paths. Removal is the check that binds: a load
beside its stage and behind a later clock gate needs about 0.3 ns more delay
at the fast corner, which the layout's hold repair adds on the stage's tree.
Run 021 gives the figures of each region.

6.2 Effect of each reset alone
------------------------------

The outcome at the ports is given in the interface specification, section 7.2.
Inside the design each reset acts as follows.

- ``rst_n`` resets the west stage, the slices and their counters, the
  partitions (through their registered reset), the merger and its credits, the
  banks' controllers, the dump unit, the weight store control with
  ``active_set`` and the swap state, the updater and the core end of the
  hand-over. The SRAM contents are kept but no longer used. After release the
  weight store clears both weight sets in 192 cycles, and each bank channel
  starts again with a burst of index 0. ``INT_LENGTH_ACTIVE`` returns to 16.
  The register block keeps its registers and sees the reset through its
  synchronizer.
- ``axi_rst_n`` resets the register block, its AXI state and its copy of the
  core reset state, and clears the core end of the hand-over. The core reads
  the configuration registers as they are, so it runs from their reset values
  at once. The core keeps all other state, including ``INT_LENGTH_ACTIVE``.

6.3 Minimum lengths
-------------------

The minimum lengths of the interface specification, section 7.2, are 16 ``clk``
cycles for ``rst_n`` and 8 ``axi_clk`` cycles for ``axi_rst_n``. The needs they
cover are derived below for ``rst_n``, in ``clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 85 15

   * - Step
     - Cycles
   * - Port sampled by the synchronizer. Assertion and release each take two
       or three edges, so the internal reset can be one cycle shorter than the
       port.
     - 1
   * - Core reset seen by the register block. The next ``axi_clk`` edge comes
       within 2 cycles, and the second synchronizer stage 2 cycles later.
     - 4
   * - The register block ends the waiting access and lowers ``hand_req`` at
       its next edge.
     - 2
   * - The core end is still in reset at the edge after ``hand_req`` fell.
     - 1
   * - The registered reset into the partitions delays their reset by two
       cycles at both ends, without shortening it.
     - 0
   * - In release 2.0 the local stage delays each region's reset, the core
       end's and the register block's copy alike, by one cycle at both ends,
       without shortening it.
     - 0
   * - Total
     - 8

The stated 16 cycles are twice this. At power-up the synchronizer and the
stages hold unknown values, and in release 2.0 five ``clk`` edges pass after
``rst_n`` falls before a partition's flip-flops see a known reset: the two
synchronizer stages, the local stage, the partition register and the
partition's own register. The top's regions need three. Both fit within the
16 cycles. The needs for ``axi_rst_n`` are derived below, in ``axi_clk``
cycles.

.. list-table::
   :header-rows: 1
   :widths: 85 15

   * - Step
     - Cycles
   * - Port sampled by the synchronizer.
     - 1
   * - Both synchronizer stages flushed, since they have no reset and start in
       any state at power-up.
     - 2
   * - Core end of the hand-over cleared, seen at two ``clk`` edges.
     - 1
   * - Total
     - 4

The stated 8 cycles are twice this. Both clocks must run while either reset is
low, because the stages above are clocked.

7. Scan and clock gating
========================

7.1 Scan
--------

Scan is full, with muxed scan flip-flops (the kit's ``sdf`` twins of the plain
flip-flops), and has 20 chains. The chains are listed below.

==========  ===========  =========================  ===================
Chains      Level        Ports                      Flip-flops a chain
==========  ===========  =========================  ===================
0 to 3      top          ``scan_in[3:0]``,          about 1,030
                         ``scan_out[3:0]``
4p+4 to     partition p  ``scan_in[4p+7:4p+4]``,    about 950
4p+7                     ``scan_out[4p+7:4p+4]``
==========  ===========  =========================  ===================

The RTL declares the scan ports and drives ``scan_out`` low. The flow swaps the
flip-flops after the floorplan and stitches the chains by location after a
first global placement, balancing the chains of each level. No chain ends on a
synchronizer's first stage. A partition's chains hold ``clk`` registers only.

At the top, the stitching stage sorts the flip-flops by the clock port that
reaches them. The ``clk`` flip-flops are shared out into four strips by x, and
each chain runs down and up two columns of its strip. The ``axi_clk``
flip-flops (the register block and its reset synchronizer) are stitched as one
segment, in two columns of their own, at the end of the chain whose strip lies
nearest the register block. That chain takes fewer ``clk`` flip-flops, so the
four chains stay within one flip-flop of each other, and the top's chains
change clock domain once in all.

A lockup latch (``sky130_fd_sc_hd__dlxtn_1``) sits at each change of domain.
Its enable is the clock net of the last register before the change, so it is
transparent while the launching clock is low. The value launched at a rising
edge of ``clk`` reaches the first ``axi_clk`` register half a shift cycle
later, and is held until half a cycle after the next rising edge. The capturing
register therefore has 25 ns of hold less the path delays, and the link works
for any offset between the two clock ports well inside a half cycle. Release
1.0 had no lockup latch, and its chains changed domain wherever the register
block's flip-flops lay on their route. The run table gives the changes, the
latches and the shift-mode hold at each crossing, before and after. The
latches are named ``scan_lockup_<chain>_<index>`` and are listed as allowed
latches in the top's sign-off configurations. Neither a chain nor the segment
before a latch ends on a synchronizer's first stage.

In ``shift`` both clocks run at 20 MHz from one source, ``test_mode`` bypasses the
reset synchronizers and the partitions' reset registers, and each clock gate is
opened by its test enable on ``scan_en``. The constraints give the scan ports
20.0 ns of input and output delay at the top and 25.0 ns at the partition
ports, of the 50 ns shift cycle.

7.2 Clock gating
----------------

All clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells, instantiated through
the ``xbf_clock_gate`` wrapper or inferred by synthesis, with the test enable
on ``scan_en``. The root gates are listed below.

================  ==========================  ===============================================
Gate              Gated clock                 Enable
================  ==========================  ===============================================
partition root    all partition registers     ``vec_valid``, ``wgt_valid``, ``rst_n`` low,
                                              or busy (``vec_ready`` low, boundary or
                                              broadcast stage, dump buffer, cache write,
                                              beam stages)
bank root         bank controller and both    ``sum_valid`` or busy (input buffer,
                  SRAM clock pins             pipeline, queued channels, output register)
================  ==========================  ===============================================

Each term that can start work enters the enable combinationally, and the busy
term is registered, so no needed edge is dropped. ``vec_valid`` reaches the
partition's gate through the slice and up to 2.5 mm of wire, and the gate sits
at the partition's clock root, so this path has less time than a path to a
register by the partition's clock insertion delay. The partition's timing runs
check it as a clock-gating path.

Synthesis infers further gates for registers that load under an enable, such as
the weight cache, the dump buffer and the merger FIFOs.

7.3 Idle power plan
-------------------

With both input streams idle, the partitions' and banks' root gates close as
soon as their pipelines and buffers are empty, and the inferred gates stop
every register with an enable. The clocks that still switch are the ``clk``
trunk up to the eight root gates and the top's inferred gates, the few top
registers without an enable, the ``axi_clk`` tree with the register block, and
the SRAM clock pins of the weight store, whose power is macro power and not
counted.

The budget is derived from the clocked sinks. The sustained workload clocks
about 4 x 3,800 + 4,100 = 19,300 flip-flops at 80 MHz and switches their logic.
Idle, about 300 register-block flip-flops switch at 40 MHz, worth 150 at 80
MHz, and the top's clock reaches about 500 inferred gates and 200 ungated
flip-flops. That is about 850 sink equivalents, 4.4% of the workload's, with no
data switching. Standard-cell power idle is therefore expected well within the
limit of 15% of the sustained figure. The measured ratio is in the run table.

8. Floorplan
============

8.1 Outline
-----------

The outline is a 3:2 rectangle whose width is set by the row of four partitions
along the south edge. The regions, from south to north, are shown in figure 2.

::

             north edge: AXI4-Lite, clocks, resets, test and scan pins
    +----------------------------------------------------------------------+
    |  north strip: register block, reset synchronizers, clock entry       |
    |  +--------+    +--------+    +----------+    +--------+    +--------+ |
    |  | bank 0 |    | bank 1 |    |  weight  |    | bank 2 |    | bank 3 | |
    |  |  R270  |gap |  R270  |gap |  store   |gap |  R270  |gap |  R270  | |
    |  |        |    |        |    |   R0     |    |        |    |        | |
    |  +--------+    +--------+    +----------+    +--------+    +--------+ |
  W |  band: west skids, slices, bank controllers, merger and dump unit    | E
    +-------------+--+-------------+--+-------------+--+--------------------+
    |   u_part0   |  |   u_part1   |  |   u_part2   |  |   u_part3         |
    +-------------+--+-------------+--+-------------+--+-------------------+

    Figure 2. Regions of xbf_top (not to scale)

A partition's side follows from its cell area. Its synthesized area with scan
flip-flops is estimated at 183,000 um2. About 3,800 scan flip-flops at 26.3 um2
(``sky130_fd_sc_hd__sdfxtp_1``) give 100,000 um2, and about 12,000 other cells
at about 7 um2 give 83,000 um2. Taps, repair buffers and the clock tree add
about 15%, to 210,000 um2 as placed. At 50% utilization the core then needs
420,000 um2, a square of 649 um, rounded up to 239 rows of 2.72 um (650.1 um).
A margin of 5.44 um on each side gives an outline of about 661 um. The flow
derives the side from the synthesized netlist by this rule, and the outline is
fixed at RTL freeze. The figures used are in the run table.

The top's dimensions follow from the partition, as listed below.

=============================  ===============================  ============
Dimension                      Arithmetic                       Value (um)
=============================  ===============================  ============
core width                     4 x 661 + 3 x 30 (channels)      2,734
die width                      2,734 + 2 x 40 (margin)          2,814
die height                     2,814 / 1.5                      1,876
core height                    1,876 - 2 x 40                   1,796
partition row                  partition side                   661
band                           section 8.2                      about 300
macro row                      turned bank height               683.1
north strip                    1,796 - 661 - 300 - 683.1        about 152
=============================  ===============================  ============

The 40 um margin between core and die carries the pin connections and the ends
of the met5 supply straps. The 30 um channels between partitions hold no cells,
taps or rails. The area figures are listed below.

=========================  ==============  ===========
Region                     Area (mm2)      Share
=========================  ==============  ===========
die                        5.28            100%
partitions (4 x 661 um)    1.75            33%
SRAMs                      1.33            25%
band                       0.82            16%
=========================  ==============  ===========

8.1.1 Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit eaac03c. The partition's outline follows from
its scan netlist, whose cells (each flip-flop as its scan twin) take 185,484
um2. In run 009 placement, repair and the clock tree grew that area by 6.0%
to 196,671 um2, and the taps took 1.66% of the core. The core must hold the
grown cells at 49.5%, so that the placed cells stay between 49% and 50%. Its
side is

    sqrt(185,484 x 1.060 / (0.495 - 0.0166)) = 641.1 um,

which the flow rounds up to 236 rows of 2.72 um (641.92 um). With 5.44 um
between core and die, rounded up to whole sites of 0.46 um, the die is 653.20
um square. The locked goal allows 427,000 um2, which is 235 rows at 50.0% and
one row more for repair growth. Run 011 placed 204,429 um2 of cells, taps
included, in a core of 642.2 x 641.9 um, which is 49.6%.

The top's width is four partition sides, three channels of 30 um and two
margins of 40.02 um, each rounded to whole sites. Its height is two thirds of
the width, less the two margins of 40.80 um rounded down to whole rows. The
outlines before and after the locked goals are listed below.

===========  ===================================  ====================  ==========  ==========
Level        Arithmetic                           Die (um)              Area (um2)  Goal (um2)
===========  ===================================  ====================  ==========  ==========
xbf_part     236 rows + 2 x 5.44, whole sites     653.20 x 653.20       426,670     427,000
xbf_top      4 x 653.20 + 3 x 30 + 2 x 40.02      2,783.00 x 1,855.04   5,162,576   5,170,000
             wide, 652 rows + 2 x 40.80 high
xbf_part     run 009, 241 rows                    666.54 x 666.54       444,276     none
xbf_top      run 009                              2,836.36 x 1,890.40   5,361,856   none
===========  ===================================  ====================  ==========  ==========

In the top's core (40.80 to 1,814.24 um) the partitions end at 694.00 um. The
macro row stands from 973.76 to 1,656.86 um, where the SRAM edge rule of
section 8.3 places it, so the band is 279.76 um high and the north strip
157.38 um.

8.2 Band
--------

The band between the partitions and the macro row is about 300 um high. It is
sized for three reasons.

- The 144 stream input pins sit on the west edge at the band's height, so the
  streams enter the band directly. At two met3 tracks (1.36 um) they need 144 x
  1.36 = 196 um. The 126 beam and dump pins on the east edge need 126 x 1.36 =
  171 um.
- The band carries the long horizontal nets. Their busiest cut lies between
  partitions 2 and 3, counted below, with the merger and dump unit at the east
  end.
- The rest of the 3:2 height is taken by the partitions, the macro row and the
  north strip.

==================================================================  ======
Nets crossing the band between partitions 2 and 3                   Count
==================================================================  ======
stream 1 head and outcome, west stage to slice 3                    74
beam samples of partitions 0 to 2 to the merger                     63
beam credits back to the west stage                                 2
visibilities of banks 0 to 2 to the dump unit                       225
snoop from the dump unit to the updater                             77
weight loads to partition 3                                         38
slice 3 events, swap state, restart and length                      32
beam shift to partition 3                                           4
total                                                               515
==================================================================  ======

A 300 um band gives 441 met3 tracks and 882 met1 tracks in the horizontal
direction. The band's cells fill about a sixth of its area, so most of met1
stays free, and the 515 nets take about 40% of the horizontal tracks. At the
locked outline the SRAM edge rule leaves 279.76 um (411 met3 tracks), where
the nets take about 43%. A band of
130 um would give 191 met3 tracks and would hold neither the west pins nor
these nets. The top's global routing must end without overflow, and its figure
is in the run table.

8.3 Macro row
-------------

The banks are turned by 90 degrees (R270), which makes them 416.54 um wide and
683.1 um high. Their port 1 address pins then face the band, their port 1 read
data lies on their east sides and their port 0 data on their west sides. The
weight store stays unturned (R0) in the centre of the row, so that its port 0,
which the updater reads and writes, faces the band where the snoops arrive. Each bank sits over
its own partition as far as the weight store allows, with 100 um between
macros. The row's width is derived below.

===============================  ====================================  ==========
Part of the row                  Arithmetic                            Width (um)
===============================  ====================================  ==========
four banks                       4 x 416.54                            1,666.2
weight store                     479.78                                479.8
gaps between macros              4 x 100                               400.0
total                                                                  2,546.0
left at the two ends             2,734 - 2,546                         188
===============================  ====================================  ==========

A 100 um gap between two banks faces 107 macro pins (35 on one bank's east
side, 72 on the next bank's west side) and holds the bank's read-capture
registers beside them. It offers 217 met2 and 108 met4 tracks for the nets
between the band and the north strip. The flow moves the row by whole placement
rows so that each SRAM's top edge lies 0.8 to 1.5 um above a multiple of 6.9
um, where the macro pins were seen to route, so the band's height varies by a
few rows.

8.4 Pins
--------

The top pins sit at two-track spacing, on met3 on the west and east edges (1.36
um) and on met2 on the north edge (0.92 um). The pins of each edge are counted
below.

=======  ======================================================  =====  ======  ============
Edge     Ports                                                   Pins   Pitch   Length (um)
=======  ======================================================  =====  ======  ============
west     ``vec0_*``, ``vec1_*`` (2 x 72)                          144    1.36    196
east     ``beam_*`` (48), ``dump_*`` (78)                        126    1.36    171
north    ``s_axi_*`` (112), clocks, resets and test (6), scan    158    0.92    145
         (40)
south    none                                                    0
=======  ======================================================  =====  ======  ============

A partition has its 176 pins on its north edge only, on met2 at four tracks
(1.84 um), in six groups 20 um apart. From west to east the groups are the
vector port, the weight loads, reset, test, scan and clock, the beam shift, the
sum port and the beam samples, which follows the data flow at all four
placements. The row takes 175 x 1.84 + 5 x 20 = 422 um of the 661 um edge.

8.5 Layers and power grid
-------------------------

The partition routes on met1 to met4. Its grid is met1 rails and met4 straps
(1.6 um wide, in pairs 1.6 um apart, every 50 um), which are its supply pins.
The top routes on met1 to met5. Its grid is met1 rails and met4 straps over its
own rows (1.6 um every 27.14 um), and met5 straps over everything, partitions
and SRAMs included. A turned bank's four met4 ring bars run parallel to met5,
so the met5 straps are laid in pairs on the bars, which joins each bank to the
grid. The weight store's bars cross met5 and are joined by vias. The top is fed
at the ends of its met5 straps on the west and east die edges.

8.6 Spare cells
---------------

Each partition holds 58 spare cells beside its beam output stage (section
11.2). The partitions' utilization leaves no room for more, so the spares for
the rest of the subsystem are placed at the top, in eight clusters beside the
units that a later metal-only change is most likely to touch. Together they
hold 240 cells, about 1% of the top's own 24,091 placed cells in release 1.0.
The clusters are listed below.

==========  ====================================  =====  =================================================
Cluster     Placed beside                         Cells  Changes it can serve
==========  ====================================  =====  =================================================
regs        register block (``u_regs``)           40     address decode, read mux, a new control or status
                                                         bit and its register
weights     weight updater and store              40     updater rounding and enables, swap and hold
            (``u_weights``)                              conditions, commit hand-over
merger      beam merger (``u_merger``)            40     lane pairing, credit count, output valid
dump        dump unit (``u_dump``)                24     dump sequencing, ``dump_*`` framing and flags
slice0-3    each distributor slice                24     burst tracking, drop rules and error counts of
            (``u_slice0`` to ``u_slice3``)               one partition
==========  ====================================  =====  =================================================

A cluster of 40 and one of 24 contain the cells below. Every cluster row of up
to eight cells has its own tie cell, which is counted among the spares.

==========================  ==========  ==========
Cell                        Cluster 40  Cluster 24
==========================  ==========  ==========
``nand2_2``                 4           3
``nor2_2``                  4           3
``inv_2``                   4           2
``a21oi_2``                 3           2
``o21ai_2``                 3           2
``mux2_2``                  4           2
``xor2_2``                  3           1
``buf_4``                   3           2
``dfrtp_2``                 4           2
``dfxtp_2``                 3           2
``conb_1`` (row ties)       5           3
==========================  ==========  ==========

The clusters are placed by a scripted step after the first global placement
and the scan stitching. Each is a block of rows of eight cells, 8 um apart, in
the free window nearest the mean location of its unit's flip-flops, clear of
the macros by 10 um and of the channel mouths, and the legalizer then moves
them into free sites. Every input is tied low to its row's tie cell, reset
pins included, but the clock pins of the spare flip-flops, which take the
unit's clock port net (``axi_clk`` for the regs cluster, ``clk`` for the
rest) and become sinks of its tree, because sign-off times no register
without a clock. The spare flip-flops are no scan cells and stand in no chain.
Spares other than flip-flops are kept from repair and resizing. The flip-flops
are left free, because a kept flip-flop stops the tree builder, so repair
may resize them. The step
records where it placed each cell, and an own check holds the final layout to
that record (section 12.2).

The metal change of section 14 uses 36 of the spares. The merger cluster
stands at the mean of the merger's flip-flops, midway between its two lanes,
and 480 to 690 um from all of lane 1's logic, which the change could not
reach within the transition limit in any of three placements. A cluster must
stand within 300 um of route of each output and input register group that a
change may touch, so that a size 4 driver can reach it within the 0.5 ns
limit (section 14.6). The next base-layer revision needs one beside each
lane's logic of the merger.

The base-layer revision (release 2.0, section 15) plans its spares by reach.
Every top flip-flop must stand within 300 um (Manhattan, centre to centre) of
a cluster that holds a whole clamp part's mix, 17 logic cells and two
``buf_4``, so that a size 4 tap or a cluster's ``buf_4`` reaches it within the
0.5 ns limit. Every top flip-flop must also stand within 120 um of a spare
``buf_4``, since a size 1 register output reaches only 120 to 140 um within
the limit at the slow corner, and a size 2 spare gate 70 to 85 um. The
clusters come from one greedy cover of all top flip-flops after the first
global placement, the register groups giving only the order in which
uncovered flip-flops are taken: vector inputs, beam lanes 0 and 1, dump
output, AXI, the slices, the bank controllers, the weight store and updater,
the register block and the hand-over. Each cluster stands in a free window
clear of macro halos and channel mouths. Repeater sites then cover the
flip-flops that no cluster's ``buf_4`` reaches. The cover uses 275 um and
100 um, because repair, the clock tree and detailed placement moved
flip-flops by up to 16 um and cluster centres by up to 7 um in the first
layout of the revision. The mixes are listed below.

==========================  ==========  ==============
Cell                        Cluster     Repeater site
==========================  ==========  ==============
``nand2_2``                 3           0
``nor2_2``                  4           0
``inv_2``                   3           0
``a21oi_2``                 2           0
``o21ai_2``                 2           0
``mux2_2``                  2           0
``xor2_2``                  1           0
``buf_4``                   2           2
``dfrtp_2``                 1           0
``conb_1`` (row ties)       3           1
==========================  ==========  ==============

A repeater site holds two ``buf_4``, because a change that taps several size
1 outputs of one register group needs a repeater for each, and the first
trial of the plan found one ``buf_4`` a site too few (run 022). The tie nets
of every spare are held to met1 and met2 in layout. In the first trial the
router had taken some of them up to met3, and their stubs, which a metal
change must keep to leave the upper masks alone, shut seven spare pins in.

The revision holds 24 clusters and 66 repeater sites, 750 cells, 2.7% of the
top's 27,563 cells without fill, decap and taps (run 021), against 240 cells
and 1.1% in release 1.1. The bank controllers' registers run along every
SRAM's sides, and covering them within 300 um takes most of the clusters, so
the share is above the 1 to 2% first estimated. An own check measures both
distances and the tie nets' layers on the final layout (section 12.2).

8.7 Revision cells
------------------

The version field of the ID register (bits 7:0, 0x01 in this release) is set
by eight tie cells, one a bit, and not by a constant that synthesis could fold
into the read logic. Each bit is an instance of the ``xbf_metal_tie`` wrapper,
which holds one ``sky130_fd_sc_hd__conb_1`` and takes its value from the
``HI`` or the ``LO`` pin. Synthesis keeps the instantiated cells, and the flow
keeps them from repair, so each bit net runs from one tie pin straight to the
read logic. The cells are ``u_regs.g_version[0].u_tie.u_cell`` to
``u_regs.g_version[7].u_tie.u_cell``.

The eight cells are placed as one row of cells 4 um apart, in the free
window nearest the register block's ``s_axi_rdata[7:0]`` flip-flops, which
their bits feed, by the same scripted step. A metal-only change sets a bit by
moving its net from one tie pin of the cell to the other. It needs no base
layer. Where the router reached the pin from above, or another net crosses
the cell on met1, the change also touches the via and met2 masks or moves
that net. The register map, the reference model and the testbench keep the
value 0x01 in the frozen and ECO databases. The metal change of section 14
sets 0x02 this way. Its two bits kept their wires to the read logic and
changed only the contact on the tie cell and a short met1 branch, so the
change touched mcon and met1 there.

9. Budgets
==========

9.1 Throughput
--------------

A partition takes one vector every two cycles, because its 18 units serve 36
baselines at two a unit. Four partitions take 4 x 0.5 = 2 vectors a cycle,
which at 80 MHz is 160 M vectors/s, one 64-bit vector a cycle on each stream
(5.12 Gbit/s). This needs each stream to interleave one burst of its even
partition with one of its odd partition, beat by beat (interface specification,
section 4.2). With ``MAC_UNITS`` = 12 a partition takes one vector every three
cycles, and the design takes 4/3 vectors a cycle, or 107 M vectors/s.

In ordered traffic no other limit acts. The sum port needs 72 of 128 cycles
(section 9.3), the beam credits in use stay at 7 of 16 or fewer (section 3.7),
the swap hold does not act (section 9.5) and a close round causes no input
stall (section 9.4). The workload measures the rate over a window that includes
close rounds, and a goal of the sign-off limits requires at least 160 M
vectors/s. The measured rate is in the run table.

9.2 Beam latency
----------------

The beam path has six register stages from input port to output port, listed
below for a vector transferred at the port in cycle t with ``beam_ready`` high.

=====  =========================================  ======================
Stage  Register                                   Sample or vector in
=====  =========================================  ======================
1      west skid buffer head                      cycle t+1
2      partition boundary register                t+2
3      beam products                              t+3
4      beam adder tree (full sum)                 t+4
5      beam output stage (partition ``beam_*``)   t+5
6      merger output register (top ``beam_*``)    t+6
=====  =========================================  ======================

The latency is 6 cycles in the order of section 4.2 of the interface
specification and at most 8 in any order while ``beam_ready`` is high. The
limit is 8 cycles, and its two spare cycles cover a vector that waits in the
skid buffer when a stream does not interleave. A vector that waits in the skid
buffer for a swap hold (section 9.5) or for its partition's previous sums
(section 9.4) leaves later by that wait, which the dump traffic sets. The
workload reports the latency as a figure, and a goal of the sign-off limits
holds it to 8.

9.3 Bank port bandwidth
-----------------------

In ordered traffic a partition ends a burst every 128 cycles, and each burst
brings 72 sum words to its bank. The use of the bank's ports in each period of
128 cycles is listed below.

==============================  =========================  =========================
Burst                           Port 1 (read)              Port 0 (write)
==============================  =========================  =========================
index 1 or higher (add)         72 reads, 56 free (44%)    72 writes, 56 free
index 0 (restart)               0 reads, 128 free          72 writes, 56 free
==============================  =========================  =========================

The dump of one channel needs 72 reads on port 1. It uses the free cycles,
after read-modify-write, so it does not delay the sums.

9.4 Dump port bandwidth and deadlines
-------------------------------------

A close round dumps 864 visibilities (24 channels x 36). The dump port takes at
most one a cycle. The worst case is ordered traffic in which the four
partitions end their bursts in the same cycles, so the four banks' free port
cycles coincide. Let E be the end of the first close burst. The six channels of
each partition close at E, E + 128, ... E + 640, and each channel's next burst,
of index 0, ends 768 cycles after its close burst. Its words may be written
only after its dump, so the deadline of the last channel is E + 640 + 768 = E +
1,408.

With the update disabled the round proceeds as follows.

- From E + 72 to E + 768 the close bursts use port 1 for 72 of each 128 cycles.
  In each period the dump port takes up to 56 visibilities in the 56 free
  cycles, and 4 more from the banks' output registers during the busy cycles,
  so 6 x 60 = 360 visibilities leave by E + 768.
- From E + 768 the restart bursts write without reading, port 1 is free, and
  the dump port limits. The other 504 visibilities leave by E + 768 + 504 = E +
  1,272.
- The last channel's dump ends about 130 cycles before its deadline.

With the update enabled the updater takes a visibility that involves the
reference station at most every second cycle, with a queue of four. A channel
has 8 such visibilities in 36, and all four banks reach them at about the same
time, so runs of up to 32 come in a row. The dump then slows to about one
visibility in two cycles for those runs, which adds about 28 cycles to each of
the six rounds of channels, about 170 cycles in all. The last dump can then end
up to about 40 cycles after its deadline, at the worst reference station.

A restart write that waits keeps its sums in the partition's dump buffer. The
partition stops taking vectors only when its next burst holds 63 vectors and
the buffer is still not empty. The buffer then needs 72 cycles to drain, so the
bank must start on it within 126 - 72 = 54 cycles of the restart burst's end. A
wait of up to about 40 cycles is within this, so a close round does not stop
ordered traffic, with about 15 cycles to spare in the worst case. The dump port
carries 864 visibilities in about 1,370 cycles of each integration, and at
``INT_LENGTH`` = 2 (1,536 cycles) that is 56% of its cycles.

9.5 Weight feedback timing
--------------------------

The last channel of a close round finishes its dump at about E + 1,450 with the
update enabled, and the updater's last write follows within a few cycles. That
channel's index-0 burst ends at E + 1,408 and arms the swap. The four words are
loaded in about 8 cycles once the shadow set is ready, and the channel's second
burst starts at E + 1,408 + 640 = E + 2,048. The hold therefore has about 600
cycles of margin and does not act in ordered traffic. It acts when the dump is
held back by ``dump_ready``, and also when the next burst of a channel follows
its index-0 burst before the update has ended, as when a stream sends the
bursts of one channel back to back. It then delays that burst until the load
ends. The held burst start waits at the head of the skid buffer, and the
stream's ``ready`` is low once the buffer is full. If up to four partitions arm loads in the same
cycle, port 1 serves them one after the other, 16 cycles in all.

9.6 Cells and area
------------------

The cell estimates rest on the register counts below, which follow from the
micro-architecture.

==========================================================  ============
Partition register group                                    Flip-flops
==========================================================  ============
boundary register and weight load register                  109
broadcast registers (3 groups)                              200
accumulators (36 x 30)                                      1,080
dump buffer (36 x 30 and control)                           1,093
weight cache (6 x 8 x 16)                                   768
beam products, adder tree and output stage                  271
burst control, ``vec_ready``, reset and gate                about 30
total                                                       about 3,600
==========================================================  ============

==========================================================  ============
Top register group                                          Flip-flops
==========================================================  ============
west skid buffers (2 x 2 x 71) and error counters           350
slices (open burst, 6 x 16-bit indices, arming)             450
merger (2 x 16 x 22, output register, credits)              800
bank controllers (input buffer, pipeline, output register)  4 x 320
dump unit, weight store control and updater                 550
register block, hand-over and resets                        350
total                                                       about 3,800
==========================================================  ============

With a margin for growth, the estimates use 3,800 flip-flops for a partition
and 4,100 for the top. A partition of about 18,000 cells then has about 14,000
logic cells (MAC units, beam products and tree, dump buffer multiplexer, cache
read multiplexer, buffers). The top's 11,000 cells hold about 7,000 logic
cells. The subsystem holds 4 x 18,000 + 11,000 = 83,000 cells. The ceilings of
sign-off, 36,000 and 22,000 cells, are twice the estimates. The top's own
cells, about 160,000 um2, fill about a tenth of the core area outside the
partitions and SRAMs. The synthesized and placed counts are in the run table.

9.7 IR drop
-----------

The static drop on each supply may reach 3% of the supply, 54 mV of 1.80 V at
the typical corner. A partition's drop and the top's drop add, so the limit is
split between the levels as listed below.

=============  =======  =======  ====================================================
Level          Share    Drop     Measured from
=============  =======  =======  ====================================================
partition      1.0%     18 mV    its met4 supply pins to its cells
top            2.0%     36 mV    the met5 strap ends at the die edge to the top's
                                 cells and the partition and SRAM pins
=============  =======  =======  ====================================================

Each SRAM is taken to dissipate 5 mW at 80 MHz for this analysis, 2.8 mA from
1.80 V, and 13.9 mA for all five. This figure is an assumption for analysis,
and the SRAM currents are estimates. A partition's current is that of its own
workload run. The measured drops are in the run table.

9.8 Idle power
--------------

With both streams idle, standard-cell power must not exceed 15% of its value in
the sustained workload. The plan of section 7.3 expects about 4% of the
workload's clock sink load to switch, with no data activity. The workload run
ends with an idle window, and the power analysis on the final netlist is run
over the sustained window and over the idle window. The ratio is in the run
table.

9.9 Top port budgets
--------------------

The port budgets of the top are listed below. Each delay counts from the mean
clock arrival at the registers of the port's clock, and the minimum delays are
0.0 ns. The values are those of the sign-off limits and of the constraints.

============================  ===========  ============  ============  =======================================
Ports                         Clock        Input (ns)    Output (ns)   Inside
============================  ===========  ============  ============  =======================================
``vec0_*``, ``vec1_*``        ``clk``      5.0           5.0 (ready)   skid buffer registers both ways
``beam_*``                    ``clk``      5.6 (ready)   5.6           merger output register
``dump_*``                    ``clk``      5.6 (ready)   5.6           dump output register
``s_axi_*``                   ``axi_clk``  12.5          12.5          register block
``scan_in``, ``scan_out``     ``clk``      20.0          20.0          ``shift``, 50 ns cycle (3.0 in ``func``)
``test_mode``, ``scan_en``    ``clk``      3.0                         held by case analysis
``rst_n``, ``axi_rst_n``      none         10.0 max                    synchronizer first stage
============================  ===========  ============  ============  =======================================

The inputs are driven by a ``sky130_fd_sc_hd__buf_4``, which stands for the
output buffer of the neighbouring block. The outputs drive 10 fF, the input of
a ``sky130_fd_sc_hd__buf_4`` (2.4 fF) and a short wire beyond the boundary. The
reset ports are asynchronous. Their paths to the first synchronizer stage are
bounded at 10.0 ns without a hold check, so a change reaches the synchronizer
within the cycle in which section 6.3 counts it. In ``shift`` the reset ports
reach the reset pins through the bypass and are held still while the chains
shift. The whole top is held to a transition of 0.5 ns.

9.10 Partition port budgets
---------------------------

The partition's port budgets must hold at all four placements. The rule is that
an input from the top arrives late, after a top register or the slice logic and
up to about 2.5 mm of wire, and that an output leaves a partition register and
then crosses up to 2.5 mm of wire and the top's logic. The partition keeps the
rest of the cycle. Its budgets in ``func`` are listed below. They are the
values of the constraints, and a change to either is made in both.

.. list-table::
   :header-rows: 1
   :widths: 38 8 12 42

   * - Ports
     - Dir
     - Delay (ns)
     - Reason
   * - ``vec_valid``, ``vec_data``, ``vec_channel``, ``vec_first``,
       ``vec_tag``
     - in
     - 6.0
     - skid register, slice logic and up to 2.5 mm from the west edge
   * - ``vec_ready``
     - out
     - 8.0
     - back through the slice to the west stage's pop and credit logic, up to
       2.5 mm
   * - ``wgt_*``
     - in
     - 6.0
     - weight store register, up to 2.5 mm
   * - ``cfg_beam_shift``
     - in
     - 6.0
     - register block on ``axi_clk``
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``
     - in
     - 6.0
     - reset register and north pins
   * - ``sum_ready``
     - in
     - 4.0
     - bank controller register just above
   * - ``sum_valid``, ``sum_data``, ``sum_channel``, ``sum_word``,
       ``sum_tag``
     - out
     - 7.0
     - into the bank controller's input buffer
   * - ``beam_*``
     - out
     - 7.0
     - up to 2.5 mm to the merger at the east end
   * - ``scan_out``
     - out
     - 6.0
     - to the north pins

With 0.35 ns of uncertainty this leaves the partition 6.15 ns for its input
paths at 6.0 ns, 8.15 ns behind ``sum_ready``, 5.15 ns for the registered
outputs at 7.0 ns and 4.15 ns for ``vec_ready``. A registered output needs
about 1.5 ns at the slow corner. The inputs are driven by a
``sky130_fd_sc_hd__buf_4`` and the outputs drive 10 fF. This assumes that the
top's repair places a buffer near each partition pin, and the flat timing
checks the real loads. In ``shift`` the scan ports have 25.0 ns each way of the
50 ns cycle, and the other budgets are as in ``func``. The minimum delays are
0.0 ns.

The budgets of the two levels meet only in the flat timing across the
hierarchy, which times all four placements with the real wires (section 12.2).

10. Integration requirements
============================

10.1 Skew between clk and axi_clk
---------------------------------

The skew between the ``clk`` and ``axi_clk`` ports at the block's boundary must
stay within 0.10 ns. The constraints derive ``axi_clk`` from ``clk`` at its own
port, so the timer sees no skew between the ports, and hold between the
register block and the core would rest on a skew that no check covers. The
constraints therefore add 0.10 ns of uncertainty to all paths between the two
clocks in both modes (hold 0.15 ns, setup 0.45 ns), and the chip must keep its
clock controller's outputs within that skew.

Inside the block the ``axi_clk`` registers are balanced against the mean
arrival at the ``clk`` registers, so that the ports' allowance is all that
lies between the two clocks. The tree stage sets a chain of buffers at the
``axi_clk`` root on placement estimates, and a stage after detailed routing
reads both corners on extracted parasitics and takes out whole buffers of the
chain. The offsets of run 011 are listed below, on the flow's extraction
before and after the trim and on sign-off's extraction of the final layout,
which the clock-level check reads.

=============  ================  ================  ====================
Corner         Before the trim   After the trim    Sign-off parasitics
               (ns)              (ns)              (ns)
=============  ================  ================  ====================
ss_100C_1v60   +0.250            +0.074            -0.046
tt_025C_1v80   +0.118            +0.034            not measured
ff_n40C_1v95   +0.086            +0.024            -0.028
=============  ================  ================  ====================

10.2 Other requirements
-----------------------

The further requirements on the chip are listed below.

- Both clocks run while either reset is low, and each reset is at least as long
  as section 6.3 states.
- ``test_mode`` and ``scan_en`` are static in operation and held high in scan
  shift, with both clocks at 20 MHz in phase.
- The corner-turn block sends each stream in the interleaved order of the
  interface specification, section 4.2, to reach the full rate.
- The packetizer holds ``dump_ready`` high in normal operation. The budget of
  section 9.4 assumes it.

11. ECO
=======

The ECO changes the beam sample from truncation and wrapping to rounding and
saturation. It is made on the routed partition database, and the top takes the
changed partition in all four placements. Only the combinational logic of the
beam output stage changes, between the adder-tree registers and the boundary
register ``beam_shift_q`` on one side and the output registers
``u_output.beam_data`` on the other.

11.1 Rounding rule
------------------

Each part of the sample (real and imaginary) is formed from its own 16-bit
two's complement sum s, the real sum being 15 bits wide and sign-extended. With
n the value of BEAM_SHIFT (0 to 8), the bits of s fall into the groups listed
below.

=============  ==================  ====================================================
Group          Bits of s           Use
=============  ==================  ====================================================
kept bits      15 to n             k, the signed integer they form, s / 2^n rounded down
half bit       n-1 (n >= 1)        h, the first bit below the kept ones
sticky bits    n-2 to 0 (n >= 2)   t, the OR of these bits, 0 for n of 0 or 1
=============  ==================  ====================================================

The rounded value is r = k + 1 when h is 1 and either t is 1 or bit 0 of k is
1, and r = k otherwise. This rounds s / 2^n to the nearest integer, and a tie
(h of 1 and t of 0) goes to the even one. The part is then limited to 8 bits:
127 when r is above 127, -128 when r is below -128, and r otherwise, in two's
complement. With n = 0 there is neither a half bit nor a sticky bit, so the sum
is only limited. Each step of n halves the sample. A sum from
-128.5 x 2^n up to just below 127.5 x 2^n gives its rounded quotient without
limiting, and at n = 8 that covers every sum that the adder tree can form
(real sums lie within -16,320 to 16,320 and imaginary sums within -16,256 to
16,384). Examples are listed below.

=========  ===  =========  ======  ===============================
Sum s      n    s / 2^n    Part    Reason
=========  ===  =========  ======  ===============================
5          1    2.5        2       tie, k = 2 is even
7          1    3.5        4       tie, k = 3 is odd
-5         1    -2.5       -2      tie, k = -3 is odd
-7         1    -3.5       -4      tie, k = -4 is even
9          2    2.25       2       h = 0
11         2    2.75       3       h = 1, t = 1
300        0    300        127     limited
-300       0    -300       -128    limited
255        1    127.5      127     tie rounds to 128, then limited
-257       1    -128.5     -128    tie rounds to -128
=========  ===  =========  ======  ===============================

11.2 Output stage and path budget
---------------------------------

The rounding and limiting take the place of the truncation in the output
stage, which keeps its registers and their names and gains no stage. Its
inputs all leave registers on the partition clock: the adder-tree sums and
``beam_shift_q``, which the frozen design already registers from the
``cfg_beam_shift`` pins. The ECO therefore adds no register.

The path budget at the slow corner was estimated by synthesizing the patched
``xbf_beam_output`` alone (``make eco-output-synth``), with the partition's
clock, setup uncertainty and 5% late derate, the inputs driven as from a
flip-flop 0.80 ns after the clock edge, and timed without wires. The frozen
stage, synthesized the same way, is listed beside it.

=================================  ==============  ==============
Figure                             Frozen stage    ECO stage
=================================  ==============  ==============
cells (21 of them registers)       109             259
area                               1,111 um2       1,831 um2
path, from the clock edge          3.26 ns         6.43 ns
slack before wires                 8.56 ns         5.40 ns
=================================  ==============  ==============

The longest path runs from ``shift[3]`` through the masks of the half and
sticky bits, the increment and the limit into ``beam_data[5]``. The stage has
12.5 - 0.35 = 12.15 ns less the setup time. The output registers become scan
flip-flops in layout (``sky130_fd_sc_hd__sdfrtp_1``), whose setup time of
0.70 ns at the slow corner leaves 12.15 - 0.70 - 6.43 = 5.02 ns for wires and
for the placement of the new cells among the existing ones.
Synthesis, with its own estimate of wires, clock tree and buffers, gives a
worst slack of 3.02 ns. These are estimates before layout, and the routed
ECO database is timed by sign-off.

The ECO adds 150 logic cells net (238 in place of 88). The partition carries
58 spare cells. The spares of the types that the new stage uses, and how many
of each the stage can take, are listed below.

========  ======  =====
Type      Spares  Taken
========  ======  =====
NAND2     6       6
NOR2      6       6
inverter  6       6
AOI21     4       4
OAI21     4       4
AND2      4       4
OR2       4       1
XOR2      4       1
total     38      32
========  ======  =====

The other 206 logic cells of the stage need free sites. The 4 multiplexers,
4 buffers and 12 flip-flops among the spares are not needed.

11.3 BEAM_SHIFT timing
----------------------

The timing of BEAM_SHIFT at the ports is that of the frozen design. Let e be
the rising edge of ``clk``, at an edge of ``axi_clk``, at which a write of
BEAM_SHIFT raises ``s_axi_bvalid``. The register takes the new value at edge
e, and ``beam_shift_q`` at the first edge of the partition's gated clock
after e. That edge is e + 1 whenever a vector or weight word is in the
partition, and never later than the edge at which the next vector enters the
boundary register, two edges before the output stage reads the shift. The
stages in traffic are listed below.

=================================================  ==================
Point                                              New value from
=================================================  ==================
BEAM_SHIFT register (``cfg_beam_shift`` pins)      edge e
partition boundary register ``beam_shift_q``       edge e + 1
partition ``beam_*`` outputs                       edge e + 2
top ``beam_*`` port, ``beam_ready`` high           edge e + 3
=================================================  ==================

The write therefore takes effect within the two cycles of the interface
specification, section 6.2. A vector that leaves its skid buffer in the
cycle after its transfer gives its sample with the new value if it was
transferred in the cycle that begins at edge e - 3 or later, and with the old
value otherwise. This holds for a vector sent to an idle partition too. The
interface specification leaves the value open for samples in the beam path
around the write.

11.4 Unchanged behaviour
------------------------

Everything at the ports other than the value of a beam sample is unchanged.
Ports and pins keep their names, widths and order, and the registers keep
their names, fields and reset values. The beam latency stays 6 cycles. The
``beam_valid``, ``beam_first`` and ``beam_channel`` fields, and the zero fields
of a lane or cycle without a sample, are as before. The register map,
BEAM_SHIFT's clamp to 8 and the timing of section 11.3 do not change.

11.5 Method
-----------

The frozen design's RTL, model, testbench and scripts stay as they are, so
that make still rebuilds the frozen database. The RTL, model and testbench
changes are unified patches in ``eco/``, and ``make eco-sources`` copies the
RTL, model and testbench to ``build/eco/src/`` and applies every patch to the
copy. The model's beam sample follows section 11.1 in its own arithmetic (a
remainder compared with half the step), not in the RTL's bit masks.

The layout change is a scripted stage on the routed frozen partition
database, with its make rules beside the partition's scripts. The whole
partition is synthesized again from the patched sources by the same script,
so that its registers carry the frozen netlist's names, and the stage takes
the fan-in cones of the beam data registers from that netlist. It replaces
the output stage's combinational cells with those cones, connected to the
same registers by name. A new cell takes a spare cell
where the spare's type fits (names containing ``spare``, placed beside the
output registers), and the other new cells are placed in the free sites near
the output registers, which the 50% utilization leaves open. Placement is
legalized for the new cells only, and global and detailed routing run
incrementally on the touched nets. The outline, the pin shapes and the pin
order are unchanged. The stage writes the ECO partition's database, netlist,
parasitics of the three corners, GDS and abstract and timing views.

The top takes the ECO partition's views in all four placements, and its
outline, floorplan and routing stay. Any fix at the top, such as a repair of
a path at a partition pin, is made by a scripted ECO on the routed top
database.

11.6 Closure
------------

Each level of the ECO has its own sign-off configuration. It includes the
frozen level's limits unchanged, so the limits are the same, and it holds a
frozen table that compares the ECO database with the routed frozen database
of its level (outline, pin shapes, pin order, and the placement of every cell
outside the output stage). The bench of
the ECO configurations is the top-level testbench on the patched sources: the
frozen runs, whose beam samples are checked against the patched model, and
the ``rounding`` run. It drives ties of both signs at every shift from 1 to 8
(a shift of 0 has none), sums one step either side of a tie, both limits of
both parts, two switches of BEAM_SHIFT in traffic at the cycle of section
11.3, a switch while every partition is idle followed at once by a burst,
and then every step of the ``workload`` run with its checks and figures. A
design lists at most twelve runs, so ``rounding`` takes the place of
``workload`` in the ECO configurations, and the other eleven frozen runs
stay. An exhaustive test of the patched output stage alone
(``make eco-unit``) checks every sum of each part at every 4-bit shift against
the model. The flat timing across the hierarchy is closed again with the ECO
partition at the same limits. The interface specification's description of
the beam sample gains the ECO's outcome.

12. Verification plan
=====================

12.1 Bench runs
---------------

The top-level testbench is self-checking against the reference model and is
written from the specifications, independently of the RTL. It has twelve runs,
each selected by name. Each run ends with BENCH PASS or BENCH FAIL and has a
watchdog, and all runs together take less than 40 seconds. In every run each
beam sample of a stream without beam backpressure is checked at the exact
latency that the interface specification gives in sections 5.1 and 7.2. The
runs are listed below with the items of the design review record that each
covers.

===============  ===================================================================  ============
Run              Drives and checks                                                    Items
===============  ===================================================================  ============
``workload``     ordered traffic on both streams, update enabled, short               7, 8, 9, 13
                 integrations (close rounds included), then an idle window.
                 Checks every beam sample and visibility, reports the rate
                 and the beam latency as figures, checks no input stall at
                 a close, gives the activity for power
``dump_stall``   ``dump_ready`` low for long stretches across close rounds,           1
                 update enabled. Checks that the second burst of k + 1 uses the
                 weights derived from k, and that inputs stop only as allowed
``update_off``   update disabled and no commits, then commits alone during            1
                 traffic. Checks that the active set never changes without a
                 commit and that a commit swaps at a burst boundary
``beam_stall``   ``beam_ready`` low in patterns up to and past the 16 samples of      none
                 a lane. Checks order, pairing of lanes and the input stop
``malformed``    channels of 24 or more and of the other stream, vectors without      3, 15
                 a burst start, a burst start before the 64th vector, a short
                 burst followed by vectors of a later burst. Checks no hang,
                 the sums of the well-formed bursts and both error counters up
                 to their stop at 65,535
``random``       random channel order, gaps and ready patterns on every port.         3, 13
                 Checks every output against the model
``reset_core``   ``rst_n`` alone at its minimum length in mid-traffic, an access      2, 11, 18
                 in the first cycle after release, both resets together in
                 traffic from a random state, bursts of every partition
                 waiting through a core reset with ``test_mode`` low and
                 high. Checks SLVERR, dropped accesses, the clear, zero
                 caches, ``INT_LENGTH_ACTIVE`` of 16 and the first samples
                 after the reset at 7 cycles (6 with ``test_mode`` high)
``reset_axi``    ``axi_rst_n`` alone at its minimum length in mid-traffic, an         2, 18, 19
                 access in the first cycle after release. Checks that the core
                 keeps its state and its working copy of the length, and that
                 the registers return to reset
``reset_sweep``  each reset alone, started in every cycle of a WGT_DATA write,        2, 18
                 a WGT_DATA read and a WGT_COMMIT, with an access in the first
                 cycle after it. Checks no lost or repeated response and no
                 access carried out later
``registers``    every register, unaligned and unmapped addresses, strobes,           10, 16
                 clamps, window reads and writes, commits and window writes
                 during traffic, a commit pending at a close with the update
                 enabled
``weights``      committed weights with the update enabled, weights driven into       10, 12, 16
                 saturation, window writes and commits during traffic, every
                 ``BEAM_SHIFT`` from 0 to 8
``restart``      RESTART during traffic, INT_LENGTH written during traffic            19
                 without a restart, a closed channel dumped across a restart
===============  ===================================================================  ============

The metal change's bench adds a run ``clamp``, which drives sums that the
partition saturates to -128 into both parts of both lanes, through the
merger's bypass (no backpressure, latency 6) and through its buffer
(``beam_ready`` held while 12 vectors a lane arrive), and drives the values
next to each input of the clamp (-129, -127, -126, -124, -120, -112, -96,
-64, -1, 0 and 127). It counts the cases of each lane, part and path and
fails if one is zero. Its steps also run inside that bench's ``rounding`` run,
so the design file keeps twelve runs.

12.2 Own checks
---------------

The project's own scripts cover what the sign-off command does not measure.
They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 66 12

   * - Check
     - What it does
     - Items
   * - ``MAC_UNITS`` = 12 run
     - A short simulation of the partition alone with 12 units. It checks the
       burst sums, the beam samples and the two-cycle gap of ``vec_ready``
       against the reference model.
     -
   * - scan shift simulation
     - Shifts a pattern through each of the 20 chains of the routed netlists
       in ``shift`` and checks it at the chain's output after the chain's
       length. The top runs three times, with ``axi_clk`` in phase with
       ``clk`` and with every ``axi_clk`` edge moved 2.0 ns late and 2.0 ns
       early.
     -
   * - four-state reset run
     - The simulator in four states from an unknown start. After both resets
       at their minimum lengths, no output port may be unknown.
     - 11
   * - flat timing
     - Reads the final netlists of both levels with the top's parasitics and
       each partition's (``u_part0`` to ``u_part3``), and times both modes at
       the slow and fast corners with the top's constraints and the limits of
       sign-off.
     - 6, 17
   * - clock levels
     - From the flat timing sessions, the mean clock arrival at the registers
       of each partition and of ``axi_clk`` against that of ``clk`` at the
       top's registers, at the slow and fast corners. It fails beyond
       0.30 ns, the bound that sign-off applies to registers on port paths,
       because the port budgets of both levels count from that mean.
     - 17
   * - idle power
     - Power of the final netlist over the workload's sustained and idle
       windows. It fails above 15%.
     -
   * - floorplan check
     - Holds the placed design and the flow's settings to the floorplan and
       scan targets (partition utilization, empty channels, pin sides and
       spacing, macro orientation, chain count, routing layers).
     - 4
   * - spare and revision cells
     - Finds every spare of section 8.6 in the final layout, no more than
       20 um from where the placement step put it, with its inputs tied and
       its outputs open, and each revision cell of section 8.7 driving its
       bit from the pin that gives the version in this release.
     -
   * - partition files
     - Compares the frozen and ECO partitions' netlists, DEF, GDS (without
       its dates), abstracts, timing views and parasitics with the digests
       of release 1.0.
     -
   * - cells unchanged (metal change)
     - Compares the metal-change top's outline, pins and every cell's
       master, orientation and place with the ECO top's DEF.
     - 33 to 39
   * - wires held (metal change)
     - Compares every net outside the change's list, special nets included,
       with the ECO top's DEF, and fails on any difference.
     - 39
   * - masks (metal change)
     - Reads the layer-by-layer comparison of the two GDS files and fails if a
       layer other than mcon, met1, via or met2 differs.
     - 34
   * - spare reach (revision)
     - On the revision's final DEF, the distance from every top flip-flop to
       the nearest cluster with the whole mix of section 8.6, which fails
       beyond 300 um, and to the nearest spare ``buf_4``, which fails beyond
       120 um, and a spare tie net with wire or vias on met3 or above.
       Spares come from the placement record alone.
     - 50, 51, 58
   * - reset stages (revision)
     - Traces, in the synthesized and the routed netlist, every asynchronous
       reset pin of each region to its own stage through buffers only, each
       stage's data input to the synchronizer and its clock to the ungated
       ``clk`` tree, each partition's reset to its register and stage, and
       the register block's copy to the hand-over's stage.
     - 52
   * - macros held (revision)
     - Compares the revision's outline, pins and every macro's master, place
       and orientation with the ECO top's DEF, standard cells aside.
     -
   * - feed points (revision)
     - Compares the supply pins of the revision's DEF with the feed points of
       the top's sign-off power file.
     -

In the metal-change database the spare check reads the map of the change:
each spare in use must be wired exactly as the map says and every other spare
must stay tied, and the revision cells must give 0x02. The clamp run, the
exhaustive bench of the clamp and the top's equivalence check are listed in
section 14 and the run records.

A check that cannot run, or that meets a line it cannot read, fails.

13. Sign-off plan
=================

Sign-off is the installed sign-off command, configured for each level. Each
configuration includes the specification's limits for its level: the cell
ceiling, the share of the IR drop, the routing layers and the clocks, and at
the top the port budgets and the goals for throughput and latency. The
partition's port budgets of section 9.10 stand in its own configuration. The
levels are listed below.

=============  ===================================================================================
Level          Configuration
=============  ===================================================================================
partition      RTL and constraints of ``xbf_part``, modes ``func`` and ``shift``, the three
               corners. Tested where it stands by the top's testbench, with the power of
               ``u_part0``. IR drop 1.0% from its met4 pins
top            all RTL, with the partition as a hardened block (LEF, GDS and one timing view
               for each corner, each written in a session of its own) and the five SRAMs as
               kit macros. ``clk`` and ``axi_clk`` declared related, the two reset ports
               listed as asynchronous inputs into synchronizers, scan ports listed as
               inserted with ``scan_en`` held at 0, the SRAM pins listed as macro pins,
               5 mW for each SRAM, feed points at the met5 strap ends. IR drop 2.0%
ECO            one configuration for the ECO partition and one for the top built with it,
               with the same limits and a frozen table each
metal change   the top after the metal-only change of section 14, with the same limits and
               a frozen table on the routed ECO top
revision       the base-layer revision of section 15, with the same limits, modes and
               constraints, the ECO partition, a frozen table on the ECO top's floorplan and
               the clamp and version faults
=============  ===================================================================================

The partition runs whole first, then the top, which needs the partition's pass
on the same GDS and RTL. ``make signoff`` rebuilds every level from a clean
checkout to GDS, the ECO included, runs the sign-off command on each as a
release run, with the release bars, and runs the project's own checks. A
release is declared only when one such run gives SIGNOFF PASS with the bars at
every level and every own check passes. Until then each miss stands on the
pending list with its figure. The timing checks in both modes at
the slow and fast corners cover items 6, 14 and 17 of the design review record,
and the macro, grid and IR checks of the top cover item 5.

On every landing CI checks the levels that the last release ships, the
partition ``xbf_part_100_lp`` and the top ``xbf_top_100_rev``, on their patched
RTL. It runs the sign-off command on the lock, the design, the bench, coverage
and mutants of both. It runs the flow through global placement of that
partition, which fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply, and the equivalence checker
then proves that netlist equal to the partition's RTL. CI also runs the
floorplan check and the early sign-off of both levels and the failing cases of
the project's own checks. For the older configurations CI runs the source
groups alone, all five for the 1.x levels and the lock, design and bench for
the later ones. Their flows run in ``make signoff``.

Figures that rest on the typical-only SRAM views are marked as estimates
wherever they are reported: the SRAM read paths, the top's timing through the
SRAMs and the SRAM share of power and IR drop.

14. Metal change
================

Release 1.2 changes the routed ECO top in its metal layers alone. Every 8-bit
part (real and imaginary) of both lanes of ``beam_data`` that would leave as
-128 leaves as -127, so the beam stream is symmetric about zero, and the ID
register reads 0x1808_1202. Every other value is unchanged, and an empty
lane's fields stay zero. The partitions are not changed.

14.1 Clamp
----------

Each part's bit 0 alone changes::

    bit0' = b0 | (b7 & ~(b6 | b5 | b4 | b3 | b2 | b1))

Lane 0 is clamped after the merger's output register ``u_merger.beam_data``,
which keeps its content for that lane. The output paths have at least 4.2 ns
of setup slack at the slow corner in the ECO top, and the lane's first-in
first-out buffer and bypass both feed that register, so every lane 0 sample
passes the clamp.

Lane 1 is clamped on the arriving sample of the merger, the sample that the
lane's slot select passes from partition 2 or 3, ahead of the lane's buffer
and its bypass. The buffer and the bypass only delay a sample and the
register only holds it, and the clamp of a selected sample is the selected
clamp, so the port values equal those of a clamp after the register. The
lane's buffer slots and register bits 31:16 then hold clamped values. The
placement follows from the reach of the spares (section 14.3).

14.2 Mapping onto the spares
----------------------------

Each part is mapped by hand onto the spares of section 8.6 as three NOR terms
of b1 to b6, two NANDs, an inverter of b0 and an OAI21, seven cells, with a
buf_4 onto the wire to the part's loads. A NOR is also an a21oi with A2 high
or an o21ai with B1 high. A NOR is also a mux that passes the inverse of one
bit while the other is low, and a NAND a mux that passes one input while the
other is high followed by an inverter, an xor2 with B high serving as
inverter. The merger cluster's 25 logic cells, all used, hold three parts, the
third with muxes and xor2s in place of NOR and NAND gates, and its three
``buf_4`` drive them. A fourth part needs at least seven more cells, so it
takes the dump cluster, the nearest other one. The cells in use are listed
below.

==========  ======================================  ==========================================
Cluster     Part                                    Cells
==========  ======================================  ==========================================
merger      lane 1 real (arriving bits 7:0)         ``nor2_2`` 5, 6, 7, ``nand2_2`` 3, 4,
                                                    ``inv_2`` 11, ``o21ai_2`` 19, ``buf_4`` 29
merger      lane 1 imaginary (arriving bits 15:8)   ``nor2_2`` 9, ``a21oi_2`` 14, 15,
                                                    ``nand2_2`` 1, 2, ``inv_2`` 10,
                                                    ``o21ai_2`` 18, ``buf_4`` 30
merger      lane 0 imaginary (bits 15:8)            ``a21oi_2`` 17, ``xor2_2`` 26, 27, 28,
                                                    ``mux2_2`` 21, 22, 23, 25, ``inv_2`` 12,
                                                    13, ``o21ai_2`` 20, ``buf_4`` 31
dump        lane 0 real (bits 7:0)                  ``nor2_2`` 4, 5, 6, ``nand2_2`` 1, 3,
                                                    ``inv_2`` 7, ``o21ai_2`` 12, ``buf_4`` 18
==========  ======================================  ==========================================

Of the 240 spares 36 are used, 28 in the merger cluster and 8 in the dump
cluster, and the rest stay tied. Constant inputs take the tie cell of the row
in which their spare was built.

14.3 Taps and loads
-------------------

Each lane 0 bit leaves its register through a ``clkbuf_16`` whose 550 um net
to a second buffer passes both clusters, so lane 0 parts take their bits from
those nets, and lane 0 real takes its bit 0 from the register. Bit 0 of each
part is cut from its output path at the first buffer after its tap, and that
buffer takes the part's ``buf_4``.

All of lane 1's logic stands at x = 2,550 to 2,780 um beside partition 3's
beam pins: the slot select, the 16 buffer slots, the bypass and the output
register. The merger cluster, the nearest spares, lies 480 to 690 um west of
it. Each arriving bit fans out to the 16 slots and the bypass through a tree
of buffers, and a lane 1 bit is taken from the strongest driver of its tree
on the unclamped side, of size 4 to 8. The roots of bits 1 and 10 carry the
inverted bit, so those bits are taken after their inverting buffers. The
tree of bit 0 is split at its root. The root's ``clkbuf_4`` drives the tap
alone, the root's other loads move to the tree's ``inv_8``, and the part's
``buf_4`` drives the ``inv_1`` ahead of that ``inv_8``. The root of bit 8
drives a new net to the tap alone, and the part's ``buf_4`` drives the
root's old net with its loads.

The taps on size 4 drivers still break the top's 0.5 ns transition limit at
the slow corner (section 14.6).

14.4 Layout method
------------------

The change is a scripted stage on the routed ECO top. No cell is added,
removed, resized or moved. Pins move between nets as the map of the stage
says, an output pin among them where a net takes a new driver, and each
version bit's load moves to the other pin of its tie cell.
Every net whose pins changed is then treated in one of three ways:

1. A net wired on met2 and below is routed anew, which touches no further
   mask.
2. Elsewhere the wires onto a removed pin are cut back, on li1 contacts,
   met1, via and met2 only, and a wire above met2 stays as a stub of its net.
3. A new pin on a net that keeps wires is routed as a branch from the nearest
   met1 or met2 wire joined to the net's driver below met3, so that the
   driver's diffusion drains every later etch of the branch, or from the
   nearest met1 or met2 wire of the net where the driver has none. A wire of
   the net within 150 um of the new pin is taken instead when it is less than
   a third as far, because a branch that short stays within the antenna ratio
   on any gate, while a long branch from the driver side runs on met1, the
   change's only horizontal layer, which the router may join to the driver
   through met2 alone.

The router runs on a scratch copy in which every other net is a special net
with its wires as fixed shapes, since the router otherwise moves neighbours,
whatever their wire type. It routes on met1 and met2 alone and cures antennas
by metal bridges only. The routes of the changed nets are spliced into the
layout, and every other net keeps its wires exactly, which an own check
compares net by net (section 12.2).

14.5 Masks
----------

A layer-by-layer comparison of the GDS with the ECO top's finds mcon, met1,
via and met2 changed and every other layer equal. New wires need mcon, met1
and via, and met2 carries the branches' vertical runs and the routes of nets
that were wired on met2. No base layer, li1 or layer from via2 up changes.

14.6 Open item
--------------

Three placements of the lane 1 clamp were built as trials of the layout stage
(run 019). None meets the top's 0.5 ns transition limit at the slow corner,
because every lane 1 bit must travel 480 to 690 um between the lane's logic
and the merger cluster, and a metal-only change may add no repeater. Their
figures are compared below, from the flow's own slew, load and fanout report.

======================================  ======================  ======================  ======================
Figure (trial run 019)                  after register          ahead of register       arriving sample
======================================  ======================  ======================  ======================
lane 1 taps driven by                   ``sdfrtp_1`` to         ``a2bb2o_1``,           size 4 to 8 buffers
                                        ``_4``, ``buf_2`` to    ``o2bb2ai_1``           and gates
                                        ``clkbuf_8``
nets over 0.5 ns, slow                  18                      17                      15
pins over 0.5 ns, slow                  69                      48                      111
worst slew, slow (ns)                   1.948                   4.691                   0.815
pins over 0.5 ns, fast                  23                      46                      0
loads over the cell limit               2                       14                      0
setup through the lane 1 clamp (ns)     +1.90                   -1.91                   +3.70
======================================  ======================  ======================  ======================

The clamp on the arriving sample is kept as the metal change. Every slew
stays within the library's 1.5 ns tables, so its delays are characterized, no
cell is loaded beyond its limit, the fast corner is clean and the fewest nets
are over. Its pin count is the highest only because each over-limit net
drives up to 14 buffer slots. The miss stands on the pending list, so the
metal change is not released.

A metal-only change can reach a register group within the limit only where
spares stand close enough to it. At the slow corner a size 4 driver stays
within 0.5 ns up to about 100 fF, and the long met1 and met2 wires of the
change came to about 0.2 fF per um, so a tap on a size 4 buffer may run about
350 um from its existing load, and one on a size 1 flip-flop output about
150 um. A spare ``buf_4`` reached 0.51 ns at 530 um to a single input. The
next base-layer revision should therefore place a spare cluster of at least
17 logic cells and two ``buf_4`` within 300 um of route of every output and
input register group that a change may touch, the lane 1 logic at about
(2,650, 800) um among them (section 8.6).

15. Base-layer revision
=======================

Release 2.0 revises the top in all its layers and keeps the partitions. It
takes the science change of section 14 into the base layers, so that every
8-bit part of -128 leaves the beam port as -127, and it mends the two
weaknesses that the metal change exposed: the spares stood too far from the
logic a change must reach, and the top's reset had no designed distribution.
The top is synthesized and laid out anew from the ECO RTL with the patches of
this section. It reads the ECO partition (section 11) file for file, and keeps
the outline, the top pins and their sides, the partition and SRAM places and
orientations, the channels, the power grid, the clocks, the modes, the
constraints and the port budgets of release 1.1.

15.1 Beam clamp
---------------

The clamp of section 14.1 stands in the merger, on the sample that enters
each lane's output register, for both parts of both lanes::

    out = {v[7:1], v[0] | (v[7] & ~|v[6:1])}

It adds no register, so the beam latency stays 6 cycles against the limit of
8 (section 9.2), and it is not on the output path, so the 5.6 ns output
budget (section 9.9) is untouched. The place costs least. The sample already
passes the buffer slots and the bypass there, so four clamps serve both
paths, and on the routed ECO top the register's data inputs had 2.27 ns of
slack at the slow corner against 1.43 ns for the slot write paths, which a
clamp on the arriving sample would lengthen. Each clamped bit 0 drives one
register bit. The output registers of each lane now sit in the lane's own
block (``u_merger.lane[l]``) with the lane's reset, and the beat's valid goes
with lane 0.

15.2 Version
------------

The ID register reads 0x1808_1203. The version field, 0x03, comes from the
eight revision tie cells of section 8.7, now with bits 0 and 1 on the ``HI``
pin, so a later metal change can still turn it. No other database of the
project gives this value.

15.3 Reset distribution
-----------------------

The local reset stages are derived in section 6.1, and the minimum lengths
in section 6.3. Each stage is placed by a scripted query at the legal site
nearest the median of the registers that it resets, and the layout splits the
stage's nets into trees of at most 24 loads each. An own check traces every
asynchronous reset pin of a region to its own stage, each stage's data input
to the synchronizer and its clock to the ungated ``clk`` tree, on the
synthesized and on the routed netlist (section 12.2).

15.4 Spares
-----------

The spares are planned by reach rather than by unit, as section 8.6 gives.
Every top flip-flop has a cluster of at least 17 logic cells and two
``buf_4`` within 300 um, and a spare ``buf_4`` within 120 um, so that a tap
on a size 1 register output reaches a repeater within the transition limit.

15.5 Trial of the spare plan
----------------------------

The plan is tried once on the routed revision by the layout stage of
section 14.4, at the register group that stands farthest from its cluster.
The trial is not released. Its change and figures are given in run 022.

16. 100 MHz speed grade
=======================

The 100 MHz speed grade is release 2.0 run at a 10 ns core clock, for
stations whose receivers sample at 200 Msps. The core clock is half the
station rate, and at two vectors a cycle the subsystem takes 200 M
vectors/s. The speed grade fits the socket of release 2.0. Its ports, pins,
register map, ID value (0x1808_1203), reset lengths and beam latency are
those of 2.0, and it behaves cycle for cycle as 2.0. Only the clocks, the
port budgets and the layout differ. It is signed off as ``xbf_part_100`` and
``xbf_top_100``. The main figures of the two are compared below.

=============================  =====================  =====================
Item                           Release 2.0            Speed grade
=============================  =====================  =====================
core clock                     80 MHz (12.5 ns)       100 MHz (10.0 ns)
register clock                 40 MHz                 50 MHz
scan shift                     20 MHz                 20 MHz
sustained throughput           160 M vectors/s        200 M vectors/s
beam latency, ordered traffic  6 cycles               6 cycles
RTL                            commit 83cdad9         the same, unpatched
=============================  =====================  =====================

16.1 Clocks
-----------

``axi_clk`` is divided from ``clk`` by two in the chip's clock controller,
synchronously, so its rising edges still coincide with every second rising
edge of ``clk`` and the two clocks stay one timing domain. In ``shift`` both
run at 20 MHz in phase, as in 2.0. The periods are listed below.

=============  ============  =============  ======================================
Clock          ``func``      ``shift``      Declared as
=============  ============  =============  ======================================
``clk``        10.0 ns       50.0 ns        clock at its port
``axi_clk``    20.0 ns       50.0 ns        generated from ``clk``, divided by 2
                                            in ``func`` and by 1 in ``shift``
=============  ============  =============  ======================================

The uncertainties, the 0.10 ns skew allowed between the clock ports and the
derates are those of section 2.2 (0.35 ns setup and 0.05 ns hold, 0.45 ns and
0.15 ns between the clocks, 5% on cells and nets, 10% on the SRAMs).

16.2 Port budgets
-----------------

The corner-turn block, the packetizer, the register master and the clock
controller move to the new clock with the subsystem, so each budget at the
top's ports keeps the 80 MHz part's share of the period. Every functional
budget is therefore scaled by 10 / 12.5 = 0.8. The top cannot give back the
80 MHz shares. The path from ``dump_ready`` to the weight store's clock
gate has +0.589 ns at 4.48 ns and would have -0.53 ns at 5.6 ns (design
review record, item 62). The top's budgets are listed below.

============================  ===========  ============  ============  ===========================
Ports                         Mode         Release 2.0   Speed grade   Direction
                                           (ns)          (ns)
============================  ===========  ============  ============  ===========================
``vec0_*``, ``vec1_*``        ``func``     5.0           4.0           in, ``vec*_ready`` out
``beam_*``, ``dump_*``        ``func``     5.6           4.48          out, ``*_ready`` in
``s_axi_*``                   ``func``     12.5          10.0          both
``test_mode``, ``scan_en``,   ``func``     3.0           2.4           in, ``scan_out`` out
``scan_in``, ``scan_out``
``scan_in``, ``scan_out``     ``shift``    20.0          20.0          both
``rst_n``, ``axi_rst_n``      ``func``     10.0 max      8.0 max       in, to the synchronizer
``rst_n``, ``axi_rst_n``      ``shift``    10.0 max      10.0 max      in, to the reset pins
============================  ===========  ============  ============  ===========================

The reset bound in ``shift`` stays at 10.0 ns. Scan shift still runs at
50 ns, and in ``shift`` the bound covers the bypass from each reset port to
every reset pin, where the scaled bound of 8.0 ns left only +0.476 ns from
``rst_n`` to ``u_bank3.out_valid`` (design review record, item 61). The data
ports keep their functional budgets in ``shift``, as in 2.0.

The partition's budgets start from 0.8 of those of section 9.10 as well. The
wires from the top's logic to the partition pins do not shorten with the
period, though, and at the scaled budgets the top's paths to three of the
pins took more than the share left to the top. The top's use at each
placement, at the scaled budgets, is listed below.

===================  =========  ========  ========  ========  ========
Pins                 Scaled     u_part0   u_part1   u_part2   u_part3
                     (ns)       (ns)      (ns)      (ns)      (ns)
===================  =========  ========  ========  ========  ========
``vec_valid`` in     4.8        5.00      4.94      4.73      4.84
``beam_*`` out       5.6        4.96      6.23      4.68      5.83
``vec_ready`` out    6.4        6.72      6.30      6.07      6.03
===================  =========  ========  ========  ========  ========

Flat timing passed with these figures only because the partition's own
paths were shorter than their budgets, and a partition that used its whole
budget would miss by up to 0.63 ns (design review record, item 59). These
three budgets are set from the top's measured share at the worst placement
instead. The partition's budgets are listed below. They hold in both modes at
all four placements, except the scan ports, which have 25.0 ns each way in
``shift``.

=========================================  =====  ===========  ===========  ===========
Ports                                      Dir    Release 2.0  Scaled       Speed grade
                                                  (ns)         (ns)         (ns)
=========================================  =====  ===========  ===========  ===========
``vec_data``, ``vec_channel``,             in     6.0          4.8          4.8
``vec_first``, ``vec_tag``
``vec_valid``                              in     6.0          4.8          5.3
``vec_ready``                              out    8.0          6.4          7.0
``wgt_*``                                  in     6.0          4.8          4.8
``cfg_beam_shift``                         in     6.0          4.8          4.8
``rst_n``, ``test_mode``, ``scan_en``,     in     6.0          4.8          4.8
``scan_in``
``sum_ready``                              in     4.0          3.2          3.2
``sum_*`` outputs                          out    7.0          5.6          5.6
``beam_*``                                 out    7.0          5.6          6.8
``scan_out``                               out    6.0          4.8          4.8
=========================================  =====  ===========  ===========  ===========

16.3 SRAM power and IR drop
---------------------------

Each SRAM is taken at 6.25 mW for power and IR analysis, its assumed 5 mW at
80 MHz (section 9.7) scaled by 100 / 80. The five SRAMs then take 31.25 mW.
The figure remains an assumption, and the top's power and IR drop that rest
on it are estimates. The IR drop limits are those of section 9.7, 1.0% for
the partition and 2.0% for the top, of the 3% allowed on each supply. The
measured drops are in the run table.

16.4 Changes from release 2.0
-----------------------------

The speed grade changes no RTL. Before any change both levels of release 2.0
were synthesized and placed unchanged at 10 ns (run 024). Every class of
path met 10 ns at placement. The partition's longest were the beam products
(+0.339 ns) and the broadcast to the MAC products (+0.437 ns). The top's
longest ran from the register hand-over into the updater's queue
(+0.882 ns). Routed with the 2.0 flows, the partition kept +0.168 ns of
setup and +0.116 ns of hold and the top +0.101 ns and +0.128 ns. A pipeline stage on the MAC or beam path
would have had to keep every port-visible cycle and the beam latency of 6,
at a cost in registers and verification, for a margin that the flow reached
without it. In the first full pass the partition signed off with +0.515 ns
of setup and +0.097 ns of hold, and its bench gave 200 M vectors/s and a beam
latency of 6 cycles (run 026).

The speed grade adds the constraints of sections 16.1 and 16.2 for both
levels and modes, its two sign-off configurations and its partition and top
flows. The flows are the 2.0 scripts with settings of their own, and the
final DEFs of 1.1 and 2.0 stay byte for byte as released.

The top's layout also reads an exception of its own. Paths launched at
``test_mode`` and ``scan_en`` are false in every stage of the layout, while
the sign-off constraints stay as listed. The flow frees both ports, so that
both legs of the bypass and scan muxes are timed, and the placement repair
then took the ``test_mode`` paths through the reset bypasses as failing and
rebuffered paths that had met (7,219 buffers, 3,580 with the exception, run
025). Every sign-off mode holds both ports constant, which an own check
confirms, so the exception removes nothing that sign-off times. The same
repair rebuilt partition 3's reset bypass mux into and-or logic, through
which ``rst_n`` reached the partition's reset in ``func``. A bypass stage
ahead of the repair therefore keeps the repair off the 20 muxes whose
select comes from ``test_mode`` through buffers or inverters. It also
buffers a reset port that feeds such a mux directly (``axi_rst_n``), which
the port buffering leaves out.

The top's routed stages keep margins measured against sign-off (run 027).
Sign-off's extraction reads slews at the slow corner up to 15% above the
flow's on pins of 0.35 ns or more, so the routed repair and the hold stage
keep every pin under 0.425 ns (0.5 ns / 1.15 is 0.435 ns) and clock drivers
under 0.43 ns. The flow's antenna checker and sign-off's read standard-cell
pins alike but macro inputs up to 0.097 of the limit apart, so macro inputs
are kept under 85% of their limit. The flow's antenna repair adds diodes
first and bridges to an upper layer next, and no repeater, though the
router still adds repeaters of its own (87 in run 027).

Everything else carries over from release 2.0, as listed below.

=============================  ==================================================
Item                           As in release 2.0
=============================  ==================================================
partition                      6 channels and 18 MAC units, the ECO output stage
memories                       five SRAMs, 4 banks of 512 x 32 and one weight
                               store of 256 x 32
scan                           full scan, 20 chains, 4 in the top and 4 in each
                               partition (section 7.1)
clock gating                   section 7.2
resets                         19 local stages (section 6.1), minimum lengths of
                               16 ``clk`` and 8 ``axi_clk`` cycles (section 6.3)
spare cells                    the rule of section 8.6
floorplan                      the 2.0 outline, pins, macros, grid and feed points
                               (section 16.5)
=============================  ==================================================

Every count of the design is given in cycles, so the dump deadlines, the
weight feedback, the reset lengths and the beam latency are unchanged. At
10 ns the minimum reset lengths last 160 ns each.

16.5 Outline
------------

The outline rule of section 8.1.1 sets the partition's core side to
sqrt(scan cell area x growth / (0.495 - tap share)), rounded up to whole rows
of 2.72 um, with 5.44 um between core and die and the die rounded up to whole
sites of 0.46 um. The top's width and height follow from the partition's side
as in that section. At 80 MHz the locked goal of 427,000 um2 is 235 rows at
50% and one row more.

The speed grade keeps the 2.0 floorplan. Its routed partition in the first
full pass, at the final budgets, places 205,278 um2 of cells, taps (6,849
um2) included, in the 2.0 core of 642.2 x 641.9 um, which is 49.8% against
the limit of 50% (run 026). Cells at exactly 50% would need a square core of
235.6 rows, so the 236 rows leave 0.4 row (0.2 points, about 840 um2 of
cells), where 80 MHz had about one row. The first layout at the scaled
budgets used 50.04% (run 026). The dies of the speed grade are listed below.

===========  ===================================  ====================  ==========
Level        Arithmetic                           Die (um)              Area (um2)
===========  ===================================  ====================  ==========
xbf_part     236 rows + 2 x 5.44, whole sites     653.20 x 653.20       426,670
xbf_top      4 x 653.20 + 3 x 30 + 2 x 40.02      2,783.00 x 1,855.04   5,162,576
             wide, 652 rows + 2 x 40.80 high
===========  ===================================  ====================  ==========

If closure grows the cells past 50%, the rule is taken with the speed
grade's own figures. The scan netlist's cells take 187,307 um2, the placed
cells without taps took 199,438 um2 at 50.04%, a growth of 1.0648, and the
taps take 1.66% of the core. The side is then

    sqrt(187,307 x 1.0648 / (0.495 - 0.0166)) = 645.7 um,

which rounds up to 238 rows (647.36 um). The outline that results is listed
below. A trial layout of it (``make speed-outline-trial``: partition routed, top
placed with the pin placer's rules) gave exactly these dies and +0.989 ns of
setup slack at the top's placement (run 026).

===========  ===================================  ====================  ==========
Level        Arithmetic                           Die (um)              Area (um2)
===========  ===================================  ====================  ==========
xbf_part     238 rows + 2 x 5.44, whole sites     658.26 x 658.26       433,306
xbf_top      4 x 658.26 + 3 x 30 + 2 x 40.02      2,803.24 x 1,868.64   5,238,247
             wide, 657 rows + 2 x 40.80 high
===========  ===================================  ====================  ==========

16.6 RTL freeze
---------------

The speed grade's RTL is frozen with its outline. It is the RTL of release
2.0 at commit 83cdad9, as the speed grade's sources have copied it without a
patch since commit 515bd63. A later change to it needs a reason from a run
report, a design review finding or a failing test.

16.7 Metal changes at 10 ns
---------------------------

The spare cells follow the rule of section 8.6, whose reach was set by the
transition limit alone. A change through a cluster 300 um away adds about
1.5 to 2.5 ns to its path, and the lane 1 clamp trials lost at least 2.3 ns
over 480 to 690 um (run 019). At 10 ns, 1,336 of the top's 10,346 register
data pins have less than 2.0 ns of setup slack, against 74 at 12.5 ns
(design review record, item 63). A metal change at 10 ns can therefore reach
only endpoints whose slack covers the added delay. The spare rule stays as
it is, but its use at 10 ns is limited to those endpoints.

17. Power-recovered speed grade
===============================

The power-recovered speed grade is the speed grade of section 16 with fewer
clock edges on registers that hold their value. Its ports, pins, register
map, ID value, reset lengths, budgets, beam latency and throughput are the
speed grade's, every output of the top is the same in every cycle under the
locked bench, and it fits the same socket. It is signed off as
``xbf_part_100_lp`` and ``xbf_top_100_lp`` with the speed grade's limits.
The RTL is the speed grade's with three patches (``lp/rtl``), which make
applies to a copy, and the layout is the speed grade's flow with settings
of its own.

17.1 Clock gates of the top
---------------------------

The speed grade gates only the banks, the weight store and the updater.
Synthesis gates no other register of the top, because their enables come
late in the cycle, from ``beam_ready`` or a partition's ``vec_ready``
(design review record, item 76). Two groups get gates from the RTL, each
opened by a window that comes from registers alone and holds every cycle in
which a register of the group loads. The register's own enable stays in
front of its data input, so a window that is open too often costs power and
never function. An assertion in the RTL states each window.

=====================  ==========  ===========================================
Group                  Bits        Window
=====================  ==========  ===========================================
slice burst counters   4 x 96      restart taken (``restart_req``, no burst
                                   open), or a head waiting on the open burst
                                   at count 63
merger lane slots      2 x 16 x    a sample arriving from either partition of
                       21          the lane, at the slot of the write pointer
=====================  ==========  ===========================================

The 36 gates are ``sdlclkp_4`` cells behind ``xbf_clock_gate``, with
``scan_en`` at their test enable, so every gated register shifts in scan
mode. All are closed while the ports idle. The partition's sign-off runs
an extra bench (``tests/xbf_idle_clock_check.sv``) that probes every such
gate and fails on a gated clock edge after 256 quiet cycles at the ports.

17.2 Load enables of the partition
----------------------------------

Three register groups of the partition load only in the cycles whose
contents a later stage reads, and synthesis turns the enables into 36 more
clock gates behind the partition's root gate.

=======================  ==========  =========================================
Group                    Bits        Loads when
=======================  ==========  =========================================
MAC product registers    18 x 18     ``|phase``, the cycles whose product the
                                     next cycle accumulates
beam products stage      204         a vector enters (``in_valid``)
beam adder tree stage    35          a valid product enters
=======================  ==========  =========================================

The MAC enable is exact: ``accumulate`` is ``|phase`` registered. The beam
stages keep stale contents between vectors, which no later stage reads,
because the output stage zeroes its fields in cycles without a valid sample.

17.3 Layout
-----------

The partition's clock tree aims at 0.19 ns at its register pins, against
the builder's own 0.16 ns, and the top's keeps the speed grade's 0.20 ns.
Sign-off holds every clock pin to 150 ps at the typical corner, and aims of
0.30 ns read 204 ps and 178 ps there (run 030). The partition's repair on
global routes changes the cells of failing paths alone, which keeps the
gates of section 17.2 within 50% of the outline.

18. Top revision of the speed grade
===================================

The top revision is release 3.1's top with registered-ready stages at its
two output ports, and it is laid out around release 3.1's partition
database. Its ports, pins, register map, ID value, budgets, reset lengths,
beam latency of 6 cycles and throughput are release 3.1's, and it fits the
same socket. With ``beam_ready`` and ``dump_ready`` high every output is the
same in every cycle as in release 3.1. Under backpressure each output port
holds one more beat (Interface specification, sections 5.1.1 and 5.2.1). It
is signed off as ``xbf_top_100_rev`` with the limits of ``xbf_top_100_lp``
and the partition's own run. The RTL is 3.1's with four patches
(``rev100/rtl``), which make applies to a copy.

18.1 Port stages
----------------

A late input port reaches only clock-gate enables and valid bits, and the
buffers behind the ports are moved by registered state alone.

===============  ===========================================================
Port             Registered-ready stage
===============  ===========================================================
``beam_ready``   spare beat behind the port register; lane buffers pushed
                 and popped by the spare register's state; port and spare
                 registers behind clock gates
``dump_ready``   spare visibility behind the port register; banks and
                 updater served while the spare register is empty; port and
                 spare registers behind clock gates
west streams     a burst end steps the counter of the registered open
                 channel, not the head's; the stream's skid buffer already
                 has a registered ``ready``
===============  ===========================================================

The merger's lane buffers store the lane's channel, 0 to 11, in place of the
partition bit and the partition's channel, so that no adder follows the
slot read. The four new clock gates are ``sdlclkp_4`` cells with
``scan_en`` at their test enable, and each is closed while the ports idle.

18.2 Layout
-----------

The setup repairs at placement and after the tree size cells alone, and
those on global routes and on the extracted wires of the hold stage change
the cells of failing paths alone, with 0.10 ns kept in hand on the
extracted wires. The repair on global routes keeps the routed aim of 15% of
each slew limit. The reset synchronizer's bypass output is a kept net, so
that synthesis merges neither leg of it into the logic that reads the
reset.
