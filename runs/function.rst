Function checks on the RTL
==========================

``signoff run signoff/cancan_cre.toml --only lock,design,bench,goals`` and ``--only mutants,coverage`` on commit
718cd67, the first RTL on which every bench run passes.

Before that commit the bench found two faults. The hazards run hung when an own host's RD contribution that is
also forwarded completes its slot: the merge started its release packet, whose later beats then waited in CC
behind the contribution's own forwarded copy, which the merge could not take. A release of that kind now starts
only when it is complete. The workload run measured 0.9637 and then 0.9734 beats per cycle, because a completing
8-beat contribution waited at CC for the whole 8-beat release FIFO to drain. The FIFO now holds 16 beats.

======================================== ============ ==============
Figure                                   before       at 718cd67
======================================== ============ ==============
``bench_beats_per_cycle``                0.9734       1.0000
``bench_fp32_elements_per_cycle``        7.7872       8.0000
``bench_lookups_per_cycle``              1.0000       1.0000
``bench_header_latency_cycles``          6            6
``bench_result_latency_cycles``          9            9
``bench_passthrough_latency_cycles``     2            2
``run/test=hazards``                     fail         pass
======================================== ============ ==============

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 18 s
    PASS  bench        14 of 14 items passed, 40 s
    PASS  coverage     3 of 3 items passed, 55 s
    PASS  mutants      2 of 2 items passed, 384 s

The 11 runs simulate in under a second together; the bench check's 40 s is mostly the Verilator build. The result
latency of 9 cycles is the BF16 case; FP32 and INT32 take 8. Coverage is 100% of 558 lines and of the branches.
Mutants: 29 of 30 caught over all modules and 18 of 20 in control logic. The survivors were:

- ``cre_lane.sv:287``, bit 7 of ``big_exponent`` inverted in the compare with 253 that flags a rounding carry into
  the largest exponent. No vector rounds a sum up across that exponent.
- ``cre_slot_table.sv:401``, ``wb_valid`` stuck at 1 in the lanes' clock enable. It keeps the lanes clocked a
  cycle longer, which no port shows.
- ``cre_slot_table.sv:164``, the match correction of slot 36 for an entry written at the same edge. No vector
  sends a contribution right behind the one that allocates slot 36.

The goals check needs ``macro_area_um2`` from a placed database, so it was not judged by this run.
