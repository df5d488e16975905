.. ============================================================================
.. 025-repair-buffers.rst : buffers of the placement repair, cause and fix
.. ============================================================================

=======================================================
Run 025: buffers of the placement repair, cause and fix
=======================================================

1. Run
======

The placement repair of the revision (run 021) inserted 7,968 buffers and
inverters and removed 2,441, where the 1.1 top's inserted 17. The stage
buffers the ports, repairs slew, capacitance and fan-out, and then repairs
setup with a margin of 0.05 ns. This run found the cause from the stage's log
and the nets that it buffered, and fixed it in the top flow of the 100 MHz
speed grade before that top was laid out. Release 2.0 stays as it was
released.

The stage was run again outside the build folders, with the command and
environment of its make rule, on three databases. The stock stage gave the
build's own result again on each.

- The revision at 12.5 ns, ``build/xbf_top_rev/4_place.odb``.
- The speed grade at 10 ns on the ECO partition's views (the trial of run
  024).
- The speed grade at 10 ns on its own partition's views, as ``make top100``
  builds it.

2. Cause
========

In the revision no endpoint failed when the setup repair started. Its worst
end, +0.263 ns, ended a path launched at the ``test_mode`` port, through the
select of a reset bypass mux, at the weight store's write data. The repair
works to a slack of its margin plus 1.5% of the period for the wires to come
(0.2375 ns at 12.5 ns), and that end stood only 25 ps above it. The sizing
step then left two bank 3 ends at +0.220 ns, below that aim, and was taken
back. With nothing failing outright, the repair went on to rebuffer the
design in nine further steps, which lifted the worst slack at placement to
+1.634 ns. In 1.1 the same kind of path failed outright (-0.251 ns at
``u_weights.shadow_ready``), the sizing step was kept, and the buffering step
gained nothing and was dropped. The tables of both stages are quoted in the
tools' description, section 5.

No sign-off mode times a path launched at ``test_mode`` or ``scan_en``,
because the functional constraints hold both at 0 and the shift constraints
at 1. The flow frees the two ports in every stage, so that both legs of the
reset bypass and scan muxes are timed, and so it also hands the paths
launched at them to the repairs. The revision's 15 reset stages with their
bypass muxes stand at the medians of their regions across the die, and how
the slew repair buffered the ``test_mode`` net decided where the worst of
those paths landed.

The new cells of the revision's stage were traced back to the nets of the
placement. The table below sorts the 6,934 new buffers and inverters on 4,299
nets by driver and loads (127 could not be traced). Every traced one lies on
a net whose worst slack met the aim before the repair, and none went on a
spare tie net or a clock gate enable.

==========================  ========  =====  ===========  ===========
Net                         Buffers   Nets   Fan-out      Over 300 um
                                             (median)
==========================  ========  =====  ===========  ===========
logic between registers     3,540     2,288  2            1,394
register outputs            2,381     1,551  3            228
scan enable                 326       38     9            26
input ports                 201       102    1            144
output ports                144       101    1            131
``test_mode`` cone          113       77     1            17
reset stage trees           102       69     15           18
spare tie nets              0         0      n/a          0
clock gate enables          0         0      n/a          0
==========================  ========  =====  ===========  ===========

The cause was confirmed by changing one thing at a time on the revision's
database at 12.5 ns. The table below gives the worst slack when the setup
repair starts and after its sizing step, the buffers inserted and the worst
slack that the stage reports.

============================================  ======  ========  ==========  ========  ======
Change                                        Start   Sizing    Sizing      Inserted  WNS
                                              (ns)    (ns)      step                  (ns)
============================================  ======  ========  ==========  ========  ======
none                                          +0.263  +0.220    taken back  7,968     +1.813
setup margin 0.03 ns                          +0.263  +0.220    taken back  26        +1.621
setup margin 0.04 ns                          +0.263  +0.220    taken back  7,971     +1.810
``test_mode`` held at 0                       +0.357  +0.302    taken back  17        +1.664
paths from both test inputs false             +0.307  +0.251    taken back  22        +1.770
the same, setup margin 0.13 ns                +0.357  +0.302    taken back  8,029     +1.656
placement without the tie nets' layer range   +0.263  +0.220    taken back  7,968     +1.813
placement without the spare cover             +0.263  +0.220    taken back  8,141     +1.815
placement without the channel strip           -0.277  +0.928    kept        2,714     +1.582
placement without the reset trees             +0.357  +0.302    taken back  23        +1.623
placement without moving the reset stages     -0.555  +1.225    kept        19        +1.327
============================================  ======  ========  ==========  ========  ======

The buffering follows whenever the sizing step is taken back with ends below
the aim, and the margin at which it starts moves with the sizing step's
slack as the aim predicts. The tie nets' layer range and the spare cover
play no part.

3. Fix
======

The speed grade's top reads layout constraints of its own,
``flow/xbf_top_100/flow.sdc``. They are the functional constraints with every
path launched at ``test_mode`` and ``scan_en`` declared false, in every stage
that reads them. The sign-off constraints are unchanged. The own check
``test_inputs_held`` shows that both sign-off modes hold the two ports
constant, so that the exception removes nothing that sign-off times.

On the speed grade's own partition views the fault showed at 10 ns as well.
The worst ends were ``test_mode`` paths into the partition reset pins
(-2.545 ns at ``u_part0/rst_n``), which sizing could not mend, so the sizing
step was taken back and the repair rebuffered from there.

The table below gives the stage before and after the fix. The speed grade's
column after the fix is that of the build of run 026, whose partition
budgets and spare cover differ from those of the stock column.

==============================  =========  =========  =========  =========
Figure                          Revision   Revision   Speed      Speed
                                12.5 ns    12.5 ns    grade      grade
                                stock      fixed      stock      fixed
==============================  =========  =========  =========  =========
start of the setup repair (ns)  +0.263     +0.307     -2.545     -0.947
sizing step                     taken      taken      taken      kept
                                back       back       back
buffers inserted                7,968      22         7,219      3,580
buffers removed                 2,441      0          718        610
worst slack after (ns)          +1.813     +1.770     +0.390     +0.534
==============================  =========  =========  =========  =========

The 3,580 buffers that stay at 10 ns are the speed grade's own repair. Its
functional paths miss by up to 0.947 ns at placement, most of them from
``beam_ready`` into the merger's lane buffers and into the partition pins
``vec_*`` from the west skid buffers. Sizing brings them to -0.055 ns with
117 ends still failing, and the buffering steps close them. On the trial database,
sizing alone inserted no buffer and ended at +0.212 ns, and buffering without
removal inserted 1,930 and ended at +0.726 ns. The 1.1 top's placement script
on the same netlist gave 3,323 buffers at +0.962 ns.

The rebuilt logic brought a second fault. The repair may rebuild a mux with
its neighbours into other gates, and on the speed grade it turned the bypass
mux of partition 3's reset into an and-or of ``test_mode``, ``rst_n`` and the
reset register. The function was kept, but ``rst_n`` then reached the
partition's reset pin in the functional mode, where only the case analysis on
``test_mode`` had cut it, and sign-off's crossing check failed on it. A stage
of its own, ``4_bypass`` (``flow/xbf_top_100/bypass.tcl``), now sets
dont_touch on every mux whose select comes from ``test_mode`` through buffers
or inverters (20 of them) ahead of the repair, and the crossing check passes.

4. Not checked or weak
======================

The repair itself is unchanged. A sizing step that is taken back with ends
below the aim still starts the buffering steps. On the revision with the fix
the sizing step keeps only 14 ps above the aim, and at a setup margin of
0.07 ns the buffering returns (7,963 buffers). The speed grade's placement
repair keeps about 3,600 buffers, some of which buy slack beyond its margin.
No limit binds on them, and they were left.

The 2.0 flow and its databases were not changed, and the revision's
README line on the buffers now names the cause. Sign-off of the revision was
not run with the fix.
