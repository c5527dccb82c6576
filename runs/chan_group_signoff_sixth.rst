Partition on its second outline
===============================

The partition was floorplanned again to the outline of the second floorplan,
1125.12 x 967.68 um (252 rows of core, 57.98%), and taken from floorplan to filled GDS on the
synthesis of run g (the partition's RTL is unchanged since commit c53114b), eight threads, then
through ``signoff run signoff/chan_group.toml`` on its filled GDS. The RTL of the sign-off runs
is that of commit 59758a0 and later, whose top carries the scan links.

Run h
-----

Floorplan to filled GDS took 28 minutes. The detailed route ended clean::

    [INFO DRT-0199]   Number of violations = 10105.
    [INFO DRT-0199]   Number of violations = 2758.
    [INFO DRT-0199]   Number of violations = 2437.
    [INFO DRT-0199]   Number of violations = 65.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

Sign-off failed on two checks::

    FAIL  electrical   13 of 19 items passed, 855 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_rrc.u_samples.g_slot[2].slot_clk/X 16 (at most 8)
    FAIL  record       17 of 18 items passed, 0 s
            fail power_mw: 33.002, recorded as 33.788 (within 0.676)

The tree builder had left the root of one gated subtree driving 16 buffers. The record still
held run g's figures, from the old outline.

Run i
-----

``flow/common/clock_fanout.tcl``, sourced by the partition's clock hook, gives a clock buffer
with more than eight loads copies on the same input and shares its loads among them from west
to east, so the tree gains no level::

    clock_fanout: clkbuf_0_u_rrc.u_samples.g_slot\[2\].slot_clk drove 16 loads, shared among 2 buffers

Clock tree to filled GDS took 23 minutes, and the route again ended with 0 violations. The
sign-off run was made with ``--record``, which wrote this layout's figures to
``runs/signoff.csv``::

    SIGNOFF PASS chan_group: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run g (first outline)
     - Run i
   * - Die (um)
     - 1103.52 x 986.58
     - 1125.12 x 967.68
   * - Setup, slow (ns)
     - +0.190
     - +0.244
   * - Hold (ns)
     - +0.099
     - +0.079
   * - Power (mW)
     - 33.48
     - 33.01
   * - IR drop, worst rail
     - 
     - 0.106% (1.27 mV, VDD)
   * - Mutants, all and control
     - 24 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Verdict
     - OPEN (mutants)
     - PASS

The mutant draws pass with the partition's own bench as an extra bench
(``runs/partition_bench.rst``). Sign-off notes that the design's own bench alone, the one that
binds at a release, catches 80% of the "all" draw, below its bar of 85%.
