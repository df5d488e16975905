.. ============================================================================
.. 000-first-synthesis.rst : cell counts and the number of units
.. ============================================================================

====================================
Run 000: first synthesis, unit count
====================================

1. Purpose
==========

The partition's size parameter ``MAC_UNITS`` may lie between 12 and 18, and
the planned partition size was about 18,000 cells. The first synthesis of the
full RTL counts the cells at both ends of the range, so that the parameter
can be set to the value nearest the plan.

2. Results
==========

The counts below come from the project's synthesis script (slow corner,
registers kept with their names and polarity, clock gates inferred) on the
RTL at commit 6cc2fa9. Buffers and ties are included.

=========  ========  =========  ============  ===================  ===================
Level      Units     Cells      Registers     Cell area (um2)      Slack in synthesis
=========  ========  =========  ============  ===================  ===================
xbf_part   18        12,823     3,851         161,392              -0.52 ns
xbf_part   12        11,046     3,692         145,397              -0.64 ns
xbf_top    18        13,978     4,090         top logic only       -1.13 ns
=========  ========  =========  ============  ===================  ===================

The slack in synthesis is an estimate with wire loads from the LEF and no
placement. The placed partition met the slow corner with a worst setup slack
of +0.785 ns before the clock tree (see the layout runs table).

3. Decision
===========

``MAC_UNITS`` stays at 18. Only 18 units give the required two vectors a
cycle (160 M vectors/s); 12 units give 107 M vectors/s. At 18 units the
partition comes to 12,823 cells, 71% of the plan's 18,000, because the
accumulators and the dump buffer dominate and the 4-bit multipliers are
small. The corrected planned size of the partition is therefore about 13,000
cells, against the locked ceiling of 36,000. No function was added or cut to
approach the plan.

The top's own logic comes to 13,978 cells against a plan of 11,000 and a
locked ceiling of 22,000. The two 16-sample lane buffers of the merger and the
four bank controllers take most of it.

4. Not checked
==============

The 12-unit build was synthesized and simulated alone. It was not placed.
