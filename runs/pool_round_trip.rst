Pool round trip with reads from both bank columns
=================================================

Each partition has its own return register in each bank column (banks 0 to 3 in the west
column, 4 to 7 in the east one, chosen by word address bits 11:9), and its return landing
register takes the one that holds data. Two partitions can therefore read from opposite columns
in the same cycle, for example group 3 from bank 0 while group 2 reads bank 4, and both must get
their word exactly seven cycles after their request registers, as the specification's Round trip
section requires for every read without contention.

The pool test already checked the seven cycles for all 32 partition-bank pairs, one read at a
time, and the order of reads when all four partitions share one bank. Neither case ever has two
columns returning data in the same cycle, so a pool whose columns shared one return path would
have passed it. We added a case for every ordered pair of partitions (12 pairs, the first reading
the west column and the second the east one, so each unordered pair is run with both column
assignments) and every bank of each column (16 bank pairs), 192 read pairs in all. For each,
both words are written with data unique to the case, the pool is drained, and then both reads
leave their request registers in one cycle. The testbench checks that the two reads were issued
in the same cycle, that each returns exactly once with its own word, and that each takes exactly
seven cycles.

Run
---

RTL of commit 88aa8f1 (``rtl/bank_pool.sv`` unchanged in the working tree), Verilator 5.046 with
the kit's SRAM model (``FUNCTIONAL``), two threads::

  bash tests/pool/run.sh

It printed one line and exited with status 0 in 7 seconds, most of which is the Verilator build::

  POOL PASS: 32 partition-bank pairs at 7 cycles, 192 opposite-column read pairs at 7 cycles, 192 contended reads in order

``make ci-pool`` gave the same line. The log (``build/bench/pool/pool.log``) holds one line for
each ordered pair:

.. list-table:: Opposite-column reads in one cycle
   :header-rows: 1

   * - West column read by
     - East column read by
     - Bank pairs met
     - West cycles
     - East cycles
   * - group 0
     - group 1
     - 16 of 16
     - 7
     - 7
   * - group 0
     - group 2
     - 16 of 16
     - 7
     - 7
   * - group 0
     - group 3
     - 16 of 16
     - 7
     - 7
   * - group 1
     - group 0
     - 16 of 16
     - 7
     - 7
   * - group 1
     - group 2
     - 16 of 16
     - 7
     - 7
   * - group 1
     - group 3
     - 16 of 16
     - 7
     - 7
   * - group 2
     - group 0
     - 16 of 16
     - 7
     - 7
   * - group 2
     - group 1
     - 16 of 16
     - 7
     - 7
   * - group 2
     - group 3
     - 16 of 16
     - 7
     - 7
   * - group 3
     - group 0
     - 16 of 16
     - 7
     - 7
   * - group 3
     - group 1
     - 16 of 16
     - 7
     - 7
   * - group 3
     - group 2
     - 16 of 16
     - 7
     - 7

Every one of the 384 reads took exactly 7 cycles (the log gives the range as "7 to 7" for each
side of each pair).

Faults
------

``tests/pool/selftest.sh`` runs the same test on three broken copies of ``bank_pool.sv`` in its
own build folder and requires each to fail with a named cause. It was run as::

  POOL_BUILD=build/h2 sh tests/pool/selftest.sh

and printed, in 20 seconds::

  selftest: shared_select fails as it must: FAIL cycle 2918: partition 1: read 1a6373f4, expected 1a99cc5f
  selftest: dropped_return fails as it must: FAIL cycle 4913: group 1 bank 4, read in one cycle with group 0 bank 0: read data missing
  selftest: held_return fails as it must: FAIL cycle 2959: group 1 bank 4, read in one cycle with group 0 bank 0: round trip 8 cycles
  POOL SELFTEST PASS

.. list-table:: Broken copies
   :header-rows: 1

   * - Copy
     - Fault
     - Summary line of the test
   * - ``shared_select``
     - The 2:1 select at the return landing registers is taken from any partition's west
       return, so an east read gets stale data
     - 32 of 32 pairs and 0 of 192 opposite-column read pairs
   * - ``dropped_return``
     - An east return is dropped while any partition receives from the west column
     - 32 of 32 pairs and 0 of 192 opposite-column read pairs
   * - ``held_return``
     - An east return waits one cycle behind a west return, as with one shared crossing
       (``tests/pool/held_return.patch``)
     - 32 of 32 pairs and 0 of 192 opposite-column read pairs

All three pass every case that the test had before and fail every one of the new read pairs,
each on the check it targets (data, a missing read, the cycle count).

Not checked
-----------

This is a zero-delay RTL simulation. The timing of the cross-column return hop is left to flat
timing. Two partitions reading different banks of the same column in one cycle, and more than
two partitions reading across the columns at once, are not separate cases. The self-test is not
part of ``make ci-pool``.
