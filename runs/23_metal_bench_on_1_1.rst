Release 1.2 bench on the 1.1 design
===================================

Release 1.2 changes the result buffer so that it also takes a set in the
cycle in which the last beat (YQ) of the held set is transferred, and the ID
word to 0x75E0_0102. The bench change is a patch of its own
(``metal/tb_result_take.patch``), applied after the 1.1 patches and the 1.2
RTL patches. The reset check's ID word is changed by
``metal/reset_check_id.patch``.

- ``extremes`` lines up ``cor_ready`` around the finish of the sets of
  windows 10 to 20, in its W = 4 windows at full rate. The bench has twelve
  runs, the most that sign-off takes, so the cases went into this run and
  no new run was added. The run is no longer than before (527 us).
- The finish cycle t of a set is not a port signal. The bench takes it from
  ``cor_valid`` rising in t + 1 for sets 8 and 9, which finish into an empty
  buffer, and requires them 16 block periods (6,144 cycles) apart. Every
  later set that finishes into an empty buffer must then rise exactly in its
  predicted cycle, or the cases stop with an error.
- Each case checks the beat offered in every cycle from t - 5 to t + 5 by
  lane and sequence number, and reads DROPPED_SETS over AHB before and after
  it. The link checks every transferred beat against the vectors. A set
  that the design drops is taken out of the expected beats, so one miss
  does not shift every later set. At the end DROPPED_SETS must be the
  vectors' count plus the two sets that the cases drop.
- ``reset_fabric`` reads ID in the first hclk cycle after two fabric resets,
  one cutting a STATUS read and one cutting an ID read, with OKAY and no
  wait state.
- Every ID read expects 0x75E0_0102.

==========================================  ==========================  ======================
case (last beat of the held set)            ``cor_ready`` high, from t  set finishing in t
==========================================  ==========================  ======================
one cycle before                            -4 to +4                    taken, XI in t + 1
in the finish cycle                         -3 to +4                    taken, XI in t + 1
one cycle after, YQ unsent in t             -2 to +1                    dropped
offered but not taken in t                  -4 to -2, +1                dropped
in the finish cycle, new set then held      -3 to 0                     taken, XI from t + 1
in the finish cycle of that held set        -3 to +4                    taken, XI in t + 1
==========================================  ==========================  ======================

What was run
------------

The 1.2 copy was made by ``make metal-source``. A second copy keeps the 1.1
RTL and takes only the bench and reset-check patches. Its configuration is a
scratch copy of ``signoff/tse_metal.toml`` with the design pointing at that
copy and the frozen table, goals and faults removed (``$SCRATCH`` is a
scratch folder)::

  make metal-source
  signoff run signoff/tse_metal.toml -j 3 --only lock,design,bench --out build/signoff/metal_bench
  python3 scripts/eco_source.py --root . --out build/metal_bench/src_1_1 \
      --design build/metal_bench/design_1_1.json eco/id_register.patch eco/tb_id_register.patch \
      eco/reset_check_id.patch metal/tb_result_take.patch metal/reset_check_id.patch
  signoff run $SCRATCH/metal_bench_on_1_1.toml -j 3 --only lock,design,bench \
      --out build/signoff/metal_bench_on_1_1

The result buffer's unit bench (its line in ``tests/unit/README.rst``) and
``make reset-check`` ran in each copy.

1.2 copy
--------

All twelve runs passed, in 3.8 s of simulation (3.7 s for 1.1)::

  PASS  design       14 of 14 items passed, 15 s
  PASS  bench        16 of 16 items passed, 139 s

  sets 8 and 9 finished in cycles 211986 and 218130
  last beat one cycle before: set 11 finished in cycle 230418 and was taken, DROPPED_SETS 0 to 0
  last beat in the finish cycle: set 13 finished in cycle 242706 and was taken, DROPPED_SETS 0 to 0
  last beat one cycle after: set 15 finished in cycle 254994 and was dropped, DROPPED_SETS 0 to 1
  last beat offered but not taken: set 17 finished in cycle 267282 and was dropped, DROPPED_SETS 1 to 2
  last beat in the finish cycle, then held: set 19 finished in cycle 279570 and was taken, DROPPED_SETS 2 to 2
  last beat of a set taken that way: set 20 finished in cycle 285714 and was taken, DROPPED_SETS 2 to 2
  ID 0x75e00102 in the first cycle after a fabric reset during a STATUS read
  ID 0x75e00102 in the first cycle after a fabric reset during an ID read

The unit bench printed ``PASS: 222 sets taken (17 as the last beat left),
102 dropped, 886 beats``, and the reset check passed with
``ID 0x75e00102 after reset`` in its log.

1.1 copy
--------

Five runs fail, and the other seven pass::

  FAIL  bench        11 of 16 items passed, 123 s
  SIGNOFF FAIL metal_bench_on_1_1 (not signed off): 2 passed; failed: bench

In ``extremes`` the 1.1 buffer drops sets 13 and 19, which finish in the
cycle of the held set's last transfer. The two cases that 1.1 also drops,
and the case one cycle before, give the same result as on 1.2. The cycle in
each line is the falling edge at which the bench looks, which shows the
next cycle::

  ERROR 228386.3 ns cycle 242706: last beat in the finish cycle: cycle t+1 offers nothing, expected lane 0 of set 13
  ERROR 228420.3 ns cycle 242742: last beat in the finish cycle: DROPPED_SETS went from 0 to 1, expected 0
  ERROR 263075.4 ns cycle 279570: last beat in the finish cycle, then held: cycle t+1 offers nothing, expected lane 0 of set 19
  ERROR 268851.2 ns cycle 285708: last beat of a set taken that way: cycle t-5 offers nothing, expected lane 0 of set 19
  ERROR 527290.3 ns cycle 560351: count checkpoint 2: DROPPED_SETS 4, expected 2
  BENCH FAIL: 18 errors

The ID reads fail on the release field, in the first cycle after a fabric
reset too::

  registers:     ERROR 35.3 ns cycle 38: ID reads 75e00101 after reset, expected 75e00102
  workload:      ERROR 109475.3 ns cycle 116339: ID reads 75e00101 after traffic, expected 75e00102
  reset_fabric:  ERROR 60857.8 ns cycle 64674: ID reads 75e00101 in the first cycle after a fabric reset
                 during a STATUS read, expected 75e00102

The unit bench stops at ``last beat in the finish cycle: set_dropped 1 in
cycle t, expected 0``, and the reset check fails with ``ID reads 75e00101
with hresp 0, expected 75e00102``.

=====================================  ==============  ===========================
run                                    1.2 copy        1.1 copy
=====================================  ==============  ===========================
extremes                               pass            fail, 18 errors
registers                              pass            fail, 4 errors (ID)
reset_fabric                           pass            fail, 2 errors (ID)
workload, both fills                   pass            fail, 1 error each (ID)
other seven runs                       pass            pass
result buffer unit bench               pass            fail
reset check                            pass            fail (ID)
=====================================  ==============  ===========================

Not checked
-----------

- Gate-level runs, coverage and mutants were not run with the new bench.
- The cases rely on the solver taking the same number of cycles for every
  window. A design that breaks this fails the cases and is not judged by
  them.
- The vectors come from the model with ``cor_ready`` always high in this
  part of ``extremes``. The sets that the cases drop are the bench's own
  reading of the 1.2 rule, not the model's.
- The registered fallback of the plan (XI from t + 2) would fail the cases
  in the finish cycle, because the bench holds the one exact cycle that the
  specification gives.
