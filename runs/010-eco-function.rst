.. ============================================================================
.. 010-eco-function.rst : function sign-off of the rounding ECO sources
.. ============================================================================

======================================================
Run 010: function sign-off of the rounding ECO sources
======================================================

1. Run
======

The patched sources were made with ``make eco-sources`` and signed off on
their function side only, both levels, one after the other with four jobs
each. OUT is a build folder outside the repository::

    signoff run signoff/xbf_part_eco.toml --only design,bench,coverage,mutants --out OUT/part_eco -j 4
    signoff run signoff/xbf_top_eco.toml --only design,bench,coverage,mutants --out OUT/top_eco -j 4

The test of the output stage alone and the checks that the new tests fail on
the frozen output stage were run with::

    make eco-unit eco-test-checks ECO_BUILD=OUT/eco

A design may list twelve runs. The ECO designs list the twelve runs of the
frozen design, with ``rounding`` in the place of ``workload``. After its
cases of the rounding rule, the ``rounding`` run takes every step of the
workload run after its bring-up, with the same checks and the same FIGURE
lines. These are ordered traffic at full rate with the update enabled, the
results of the integrations, the weights of both sets, and the idle window.
Sign-off
therefore reads the sustained rate and the beam latency, which the top's
goals bound, from ``rounding``. An earlier form of the configurations ran
``reset_sweep`` as an extra bench, which a release does not count. It is in
the design's list again, and the extra bench is gone.

2. Result
=========

Both levels passed the four groups. The partition's lines are below.

::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        15 of 15 items passed, 70 s
    PASS  coverage     3 of 3 items passed, 70 s
    PASS  mutants      2 of 2 items passed, 142 s

The top's lines are below.

::

    PASS  design       14 of 14 items passed, 2 s
    PASS  coverage     3 of 3 items passed, 52 s
    PASS  bench        16 of 16 items passed, 52 s
    PASS  mutants      2 of 2 items passed, 359 s

The coverage and mutant figures of both levels are listed below.

=========  ===================  ===================  ==========  ==========
Level      Lines                Branches             Mutants     Control
                                                     caught      mutants
                                                                 caught
=========  ===================  ===================  ==========  ==========
xbf_part   100% (210 of 210)    100% (82 of 82)      26 of 30    19 of 20
xbf_top    100% (894 of 894)    100% (370 of 370)    30 of 30    17 of 20
=========  ===================  ===================  ==========  ==========

The figures that sign-off read from the ``rounding`` run, equal at both
levels, are listed below.

================================  ==========
Figure                            Value
================================  ==========
sustained rate (M vectors/s)      160.0
beam latency (cycles)             6
busy window (ns)                  276,569 to 372,569
idle window (ns)                  451,381 to 476,381
cycles of the run                 38,557
================================  ==========

The top's three survivors are among those that the testbench plan lists for
the frozen design (the partition clock enable and the slice completion
registers). The partition's survivors are the four that the testbench plan
lists for the frozen design and one in the ECO's logic: bit 7 of the real
part's sticky bits held at 0. That bit is read only at shifts of 9 or more,
which the partition's pins can carry but BEAM_SHIFT never does, since the
register stops at 8. The unit test of the output stage runs every 4-bit
shift and fails on that mutant at shift 9::

    ERROR: re 384 im -32384 shift 9: data 0xc100 channel 1 first 0, expected 0xc101 channel 1 first 0

The unit test checked 1,048,640 input sets and passed. The checks of
``make eco-test-checks`` passed, so the unit test and the ``rounding`` run
both fail on the frozen output stage.

3. Rounding cases
=================

Every case of the ``rounding`` run goes to channels of the even partition of
each stream, so ``u_part0`` sees all of them. The run counts the classes of
each part's sums at each shift and fails where a class is missing. It
requires a tie of each sign with k even and with k odd at shifts 1 to 8, and
the rounded values 127, 128, -128 and -129 wherever the sums of the part can
round to them. The counts of the run, over both streams, are listed below.
The ties are given as positive with k even, positive with k odd, negative
with k even and negative with k odd, and a dash marks a value that the sums
cannot reach.

=====  ===============  =================  ===============  =================
Shift  Real ties        Real 127, 128,     Imaginary ties   Imaginary 127,
                        -128, -129                          128, -128, -129
=====  ===============  =================  ===============  =================
0      none             30, 26, 26, 12     none             8, 10, 8, 8
1      61, 81, 97, 88   12, 22, 20, 8      65, 86, 72, 100  8, 16, 18, 6
2      36, 37, 30, 36   8, 18, 16, 8       24, 36, 44, 39   6, 16, 16, 7
3      24, 22, 33, 30   10, 19, 18, 9      32, 25, 25, 27   8, 17, 18, 6
4      24, 15, 28, 19   8, 18, 17, 8       19, 26, 22, 25   6, 18, 16, 7
5      19, 16, 20, 16   8, 17, 16, 8       19, 14, 19, 20   6, 16, 16, 6
6      16, 10, 12, 14   4, 8, 8, 4         16, 10, 13, 14   4, 8, 8, 4
7      36, 26, 26, 31   16, 6, 6, -        21, 8, 32, 58    32, 6, -, -
8      38, 16, 18, 36   -, -, -, -         28, 62, 10, 10   -, -, -, -
=====  ===============  =================  ===============  =================

A solving channel with real weights reaches sums of about 4,150 in both parts
at once. A wide channel, with weights of 127 on six stations and smaller ones
on two, reaches sums of up to 10,001 in one part at a time, which give the
four values at shift 6. At shift 7 the values come from the extreme channels:
every sample at -8 gives 16,320 and -16,320 in the real part and 16,384 in
the imaginary part, and one sample at -7 gives 16,193 and 16,256.

4. Checks seen failing
======================

Each new check was run once on a bad input. The results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Check
     - Bad input
     - Outcome
   * - unit test, every sum and shift
     - frozen output stage
     - BENCH FAIL, first at sum -32,768, shift 0
   * - ``rounding`` run, samples
     - frozen RTL, patched model
     - BENCH FAIL, first at a limited sum
   * - ``rounding`` run, samples at ties
     - output stage that rounds every tie up
     - BENCH FAIL at ties with k even of both signs in both parts, at every
       shift from 1 to 8
   * - ``rounding`` run, samples at the limits
     - output stage whose limit tests bits 14 to 8
     - BENCH FAIL at rounded 128 in both parts at shifts 0 to 7, and at
       rounded -129 in both parts at shifts 0 to 6
   * - ``rounding`` run, ties by sign and k
     - targets with k odd only and no random vectors
     - BENCH FAIL, real part without a tie with k even at shifts 2 to 6
       and 8
   * - ``rounding`` run, rounded values
     - no wide channel
     - BENCH FAIL, neither part reaches any of the four values at shift 6
   * - ``rounding`` run, rounded values
     - no vector with one sample at -7
     - BENCH FAIL, neither part reaches 127 at shift 7
   * - ``rounding`` run, rate and latency
     - ``beam_ready`` high half the time in the workload's steps
     - BENCH FAIL, 79.2 M vectors/s and 60 cycles
   * - ``rounding`` run, BEAM_SHIFT switch
     - ``cfg_beam_shift`` pins into the output stage
     - BENCH FAIL, new value one cycle early
   * - ``rounding`` run, switch while idle
     - ``beam_shift_q`` loaded only while ``tree_valid``
     - BENCH FAIL, first samples of the burst with the old shift

The first two are repeated by ``make eco-test-checks``. The others were made
on copies of the patched sources outside the repository. For the two output
stages, the copies of the testbench had a raised error limit and printed the
shift and both sums of every wrong sample, so that each failing case could be
counted. The last two were made on the run before the wide channel and the
workload's steps were added, with the run's earlier steps taken out, since
the sample checks of those steps stop the run first. Their steps are
unchanged. Some lines of the logs follow::

    ERROR at 33675.0 ns, cycle 2694: lane 0: sample 0x8080 channel 0 first 0, expected 0x807f channel 0 first 0 (vector of cycle 2686)
    ERROR at 55200.0 ns, cycle 4416: lane 0: sample 0x04fd channel 0 first 0, expected 0x04fc channel 0 first 0 (vector of cycle 4408)
    ERROR at 62681.3 ns, cycle 5015: shift 2: real part without a positive tie with k even
    ERROR at 143081.3 ns, cycle 11447: shift 6: real part never rounds to -129
    ERROR at 180131.3 ns, cycle 14411: shift 7: imaginary part never rounds to 127
    ERROR at 586681.2 ns, cycle 46935: sustained rate 79.2 M vectors/s
    ERROR at 123225.0 ns, cycle 9858: BEAM_SHIFT 1 to 4, response in cycle 9827: sample 0x2818 in cycle 9829, expected 0x7f7f
    ERROR at 23925.0 ns, cycle 1914: idle switch 0 to 3: lane 0 sample 0x7f7f in cycle 1914, expected 0x4f30

With k odd targets only, ties with k even still come from the limit ties
(126.5, 128.5, -127.5 and -129.5 times 2^n) and from the wide and extreme
channels unless those are taken out too. The imaginary part kept such ties
at every shift, and the real part at shifts 1 and 7.

5. Not checked
==============

Gate-level simulation, equivalence and everything after synthesis were not
run in this record, because they need the ECO database. The layout parts of
both configurations are the subject of the ECO layout runs.
