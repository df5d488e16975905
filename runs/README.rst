.. ============================================================================
.. README.rst : layout runs of both levels and their figures
.. ============================================================================

===========
Layout runs
===========

1. Runs
=======

Each run that decided something has a record in this folder, named by its
number. The table below gives the stage that each run reached and its
figures. Slack is the worst of both modes, setup at the slow corner and hold
at the fast corner. Overflow is that of global routing, and DRC counts the
router's markers unless the row names the sign-off decks.

=====  =========  ====================  ========  ========  ========  ==========  =======  ===============================
Run    Level      Stage reached         WNS (ns)  TNS (ns)  Hold      Overflow    DRC      Area
                                                            (ns)
=====  =========  ====================  ========  ========  ========  ==========  =======  ===============================
001    top        global route,         +0.255    0.000     +0.100    0           not      die 5.32 mm2, not routed
                  density 0.60                                                    routed
001    top        GDS, density 0.45     +0.416    0.000     +0.029    0           0        die 5.32 mm2, cells 0.281 mm2
003    partition  GDS, whole sign-off   +0.669    0.000     +0.094    0           0        die 0.444 mm2, cells 0.196 mm2
                                                                                  (decks)
003    partition  GDS after RTL         +0.760    0.000     +0.113    0           0        die 0.444 mm2, cells not
                  change, sign-off                                                         measured
                  groups
004    partition  GDS, whole sign-off   +0.760    0.000     +0.113    0           0        die 0.444 mm2, cells 0.197 mm2
                  on the new RTL                                                  (decks)
005    partition  GDS, whole sign-off   +0.760    0.000     +0.113    0           0        die 0.444 mm2, cells 0.197 mm2
                  passed                                                          (decks)
006    top        GDS, whole sign-off   +1.386    0.000     +0.074    0           0        die 5.36 mm2, cells 0.279 mm2
                                                                                  (decks)
007    top        GDS, whole sign-off   +1.386    0.000     +0.074    0           0        die 5.36 mm2, cells 0.279 mm2
                  passed                                                          (decks)
008    top        GDS, whole sign-off   +0.392    0.000     +0.072    0           0        die 5.36 mm2, cells 0.283 mm2
                  passed, equal                                                   (decks)
                  channels
009    both       make signoff from a   +0.392    0.000     +0.072    0           0        as runs 005 and 008
                  clean checkout,                                                 (decks)
                  passed
010    both       ECO sources, bench,   n/a       n/a       n/a       n/a         n/a      not laid out
                  coverage and mutants
                  passed
011    partition  GDS at the locked     +0.992    0.000     +0.118    0           0        die 0.427 mm2, cells 0.198 mm2,
                  outline, whole                                                  (decks)  49.6% used
                  sign-off passed
011    top        GDS at the locked     +1.497    0.000     +0.089    0           0        die 5.16 mm2, cells 0.280 mm2
                  outline, whole                                                  (decks)
                  sign-off passed
012    partition  ECO stage on run      +0.879    0.000     +0.118    0           0        die 0.427 mm2, 50.0% used
                  011, whole sign-off                                             (decks)
                  passed
012    top        frozen top with the   +1.497    0.000     +0.089    0           0        die 5.16 mm2, unchanged
                  ECO partition, whole                                            (decks)
                  sign-off passed
013    all four   make signoff from a   +0.879    0.000     +0.089    0           0        as runs 011 and 012
                  clean checkout of                                               (decks)
                  28e7102, passed
014    all four   release bars on the   +0.879    0.000     +0.089    0           0        as run 013
                  1.0 databases,                                                  (decks)
                  passed
015    top        GDS with lockup       +0.488    0.000     +0.087    0           0        die 5.16 mm2, cells 0.280 mm2,
                  latch, spares and                                               (decks)  240 spares
                  revision cells, both
                  tops passed
016    all four   make signoff with     +0.488    0.000     +0.087    0           0        as runs 011, 012 and 015
                  the release bars                                                (decks)
                  from a clean
                  checkout of 5e3b18b,
                  passed
017    top        metal change on the   +0.484    0.000     +0.087    0           0        die 5.16 mm2, unchanged; 36
                  1.1 ECO top, open                                               (decks)  spares used, 4 masks changed
                  on the lane 1 slew
018    all five   make signoff from a   +0.484    0.000     +0.087    0           0        as runs 016 and 017
                  clean checkout of                                               (decks)
                  61501ba, four
                  passed, the metal
                  change failed on
                  the lane 1 slew
019    top        three lane 1 clamp    +0.613    0.000     +0.077    0           0        die 5.16 mm2, unchanged; 36
                  placements as                                                            spares used in each
                  trials, flow timing
                  and checks, none
                  within the slew
                  limit
020    all five   make signoff from a   +0.484    0.000     +0.087    0           0        as runs 016 and 019
                  clean checkout of                                               (decks)
                  84eb119, four
                  passed, the metal
                  change failed on
                  the lane 1 slew
021    top        base-layer revision   +1.572    0.000     +0.125    0           0        die 5.16 mm2, cells 0.288 mm2,
                  (2.0), whole                                                    (decks)  750 spares
                  sign-off passed
022    top        metal-only trial of   +1.533    0.000     +0.129    n/a         0        die 5.16 mm2, unchanged; 15
                  the revision's spare                                                     logic spares and 5 buf_4
                  plan, first map shut                                                     used
                  in by tie stubs,
                  second within the
                  slew limit
023    all six    make signoff from a   +0.484    0.000     +0.087    0           0        as runs 016, 019 and 021
                  clean checkout of                                               (decks)
                  83cdad9, five
                  passed, the metal
                  change failed on
                  the lane 1 slew;
                  release 2.0
024    both       100 MHz trial: 2.0    +0.339    0.000     n/a       n/a         n/a      die 0.427 mm2 and 5.16 mm2, as
                  RTL placed at 10 ns,                                                     2.0
                  paths by class
025    top        placement repair's    +0.534    0.000     n/a       n/a         n/a      3,580 buffers inserted at 10
                  buffers, cause and                                                       ns (7,219 before), 22 at 12.5
                  fix at 10 ns                                                             ns (7,968 before)
026    both       100 MHz first full    +0.515    0.000     +0.097    0           0        die 0.427 mm2, 49.8% used; top
                  pass, partition                                                 (decks)  5.16 mm2, 809 spares
                  passed, top open on
                  1 listed slew pin
027    top        speed top's slew and  +0.614    0.000     +0.131    0           0        die 5.16 mm2, 87,812 cells in
                  antenna closure from                                            (decks)  all, 1,934 diodes
                  flow and sign-off
                  correlation, both
                  levels passed
028    all eight  make signoff from a   +0.484    0.000     +0.087    0           0        as runs 016, 019, 021 and 027
                  clean checkout of                                               (decks)
                  107d6b1, seven
                  passed, the metal
                  change failed on
                  the lane 1 slew;
                  release 3.0
029    both       3.0's power by class  n/a       n/a       n/a       n/a         n/a      82.24 mW of standard cells and
                  and unit, stage                                                          SRAM Liberty power, 1,896
                  trials of the clock                                                      free-running top registers
                  tree and placement                                                       (7.95 mW)
                  repair
030    both       power-recovered       +0.149    0.000     +0.092    0           0        top 103.81 mW, partition
                  grade, five passes,                                             (decks)  10.81 mW, 49.7% used
                  the last signed off
031    all ten    make signoff from a   +0.149    0.000     +0.092    0           0        as runs 016, 019, 021, 027
                  clean checkout of                                               (decks)  and 030
                  ab4d371 in three
                  lanes, nine passed,
                  the metal change
                  failed on the lane
                  1 slew; release 3.1
032    top        top revision of the   +0.976    0.000     +0.124    0           0        top 103.24 mW, 85,093 cells
                  speed grade, ten                                                (decks)  as placed, 0 setup repair
                  layouts, the last                                                        buffers
                  signed off
033    all        make signoff from a   +0.149    0.000     +0.092    0           0        as runs 016, 019, 021, 027,
       eleven     clean checkout of                                               (decks)  030 and 032
                  34cd374 in three
                  lanes; release 3.2
034    both       CI on the shipped     n/a       n/a       n/a       n/a         n/a      3.1 partition placed, as run
                  levels: 3.1                                                              030
                  partition placed
                  and proved, groups
                  of both levels
=====  =========  ====================  ========  ========  ========  ==========  =======  ===============================
