.. ============================================================================
.. 010-eco-function.rst : function sign-off of the rounding ECO sources
.. ============================================================================

======================================================
Run 010: function sign-off of the rounding ECO sources
======================================================

1. Run
======

The patched sources were made with ``make eco-sources`` and signed off on
their function side only, both levels, with four jobs each::

    signoff run signoff/xbf_part_eco.toml --only design,bench,coverage,mutants --out OUT/part_eco -j 4
    signoff run signoff/xbf_top_eco.toml --only design,bench,coverage,mutants --out OUT/top_eco -j 4

A design may list twelve runs. The first attempt listed the twelve frozen
runs and the new ``rounding`` run, and the design check failed on it::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/runs: 13 runs (at most 12)

``reset_sweep`` changes no beam sample, so it moved to an extra bench of the
same testbench in both configurations, where coverage and mutants still run
it. The design lists the other eleven frozen runs and ``rounding``.

2. Result
=========

Both levels passed the four groups. The partition's lines are below.

::

    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        15 of 15 items passed, 84 s
    PASS  coverage     3 of 3 items passed, 107 s
            note: lines: 100.0% by the design's own bench alone, which is what binds at a release
            note: branches: 100.0% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 207 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

The top's lines are below.

::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 62 s
    PASS  coverage     3 of 3 items passed, 66 s
            note: lines: 100.0% by the design's own bench alone, which is what binds at a release
            note: branches: 99.5% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 389 s
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release

The top's three survivors are among those that the testbench plan lists for
the frozen design (the partition clock enable and the slice completion
registers). The figures of the sustained workloads, equal at both levels,
are listed below. The workload run
checks every beam sample against the patched model.

==============================  ==========  ==========
Figure                          workload    rounding
==============================  ==========  ==========
sustained rate (M vectors/s)    160.0       160.1
beam latency (cycles)           6           6
==============================  ==========  ==========

The partition's surviving mutants are the four that the testbench plan lists
for the frozen design and one in the ECO's logic: bit 7 of the real part's
sticky bits held at 0. That bit is read only at shifts of 9 or more, which
the partition's pins can carry but BEAM_SHIFT never does, since the register
stops at 8. The unit test of the output stage now runs every 4-bit shift and
fails on that mutant at shift 9::

    ERROR: re 384 im -32384 shift 9: data 0xc100 channel 1 first 0, expected 0xc101 channel 1 first 0

3. Checks seen failing
======================

Each new check was run once on a bad input. The results are listed below.

======================================  ==========================  ==========================================
Check                                   Bad input                   Outcome
======================================  ==========================  ==========================================
unit test, every sum and shift          frozen output stage         BENCH FAIL, first at sum -32,768, shift 0
``rounding`` run, samples               frozen RTL, patched model   BENCH FAIL, first at a limited sum
``rounding`` run, BEAM_SHIFT switch     ``cfg_beam_shift`` pins     BENCH FAIL, new value one cycle early
                                        into the output stage
``rounding`` run, tie and limit counts  ties moved to whole         BENCH FAIL at shifts 7 and 8, imaginary
                                        quotients                   part
``rounding`` run, switch while idle     ``beam_shift_q`` loaded     BENCH FAIL, first samples of the burst
                                        only while ``tree_valid``   with the old shift
======================================  ==========================  ==========================================

The first two are repeated by ``make eco-test-checks``. The others were made
on copies of the patched sources outside the repository, the last with the
run's earlier steps taken out, since the sample checks of those steps stop
the run first. The idle switch was added after the review of the plan; the
design and bench groups of both levels passed again with it (bench 27 s for
the partition and 26 s for the top), while coverage and mutants were not run
again. Some lines of
their logs follow::

    ERROR at 24625.0 ns, cycle 1970: lane 0: sample 0x8080 channel 0 first 0, expected 0x807f channel 0 first 0 (vector of cycle 1962)
    ERROR at 123225.0 ns, cycle 9858: BEAM_SHIFT 1 to 4, response in cycle 9827: sample 0x2818 in cycle 9829, expected 0x7f7f
    ERROR at 102531.3 ns, cycle 8203: shift 7: imaginary part without a tie of each sign
    ERROR at 23925.0 ns, cycle 1914: idle switch 0 to 3: lane 0 sample 0x7f7f in cycle 1914, expected 0x4f30

With the ties moved, random vectors of the padding and of the extreme
channels still give ties and neighbours at shifts 1 to 6, so the counts fail
only where such ties are rare.

4. Not checked
==============

Gate-level simulation, equivalence and everything after synthesis were not
run, because the ECO database does not exist yet. The layout parts of both
configurations, the files and the frozen tables, are still to be written.
The testbench copy was taken from the working tree of the frozen testbench
as it stood during the run.
