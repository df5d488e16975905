.. ============================================================================
.. release_notes.rst : releases of xbf_part and xbf_top
.. ============================================================================

===========================
cowbridge-xbf release notes
===========================

1. Releases
===========

cowbridge-xbf is delivered as the hard block ``xbf_top`` with four
placements of the hardened partition ``xbf_part``. A release is declared on
one commit when ``make signoff`` from a clean checkout gives SIGNOFF PASS as
release runs (``--release``, the release bars) for every configuration that
the release ships, and every own check passes. A checkout of a released
commit still rebuilds that release. The releases are listed below with the
configurations that sign-off judges, their verdict and the runs that made
it.

==============================  ===========  ==============================  ==============================  ==========
Release                         Commit       Configurations                  Verdict                         Run
==============================  ===========  ==============================  ==============================  ==========
1.0                             28e7102      ``xbf_part``, ``xbf_top``,      SIGNOFF PASS, release runs      013, 014
                                             ``xbf_part_eco``,
                                             ``xbf_top_eco``
1.1, top with lockup latch,     5e3b18b      the four of 1.0                 SIGNOFF PASS, release runs      016
spares and revision cells
metal change on 1.1 (planned    not          ``xbf_top_metal``               SIGNOFF FAIL on its listed      019, 020,
as 1.2), a miss                 declared                                     slew item                       023
2.0, base-layer revision        83cdad9      ``xbf_top_rev`` with the 1.1    SIGNOFF PASS, release run       021, 023
                                             ECO partition
3.0, 100 MHz speed grade        107d6b1      ``xbf_part_100``,               SIGNOFF PASS, release runs      024 to 028
                                             ``xbf_top_100``
==============================  ===========  ==============================  ==============================  ==========

Timing in these notes is from sign-off on extracted parasitics with 5%
derates and the 0.35 ns setup and 0.05 ns hold uncertainty. Figures that
rest on the SRAMs' typical-only views are marked as estimates. In every
release the sign-off decks' density rules were not run, and the SRAM
timing, power and IR figures rest on the typical-only views.

2. Release 1.0
==============

Release 1.0 is commit 28e7102. Its RTL is frozen at commit eaac03c. The ECO
that makes the beam output round to nearest even and saturate is a set of
patches in ``eco/`` with scripted stages on the routed databases, and its
partition (the 1.1 ECO partition of later releases) is judged from this
release on. ``make signoff`` from a clean checkout of 28e7102 rebuilt both
databases to GDS in 59.7 minutes, the own checks passed 11 of 11 on each
database, and ``make handoff`` wrote 46 files (run 013). The release bars
were then applied to the same databases (run 014). The verdicts are listed
below.

=================  ==========================================  ==========
Configuration      Verdict                                     Run
=================  ==========================================  ==========
``xbf_part``       SIGNOFF PASS, then PASS with the release    013, 014
                   bars
``xbf_top``        SIGNOFF PASS, then PASS with the release    013, 014
                   bars
``xbf_part_eco``   SIGNOFF PASS, then PASS with the release    013, 014
                   bars
``xbf_top_eco``    SIGNOFF PASS, then PASS with the release    013, 014
                   bars
=================  ==========================================  ==========

The main figures of run 013 are listed below. The top's setup, IR and power
figures are estimates.

=====================  ===========  ===========  ==============  ==============
Figure                 xbf_part     xbf_top      xbf_part_eco    xbf_top_eco
=====================  ===========  ===========  ==============  ==============
setup, slow corner     +0.992 ns    +1.497 ns    +0.879 ns       +1.497 ns
hold, fast corner      +0.118 ns    +0.089 ns    +0.118 ns       +0.089 ns
static IR drop         0.006%       0.35%        0.006%          0.34%
power                  9.00 mW      92.40 mW     9.35 mW         89.93 mW
idle cell power                     8.5%                         8.4%
cells as placed                     80,639                       81,659
=====================  ===========  ===========  ==============  ==============

The ECO added 374 cells to the partition, removed 120 (the old output stage
and the renamed spares), resized and moved none, and routed 891 nets again.
The top needed no change with the ECO partition, so its database is the
frozen one read with the ECO partition's views.

The items below were open at 1.0 or rest on less than a full check.

- Sign-off's frozen check refuses a start equal to the final layout, and the
  ECO top's DEF equals the frozen one. The frozen table of the ECO top
  therefore compares the netlist, logic, ports and clock tree with the
  frozen netlist, and the project's own DEF comparison holds the outline,
  pins and placement.
- The ECO partition's utilization is 49.998%, within the 50% target by
  9 um2 of cells (run 012).
- The top's scan chains cross between ``clk`` and ``axi_clk`` without a
  lockup latch and rest on the timed hold of shift mode, with 86 changes of
  clock and a worst crossing hold of 0.067 ns at the fast corner (run 015,
  on the build of run 013).
- The idle clock check that catches the partition clock-enable mutants is
  an extra bench, which a release does not count. The survivors of the
  release runs are listed in run 014.
- The sign-off decks' density rules were not run. SRAM timing, power and IR
  figures rest on the typical-only views and are estimates.

The make targets that build and check the frozen and ECO databases of 1.0
and 1.1 are listed below.

==============================  ===================================================
Target                          Builds
==============================  ===================================================
``make part-route``             the partition to its routed database and GDS
``make top-route``              the top to its routed database and merged GDS
``make checks``                 the own checks on the final layouts
``make part-eco-signoff``       the ECO partition from the routed frozen one, and
                                its sign-off
``make checks-eco``             the own checks on the ECO databases
``make top-scan-report``        the top's chains, their changes of clock, lockup
                                latches and shift-mode hold at each crossing
``make mutant-proofs``          equivalence proofs at the top of the mutants that
                                no top-level stimulus reaches
==============================  ===================================================

3. Release 1.1
==============

Release 1.1 is commit 5e3b18b. It keeps both partition databases of 1.0,
frozen and ECO, file for file (the GDS dates aside), and lays the top out
again at the same outline, pins, grid and limits. The top's scan chains are
ordered by clock with a lockup latch at the one change of clock, 240 spare
cells stand in eight clusters for a metal-only change, and eight revision
tie cells, which a metal change can turn, set the ID register's version
field to 0x01 (run 015). The ECO partition of 1.1 is the rounding ECO of
section 2, kept by every later release. ``make signoff`` from a clean
checkout of 5e3b18b took 66.6 minutes, passed the own checks 15 of 15 on
both databases and wrote 46 hand-off files, with no item pending (run 016).
The verdicts are listed below.

=================  ==========================================  ==========
Configuration      Verdict                                     Run
=================  ==========================================  ==========
``xbf_part``       SIGNOFF PASS, release run                   016
``xbf_top``        SIGNOFF PASS, release run                   016
``xbf_part_eco``   SIGNOFF PASS, release run                   016
``xbf_top_eco``    SIGNOFF PASS, release run                   016
=================  ==========================================  ==========

The figures of 1.1 are in section 8. The cells as placed are 4 x 14,137 +
21,653 in the frozen database and 4 x 14,392 + 21,653 in the ECO database,
and 121,929 and 122,949 with taps (run 016). The top's worst setup path in
1.1 is the ``dump_ready`` input to the weight store's clock gate
(+0.488 ns). Run 015 named the core reset's recovery path to a distributor
slice, which has the longest arrival (8.84 ns) but 6.65 ns of slack. The
partitions' GDS files of a rebuild differ from those of release 1.0 in their
dates only, and the own check compares them with the dates masked (run 016).

The items below were open at 1.1 or rest on less than a full check.

- Sign-off's frozen check refuses a start equal to the final layout, and the
  ECO top's DEF equals the frozen one. This was tried again with sign-off
  1.6d, with the same result. The frozen table therefore compares the
  netlist, logic, ports and clock tree with the frozen netlist, and the
  project's own DEF comparison (``scripts/def_unchanged.py``) holds the
  outline, pins and placement.
- The ECO partition's utilization is 49.998%, within the 50% target by
  9 um2 of cells (run 012).
- A release run does not count the extra benches, so the idle clock check
  no longer kills the partition clock-enable mutants there, nor the
  partition-alone bench the weight cache mutant 108. Three survivors that no
  top-level stimulus reaches (the broadcast phase register without reset,
  the ECO sticky bit 7 and slice 2's ``burst_end``) are proved equivalent at
  the top in func mode by ``make mutant-proofs``, which sign-off does not
  read, so they stay survivors in its files (run 020). Surviving mutants and
  their reasons are in the testbench plan, section 5.
- The partition's chain stitching has the same synchronizer pattern that
  never matched at the top (design review record, item 26). The partition
  stays as released, and its sign-off crossings check found no chain ending
  on a synchronizer's first stage.
- The sign-off decks' density rules were not run. SRAM timing, power and IR
  figures rest on the typical-only views and are estimates.

4. Metal change on 1.1 (planned as 1.2)
=======================================

The metal-only change planned as release 1.2 (specification, section 14)
clamps each 8-bit beam part of -128 to -127 and sets the ID register's
version field to 0x02, on the routed 1.1 ECO top, with 36 spare cells and
two revision tie cells connected anew. No cell is added, removed, resized or
moved, and only the mcon, met1, via and met2 masks change. Release 1.2 is
not declared, and the metal change stays a miss. Lane 1's logic stands 480
to 690 um from the nearest spares, and three placements of its clamp were
built (run 019). None meets the top's 0.5 ns transition limit at the slow
corner, since a metal-only change can add no repeater. The best of them,
the clamp on the arriving sample, is the metal change, with 15 nets and 110
pins over the limit at the slow corner (worst 0.79 ns), none at the typical
and fast corners and no load over its limit (run 020). Its sign-off has
that electrical item open on the pending list and passes every other check.
Release 2.0 takes the clamp into the base layers instead.

The sign-off runs of the metal change are listed below. The four 1.1
configurations passed again as release runs in each of them.

==================  ==============================================  ==========
Configuration       Verdict                                         Run
==================  ==============================================  ==========
``xbf_top_metal``   SIGNOFF OPEN on its electrical item, clamp       017
                    after the output register
``xbf_top_metal``   SIGNOFF FAIL at commit 61501ba, 69 pins over     018
                    at the slow corner, 2 loads over
``xbf_top_metal``   SIGNOFF FAIL at commit 84eb119 on its listed     020
                    slew item, clamp on the arriving sample
``xbf_top_metal``   SIGNOFF FAIL on its listed slew item             023
==================  ==============================================  ==========

The metal change keeps setup at +0.484 ns at the slow corner and hold at
+0.087 ns at the fast corner, and its flat timing at +0.558 ns of setup and
+0.087 ns of hold (run 020). Its other figures are in section 8.

The items below were open at the metal change.

- The lane 1 clamp breaks the top's transition limit at the slow corner on
  15 nets and 110 pins (worst 0.79 ns at sign-off), none at the typical and
  fast corners and no load over its limit (runs 019 and 020). Lane 1's logic
  stands 480 to 690 um from the merger spare cluster, the nearest spares,
  and the strongest drivers of its bits are of size 4 to 8. Three placements
  of the clamp were built, and the other two were worse (run 019). Spares
  within 300 um of the lane 1 logic need a change of the base layers. The
  rule ``top-metal-electrical`` and sign-off's electrical check fail on it,
  and both stay in as listed misses.
- The cut-back wires leave stubs above met2 on two nets (503 um on a lane 0
  output net, 20 um on a tie net), so that via2 to met5 stay unchanged.
  Their load is in the extracted parasitics (run 019).
- The clamp run is folded into the metal bench's rounding run for sign-off,
  whose design file allows twelve runs. A campaign of 120 clamp and version
  mutants, all killed by the clamp run, was made on the first placement of
  the clamp (run 017), not on the arriving-sample clamp, and is not part of
  ``make``.
- The top's equivalence check holds ``scan_en`` and ``test_mode`` at 0,
  counts no clock tick in its reset and leaves crossings to sign-off.
- The version field was set to 0x02 by moving the loads of two bits to the
  other pin of their tie cells. Each kept its wire, and only the contact on
  the tie cell and a short met1 branch changed.

The metal change's clamp tests must fail on the 1.1 sources and pass on its
own. Its make targets are listed below.

==============================  ===================================================
Target                          Builds
==============================  ===================================================
``make top-metal-release``      the metal change of the routed ECO top and its
                                sign-off as a release run
``make checks-metal``           the own checks on the metal-change database
``make metal-function``         the metal change's unit, clamp and netlist runs,
                                the top's equivalence check and its electrical
                                rule
``make top-metal-trials``       the three placements of the lane 1 clamp, each
                                laid out from its own map with a summary of its
                                slews, loads and clamp paths
==============================  ===================================================

5. Release 2.0
==============

Release 2.0 is commit 83cdad9, the base-layer revision of the top
(specification, section 15). It keeps the ECO partition of 1.1 file for file
and lays out the top anew, with the beam clamp of the metal change in base
cells (every 8-bit part of -128 leaves as -127, latency still 6 cycles), the
ID register's version field at 0x03 from the revision tie cells, a local
reset stage beside each region of the top, and spares within 300 um of every
top flip-flop as clusters of a whole clamp part's mix and within 120 um as
repeater ``buf_4``. The outline, pins, macro places, grid, constraints and
port budgets are those of 1.1. The layout, reset paths and sign-off of the
revision are in run 021, and the trial of its spare plan, which failed once
and passed after a plan change, in run 022.

``make signoff`` from a clean checkout of 83cdad9 built all four databases
in 86.8 minutes. The own checks passed on every database (15, 15, 18 and 19
lines, the revision's 19 among them), and the hand-off views of all four
were built, 92 files with 23 in the revision's set (run 023). The verdicts
are listed below. 2.0 ships ``xbf_top_rev`` with ``xbf_part_eco`` and does
not ship the metal change.

=================  ==========================================  ==========
Configuration      Verdict                                     Run
=================  ==========================================  ==========
``xbf_part``       SIGNOFF PASS, release run                   023
``xbf_top``        SIGNOFF PASS, release run                   023
``xbf_part_eco``   SIGNOFF PASS, release run                   023
``xbf_top_eco``    SIGNOFF PASS, release run                   023
``xbf_top_rev``    SIGNOFF PASS, release run                   023
``xbf_top_metal``  SIGNOFF FAIL on its listed electrical item  023
=================  ==========================================  ==========

The revision's figures equal those of run 021 and are in section 8. Its
power is 90.26 mW (estimate, run 023). In the revision the worst setup path
is the same input path as in 1.1 (+1.572 ns), and the worst recovery path
keeps 8.49 ns (run 021). The revision's cells as placed are 4 x 14,392 +
27,563. Its placement repair inserted 7,968 buffers and inverters where the
1.1 top's inserted 17. The flow frees ``test_mode`` for the repairs, and a
path launched there stood 25 ps above the repair's aim, so the repair took
its sizing step back and rebuffered paths that had met (run 025). No limit
binds on those buffers, and 2.0 was left as it is.

The items below were open at 2.0 or rest on less than a full check.

- The revision's spares are 750 cells, 2.7% of the top's cells, above the 1
  to 2% first estimated, because every top flip-flop must have a cluster
  within 300 um and the bank registers run along every SRAM's sides (run
  021). The cover places each flip-flop near a cluster, not each register
  group near one cluster, so a change may draw on two clusters. Size 1
  register outputs stay the weak taps. In the trial two of them came within
  0.08 ns of the limit, and a change that taps several at one group needs a
  repeater ``buf_4`` for each beyond about 100 um (run 022). The trial's
  change was not simulated, proved or signed off.
- Sign-off draws its mutants by its own seed and cannot be pointed at the
  clamp and version lines. Six clamp and version mutants are planted as
  sign-off faults of the revision instead, and each fails the bench. Slice
  2's ``burst_end`` mutant survives the revision's draw as in 1.1 and is
  proved equivalent at the top by ``make mutant-proofs`` on the revision's
  sources too.
- The random-start runs of the revision pass 26 of 26. Without any reset,
  seed 1 fails every run but seed 2 passes every run, so whether a missing
  reset shows depends on the start state (testbench plan, section 3.2).
- In shift mode the ``rst_n`` port reaches the partition registers, which
  now stand beside the partition pins, and the flat timing of that path
  keeps 0.517 ns at the slow corner, against 1.748 ns in 1.1. Removal of the
  local reset stages keeps at least 0.180 ns at the fast corner (run 021).
- The revision's constraints are checked in its release run alone. CI runs
  its lock, design and bench groups and the cases of its own checks.
- The metal stage's marker filter accepts a branch net's marks on a
  partition pin's own metal, which the revision's trial needed. The existing
  failing case of the filter still fails, but the new acceptance has no case
  of its own.
- The top's equivalence check holds ``scan_en`` and ``test_mode`` at 0. The
  density rules were not run, and the SRAM figures are estimates.

The make targets of the revision are listed below. ``make signoff`` builds
the four databases from a clean build to GDS, runs sign-off on all six
configurations as release runs, the own checks on each database, the
function checks of the metal change and the revision, and the hand-off views
(``make handoff``).

==============================  ===================================================
Target                          Builds
==============================  ===================================================
``make top-rev-release``        the revision from synthesis to GDS with the ECO
                                partition, and its sign-off as a release run
``make checks-rev``             the own checks on the revision, the spare reach
                                and reset stage checks among them
``make rev-function``           the revision's unit, clamp, reset, random-start
                                and netlist runs and the top's equivalence check
``make top-rev-trial``          the metal-only trial of the revision's spare plan
``make top-rev-reset-report``   recovery and removal of each reset region in the
                                1.1 top and the revision
``make handoff``                GDS, LEF, Liberty, netlist, SPEF and constraints
                                of both levels and the flat netlist, for the
                                frozen, the ECO, the metal-change and the
                                revision databases, in ``build/handoff/``
==============================  ===================================================

6. 100 MHz speed grade so far
=============================

The 100 MHz speed grade (specification, section 16) runs release 2.0 at a
10 ns core clock and a 20 ns register clock, for 200 M vectors/s, and keeps
every port, register, reset cycle and the beam latency of 2.0. Its RTL is
2.0's without a change, because both levels already met 10 ns when the
trial netlist was placed (run 024), and its RTL freeze is declared on that
RTL. Its own parts are the constraints at 10 and 20 ns, with three partition
budgets set from the top's measured share, and the flows, which take the
2.0 scripts through settings of their own. Its throughput limit is 200 M
vectors/s. Its die limits joined the locked limits after run 026 as goals
from the 2.0 outline, at most 427,000 um2 for the partition and 5,170,000
um2 for the top. It is to be released as 3.0 (section 7).

6.1 Trial netlist
-----------------

Both levels of 2.0 were synthesized and placed unchanged at 10 ns, the
partition in the 2.0 outline of 236 rows and the top in the 1.1 floorplan
and pins, at commit 515bd63 (run 024). Every class of path met 10 ns at
placement. The partition's longest were the beam products (+0.339 ns) and
the broadcast to the MAC products (+0.437 ns), and the top's longest ran
from the register hand-over into the updater's queue (+0.882 ns). Routed
with the 2.0 flows, the partition kept +0.168 ns of setup and +0.116 ns of
hold and the top +0.101 ns and +0.128 ns. The partition's first sign-off run
gave +0.321 ns of setup and +0.110 ns of hold. No RTL change was made. The
trial showed three faults outside the RTL, which the first full pass mends.
The scaled partition budgets were too small for the top's own paths at three
placements, the top's placement repair rebuffered paths that had met, and
the routed partition used 50.04% of the 2.0 outline.

6.2 Repair buffers
------------------

The cause of the revision's 7,968 repair buffers was found on the
revision's database at 12.5 ns (run 025). Its worst end at the start of the
setup repair, +0.263 ns, was a path launched at ``test_mode``, 25 ps above
the repair's aim of 0.2375 ns. The sizing step left two ends below that aim
and was taken back, and the repair then rebuffered the design in nine
further steps. The speed grade's top reads layout constraints of its own, in
which every path launched at ``test_mode`` and ``scan_en`` is false, and the
sign-off constraints are unchanged. A bypass stage sets dont_touch on the 20
muxes whose select comes from ``test_mode`` ahead of the repair, since the
repair had rebuilt partition 3's reset bypass mux so that ``rst_n`` reached
the partition's reset in the functional mode. The stage before and after the
fix is compared below, the speed grade's fixed column from the build of run
026.

==============================  =========  =========  =========  =========
Figure                          Revision   Revision   Speed      Speed
                                stock      fixed      grade      grade
                                                      stock      fixed
==============================  =========  =========  =========  =========
start of the setup repair (ns)  +0.263     +0.307     -2.545     -0.947
buffers inserted                7,968      22         7,219      3,580
buffers removed                 2,441      0          718        610
worst slack after (ns)          +1.813     +1.770     +0.390     +0.534
==============================  =========  =========  =========  =========

The 2.0 flow and its databases were not changed, and sign-off of the
revision was not run with the fix.

6.3 First full pass
-------------------

The first full pass (run 026) laid out both levels to GDS. The partition gave
SIGNOFF PASS (+0.515 ns setup, +0.097 ns hold), and the top passed every
check but the slew limit, on one pin at 0.529 ns against 0.5 ns, which the
pending list carries. The own checks passed 19 of 19 and the function checks
at 10 ns all passed. The routed partition fills 49.8% of the 2.0 outline, so
the 2.0 floorplan is kept, with dies of 426,670 um2 and 5,162,576 um2.
Should closure grow the cells past 50%, the outline rule gives 238 rows,
433,306 um2 and 5,238,247 um2 (``make speed-outline-trial``). ``make
speed-pass`` repeated the pass on a clean clone of commit 593e609 in 29.9
minutes, where the top's run ended SIGNOFF OPEN with that pin as its only
open item. The speed grade is not released. The verdicts are listed below.

=================  ==========================================  ==========
Configuration      Verdict                                     Run
=================  ==========================================  ==========
``xbf_part_100``   SIGNOFF PASS, not a release run             026
``xbf_top_100``    SIGNOFF FAIL on the slew item alone, then   026
                   SIGNOFF OPEN on the clean clone (listed)
=================  ==========================================  ==========

The figures of both sign-off runs of run 026 are listed below.

==============================  ==================  ==================
Figure                          xbf_part_100        xbf_top_100
==============================  ==================  ==================
setup slack, slow corner        +0.515 ns           +0.591 ns
hold slack, fast corner         +0.097 ns           +0.130 ns
cells in synthesis              13,784              14,031 own
cell area                       198,429 um2         289,652 um2
power                           11.70 mW            113.44 mW (estimate)
static IR drop                  0.007%              0.43% (estimate)
throughput                      200 M vectors/s     200 M vectors/s
beam latency, ordered           6 cycles            6 cycles
coverage, lines and branches    100%, 100%          100%, 100%
mutants, all and control        86.7%, 95%          100%, 85%
==============================  ==================  ==================

At 10 ns the placement repair of the top keeps 3,580 buffers, and the
speed grade's top declares the paths from the test inputs false in its own
layout constraints. The own checks gave 9.5% idle power and 85,987 cells as
placed (4 x 15,063 + 25,735), and 809 spares in 103 clusters (run 026).

6.4 Open at run 026
-------------------

The items below are open or rest on less than a full check.

- The top misses the 0.5 ns transition limit at the slow corner on one pin,
  ``antbuf54907/A`` at 0.529 ns, the input of a buffer that the routed
  antenna repair put on a long partition-input net (run 026). The pending
  list carries it, and closure is left to the next pass. An earlier layout
  of the same flow missed the antenna rule instead, on one net at a ratio of
  400.67 against 400.
- The sign-off runs were not release runs, ``make signoff`` does not build
  the speed grade, and its hand-off views were not built.
- The partition fills 49.8% of the 2.0 outline, 0.4 row inside the limit,
  where 80 MHz had about one row. The first layout at the scaled budgets
  filled 50.04%. The 238-row outline for that case was placed as a trial at
  the top and neither routed nor signed off there.
- At 10 ns the placement repair of the top keeps 3,580 buffers, and the
  cells as placed come to 85,987, 3.6% over the estimate of about 83,000
  (run 026). No limit binds on either.
- A metal change at 10 ns reaches only endpoints with slack for the spare's
  detour. 1,336 of the top's 10,346 register data pins have less than
  2.0 ns of setup slack (specification, section 16.7).
- The layout declares paths from ``test_mode`` and ``scan_en`` false.
  Sign-off does not read that exception, and the own check
  ``test_inputs_held`` shows that both sign-off modes hold the two ports
  constant.
- The density rules were not run, and the SRAM figures rest on typical
  views.

CI runs the lock, design and bench groups of both configurations and the
failing cases of the speed grade's own checks. The make targets of the speed
grade are listed below.

==============================  ===================================================
Target                          Builds
==============================  ===================================================
``make part100``,               the speed grade's partition and top from
``make top100``                 synthesis to GDS, timing and paths
``make speed-trial-paths``      the worst placed paths of both levels of the
                                speed grade by class
``make speed-pass``             the speed grade's full pass: both levels to GDS,
                                sign-off of both, own checks and function checks
``make checks-100``             the own checks on the speed grade
``make speed-function``         the speed grade's unit, bench, random-start,
                                netlist runs and marker cases at 10 ns
``make speed-outline-trial``    the 238-row outline of the speed grade, partition
                                routed and top placed
==============================  ===================================================

7. Release 3.0
==============

Release 3.0 is commit 107d6b1, the 100 MHz speed grade of section 6, signed
off as ``xbf_part_100`` and ``xbf_top_100``. Its RTL, pins, outline, supply
pins, feed points and spare plan are those of 2.0. Closure of the top
(run 027) set the routed repairs from a measured correlation between the
flow's extraction and antenna checker and sign-off's. The routed repair and
the hold stage hold every pin to 0.425 ns and clock drivers to 0.43 ns, and
macro inputs over 85% of their antenna limit are repaired with diodes and
then bridges. The slew miss of run 026 was a 1,030 um net over two SRAMs,
which now takes a buffer in the gap between them. ``make signoff`` from a
clean checkout of 107d6b1 rebuilt every database and gave SIGNOFF PASS as
release runs for both configurations, with the own checks, the function
checks at 10 ns and the hand-off views (run 028). ``make speed-pass`` on a
second clean clone of the same commit gave byte-identical final DEFs of
both levels and the same verdicts and figures. The verdicts are listed
below.

=================  ==========================================  ==========
Configuration      Verdict                                     Run
=================  ==========================================  ==========
``xbf_part_100``   SIGNOFF PASS, release run                   028
``xbf_top_100``    SIGNOFF PASS, release run                   028
=================  ==========================================  ==========

The figures of both release runs are listed below.

==============================  ==================  ==================
Figure                          xbf_part_100        xbf_top_100
==============================  ==================  ==================
setup slack, slow corner        +0.515 ns           +0.614 ns
hold slack, fast corner         +0.097 ns           +0.131 ns
cells in synthesis              13,784              14,031 own
cell area                       198,429 um2         293,833 um2
power                           11.70 mW            113.49 mW (estimate)
static IR drop                  0.007%              0.43% (estimate)
throughput                      200 M vectors/s     200 M vectors/s
beam latency, ordered           6 cycles            6 cycles
coverage, lines and branches    100%, 100%          100%, 100%
mutants, all and control        86.7%, 95%          100%, 85%
worst slew, slow corner                             0.443 ns (limit 0.5)
worst antenna ratio                                 96.4% of the limit
==============================  ==================  ==================

The own checks passed 19 of 19, with flat timing at +0.514 ns setup and +0.130 ns hold, idle power 9.5%
and 87,812 cells as placed (4 x 15,063 + 27,560), 5.8% over the estimate of
83,000, most of the rise from run 026 being antenna diodes. ``make
handoff-speed`` wrote 23 files. The 1.x and 2.0 databases were rebuilt in
the same run with the verdicts of release 2.0 (run 023).

The items below are open at 3.0.

- The partition fills 49.8% of the 2.0 outline, 0.4 row inside the limit.
  The 238-row outline was not routed at the top nor signed off.
- The worst antenna ratio is 96.4% of the limit on a standard-cell pin,
  which both checkers read alike. Macro inputs, which they read up to
  0.097 of the limit apart, stay under 72.7% (run 027).
- A metal change at 10 ns reaches only endpoints with slack for the spare's
  detour (specification, section 16.7).
- The layout declares paths from ``test_mode`` and ``scan_en`` false, and
  the top's equivalence check holds both at 0.
- The density rules were not run, and the SRAM figures rest on typical
  views.

8. Release 3.1
==============

Release 3.1 is commit ab4d371, the power recovery of the 100 MHz speed
grade, signed off as ``xbf_part_100_lp`` and ``xbf_top_100_lp`` with the
speed grade's limits. A breakdown of 3.0's power (run 029) found 1,896 top
registers clocked in every cycle while their data barely moved (7.95 mW),
a top clock tree of 8.48 mW and partitions whose stage registers loaded in
cycles that no later stage reads. The merger's lane slots and the slices'
burst counters now sit behind clock gates opened by registered windows, the
partition's MAC products and beam stages load only when read, and the
partition's clock tree aims at 0.19 ns (specification, section 17). Every
top output is the same in every cycle under the locked bench, and the
socket is 3.0's. Five passes led to the layout (run 030). ``make signoff``
from a clean checkout of ab4d371 gave SIGNOFF PASS as release runs for both
configurations (run 031). The verdicts are listed below.

=====================  ==========================================  ==========
Configuration          Verdict                                     Run
=====================  ==========================================  ==========
``xbf_part_100_lp``    SIGNOFF PASS, release run                   031
``xbf_top_100_lp``     SIGNOFF PASS, release run                   031
=====================  ==========================================  ==========

The figures of both release runs are listed below.

==============================  ==================  ==================
Figure                          xbf_part_100_lp     xbf_top_100_lp
==============================  ==================  ==================
setup slack, slow corner        +0.149 ns           +0.742 ns
hold slack, fast corner         +0.092 ns           +0.116 ns
cells in synthesis              13,817              14,230 own
power                           10.81 mW            103.81 mW (estimate)
static IR drop                  0.007%              0.41% (estimate)
throughput                      200 M vectors/s     200 M vectors/s
beam latency, ordered           6 cycles            6 cycles
coverage, lines and branches    100%, 100%          100%, 100%
mutants, all and control        86.7%, 100%         100%, 90%
worst slew, slow corner                             0.459 ns (limit 0.5)
worst antenna ratio                                 99.3% of the limit
==============================  ==================  ==================

The standard cells and the SRAMs' Liberty power take 72.56 mW against
3.0's 82.24 mW, 11.8% less, for a target of 10%. The partitions give
3.54 mW of the saving and the top's own cells 6.14 mW. The own checks
passed 19 of 19, with idle power at 5.6% of the busy window's and 88,223
cells as placed. ``make handoff-lp`` wrote 23 files.

The items below are open at 3.1.

- Two macro inputs stay over the 85% antenna share of specification 16.4,
  the worst at 97.4% in both checkers, and one clock-tree pin reads
  0.433 ns in the flow against the 0.43 ns aim (0.459 ns at sign-off).
- The partition keeps +0.149 ns of setup against 3.0's +0.515 ns.
- A widened gate window or a dropped load enable changes no output, so
  only the power figure would show it.
- The top's placement repair still inserts 3,809 buffers behind the late
  ``beam_ready`` paths.
- In the four-state simulator the bench's ``reset_core`` run fails alike on
  the 3.0 and 3.1 RTL ("AXI read of 0x044 not accepted", cycle 24,479),
  while Verilator, in which sign-off runs the bench, passes it. The cause
  was not traced.

9. Figures of the releases                                                                                                                                              
==========================                                                                                                                                              

The table below gives each target of the specification against the frozen                                                                                               
and the ECO figures of 1.1 (run 016), the metal change's (run 020), the                                                                                                 
revision's (run 021) and release 3.0's (run 028).                                                                                                                       

==================================  ===============  =====================  =====================  =====================  =====================  =====================  =====================
Target                              Limit            1.1 frozen             1.1 ECO                Metal change (1.2)     Revision (2.0)         Release 3.0 (100 MHz)  Release 3.1 (100 MHz)
==================================  ===============  =====================  =====================  =====================  =====================  =====================  =====================
partition die                       427,000 um2      426,670 um2            426,670 um2            426,670 um2            426,670 um2            426,670 um2            426,670 um2
top die                             5,170,000 um2    5,162,576 um2          5,162,576 um2          5,162,576 um2          5,162,576 um2          5,162,576 um2          5,162,576 um2
partition setup, slow corner        0 ns             +0.992 ns              +0.879 ns              +0.879 ns              +0.879 ns              +0.515 ns              +0.149 ns
top setup, slow corner              0 ns             +0.488 ns              +0.488 ns              +0.484 ns              +1.572 ns              +0.614 ns              +0.742 ns
partition hold, fast corner         0 ns             +0.118 ns              +0.118 ns              +0.118 ns              +0.118 ns              +0.097 ns              +0.092 ns
top hold, fast corner               0 ns             +0.087 ns              +0.087 ns              +0.087 ns              +0.125 ns              +0.131 ns              +0.116 ns
top transition, pins over the       0.5 ns           0                      0                      110, worst 0.79 ns     0                      0, worst 0.443 ns      0, worst 0.459 ns
limit at the slow corner                                                                           (open)                                                               
flat timing across both levels      0 ns             +0.566 ns setup,       +0.562 ns setup,       +0.558 ns setup,       +0.517 ns setup,       +0.514 ns setup,       +0.148 ns setup,
                                                     +0.087 ns hold         +0.087 ns hold         +0.087 ns hold         +0.125 ns hold         +0.130 ns hold         +0.116 ns hold
register clock to clk mean          0.30 ns          +0.014 ns (ss),        +0.014 ns (ss),        +0.012 ns (ss),        -0.051 ns (ss),        -0.018 ns (ss),        -0.068 ns (ss),
                                                     -0.004 ns (ff)         -0.004 ns (ff)         -0.004 ns (ff)         -0.015 ns (ff)         -0.018 ns (ff)         -0.016 ns (ff)
throughput, ordered traffic         160 M vectors/s  160 M vectors/s        160 M vectors/s        160 M vectors/s        160 M vectors/s        200 M vectors/s        200 M vectors/s
                                    (200 at 10 ns)                                                                                                                      
beam latency, ordered traffic       8 cycles         6 cycles               6 cycles               6 cycles               6 cycles               6 cycles               6 cycles
partition power                     no limit         8.99 mW                9.35 mW                9.35 mW                9.35 mW                11.70 mW               10.81 mW
top power (estimate)                no limit         92.86 mW               90.38 mW               90.14 mW               90.26 mW               113.49 mW              103.81 mW
partition utilization               50%              49.6%                  50.0% (49.998%)        50.0% (49.998%)        50.0% (49.998%)        49.8%                  49.7%
channels between partitions         30 um            29.90 um each          29.90 um each          29.90 um each          29.90 um each          29.90 um each          29.90 um each
static IR drop, partition share     1.0%             0.006%                 0.006%                 0.006%                 0.006%                 0.007%                 0.007%
static IR drop, top share           2.0%             0.35% (estimate)       0.34% (estimate)       0.34% (estimate)       0.34% (estimate)       0.43% (estimate)       0.41% (estimate)
idle cell power                     15% of busy      9.1%                   9.0%                   9.0%                   9.3%                   9.5%                   5.6%
partition cells (synthesis)         36,000           12,823                 13,025                 13,025                 13,025                 13,784                 13,817
top cells of its own (synthesis)    22,000           13,785                 13,785                 13,857                 13,870                 14,031                 14,230
cells as placed, without fill,      about 83,000     78,201                 79,221                 79,221                 85,131                 87,812                 88,223
decap and taps (4 partitions                                                                                                                                            
and the top)                                                                                                                                                            
top scan chains, changes of clock   fewest           1, with 1 lockup       1, with 1 lockup       1, with 1 lockup       1, with 1 lockup       1, with 1 lockup       1, with 1 lockup
                                                     latch                  latch                  latch                  latch                  latch                  latch
top spare cells                     about 1%         240 (1.1%)             240 (1.1%)             240, 36 in use         750 (2.7%)             809 (2.9%)             827 (3.0%)
==================================  ===============  =====================  =====================  =====================  =====================  =====================  =====================

The top power figures are those of runs 016, 020, 023 and 028 for the
five columns. The partition power of the ECO, metal-change and revision
columns is that of the ECO partition in run 016, which those releases keep.
The 80 MHz tops take each SRAM at 5 mW and the speed grade's at 6.25 mW, so
the top power and IR drop rest on that assumption.

The beam latency is 6 cycles in the order of section 4.2 of the interface
specification and at most 8 in any order while ``beam_ready`` is high. A
vector that waits in the skid buffer for a swap hold or for its partition's
previous sums leaves later by that wait, which the dump traffic sets.

10. Release 3.2
===============

Release 3.2 is commit 34cd374, a base-layer revision of the speed grade's
top around release 3.1's partition, signed off as ``xbf_top_100_rev`` with
the limits of ``xbf_top_100_lp``. On 3.1's placed top the setup repair met
502 failing ends, 466 of them behind ``beam_ready``, which steered some 700
register enables through ten levels of logic, and the rest behind the west
skid heads, and it inserted 3,809 buffers (run 032). The beam and dump
ports now have a spare beat behind gated port registers, so that a late
ready reaches only gate enables and valid bits, and the slices step their
burst counters from the registered open channel (specification, section
18). With both ready inputs high every output is the same in every cycle
as in 3.1. Under backpressure each port holds one more beat (Interface
specification, sections 5.1.1 and 5.2.1). The layout's setup repairs size
cells alone where 3.1's buffered, and macro inputs over 85% of their
antenna limit in either checker get a buffer beside the pin. The traced
four-state failure of the testbench's ``reset_core`` run lies in the
testbench, not the design (run 032). ``make signoff`` from a clean checkout
of 34cd374 gave SIGNOFF PASS as release runs for ``xbf_part_100_lp`` and
``xbf_top_100_rev`` (run 033).

The figures of the top's release run are listed below against 3.1's.

==============================  ==================  ==================
Figure                          3.1 (run 031)       3.2 (run 033)
==============================  ==================  ==================
setup slack, slow corner        +0.742 ns           +0.976 ns
hold slack, fast corner         +0.116 ns           +0.124 ns
cells in synthesis              14,230 own          14,769 own
power                           103.81 mW           103.24 mW
                                (estimate)          (estimate)
static IR drop                  0.41% (estimate)    0.41% (estimate)
idle cell power                 5.6% of busy        4.9% of busy
cells as placed                 88,223              85,093
setup repair buffers            3,809               0
entry slack of the repair       -1.128 ns           -0.099 ns
coverage, lines and branches    100%, 100%          100%, 100%
mutants, all and control        100%, 90%           100%, 85%
throughput, beam latency,       200 M vectors/s,    200 M vectors/s,
ordered traffic                 6 cycles            6 cycles
==============================  ==================  ==================

The items below are open at 3.2.

- The testbench's ``reset_core`` run fails in the four-state simulator at
  the window read that it starts between ``axi_clk`` edges, on every
  release from 2.0. The bench is locked, and its fix follows 3.2.
- The routed antenna rounds repair violations alone, so 120 standard-cell
  pins read over 90% of their limit, the worst 99.8%, in both checkers.
- The dump port's spare beat is covered by the locked bench's runs alone.
- The partition keeps +0.149 ns of setup, as in 3.1.
