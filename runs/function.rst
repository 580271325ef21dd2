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

Review fixes
------------

A second review of the plan's changes gave cases that the bench then ran (hazards, latency and reset runs). Two
failed on the RTL and were fixed at commits 4d2021c and f386975 (design review DR-14 and DR-17):

- The hold on a release lapsed when an idle cycle inside an own host's forwarded and completing contribution
  emptied CC, and the hazards run deadlocked with credits returned one at a time. The hold now lasts until the
  packet's last beat leaves CC.
- The forwarded copy of an own host's BF16 contribution left CC with the beat's second cycle and reached the
  egress in cycle 7. It now leaves in the first.

One case stays open (DR-16): an own host's 4-beat BF16 RD or RH contribution that is forwarded and completes its
slot gives its first result beat 10 cycles after its last beat. The latency run prints it as a note line, and it
stands in signoff/pending.

============================================= ========= =========
Own host's BF16 contribution, link rate        before    after
============================================= ========= =========
forwarded copy, header latency, 1 to 4 beats  7         6
result latency, 1 beat                        9         9
result latency, 3 beats                       10        9
result latency, 4 beats                       11        10
============================================= ========= =========

On commit f386975 all 11 runs pass and the figures above are unchanged. Coverage is 100% of 570 lines and 216
branches; mutants 29 of 30 and 18 of 20 in control. The survivors:

- ``cre_lane.sv:287`` (above). A proof with Yosys ``sat`` on the lane showed that the term it guards can never
  change a result: a sum of two significands stays below 4, so no rounding carries two binades up. The term is
  redundant logic, listed here and left in the RTL.
- ``cre_slot_table.sv:401`` (above). Every register that the longer clocking loads is read only under the valid
  bit of the stage that loaded it, and a lockstep simulation of all 11 runs from 5 random starts showed no output
  difference. This was argued and simulated, not proved.
- ``cre_classifier.sv:304``, the hold applied to every completing contribution and not only to forwarded ones.
  Releases then start only when complete, which delays the first result beat of a multi-beat contribution but
  stays inside the 9-cycle bound counted from the last beat, so no check at the ports can see it.

The slot-36 survivor of the first run is now caught by a hazards case that sends a contribution right behind the
one that allocates each slot.
