==================================
cowbridge-xbf design review record
==================================

1. Findings
===========

The plan was given to reviewers who had no part in it, with only the
requirements and the plan, and each finding was fixed in the plan or is
unavoidable under the requirements. The findings are listed below with the
test or run that covers each one, items 15 to 19 coming from a second review of
the same kind of the interface specification and the internal interfaces.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 32 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 1
     - With ``dump_ready`` low across a close round, a channel's active set
       flips when its first burst of the next integration passes the beam
       products stage, before the updater has written the shadow set.
       Integration k + 1 then runs on the weights of k - 1 and the update is
       lost. With the update disabled the active set alternates every
       integration.
     - serious
     - A swap needs a complete shadow set (from the updater, or written by
       software and committed) and a completed burst of index 0. The slice
       holds the channel's next burst start until the load ends. Without a new
       shadow set nothing swaps (Specification 3.11).
     - ``dump_stall``, ``update_off``
   * - 2
     - In the weight-store hand-over, a reset of the register block alone
       after an odd number of accesses makes the core repeat an access at
       address 0. A core reset alone leaves the request pending, so a write
       answered with SLVERR is carried out after the reset.
     - serious
     - Either reset clears the hand-over, the core reset reaches the register
       block through its own synchronizer, and an access in flight at a core
       reset ends with SLVERR and is never carried out later (Specification
       3.13, 6).
     - ``reset_core``, ``reset_axi``, ``reset_sweep``
   * - 3
     - A burst lock for each stream deadlocks when stream 0 holds partition 0
       and stream 1 holds partition 1 while each head waits for the other's
       partition. Two channels of one partition interleaved on one stream mix
       their sums.
     - serious
     - Each stream feeds two partitions of its own (channels 0 to 11 and 12 to
       23), so no slice waits for the other stream. A vector that does not
       continue its partition's open burst is taken, dropped and counted
       (Specification 3.1, 3.2).
     - ``malformed``, ``random``
   * - 4
     - A band of 130 um above the partitions holds neither the 144 west pins
       (about 200 um at two-track spacing) nor the long nets of its busiest
       cut on its 191 met3 tracks.
     - serious
     - A band of about 300 um, with the stream pins at its height
       (Specification 8.2).
     - floorplan check, global-route overflow of the top
   * - 5
     - Banks turned by 90 degrees have their met4 ring bars parallel to the
       top's met5 straps, so the grid meets them only by chance. Gaps of 60 um
       between macros cannot hold the 107 macro pins and the read-capture
       registers.
     - serious
     - Met5 straps laid in pairs on each bank's bars, 100 um between macros,
       port 1 address pins facing the band (Specification 8.3, 8.5).
     - macro and grid checks of sign-off, IR drop of the top
   * - 6
     - Truncation in the adder-tree stage leaves about 1 to 4 ns of slack at
       the slow corner, and the ECO's rounding and saturation add about 3 ns
       with no stage allowed.
     - serious, estimated
     - A separate output stage after the registered full sum, the beam sum fed
       from the boundary register, six stages in all (Specification 3.6, 9.2,
       11.2).
     - slow-corner timing of the partition, flat timing of the ECO database
   * - 7
     - When the four partitions end their bursts together, the banks'
       read-modify-write cycles coincide and the dump reads only in 56 of each
       128 cycles, so the close round comes close to the deadline of the last
       channel's restart.
     - minor
     - Dump reads use the free cycles of port 1, restart bursts write without
       reading so port 1 is free for the second half of the round, and a late
       restart waits in the partition's dump buffer, which covers 54 cycles
       before the inputs would stop (Specification 9.4).
     - ``workload`` with short integrations, no input stall at any close
   * - 8
     - The plan counted five beam stages and left one out.
     - minor
     - Counted again with the output stage, 6 of the 8 cycles allowed
       (Specification 9.2).
     - latency figure of ``workload``, held to 8 by a goal of sign-off
   * - 9
     - The sum port was planned at one sum a cycle, but a sum is two bank
       words.
     - minor
     - One 15-bit word a cycle, 72 cycles a burst within the 128 available
       (Specification 3.5, Interface specification 8).
     - ``workload``
   * - 10
     - A software commit in mid-burst reloads the cache while the products
       stage reads it, and a window write in the cycle in which a load reads
       the same word leaves that word undefined.
     - minor
     - Commits swap like updates, at burst boundaries only. A window write
       waits while port 1 reads the same word, and no word is accessed on
       both ports in one cycle (Specification 3.10, 3.11).
     - ``registers``
   * - 11
     - After reset the updater reads weight words that were never written, and
       the caches hold nothing defined.
     - minor
     - Both weight sets are cleared after a core reset, the caches reset to
       zero, and the update stays off until software enables it
       (Specification 3.10, 6.2).
     - four-state reset check, ``reset_core``
   * - 12
     - The update rule has no decay, and the arithmetic shift rounds negative
       terms down, so the weights drift towards saturation over many
       integrations.
     - unavoidable
     - The rule is required as it stands. The interface specification states
       it (section 3.4), and software rescales the weights.
     - ``weights``
   * - 13
     - Full rate needs the corner-turn block to interleave the bursts of two
       partitions beat by beat. A stream of 64 beats of one channel runs at
       half rate, and buffering a whole burst would cost about 8,500
       flip-flops.
     - unavoidable
     - The order is a requirement on the corner-turn block (Interface
       specification 4.2), and any other order is served correctly at a lower
       rate.
     - ``workload`` for the rate, ``random`` for other orders
   * - 14
     - The SRAMs have only a typical view, so the half-cycle read path (about
       5 ns of slack) and every figure that rests on the SRAMs are estimates.
     - unavoidable
     - No other view exists. The SRAMs are derated by 10%, and their figures
       are marked as estimates (Specification 4.1, 13).
     - timing runs of sign-off, figures marked as estimates
   * - 15
     - A short burst is completed with the vectors of a later burst of the same
       channel, once the later burst start has been dropped, so the sums mix
       two bursts.
     - serious
     - A burst start always opens a new burst. The open one is abandoned and
       counted in ERR_ABANDON (Interface specification 4.3, Specification
       3.2).
     - ``malformed``
   * - 16
     - Software writes and commits a shadow set, and before the swap a close
       with the update enabled computes the update from the active set into
       the shadow set, which overwrites the committed weights.
     - serious
     - The base of the update is the shadow set when a commit is pending at
       the close (Interface specification 3.4, Specification 3.11).
     - ``registers``
   * - 17
     - The constraints derive ``axi_clk`` from ``clk`` at its own port, so the
       timer sees no skew between the two clock ports, and a skew at the
       boundary can break hold between the register block and the core.
     - serious
     - The skew at the ports is limited to 0.10 ns as an integration
       requirement and added as uncertainty between the two clocks in both
       modes in the constraints (Specification 10.1).
     - timing runs of sign-off in both modes at the fast corner, flat timing
   * - 18
     - A reset asserted asynchronously in one domain changes signals that the
       other domain samples as synchronous, such as the hand-over and the
       status, between its clock edges.
     - serious
     - Both resets are synchronized on assertion as well as release, and the
       minimum lengths include that delay (Interface specification 7.2,
       Specification 6).
     - ``reset_core``, ``reset_axi``, ``reset_sweep``, crossing check of
       sign-off
   * - 19
     - A write of INT_LENGTH during traffic changes the length within running
       integrations, so channels close at different counts. A reset of the
       register block alone returns the length to 16 in the same way.
     - serious
     - The core uses a working copy of the length, loaded only by RESTART,
       which clears all burst counters at burst boundaries. A reset of the
       register block alone leaves the copy unchanged (Interface specification
       6.4, 7.2, Specification 5).
     - ``restart``, ``reset_axi``

The review of the ECO plan (Specification 11, with the patches of the output
stage and the model) gave the findings below, each fixed in the plan and
covered by the test or run listed beside it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 32 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 20
     - The stage's path budget ends at plain flip-flops
       (``sky130_fd_sc_hd__dfrtp_1``, setup 0.315 ns at the slow corner), but
       the partition's output registers are scan flip-flops. The patched stage
       synthesized alone as in Specification 11.2 (259 cells, 1,831 um2, path
       6.43 ns from the clock edge) and timed again with
       ``sky130_fd_sc_hd__sdfrtp_1`` in place of its flip-flops has a setup
       time of 0.695 ns and 5.02 ns of slack before wires, not 5.40 ns.
     - minor
     - Fixed. Specification 11.2 states the budget with the scan flip-flop's
       setup time (12.15 - 0.70 - 6.43 = 5.02 ns). The margin stays large.
       The routed ECO partition has +0.879 ns of setup at the slow corner in
       sign-off, and flat timing of the ECO database +0.877 ns, in the new
       stage of ``u_part3`` (run 012).
     - slow-corner timing of the routed ECO partition, flat timing of the ECO
       database
   * - 21
     - The partition's spare cells include 38 of the eight types that
       Specification 11.2 names (6 NAND2, 6 NOR2, 6 inverters and 4 each of
       AOI21, OAI21, AND2, OR2 and XOR2), not 32. The patched stage needs
       only one OR2 and one XOR2, so 32 spares can take a new cell and 206 of
       its 238 logic cells need free sites.
     - minor
     - Fixed. Specification 11.2 gives 38 spares of the types that the stage
       uses and 32 of them taken, with the count for each type, and the 206
       logic cells that need free sites. The ECO layout stage took 30 spares
       of their type and placed 255 new cells in free sites (run 012).
     - the ECO layout stage's count of spares taken for each type, whose
       change record lists each spare in use, against 32
   * - 22
     - ``beam_shift_q`` is clocked by the partition's gated clock, whose
       enable is ``vec_valid``, ``wgt_valid``, reset or the partition's own
       activity. In a partition without traffic, a write of BEAM_SHIFT at edge
       e leaves ``beam_shift_q`` at the old value at e + 1, against the table
       of Specification 11.3. It loads at the next edge that the gate passes.
     - minor
     - Fixed. Specification 11.3 says that ``beam_shift_q`` takes the value at
       the first edge of the partition clock after e. That edge is e + 1 in
       traffic and never later than the edge at which the next vector enters
       the boundary register, so the rule for samples (new value for a
       transfer at e - 3 or later) stands. The ``rounding`` run writes
       BEAM_SHIFT while every partition is idle and sends a burst from the
       cycle after the write response. It failed on a shift register that
       loads only while the tree is valid (run record 010, section 4).
     - ``rounding``, switch while idle
   * - 23
     - The ``rounding`` run of Specification 11.6 asks for ties of both signs
       and both limits, and shift 0 has no tie. A stage that rounds every tie
       up (r = k + h) matches the rule at every tie whose k is odd. A stage
       whose limit tests bits 14 to 8 in place of 14 to 7 matches it for every
       sum that rounds above 255 or below -256, such as 300 and -300 at shift
       0, and fails for rounded values from 128 to 255 and from -129 to -256.
       A run with only such cases passes both stages.
     - minor
     - Fixed. At each shift from 1 to 8 the run counts the ties of each part
       by sign and by k even or odd, and at every shift the rounded values
       127, 128, -128 and -129 of each part wherever the sums can round to
       them (127 and 128 up to shift 7, -128 up to shift 7 in the real part
       and 6 in the imaginary part, -129 up to shift 6). A class that is not
       reached fails the run. A channel with larger weights drives sums of
       up to 10,001 in each part, which reach the four values at shift 6, and
       vectors with every sample at -8 or one sample changed reach them at
       shift 7. A half-up stage fails at ties with k even at every shift from
       1 to 8, and a stage whose limit tests bits 14 to 8 fails at 128 up to
       shift 7 and at -129 up to shift 6 (run record 010, section 4). Gate
       simulation of the ECO sign-off ran it on the ECO partition's synthesized
       and final netlists, and passed (run 012).
     - ``rounding`` on RTL, mutants and gate simulation of the ECO sign-off

The cases below were worked through the ECO plan without a fault.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Ties and shift 0
     - The patched stage and the patched model match an independent
       nearest-even reference for every sum of each part at shifts 0 to 8
       (589,824 cases in two simulators), and the examples of Specification
       11.1 hold.
   * - Limits and the 15-bit real part
     - Real sums reach -16,320 to 16,320, within 15 bits and the bounds of
       Specification 11.1. Both limits are reached up to shift 6, the upper
       one up to shift 7 and neither at shift 8.
   * - BEAM_SHIFT write in traffic
     - Both parts read the one register ``beam_shift_q``, so no sample mixes
       the old and the new shift. A vector transferred at e - 3 or later gets
       the new value.
   * - Registers and scan
     - The patch adds no register (21 before and after), so the scan chains
       do not change.
   * - Latency
     - No stage is added and the beam latency stays 6 cycles.
   * - Figures of Specification 11.2
     - Synthesis of each stage alone gives 259 and 109 cells, 1,831 and
       1,111 um2, paths of 6.43 and 3.26 ns and a worst slack of 3.02 ns with
       wires, as stated.

The review of the release 1.1 plan (Specification 7.1, 8.6 and 8.7 and
Interface specification 6.2, with the drafted placement step) was made before
the layout work, against the flow, the constraints, the own checks and the
sign-off configurations. It gave the findings below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 32 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 24
     - Sign-off's structure check accepts no latch that an allowed-latch
       entry does not name, and neither top configuration named the planned
       lockup latches.
     - serious
     - The top and top ECO configurations list ``scan_lockup_*`` as allowed
       latches with their reason. The partition configurations stay as they
       are (Specification 7.1).
     - structure check of both tops (run 015)
   * - 25
     - Spare flip-flops with their clock pins tied low are registers without
       a clock, which sign-off's constrained check fails.
     - serious
     - Each spare flip-flop takes the clock port net of the unit it stands
       beside (``axi_clk`` for the regs cluster, ``clk`` for the rest) and
       becomes a sink of its tree (Specification 8.6).
     - constrained check of both tops (run 015)
   * - 26
     - The top's chain-tail rule never acted. The pattern for a
       synchronizer's first stage lost its escapes when read as a list and
       matched no stage name, and the drafted stitching did not refuse a
       first stage ahead of a lockup latch.
     - minor
     - The pattern is kept as a list element, names are compared without
       the database's escapes, every segment (chain end or segment before a
       latch) ends on a flip-flop that may end it, and the stage stops if a
       first stage launches into a latch. The placement log lists the three
       first stages it found. The partition's own stitching has the same
       pattern form and stays as released; its chains were checked by the
       crossings check of its sign-off, which found no chain ending on a
       first stage.
     - placement log and crossings check (run 015)
   * - 27
     - The scan check with the register clock 2 ns early was never seen to
       fail, since the only failing case crossed from ``clk`` to ``axi_clk``.
     - minor
     - A second case crosses from ``axi_clk`` to ``clk`` without a latch and
       fails at -2.0 ns. Specification 12.2 gives both offset runs.
     - ``check-cases``
   * - 28
     - The mean of the register block's flip-flops could fall on the weight
       store, so the regs cluster and the revision cells would be set on the
       SRAM and scattered by legalization.
     - minor
     - Each cluster takes the free window nearest its unit's flip-flops,
       clear of the macros by 10 um and of the channel mouths, and the
       revision row that nearest the ``s_axi_rdata[7:0]`` flip-flops. An own
       check fails a cell moved more than 20 um from where the step put it.
     - spare check (run 015)
   * - 29
     - The post-route repair stage legalized its buffers without the tie
       cells' padding against npc.2, with three times as many tie cells at
       the top.
     - minor
     - The repair stage sets the same padding.
     - sign-off decks (run 015)
   * - 30
     - Nothing failed if spare or revision cells were lost, moved or left
       without their ties.
     - minor
     - The placement stage stops unless it finds eight revision cells. An own
       check of the final layout counts each cluster, bounds each move,
       finds every spare input tied and every output open, and finds each
       revision bit driven from the pin of 0x01 straight into the read logic.
       It fails on a case with an open input, a bit on the wrong pin and a
       moved cell.
     - spare check, ``check-cases``
   * - 31
     - The claim that a revision bit is changed in the masks over its cell
       alone is not secured, since nothing keeps met1 over the cell free of
       other nets or makes the bit net leave on met1.
     - minor
     - Specification 8.7 now says only that the change needs no base layer,
       and that it may touch via and met2 or move another net. No trial
       change was made on the routed database.
     - none
   * - 32
     - The partitions' sign-off records the top's RTL among its inputs, so
       the release 1.0 partition runs do not serve the top's level check on
       the new RTL, although the partition layout stays the same.
     - minor
     - Both partitions are signed off again on the new sources by
       ``make signoff``, and an own check compares their files with those of
       release 1.0.
     - partition runs and partition file check (run 015)

The cases below were worked through the release 1.1 plan without a fault.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Shift timing at the crossing
     - A timing case of a ``clk`` scan flip-flop, a ``dlxtn_1`` on its clock
       and an ``axi_clk`` scan flip-flop at the fast corner gives 25.27 ns of
       hold and 24.70 ns of setup at the capturing scan input, as
       Specification 7.1 states. The path into the latch is a same-edge hold
       path of one clock, timed in both modes.
   * - Latch in ``func``
     - The latch's only load is a scan input, which ``scan_en`` = 0
       deselects, and its paths keep 6.52 ns of hold and 5.95 ns of setup.
   * - Clock gates ahead of the launching flip-flop
     - Every gate takes ``scan_en`` on its test enable, so in ``shift`` the
       latch enable runs with its launching flip-flop.
   * - One change of clock in all
     - The top holds 203 ``axi_clk`` scan flip-flops of 4,090, and balanced
       chains hold 1,022 or 1,023, so no chain can hold ``axi_clk``
       flip-flops alone and one change is the least.
   * - Tie cells through synthesis and repair
     - The wrapper keeps its eight ``conb_1`` cells through synthesis, each
       bit entering the read logic from the HI or LO pin. Tie cells under
       dont_touch kept their loads through repair in the partition.
   * - Equivalence, models and mutants
     - Sign-off's equivalence and RTL checks compare with ``scan_en`` = 0,
       so the latch and the spares stay out of the proof. The testbench reads
       ID as 0x1808_1201, so a mutant of the wrapper changes a checked value.
   * - Counts and area
     - The two mixes come to 35 spares and 5 ties and to 21 spares and 3
       ties, 240 cells in all, about 1% of the top's 24,091 placed cells in
       release 1.0.

The review of the release 1.2 metal change (Specification 14, the patches of
the second set and the scripted layout stage) was made on the change after its
first trial build, before the sign-off runs that the release rests on. It gave
the findings below, and its fixes changed the layout before those runs.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 32 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 33
     - The lane 1 clamp inputs run 480 to 650 um from the output registers at
       x = 2,600 to 2,740 um to the merger cluster, the nearest spares. In
       the first trial build the flip-flops (``sdfrtp_1`` mostly) drove up to
       160 fF against their 115.4 fF limit, with slews up to 2.06 ns against
       the top's 0.5 ns and the library's 1.5 ns.
     - serious
     - Bits with an existing buffer after the flip-flop that drives harder
       (``clkbuf_8``, ``clkbuf_4`` or ``buf_2``) take it as their tap, which
       leaves 69 pins over at the slow corner (worst 1.91 ns) and two loads
       over (147.4 fF) in run 017. No metal-only fix exists,
       since no spare lies within reach and no repeater may be added. The
       miss stands on the pending list, and the change is not released
       (Specification 14.6).
     - sign-off electrical check, ``top-metal-electrical``
   * - 34
     - Sign-off's frozen check counts every mcon contact under li1, so a
       frozen table that lists li1 fails on the 68 new and removed contacts,
       though the GDS comparison finds no li1 shape changed.
     - serious
     - li1 is left out of the table with the reason, and the own mask check
       holds li1 and every layer from via2 up to the ECO top's GDS.
     - sign-off frozen check, mask check
   * - 35
     - The flow's timing rule prints the slack line alone and passed the
       layout with 81 slew and 6 load violators, which sign-off found first.
     - serious
     - A rule fails on any slew, load or fanout violator in the timing
       reports of both corners. It fails on this layout and is listed as a
       miss.
     - ``top-metal-electrical``
   * - 36
     - The design file listed 13 bench runs against sign-off's 12, and the
       record file held no row for the new configuration.
     - minor
     - The clamp steps also run inside the rounding run of the patched bench,
       and the design file keeps the 12 runs of release 1.1. A run with
       ``--record`` writes the row.
     - sign-off design and record checks
   * - 37
     - The dump part used a21oi and o21ai cells as NOR gates and a mux2 as
       the output buffer, while the row's ``nor2_2`` cells and the
       ``buf_4`` stood unused, and one net between cells 16 um apart ran 83 um
       with a slew of 0.501 ns.
     - minor
     - The part takes ``nor2_2`` 4 to 6 beside its NANDs and ``buf_4`` 18.
     - flow timing, sign-off electrical check
   * - 38
     - Cutting wires back keeps the shapes above met2 as stubs, such as
       123 um of met3 on the lane 0 imaginary tap net, which add load.
     - minor
     - None; the stubs keep via2 and met3 unchanged, and their load is in the
       extracted parasitics. The stage lists each stub with its length, and
       none was shortened, because each runs through met3 (run 019).
     - sign-off parasitics and slack, stub list of run 019
   * - 39
     - The route stage accepted every li1 marker of the scratch copy, no own
       check showed that every other wire was kept, and the spare check
       accepts a tie of any row.
     - minor
     - The route stage accepts only li1 marks of branch nets on their own
       pins, and an own check compares every net outside the change with the
       ECO top's. The spare check now holds every constant input of a spare
       to the tie cell of the row in which the spare was built, since
       detailed placement moved 70 spares and ties across rows in the frozen
       top, and fails on a case with two ties from another row.
     - route stage, wires check, ``check-cases`` (case ``spares_row_bad``)

The cases below were worked through the release 1.2 change without a fault.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Function of the mapped gates
     - All 256 values of each part give the clamped bit 0 in the routed
       netlist, bits 1 to 7 pass straight through, and the equivalence check
       proves the netlist equal to the patched RTL.
   * - Merger cluster first
     - The merger cluster's 25 logic cells are all used. Each part needs at
       least six cells, and six only with two a21oi cells, of which the
       cluster has three, so four parts do not fit.
   * - Version field
     - Bits 0 and 1 moved to the other pin of their tie cells and read 0x02,
       which the bench and the equivalence check confirm.
   * - Tests that fail on 1.1
     - The exhaustive unit bench, the clamp run on RTL and on the netlist fail
       on 1.1 and pass on 1.2. Saturated -128 passes the bypass and the
       buffer in both parts of both lanes, and the values next to each NOR
       input are driven.
   * - Antennas
     - Flow and sign-off find none. The worst new wire reaches a ratio of 244
       against 400.
   * - Masks
     - mcon, met1, via and met2 change, the least for a change that needs new
       contacts and wires, and no cell is added, removed, resized or moved.

The review of the two further attempts at the lane 1 clamp, ahead of the
output register (``ahead_register.tcl``) and on the arriving sample
(``lane_input.tcl``), was made on their maps and on measurements of the ECO top
of run 018, before their layout trials. Slews and slacks come from a timing run
of that top at the slow corner with the new pins in place and each changed
net's wire load set to 0.18, 0.22 or 0.28 fF per um of added distance, the
range of run 017's long nets. Given run 017's extracted loads, the same method
returns run 017's slews within 0.01 ns. Wire resistance is left out, which
added 0.02 ns of slew and 0.1 ns of delay to bit 24's 710 um output net in run
017.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 32 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 40
     - Ahead of the register, every lane 1 tap is a register's data-input
       net, driven by an ``a2bb2o_1`` or, for bits 24 and 25, an
       ``o2bb2ai_1`` at x = 2,610 to 2,730 um, and each gains 500 to 650 um
       of wire to the merger cluster. The estimate gives 1.5 to 2.7 ns on the
       ``a2bb2o_1`` nets and 3.4 to 6.1 ns on the ``o2bb2ai_1`` nets, beyond
       the library's 1.5 ns, on 46 to 62 pins, the data inputs of the other
       14 bits among them. 15 or 16 drivers exceed their load limits of
       101.6 fF and 44.0 fF, at 119 to 150 fF in the middle estimate.
     - serious
     - None in metal. A size 1 driver stays within 0.5 ns up to 33 fF
       (``a2bb2o_1``) or 13 fF (``o2bb2ai_1``), which is less than 150 um of
       wire, and the data-input nets have no stronger driver. The attempt is
       worse than run 017. Its trial confirmed the estimate with 46 pins
       over at the slow corner (worst 4.60 ns) and 14 loads over.
     - estimate on the ECO top of run 018, trial run 019
   * - 41
     - The clamp stands in the data paths of bits 16 and 24, which keep
       3.23 and 3.30 ns of setup slack in the ECO top, and the slow tap nets
       slow their own registers' inputs as well. Before wire delay, bit 16
       is left at +0.51 to -0.51 ns (+0.11 ns in the middle estimate), bit 24
       at -1.22 to -3.28 ns and bit 25, whose ``o2bb2ai_1`` drives a branch,
       at -0.21 to -2.16 ns.
     - serious
     - None. The attempt is dropped with item 40. Its trial gave -1.81 ns
       at bit 24 and +0.13 ns at bit 16.
     - estimate on the ECO top of run 018, trial run 019
   * - 42
     - A data-input net already holds the register's hold path, since each
       ``a2bb2o_1`` or ``o2bb2ai_1`` driver takes the register's own output on
       one input. The layout therefore clamps the held value too. RTL that
       clamps within the ``beat_free`` branch differs from the netlist where a
       held part is -128 and ``beat_free`` is low. That state is unreachable
       from reset, but a check that matches registers compares next-state
       functions on every state and reports the difference.
     - minor
     - Should the attempt return, the lane 1 half of ``beam_data`` is written
       in a block of its own with the enable inside the clamp, as
       ``beam_data[31:16] <= clamp(beat_free ? next : beam_data[31:16])``,
       which equals the netlist on every state.
     - equivalence check, if the attempt returns
   * - 43
     - On the arriving sample, each bit is taken from its strongest driver on
       the unclamped side, 490 to 610 um from the merger cluster. Nine bits
       (0, 2, 3, 4, 5, 8, 12, 13 and 15) have no driver above size 4 there,
       and a size 4 driver stays within 0.5 ns at the slow corner up to 100 to
       116 fF, about 350 um of added wire. The middle estimate gives 0.69 to
       0.86 ns on the taps of bits 2, 3, 4, 5, 8, 9, 12, 13 and 15
       (``a21bo_4``, ``a21o_4``, ``a22o_4``, ``clkbuf_4``), 0.58 to 0.61 ns
       on the ``buf_6`` taps of bits 1 and 14 and on bit 0, 0.56 to
       0.57 ns on the size 8 taps of bits 6 and 7, and less than 0.5 ns on
       bits 10 and 11. Over the range that is 12 to 18 nets and 99 to 144
       pins over the limit, the worst 0.75 to 1.02 ns on bit 3. No driver
       exceeds its load limit and no slew exceeds 1.5 ns.
     - serious
     - Bit 9 moves to the ``inv_8`` of its own tree, ``_17527_/Y``, which
       carries the true bit and falls from 0.72 to 0.51 ns in the middle
       estimate. In the trial bit 6 went back to its ``a21bo_4`` root,
       because the branch from the ``buf_8`` left a met1 spacing marker
       against a held net. No other bit has a stronger cell to move to, so no map meets
       the limit. The attempt would about halve run 017's worst slew and
       clear its load misses, and the fix remains the buffer by the lane 1
       logic of Specification 14.6.
     - trial run 019
   * - 44
     - The two ``buf_4`` outputs run 530 um to the ``inv_1`` ``_17406_``
       (bit 0) and 565 um to the ``clkbuf_8`` ``load_slew45386`` (bit 8).
       Run 017's ``buf_4`` nets came to 0.18 and 0.20 fF per um and reached
       0.512 and 0.572 ns at 630 to 640 um, so these are estimated at 0.45 to
       0.56 ns, on the limit.
     - minor
     - None in the map. The merger cluster's three ``buf_4`` are all in use
       and both loads are the nearest cells of their trees.
     - trial run 019
   * - 45
     - On the arriving sample, the lane 1 slots and ``beam_data[31:16]`` hold
       clamped values while lane 0 keeps its clamp after the register. The
       patch that clamps all four fields after the merger then no longer
       matches the lane 1 registers, and Specification 14.1, in which the
       register keeps its content, no longer holds for lane 1.
     - serious
     - The patch clamps bits 15:0 of ``arrive`` in the merger for lane 1
       alone and feeds the clamped value to both ``push_data`` and the bypass
       into ``sample``, and the port clamp keeps fields 0 and 1 only. The
       slots' own hold path stays outside the clamp, as in the layout, so the
       next-state functions are equal on every state. Specification 14.1 to
       14.3 are written for both placements.
     - equivalence check, trial run 019
   * - 46
     - The roots of arriving bits 1 and 10 are ``and2_4`` cells that carry
       the inverted bit, negative in both partition pins, while the tree log
       gives each buffer's polarity against its root alone. A tap on either
       root would clamp on the wrong value. The map takes both bits after an
       inverting buffer (``load_slew45560``, ``_17542_``), which carries the
       true bit, but neither the log nor the map says so.
     - minor
     - The map's comment names the two inverted roots and the buffers taken
       instead.
     - function check of the routed netlist, trial run 019
   * - 47
     - Both new maps keep the comments of the first attempt, which take lane
       1 bits from buffers after the output register and clamp bit 0 at its
       output path. Neither is true of these maps, and the arriving-sample map
       also moves the loads of two trees.
     - minor
     - The comments describe each map's own taps and outputs, and in the
       arriving-sample map the split of the bit 0 and bit 8 trees.
     - map text
   * - 48
     - The branches onto gates run 500 to 650 um on met1 and met2. Met1
       joined to a gate alone stays within the side-area ratio of 400 only up
       to about 140 um on the ``inv_1`` (0.2475 um2), 240 um on the
       ``clkbuf_8`` (0.426 um2), 280 um on a spare input (0.495 um2) and
       80 um on a register data input (0.144 um2). Met2 is safe, since every
       tap net of both attempts has met1 or met2 wire joined to its driver
       below met3 (1.0 to 146 um), from which its branch starts, and every
       new net is routed from its driver on met1 and met2.
     - minor
     - None in the map. The router's metal bridges cover met1, which the
       antenna checks of the trial show.
     - flow and sign-off antenna checks, trial run 019

The cases below were worked through the two attempts without a fault.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Function of the mapped gates
     - With the maps applied to the ECO top's netlist, every ``buf_4``
       output gives the clamped bit 0 for all 256 values of its part. On the
       arriving sample this holds with either partition selected and with
       different values on the two, and ahead of the register as a function
       of the data-input nets.
   * - Taps
     - Each of the 16 arriving-sample taps is positive in the bit's pins of
       partitions 2 and 3, and each tap ahead of the register is the
       data-input net of the intended bit.
   * - Split trees
     - Each of the bit 0 and bit 8 trees has 17 end loads, the 16 slots and
       the bypass into the output register, and all 17 move onto clamped
       nets, the ``inv_1`` output of bit 0 in inverted form as before. Only
       the tap stays on the unclamped root. Every changed net keeps exactly
       one driver.
   * - Spares
     - Both maps use the 36 spares of run 017 on the same pins, among them
       all 28 logic and ``buf_4`` spares of the merger cluster.
   * - Setup on the arriving sample
     - The paths through the clamp from partition 3 keep 4.42 ns (bit 16)
       and 3.76 ns (bit 24) of slack in the middle estimate before wire delay,
       against 6.96 and 6.83 ns in the ECO top, and the worst slot input keeps
       the ECO top's 1.69 ns, set by other paths.
   * - Masks
     - Only input pins move, so the flow changes mcon, met1, via and met2
       alone. The arriving-sample map routes bit 0's root and tap nets and
       bit 10's tap net anew, since they are wired on met2 and below, and
       leaves 2.8 um of met3 on bit 8's root as a stub.
   * - Clamp at the partition pins
     - Partition 3's beam pins lie 610 um or more from the merger cluster,
       and the four parts need 28 logic cells and four ``buf_4``, against 14
       logic cells left in the merger cluster and 8 in the dump cluster after
       lane 0.

The review of the release 2.0 plan (Specification 6.1, 6.3, 8.6 and 15, with
the revision's RTL patches and layout settings as drafted) was made before any
layout of the revision, against the requirements, the specification and the
routed 1.1 ECO top. It gave the findings below. Figures marked as estimates
were taken from the ECO top and the kit's Liberty tables, since the revision
is placed anew.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 32 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 49
     - A stage beside its loads reaches them in about 0.30 ns at the fast
       corner (clock-to-output, the bypass mux and one buffer), against a
       removal time of 0.18 to 0.33 ns on ``sdfrtp_1`` plus 0.05 ns of hold
       uncertainty. A load behind a bank's clock gate whose leaf is 0.27 ns
       later than the stage's leaf then misses removal by about 0.35 ns at
       the fast corner and about 0.4 ns at the slow one (estimate). In 1.1
       the path ran through 15 buffers, and removal could not fail.
     - serious
     - The stages stay on the rising edge. A falling-edge stage would give
       half a cycle to both checks, but it needs an inverted clock in the
       tree and a half-cycle path from the synchronizer across the die, and
       it mixes edges within the scan chains. The layout's hold repair
       covers removal checks, and each stage stands at its loads' median
       (item 53). Recovery and removal slack of each region at both corners
       are reported.
     - run 021 reset table, sign-off timing, own flat timing check
   * - 50
     - Within 0.5 ns at the slow corner a ``buf_4`` drives about 520 um of
       met1 and met2, a ``buf_2`` about 270 um, a size 1 flip-flop output
       120 to 140 um and a size 2 spare gate 70 to 85 um. 2,210 of the ECO
       top's 3,824 flip-flops are size 1, so a 300 um tap on one of them
       gives about 0.9 to 1.0 ns, and only a cluster's ``buf_4`` can carry a
       result beyond about 80 um.
     - serious
     - Reach is defined by role. A logic cluster stands within 300 um of
       every top flip-flop, for taps on size 4 drivers and for the cluster's
       ``buf_4`` outputs. A single spare ``buf_4`` with its own tie, a
       repeater, stands within 120 um of every top flip-flop, so that a tap
       on a size 1 output reaches a repeater within its budget. The reach
       check measures both radii, and the trial taps a size 1 output.
     - own check ``spare_reach`` and its failing case, trial run record
   * - 51
     - A cover of each register group on its own takes 39 clusters at
       300 um (47 at 250 um), 3.7 to 4.5% of the top's cells, against 1 to
       2% in the plan. One cover of all top flip-flops takes 20 to 26.
     - serious
     - The clusters come from one cover of every top flip-flop, with the
       register groups giving only the order. Specification 8.6 states the
       count and share that result.
     - run 021 spare figures, ``spare_reach``
   * - 52
     - In functional mode every stage output equals every other, so a region
       wired to another region's stage, or to ``core_rst_n`` directly, shows
       at no port, and a mutant that does so survives the bench.
       Equivalence accepts cloned and merged registers.
     - serious
     - An own structural check traces every asynchronous reset pin of each
       region to its own stage through buffers only, each stage's data input
       to the synchronizer and its clock to the ungated ``clk`` tree, the
       partition registers to their stages and the register block's copy to
       the hand-over's stage, on the synthesized and the routed netlist.
     - own check ``reset_stages`` and its failing cases
   * - 53
     - A stage at the mean of its registers can land far from all of them:
       the mean of ``u_bank0``'s flip-flops lies inside ``u_bank1``'s SRAM.
     - minor
     - Each stage is placed at the legal site nearest the median of its
       loads, clear of macro halos, and the placement step prints its
       distance to its nearest and farthest load.
     - placement log, run 021
   * - 54
     - Interface specification 7.2 gives exact cycles after a core reset, and
       the bench holds the grace and ready cycles as constants. The stage
       moves every one by a cycle, and on the register side the shift is 0
       or 1 ``axi_clk`` cycle, depending on whether the core reset changes
       on a ``clk`` edge that coincides with an ``axi_clk`` edge.
     - minor
     - Interface specification 7.2 gives the new cycles for the revision and
       the register-side shift as a range. The bench checks the exact cycles
       and drives each reset edge in both phases of ``axi_clk``.
     - ``reset_core``, ``reset_axi``, ``reset_sweep``
   * - 55
     - The plan gave the minimum-length need as about 9 cycles. The stage
       delays assertion and release alike, for the core end of the hand-over
       and the register block's copy both, so the need stays 8. The table
       lacks the power-up flush.
     - minor
     - Specification 6.3 gains a row for the stage (0 cycles) and a line on
       the five edges that pass before a partition's flip-flops see a known
       reset after power-up.
     - four-state reset check, minimum-length reset run
   * - 56
     - The metal change's clamp unit bench forces the merger's output
       register and lane 1's arriving sample, where the revision has no
       clamp, so it fails on the revision or loses the exhaustive check if
       left out.
     - minor
     - The revision has its own clamp unit bench, which drives the merger's
       inputs from both partitions of both lanes with every value of each
       part, through the bypass and through the buffer.
     - revision clamp unit bench
   * - 57
     - Each stage's test-mode bypass took the ``rst_n`` port, which made the
       port a die-wide net to 19 muxes beside the synchronizer's first
       stage, inside the port's 10 ns maximum delay.
     - minor
     - The bypass takes ``core_rst_n``, which equals the port in test mode
       and already reaches every stage, so the port stays one short net.
     - scan shift check, sign-off timing of shift mode
   * - 58
     - 266 functional flip-flops carry ``spare`` in their names (the skid
       buffers' second entries), so a reach check that set spares aside by
       name would skip them.
     - minor
     - The reach check takes the spares from the placement record and
       measures every other top flip-flop.
     - ``spare_reach`` failing case with a far skid-buffer flip-flop

The cases below were worked through the revision's plan without a fault.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Register block and core end
     - Both take the hand-over's stage, so the core reset's crossing into
       the register block keeps its relation to the core end, and the
       SLVERR and ``hand_req`` sequence of Specification 6.3 keeps its cycle
       counts. The register reset's path into the core end is unchanged.
   * - Partitions
     - They stay two cycles behind the top regions: synchronizer, local
       stage, partition register and their own register.
   * - Scan
     - The stage flip-flops are plain ``clk`` flip-flops, bypassed in test
       mode, and none is a synchronizer's first stage, so no chain ends on
       one.
   * - Beam clamp
     - The clamp on the sample into each lane's output register adds no
       register, so the latency stays 6 cycles (limit 8), and it is not on
       the output path, so the 5.6 ns output budget is untouched.
   * - Merger split
     - The output register is split by lane, with the beat's valid on lane
       0, so lane 1's reset tree stays at lane 1's logic.

The review of the 100 MHz speed grade's plan was made before any RTL change,
against the requirements, the specification and the plan with the trial's
figures (run 024). Its figures come from the first routed databases at
10 ns, with setup at the slow corner and hold at the fast one. It gave items
59 to 64 below. Items 65 and 66 were found by layout, in the trial and the
first full pass, and items 67 to 69 by the closure of the top (run 027). All
are listed together.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 32 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 59
     - The partition's port budgets were scaled by 0.8, but the wires
       between the top's logic and the partition pins are as long as at
       80 MHz. The top used 5.00, 4.94 and 4.84 ns of the 4.8 ns on
       ``vec_valid`` (``u_part0``, ``u_part1``, ``u_part3``), 6.23 and
       5.83 ns of the 5.6 ns on ``beam_*`` (``u_part1``, ``u_part3``) and
       6.72 ns of the 6.4 ns on ``vec_ready`` (``u_part0``). Flat timing
       passed only because the partition's own paths were shorter than
       their budgets. A partition that used its whole budget would miss by
       up to 0.63 ns.
     - serious
     - The three budgets take the top's measured share at the worst
       placement: ``vec_valid`` 5.3 ns in, ``vec_ready`` 7.0 ns out and
       ``beam_*`` 6.8 ns out. The others stay at 0.8 of 2.0's
       (Specification 16.2).
     - partition sign-off at the new budgets, flat timing across all four
       placements, run 026
   * - 60
     - The routed partition placed 50.04% of the 2.0 core, against the
       limit of 50%. The outline rule would then give a larger partition,
       and the top's pins, grid, spares and die area would all move.
     - serious
     - The first pass at the final budgets placed 49.8% in the 2.0 core,
       so the 2.0 outline is kept. The 238-row outline is derived from the
       speed grade's own growth, for closure should the cells pass 50%
       (Specification 16.5).
     - own utilization check, run 026
   * - 61
     - The shift constraints scaled the reset ports' bound to 8.0 ns,
       although scan shift still runs at 50 ns. In ``shift`` the bound
       covers the bypass to every reset pin, and ``rst_n`` to
       ``u_bank3.out_valid`` kept only +0.476 ns.
     - minor
     - ``shift`` keeps the 10.0 ns bound of 2.0. The functional bound is
       8.0 ns (Specification 16.2).
     - sign-off timing of ``shift``
   * - 62
     - Interface specification 7.1 and Specification 1, 2.2, 6.1, 9.9,
       9.10 and 11.2 give the 80 MHz part's clocks and the budgets derived
       from 12.5 ns. The neighbours' shares of
       5.0, 5.6 and 12.5 ns become 4.0, 4.48 and 10.0 ns, and the top
       cannot return the old ones. ``dump_ready`` to the weight store's
       clock gate has +0.589 ns at 4.48 ns and would have -0.53 ns at
       5.6 ns.
     - minor
     - Specification 16 gives the speed grade's clocks and budgets,
       Interface specification 7.4 its clocks, and the integration notes,
       section 13, the 0.8 shares of the clock controller, the corner-turn
       block, the packetizer and the register master.
     - top port budgets at sign-off
   * - 63
     - The spare reach rule was set by the transition limit alone. A change
       through a cluster 300 um away adds about 1.5 to 2.5 ns (run 019 lost
       at least 2.3 ns over 480 to 690 um). At 10 ns, 1,336 of the top's
       10,346 register data pins have less than 2.0 ns of slack and 1,738
       less than 2.5 ns, against 74 and 382 in 2.0.
     - minor
     - Specification 16.7 states that a metal change at 10 ns reaches only
       endpoints with enough slack. The spare rule of Specification 8.6 is
       kept.
     - none beyond the spare reach check, which measures distance and not
       slack
   * - 64
     - The SRAMs have typical views only. With the 10% derate the read data
       keeps +1.93 ns into the weight store's cache load and +2.63 to
       +3.35 ns in the banks, the address +1.11 ns, the read-modify-write
       adder +1.30 ns and the hold into the SRAMs +0.257 ns. The views give
       a minimum period of 1.956 ns and a pulse width of 0.978 ns, against
       10 and 5 ns.
     - unavoidable
     - No other view exists. The figures are estimates. With a late derate
       of 1.83 on the SRAMs (the ratio of slow to typical clock latency in
       the partition) the read slack stays at +1.66 ns or more.
     - sign-off slack with the 10% derate
   * - 65
     - In the trial and the first pass the top's placement repair
       rebuffered paths that had met. The flow frees ``test_mode``, and the
       paths launched at it through the reset bypasses stood within 25 ps
       of the repair's aim at 12.5 ns and failed it at 10 ns (-2.545 ns at
       ``u_part0/rst_n``). The sizing step was taken back and the repair
       went on buffering, 7,968 buffers in the revision and 7,219 in the
       speed grade.
     - minor
     - The layout's own constraints declare paths launched at
       ``test_mode`` and ``scan_en`` false. The sign-off constraints are
       unchanged, and every sign-off mode holds both ports constant. The
       speed grade's repair then inserts 3,580 buffers (Specification
       16.4).
     - own check ``test_inputs_held`` and its failing case, the repair
       counts in run 025
   * - 66
     - The placement repair rebuilt the bypass mux of partition 3's reset
       into an and-or of ``test_mode``, ``rst_n`` and the reset register.
       The function was kept, but ``rst_n`` reached ``u_part3.rst_n`` in
       ``func``, where only the case analysis on ``test_mode`` had cut it,
       and sign-off's crossings check failed.
     - serious
     - A bypass stage ahead of the repair keeps the repair off the 20 muxes
       whose select comes from ``test_mode`` through buffers or inverters,
       and buffers ``axi_rst_n``, which feeds such a mux directly
       (Specification 16.4).
     - sign-off crossings check, run 025
   * - 67
     - The top's routed repair held pins to the slew limit itself, on the
       flow's own extraction. Sign-off's extraction of the same wires reads
       up to 11.3% higher on pins at 0.35 ns or more (run 027), so
       ``antbuf54907/A`` passed the flow at 0.497 ns and failed sign-off at
       0.529 ns in run 026. Contact resistance, which the technology LEF
       leaves out, explains under 0.5% of it.
     - serious
     - The routed repair and the hold stage hold pins to 0.425 ns, 15%
       under the limit, and clock drivers to 0.43 ns. The cut layers take
       the kit's contact resistances before each extraction.
     - ``make top100-correlate`` and sign-off electrical check, run 027
   * - 68
     - The net into the output buffer of ``dump_data[60]`` runs 1,030 um
       from x = 1,708 um to 2,735 um over ``u_bank2`` and ``u_bank3``. The
       repair at global routing could place its buffer only beside the
       driver, and the antenna repair loaded the far end with two repeaters
       (``buf_8`` and ``buf_6``) in place of diodes.
     - serious
     - At the lower limit of item 67 the routed repair finds the pin and
       puts a buffer in the 100 um gap between the two SRAMs. Antenna
       repair adds diodes alone at global routing and in the first routed
       round, and repeaters on the top fell from 151 to 87 (those that the
       router adds itself).
     - sign-off electrical check, run 027
   * - 69
     - The router takes nets up to the antenna limit, and the routed rounds
       started only on a violation, so the repair's 30% margin never
       applied after detailed routing. In run 026, 128 pins stood over 90%
       of their limit and 10 over 99%. The flow's checker and sign-off's
       read standard-cell pins alike, but partition and SRAM inputs up to
       0.097 of the limit apart (``u_part0/vec_valid``). An earlier build
       failed sign-off on ``u_part1/vec_valid`` at 400.67 against 400.
     - serious
     - Macro inputs over 85% of their limit start a routed round as a
       violation does. The first round adds diodes and the next bridges to
       an upper layer, where no diode fits beside a partition pin. Run 027
       leaves 5 pins over 90%, the worst at 96.4%, and no macro input over
       72.7%.
     - ``make top100-correlate`` and sign-off antenna check, run 027

The cases below were worked through the speed grade's plan without a fault.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - MAC and beam product paths
     - The trial placed the beam products at +0.339 ns and the broadcast to
       the MAC products at +0.437 ns (run 024), and the partition signed off
       with +0.515 ns of setup in the final pass (run 026). No RTL change is
       needed. Should a later layout go negative, each group of units can
       take its own copy of the broadcast phase register, which changes no
       cycle.
   * - Beam latency
     - The bench reports 6 cycles at 10 ns (limit 8) with no RTL change. A
       later fix may move logic only within stages 3 to 5 and may add no
       stage. The output stage has about 2.5 ns free (9.65 - 0.70 - 6.43,
       Specification 11.2), so it can take the tree's last adder level. The
       cache read must never move to the pin cycle, because a released
       burst start reads the cache one cycle after the last weight word is
       written (Specification 3.11), and an earlier read would get the old
       word.
   * - Register hand-over
     - On the layout of run 011 the path from ``cfg_update_shift`` to the
       updater's queue had +1.257 ns at 12.5 ns and would have -1.24 ns at
       10 ns. Synthesized and laid out at 10 ns it has +0.882 ns placed and
       +0.657 ns routed. Hold across the clocks is +0.242 ns with the
       0.10 ns port skew included. No exception is needed.
   * - Reset recovery and removal
     - At the top the synchronizer to a stage has +5.70 ns, recovery
       +5.92 ns or more, a stage to a partition register +6.82 ns and
       ``rst_n`` to the synchronizer +4.28 ns of its 8.0 ns bound. Removal
       has +0.160 ns at the fast corner and +0.561 ns at the slow one. In
       the partition recovery has +5.72 ns and removal +0.449 ns. The
       minimum lengths are counted in cycles (16 and 8, 160 ns each), and
       Specification 6.3 holds because the divide ratio is unchanged.
   * - Exceptions
     - The sign-off constraints hold no multicycle path and no false path
       within a clock. Their only exceptions are on the two reset ports, as
       in 2.0. The layout's false paths from ``test_mode`` and ``scan_en``
       remove nothing that sign-off times, because every sign-off mode
       holds both ports constant.
   * - Power and IR drop
     - The partition takes 11.84 mW (1.27 times 2.0's) and the top
       113.5 mW, with 6.25 mW for each SRAM (estimates). The static drop is
       0.42% at the top (limit 2.0%) and 0.009% in the partition (limit
       1.0%). The idle ratio is 9.5% at 10 ns (run 026) against 9.3% in
       2.0.
   * - Clock buffers on data nets
     - The layout's repair may take any buffer of the library, and about
       2,600 of the top's 2,665 ``clkbuf`` cells sit on data nets (run
       027). They are used as intended. ``clkbuf_16`` takes 7.5 fF at its
       input and 25.0 um2 against ``buf_16``'s 13.3 fF and 27.5 um2, so the
       repair prefers it on long nets. The flow and the own checks find
       clock nets by their type, not by cell, and the fault of item 68 lay
       in the net's length, not in its driver.
   * - Other items
     - The weight store's clock gate enable has +0.589 ns, the bank gates
       +3.36 ns or more and the partition's root gate +0.57 ns. The
       ``axi_clk`` registers sit +0.062 and -0.047 ns from the ``clk``
       mean (limit 0.30 ns). Synthesis gives 13,510 partition cells (limit
       36,000) and 14,031 top cells (limit 22,000). The throughput is 200 M
       vectors/s.

The power-recovered speed grade was reviewed after its RTL patches and first
layouts, apart from its plan, against the speed grade's RTL, the locked
bench and the layouts of run 030. Items 70 and 71 come from that review,
items 72 to 77 from the layouts and the breakdown of run 029.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 32 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 70
     - A RESTART written while a stream has stopped inside a burst keeps
       ``restart_req`` high until that burst ends (Specification 5), and a
       slice counter window of ``restart_req`` then ran all four counter
       gates through the idle stretch. The bench writes no RESTART in that
       state, but ``malformed`` and ``random`` leave bursts open at idle,
       and a restart forced there ran each gate in 100 of 100 cycles.
     - minor
     - The window takes the restart that is taken (``restart_now``, no
       burst open), from the same registers. The ports stay the same in
       all runs and the forced case leaves the gates still.
     - idle clock check, restart forced at idle in ``malformed`` and
       ``random``
   * - 71
     - Edits that widen a window or drop a load enable keep every port the
       same, fail no assertion and leave the idle run clean, because the
       new partition gates lie behind the partition's closed root gate.
       Of 27 such mutants of the top windows and the partition enables,
       only an enable tied high is caught, by the idle run. Sign-off's
       mutant check proves the others equivalent and drops them.
     - minor
     - None in the RTL. Such an edit shows only in the power figure and in
       the gate count after synthesis (239 partition gates against 203).
     - function-keeping mutants under the bench and the partition-alone
       bench, sign-off mutant check
   * - 72
     - Clock trees aimed at 0.30 ns at the register pins read 204 ps
       (partition) and 178 ps (top) at the typical corner against
       sign-off's 150 ps, and the top had 9 clock pins over 0.5 ns at the
       slow corner.
     - serious
     - The partition aims at 0.19 ns. At the top an aim of 0.22 ns left
       the root net of the ``axi_clk`` tree at 0.539 ns at the slow
       corner, so the top keeps the speed grade's 0.20 ns.
     - sign-off clocks and electrical checks, run 030
   * - 73
     - With the gates of the load enables the routed partition filled
       50.02% of its outline against the 50% target. The repair on global
       routes sized some 750 cells on paths that met.
     - serious
     - That repair changes the cells of failing paths alone (49.7%).
     - own utilization check, run 030
   * - 74
     - Giving the partition's spare slack to area and power (its
       placement repair's own setting) slowed its ports, and the routed
       top then missed setup by 1.828 ns on ``beam_data`` from ``u_part0``
       through a repair chain of 25 small buffers.
     - serious
     - Not used. The fix of item 73 keeps the partition's repair as in
       3.0 up to global routing.
     - final timing of the top, run 030
   * - 75
     - The stage estimate prices a register behind a new gate at the rate
       that the timer propagates, which sets no activity at clock pins. It
       gave 1.2 mW for the top's gating where sign-off gave 4.3 mW.
     - minor
     - RTL changes were judged by sign-off runs of whole layouts, and the
       estimate only for layout settings of the same netlist.
     - run 029, run 030
   * - 76
     - Synthesis gates no top register beyond the speed grade's five
       gates: 654 enable bits come late (``beam_ready``, ``vec_ready``)
       and 138 lie in small sets. A power-weighted synthesis found one
       gate of 70 bits.
     - unavoidable
     - Windows from registers in the RTL (Specification 17.1).
     - run 029
   * - 77
     - On the power-recovered top the routed antenna rounds leave two
       macro-input nets over the 85% share of Specification 16.4, the worst
       partition input ``u_part3/wgt_channel[2]`` at 97.4% of its limit in
       both checkers. Five rounds, the last three with bridges only, left
       the same two nets. The worst standard-cell pin, the hold buffer on
       ``vec0_data[20]``, reads 99.3% at sign-off (96.4% in 3.0). One
       clock-tree pin, on the root net of a gated
       branch driven by a ``clkbuf_16``, reads 0.433 ns in the flow
       against the 0.43 ns aim and 0.459 ns at sign-off.
     - minor
     - None. Both checks pass at sign-off, and both checkers read the
       macro input alike. The misses of the aims are listed as open.
     - ``make top100lp-correlate``, run 030

The cases below were worked on the power-recovered grade without a fault.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Windows against the bench
     - In the 14 bench runs at 10 ns neither ``a_index_window`` nor
       ``a_push_window`` fails, with assertions on and in the four-state
       simulator. A window without its restart term, one count early, or
       narrowed to arrivals while the beat is held, fails its assertion,
       and the bench alone fails in 3, 13 and 5 of the 14 runs.
   * - Ports of the top
     - Traces of every top port at both clock edges equal the speed grade's
       RTL in the 14 runs and in ten more ``random`` seeds, in both
       simulators. From a random start they differ only up to the third
       edge, before the core reset reaches the merger's lanes.
   * - Ports of the partition
     - Both partition versions side by side under the partition-alone
       bench (seeds 1 and 2) give equal ports in every cycle, while their
       stage registers differ in some 180 cycles. The MAC enable is exact
       (``accumulate`` is ``|phase`` registered), which a proof of one
       broadcast register with both MAC versions confirms for 2, 3 and 4
       phases by induction. A MAC enable of ``phase[0]`` alone differs at
       cycle 149.
   * - Idle
     - The idle clock check passes with 45 probes, 36 more than the speed
       grade, and no gated edge while the ports idle. A burst left open at
       count 63 cannot open a window, because it also needs a waiting head,
       which drains within the settle time.
   * - Scan
     - With ``scan_en`` high each new gate passes every edge. All 1,056
       registers behind the top's new gates are scan flip-flops on chains
       0 to 3, and the own scan check flushes all 20 top chains. A gate
       with its test enable tied low leaves chain 0 unflushed.
   * - Hold across the partition boundary
     - On the second layout of run 030 the top's register clock came
       0.04 ns later at the fast corner, and the worst hold out of the
       partitions was +0.284 ns (+0.325 ns in 3.0), into them +0.403 ns.
       The release's figures are the own flat timing check of run 031.

The top revision of the speed grade (release 3.2) was reviewed after its RTL
patches, against the Interface specification, section 5.1.1, with a bench of
the merger alone. The bench drives the four partition inputs within the 16
credits of each lane and checks every cycle of the beam port and of
``credit_return`` against its own model of the state table. Items 78 to 82
come from that review.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 32 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 78
     - The spare register's clock runs in every stall cycle in which the
       spare stays empty, because ``skid_load`` lacks the formed beat's
       valid term. With one beat held and no samples arriving it ran in 99
       of 100 cycles. The idle clock check does not see it, because its
       idle stretch needs ``beam_ready`` high.
     - minor
     - Fixed: ``skid_load`` also takes ``|lane_valid_next``, the term
       that ``skid_valid`` already uses. With it all 12 runs of the bench
       and the 14 runs of the locked bench pass.
     - ``make review-beam-stage``, a probe of the spare clock in a held
       stall (not held as a target)
   * - 79
     - A spare register loaded in every cycle with a beat on the port
       (``skid_load`` without ``~beam_ready``) keeps every port the same
       and passes all 12 runs. The idle clock check does not see it
       either, because the port is empty at idle.
     - minor
     - None in the RTL. As for item 71, such an edit shows only in the
       power figure.
     - ``make review-beam-stage`` on that merger
   * - 80
     - The Interface specification gives no behaviour for one merger lane
       in reset while the other runs. A reset of lane 1 alone while the
       port beat holds lane 1 only leaves ``beam_valid`` high with
       ``beam_lane_valid`` at 00, against the port table of section 5.1,
       and the empty beat is then taken. ``beam_valid`` goes with lane 0's
       reset, as in 3.1.
     - minor
     - None in the RTL. Both lane resets are stage registers of the same
       core reset and change in the same cycle, and in test mode both are
       the port itself, so the state cannot arise at the top. The
       specification should state that the two lanes are reset together.
     - ``make review-beam-stage-cases`` (``beam_stage_lane1_alone``),
       ``lane1_reset`` in ``make review-beam-stage``
   * - 81
     - The testbench's ``reset_core`` run in the four-state simulator stops
       at the second pass's window read, so the rest of that pass is not
       run there. Verilator passes the same read only because its register
       block took the address one ``axi_clk`` edge later (probe lines, case
       ``bench_axi_phase``), not through a correct handshake.
       No run therefore checks the second pass as written. The conclusion
       that the register block has no fault is sound, because
       ``ar_take`` is ``s_axi_arvalid & s_axi_arready`` and the read is
       lost at the master's late sample point.
     - minor
     - None in the design. The testbench is locked. Reads in and after the
       SLVERR window from a master that samples correctly are run by the
       traffic check of item 82.
     - ``make check-reset-core-fourstate``, ``make check-case-bench-phase``
   * - 82
     - The reset check in traffic confirms that every access is answered
       and every control output is known, and counts beam beats, but it
       compares no beam or dump content with a model across a reset. A
       beat held over a core reset is checked only in the merger alone.
     - minor
     - None. The merger's own bench compares every beat across 27 core
       resets entered in mid-stall. The content at the top ports after a
       core reset is checked by the testbench's first ``reset_core`` pass
       only.
     - ``make check-reset-traffic-rtl``, ``reset`` in
       ``make review-beam-stage``

The cases below were worked on the top revision without a fault.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - ``beam_ready`` high
     - Every one of 10,790 lane samples is on the port in the cycle after
       it arrives, the spare register never fills, and at most 2 credits a
       lane are in use, in both simulators (``make review-beam-stage``).
   * - ``beam_ready`` toggling every cycle
     - Each of 2,997 held beats fills the spare register and the spare
       beat follows on the next cycle, as in the state table. The lane
       buffers reach 14 samples at the 16-credit bound, and every beat
       matches the model in both simulators (``make review-beam-stage``).
   * - Random ``beam_ready`` and long stalls
     - All five rows of the state table occur (the stall run holds both
       beats in 4,523 cycles). Samples of each lane leave in order with
       the clamped data, empty lanes read zero, and a held beat never
       changes (``make review-beam-stage``).
   * - Beat held over a core reset
     - 27 core resets of 16 cycles, each entered with the port and spare
       registers full and at least 4 samples in each lane buffer, leave
       the port empty and zero with no unknown value in the four-state
       simulator, and traffic resumes as the model gives
       (``make review-beam-stage``).
   * - Credit return with the spare beat
     - The bound of 16 still holds. A lane never has more than 16 samples
       in the port, the spare and its buffer, so a push into a full buffer
       always comes with a pop, and a buffer reached all 16 slots without
       an overflow. ``credit_return`` rises exactly one cycle after each
       taken lane sample and never for a sample in the spare beat. Credits
       returned at the spare fill, a port register loaded over a held
       beat and a full spare register reloaded fail 10, 10 and 8 of the 12
       runs (``make review-beam-stage-cases``).
   * - Burst counter read through ``open_channel``
     - The counter's next value is used only at a burst end, which needs a
       head that continues the open burst, so ``head_local`` then equals
       ``open_channel``. A restart is taken only with no burst open, and a
       burst start or an abandon writes no counter. 3.1's slice and the
       revision's, side by side on the same random inputs for 400,000
       cycles with 456 burst ends (132 closing), 1,845 abandons and 11
       restarts in the cycle of a burst start, gave equal outputs in every
       cycle in both simulators. The west stage's registered ready is not
       changed by the revision. The side-by-side run is not held as a
       target.
   * - Reset in traffic
     - Each reset alone, from an ``axi_clk`` edge and from between two,
       passes. Of 519 register accesses 517 are answered and 2 are cut by
       ``axi_rst_n``, and the reads in the core reset's window are answered
       with SLVERR
       (``make check-reset-traffic-rtl``).
   * - Idle
     - The idle clock check with the rounding run, in the four-state
       simulator outside sign-off, probes 47 gated clocks, the two new
       port gates among them, and no gated clock runs while the ports
       idle. After the last beat the port clock runs once to load the
       empty beat and then stops. Neither run is held as a target.

The layouts of the revision (run 032) gave the flow findings below, after
the review above. The dump port's spare beat and the reset synchronizer's
kept net came after the review, and the dump port was not worked by it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 32 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 83
     - With no failing end at placement the setup repair of all paths
       still sized and buffered some 13,000 cells for its own margin, at
       placement (8,184 buffers) and again after the tree (8,384).
     - major
     - Both repairs size cells alone, with no buffering and no buffer
       removal. A later step rebuffered 1,394 nets when only buffering
       was left out.
     - ``make repair-census-rev``, run 032
   * - 84
     - With the registered beam port, ``dump_ready`` was the late port
       left: it steered the banks' snoop, the updater and 76 dump
       registers, and missed by up to 1.08 ns after the tree.
     - major
     - A spare visibility behind gated port registers, as at the beam
       port (Interface specification, section 5.2.1). The 14 bench runs
       pass.
     - ``make rev100-runs``, run 032
   * - 85
     - One synthesis of the revision merged the bypass of ``axi_rst_n``
       into the weight store's hand-over logic (an ``a21oi`` of the port
       and the second stage). Sign-off's crossing check found the port at
       two ``clk`` registers in the functional mode. Keeping the
       synchronizer's boundary gave a consensus ``a222oi`` with the same
       fault.
     - major
     - The synchronizer's bypass output is a kept net, which synthesis
       maps to a plain multiplexer with the port at no other cell.
     - sign-off's ``crossings``, run 032
   * - 86
     - Synthesis gave the register block's write registers three clock
       gates on ``axi_clk`` enabled straight from ``s_axi_wvalid``. The
       netlist is equal to the RTL, but in sign-off's gate-level runs in
       Verilator every register read returned the value before the last
       write, from every start state.
     - major
     - The register block keeps its enable multiplexers
       (``SYNTH_GATE_EXCEPT``). The four-state simulator passed the same
       netlist, so the fault lies in the gate-level model's ordering at a
       gate whose enable changes with its clock's edge; it was not
       reduced further.
     - sign-off's ``gatesim``, run 032
   * - 87
     - The two antenna checkers read partition inputs apart by up to 0.31
       of the limit (sign-off's 116% at ``u_part1/vec_data[53]`` on met2,
       the flow's under 85%), as sign-off's adds the block's own partial
       areas. A routed round for a few such pins repaired every net over
       70% of its limit with 1,103 diodes.
     - major
     - A stage of its own drives every macro input over 85% in either
       checker from a buffer beside the pin (16 in the release layout),
       and the routed rounds repair violations alone.
     - ``make top100rev-correlate``, run 032
   * - 88
     - With the test inputs free, the layout timed the reset ports through
       each synchronizer's test leg into the logic that reads the reset,
       at the functional bound of 8 ns, which no sign-off mode applies to
       that leg.
     - minor
     - The layout bounds those paths at the shift mode's 10 ns.
     - ``make repair-census-rev``, run 032
   * - 89
     - The hold stage adds its cells after the last slew repair, and on the
       revision three of their nets read 0.436 ns on extracted wires
       against the routed aim of 0.425 ns of specification 16.4. On the
       first layout with macro-input buffers one buffer served two pins of
       a net in different partitions and left 1.24 ns at sign-off.
     - major
     - The macro-input stage repairs slews on extracted wires ahead of its
       buffers, puts one buffer beside each pin, and stops on a new
       buffer's pin over the aim.
     - sign-off's ``electrical``, run 032
