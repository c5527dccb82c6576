Release 1.3
===========

Release 1.3 is ``make signoff`` once from a clean clone of commit 33eafbe, from start to end
with no change to the checkout, then ``signoff run --release`` at both levels on what it built.
It is the first release with the partition's smaller clock tree, the top's clock tree built as
the specification plans it and the ECO stage's balance of that tree on the extracted wires
(``runs/power_recovery.rst``). The RTL is release 1.2's. Every figure below is from this run
unless another run is named.

The clone stood beside the locked limits, so the lock check ran. ``make signoff`` started at
04:01:54 UTC and its last step ended at 07:41:14 UTC (3 h 39 min).

Two earlier starts of the same procedure were stopped. The first, from commit 62a6d1c at 02:42
UTC, was stopped in the partition's route so that the ECO stage's balance could go in (commit
2061c34). The second, from 2061c34 at 03:12 UTC, stopped in the top's tree stage with
``invalid command name "NULL"``: since the clock nets were named with ``_net``, the tree-stage
balance no longer found a bank tap's net by its buffer's name. Commit 33eafbe takes the net from
the buffer's output pin, and its tree stage and global route were run on the second start's
placement before the third start.

Verdicts as printed
-------------------

::

    SIGNOFF PASS chan_group: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF FAIL snowbell (not signed off): 28 passed; failed: routing, lvs, parasitics; not applicable: frozen, rebuilt, faults

The partition is signed off at the release bars. The top is not: its routing, LVS and
parasitics checks fail on three open clock nets that the ECO stage's new balance made, and
every other check passes, power and slack at every corner in both modes included.
``make signoff`` itself ended ``7 passed, 5 failed``. Its own sign-off runs printed
``SIGNOFF PASS chan_group: 28 passed`` and ``SIGNOFF FAIL snowbell (not signed off): 27 passed;
failed: routing, lvs, parasitics``, each writing its figures to ``runs/signoff.csv``. Flat
timing, the clock report and the hand-off package then failed, since they refuse a netlist that
the extraction does not cover, and the power breakdown's selftest failed on a fault of its own
(below).

The partition's first release run was started too early, at 04:56 UTC, by a watcher that took
the partition's insertion-delay step (``signoff run --only parasitics``, which prints a
``SIGNOFF PARTIAL chan_group`` line) for ``make signoff``'s own sign-off run. It ended
``SIGNOFF FAIL chan_group (not signed off): 28 passed; failed: record``, because the recorded
rows were still release 1.2's. The release run above was started again once ``make signoff``
had recorded the partition (07:15 to 07:21 UTC). The top's release run ran from 07:34 to 07:50
UTC, after ``make signoff``'s own run of the top had recorded it.

How the run went
----------------

- Partition: synthesis to filled GDS, views and the insertion delay (``make chan_group-latency``)
  from 04:01 to 04:34 UTC on eight threads.
- Top: synthesis at 04:34, placement by 04:37, tree stage by 04:39 and global route by 04:44
  UTC, with no overflow after 14 extra iterations (22.09% usage, 3,453,544 um). The tree stage's
  balance ended at a register mean of 3.634 ns with the partition pins plus insertion delay at
  3.637 to 3.649 ns and bank leads of 0.458 to 0.549 ns, on the flow's wire estimate.
- Detailed route and its antenna rounds took 1 h 22 min on twelve threads and ended with 0
  violations. The global route's antenna repair went 109, 17, then 4 violations, and the two
  rounds after the detailed route ended at 0.
- Top ECO stage (``make snowbell-eco``, twelve threads), from 06:06 UTC:

  ::

      eco before: slow setup 0.187394 ns, hold 0.146091 ns
      eco before: fast setup 3.018903 ns, hold 0.056915 ns
      eco before: 0 slew, 1 capacitance and 0 fanout pins over
      clock_eco_balance: before: 3478 registers, mean 3.570 ns, 3.432 to 3.716 ns, skew 0.285 ns
      clock_eco_balance: before: partition_0 pin plus insertion 3.507 ns, offset -0.063 ns
      clock_eco_balance: before: bank_0 pin 3.355 ns, output registers 3.526 ns, lead 0.172 ns
      clock_eco_balance: before: bank_5 pin 3.174 ns, output registers 3.470 ns, lead 0.296 ns
      clock_eco_balance: 39 leaf nets moved, registers' mean foretold at 3.566 ns
      clock_eco_balance: foretold: 3478 registers, mean 3.566 ns, 3.460 to 3.704 ns, skew 0.244 ns
      clock_eco_balance: 47 cells in, out or resized
      eco: place11977 sg13g2_buf_1 -> sg13g2_buf_2
      eco sized: 1 cells; 0 slew, 0 capacitance and 0 fanout pins over on the old wires
      eco: 14 cells new, resized or moved; 25504 nets routed again
      eco after: slow setup 0.129957 ns, hold 0.086814 ns
      eco after: fast setup 3.006246 ns, hold 0.005034 ns
      eco after: 0 slew, 0 capacitance and 0 fanout pins over

  Before the step the tree already met the skew target on this route (0.285 ns), and the copies
  sat 0.053 to 0.063 ns early in the stage's view. Banks 0 and 5 led their output registers by
  only 0.172 and 0.296 ns. The step took chain cells out in front of banks 0, 3, 5 and 6 and of
  late leaves, added cells in front of banks 2 and 4 and of early leaves, and left the
  partition pins as they were: the 0.049 to 0.058 ns left was less than half a step, and one size
  down on the branch buffer did not come nearer. The whole top was then routed again on its
  guides in 51 minutes with two antenna rounds (50, then 6, then 0). The slacks after are on the
  flow's constraints, which leave scan enable free; sign-off's own figures follow. The step's
  foretold figures against the same extraction of the new route (``5_route_slow.spef``, read with
  the step's own measurement):

  .. list-table::
     :header-rows: 1
     :widths: 40 20 20 20

     * - Figure, slow corner
       - Before the step
       - Foretold
       - After the route
     * - Skew over the top's registers
       - 0.285 ns
       - 0.244 ns
       - 0.283 ns
     * - Copies from the top's mean (timing view)
       - -0.063 to -0.053 ns
       - -0.058 to -0.049 ns
       - -0.066 to -0.054 ns
     * - Bank leads on their own output registers
       - 0.172 to 0.587 ns
       - 0.440 to 0.558 ns
       - 0.394 to 0.586 ns

  The new route moved the registers by up to 0.05 ns and the bank pins by up to 0.06 ns from what
  was foretold, so the skew came back to within 0.02 ns of where it started.

Clock tree at the slow corner
-----------------------------

The clock report did not run on this layout: it refuses a netlist whose extraction leaves loaded
nets without parasitics, and the three open nets are such nets. The figures below are the ECO
stage's own measurement (``flow/snowbell/clock_eco_balance.tcl``) on the stage's output and its
extraction (``5_route_slow.spef``, sign-off's extraction as the stage makes it, with the three
open nets taken as wires of no length), read after the release. On run t1 the same measurement
gave the clock report's figures to the picosecond, and the copies are read through the
partition's timing view, 0.025 ns earlier than in the flat design on run t1. They are not the
clock report's figures, and the bank clock slew was not measured:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Target at slow
     - Limit
     - Release 1.2 (clock report)
     - Release 1.3 (stage's measurement)
   * - Skew over the top's 3,478 rise-edge registers
     - 0.30 ns
     - 0.897 ns
     - 0.283 ns (mean 3.583 ns)
   * - Copies from the top's mean
     - 0.10 ns
     - -0.066 to +0.187 ns
     - -0.066 to -0.054 ns
   * - Bank leads on their own output registers
     - 0.35 to 0.65 ns
     - -0.156 to +0.197 ns
     - 0.394 to 0.586 ns
   * - Bank clock slew
     - 0.19 ns
     - 0.047 ns
     - not measured

On these figures all three targets that were missed before are met, the skew by 0.017 ns.
They stay pending until the clock report judges a layout without open nets.

Power
-----

Sign-off's power check at typical on the workload passed at both levels. ``make power-breakdown``
failed on its own selftest (below), so ``scripts/power_breakdown.py`` was run after the release
on ``make signoff``'s own sign-off folders, and its sum check passed at both levels:

::

    The instance table adds up to 28.302 mW against the report's 28.302 mW (0.000 %, limit 0.5 %).
    The instance table adds up to 22.658 mW against the report's 135.865 mW less 4 x 28.302 mW (chan_group, own run), 22.658 mW (0.000 %, limit 0.5 %).

The total of 135.865 mW is 23.1% under release 1.2's 176.646 mW and 23.0 mW under the target of
158.9 mW. The top's clock tree takes 6.809 mW: 652 ``sg13g2_buf_4`` (4.041 mW), 338 ``buf_8``
(1.339 mW), 592 ``buf_1`` in delay chains (0.937 mW), 16 ``buf_16`` (0.343 mW), 46 clock gates
and 184 inverters of the tree builder's dummy loads.

Release 1.2 against release 1.3
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Total power at the workload (typical)
     - 176.646 mW
     - 135.865 mW (-23.1%, target at most 158.9 mW)
   * - Four partitions
     - 4 x 35.833 mW
     - 4 x 28.302 mW
   * - The top's own cells
     - 33.313 mW
     - 22.658 mW
   * - Partition: clock network, sequential, combinational
     - 12.961, 11.850, 11.022 mW
     - 5.448, 11.788, 11.066 mW
   * - Top's own: clock network, sequential, combinational
     - 17.314, 10.801, 4.425 mW
     - 6.809, 10.744, 4.332 mW
   * - Partition tree cells
     - 1,561 ``buf_16``, 32 ``buf_8``
     - 892 ``buf_4``, 650 ``buf_8`` (run p1's, the same partition)
   * - Top tree cells
     - 1,478, of them 992 ``buf_16``
     - 1,828: 652 ``buf_4``, 338 ``buf_8``, 592 ``buf_1``, 16 ``buf_16``, 46 gates, 184 inverters
   * - Top hold delay cells (``sg13g2_dlygate4sd3_1``)
     - 1,513
     - 918
   * - Top hold and repair buffers
     - 5,736 (3.210 mW)
     - 5,191 (3.154 mW)
   * - Top clock at slow: mean (skew)
     - 3.021 ns (0.897)
     - 3.583 ns (0.283), stage's measurement
   * - Copies from the top's mean at slow
     - -0.066 to +0.187 ns
     - -0.066 to -0.054 ns, stage's measurement
   * - Bank leads at slow
     - -0.156 to +0.197 ns
     - 0.394 to 0.586 ns, stage's measurement
   * - Partition insertion delay at slow (mean)
     - 1.509 ns
     - 1.924 ns
   * - Partition setup (slow), hold (fast)
     - +0.244, +0.079 ns
     - +0.246, +0.102 ns
   * - Top setup (slow), hold (fast), sign-off
     - +0.553, +0.042 ns
     - +0.256, +0.005 ns
   * - Flat timing
     - passed, +0.262 ns setup, +0.067 ns hold
     - not run (open nets)
   * - Top cells placed, cell area, wire length
     - 27,260, 480,645 um2, 3,057,624 um
     - 26,585, 442,093 um2, 2,962,788 um
   * - Top IR drop, worst
     - 0.75%
     - 0.27%
   * - ``make signoff``
     - 4 h 34 min, 11 passed
     - 3 h 39 min, 7 passed, 5 failed

Own checks in ``make signoff``
------------------------------

- ``check-floorplan`` passed at both levels, and its selftest failed on the planted faults of
  the top.
- ``scan-shift``: every chain shifts on both final netlists, and the cut, skipped, latch and
  enable copies fail as they must.
- ``fourstate``: no control output unknown in 10,000 ``clk`` cycles after reset, and its
  selftest fails on its planted faults.
- ``tm2-spacing``: 0 TM2.bR violations on the top's final GDS, wide lines 14.0 um apart.
- ``current-density``: partition worst 19.94%, top worst 20.07% of the LEF's DC limit, both on
  Metal1 (release 1.2: 20.81% and 49.59%).
- ``flat-timing`` failed. Its selftest's tight run ended ``flat timing: FAIL (parasitics do not
  cover the netlist)`` instead of a timing verdict, because the top's extraction leaves the three
  open nets without parasitics. The four runs were not reached.
- ``clock-report`` failed the same way in its selftest, so the twelve runs were not reached.
- ``power-breakdown`` failed in its selftest: the planted copies linked back to the sign-off
  folders by a relative path and read broken links. The breakdown itself passes on the release's
  folders (above), and the selftest is fixed in commit 879fc29.
- ``handoff``: its selftest passed 6 of 6, and the package stopped with ``HANDOFF FAIL: 16
  inputs missing or empty``, the twelve clock reports and four flat timing logs.

What stays open
---------------

- **The top's three open nets.** The ECO stage's balance made its new nets before the stage
  began its incremental route. The incremental route gave three of them, each within one or two
  gcells, no guide, and the detailed router left them open (``clock_eco_delay_2_net`` and
  ``_7_net`` in front of two leaf buffers of bank 4's output clock, ``clock_eco_delay_10_net``
  in front of ``clock_leaf_buffer_9``). Commit 879fc29 marks every net that the balance made or
  changed after the incremental route starts and gives a net still without guides its own guides
  over its gcells. On this release's routed database the stage, stopped before its detailed route,
  then gave all three nets guides. They stand in ``signoff/pending``.
- **Flat timing, the clock report and the hand-off package** were not run on this layout, for
  the same cause. The clock figures above are the ECO stage's measurement.
- **Hold at fast** is +0.005 ns at the top in both modes (release 1.2: +0.042 ns), from
  ``u_pool.g_bank[4].bank_req_mask[3]`` to bank 4's ``A_BM[24]``. The balance put delay cells in
  front of the early leaves of bank 4's output registers and then moved bank 4's clock pin
  0.127 ns later to keep its lead, which comes off the SRAM input hold of the bank's request
  paths (design review, rows 42 and 46). The stage's hold repair runs before its route, on the
  figure before the move, so it did not act. The balance does not yet weigh that hold.
- **The top's rows of ``runs/signoff.csv``** stay release 1.2's, as a failing run is not kept as
  the reference. The partition's rows are this release's.
