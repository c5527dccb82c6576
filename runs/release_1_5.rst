Release 1.5
===========

Release 1.5 went on from release 1.4's build (``runs/release_1_4.rst``), in the same clone, after
the clone was brought forward to the commits that mend the ECO stage. Release 1.4 had built the
partition to its filled GDS, its views from sign-off's parasitics and its insertion delay, and
the top to its detailed route with 0 violations, from commit 205fdd0; the flow, constraints and
RTL of those stages are the same at this release's commits, whose changes since 205fdd0 touch
only the ECO stage, the pool test and documents. From the top's ECO stage on, every step ran
again: ``make snowbell-eco snowbell-final snowbell-fill snowbell-views``, then the steps of
``make signoff-checks`` (listed below with how they were run), then ``signoff run --release`` at
both levels. Every figure below is from this run unless another run is named.

Three starts of the ECO stage
-----------------------------

- 02:23 UTC, commit 5d052c4 (setup repair without buffer removal, against release 1.4's
  GRT-0703). Stopped by hand at 02:33 UTC after its setup repair. The repair ran on placement
  estimates with the flow's constraints, where the 145 worst endpoints are the pclk flops' scan
  enables from ``scan_en`` (-0.755 ns, not timed in sign-off's modes) and no functional path
  misses. Timed meanwhile with sign-off's functional constraints on the stage's extraction, the
  routed top before the stage had one functional miss, the register file's read data::

      u_registers.access_addr[2] -> u_registers.core_rdata[1]   slow, extracted     -0.269 ns
      u_registers.access_addr[3] -> u_registers.core_rdata[1]   slow, estimates     +0.931 ns

  On the extracted wires a weak ``sg13g2_a21oi_1`` drives 0.158 pF with a 2.0 ns slew (1.634 ns
  of delay), and ``_13911_`` (``sg13g2_nor2_1``) drives 0.090 pF; the estimates leave out most of
  the long wires' resistance. A trial on the same database showed ``repair_timing`` on the
  extracted wires mending the path by one resize.
- 02:33 UTC, commit 263bf57 (setup repaired on the extracted wires, in sign-off's functional
  mode, before the placement estimates take over for hold and fanout; margin 0.05 ns). The stage
  read ``eco: functional setup -0.269 ns on the extracted wires``, resized one cell, and read
  +0.074 ns at slow and +2.814 ns at fast after; hold repair found no miss; 333 cells new,
  resized or moved and 25,557 nets routed again. The detailed route reached 0 violations at
  03:58 UTC (first pass 28,532), the antenna check then found 64 nets, and the first antenna
  round stopped at 03:59 UTC::

      [ERROR DRT-0352] Input route guides are congested.

  The incremental global route ends with congestion, which the stage allows (GRT-0115), and the
  antenna repair's own incremental route marks the guides that it makes as congested.
- 04:23 UTC, commit a91b3a8 (the congestion marks taken off the guides before each detailed
  route, and the routed database written before the antenna rounds). Same repair as the second
  start, and the same first detailed route to 0 violations by 05:55 UTC. Four antenna rounds
  followed, each unmarking the guides that the antenna repair had marked and ending at 0
  router violations (antenna nets 64, 15, 4, 1, then 0; the first round's route took about 1 h
  with 8 violations left for seven iterations before it cleared them). The stage ended at
  07:34 UTC::

      eco before: slow setup -0.477796 ns, hold 0.055175 ns
      eco before: fast setup 2.891003 ns, hold 0.045417 ns
      eco before: 6 slew, 4 capacitance and 0 fanout pins over
      eco sized: 4 cells; 0 slew, 0 capacitance and 0 fanout pins over on the old wires
      eco: 595 nets of the clock balance marked for the route
      eco: functional setup -0.269 ns on the extracted wires
      eco: functional setup after repair: slow 0.074341 ns
      eco: functional setup after repair: fast 2.814261 ns
      eco: 333 cells new, resized or moved; 25557 nets routed again
      eco: 0 guides marked congested made again unmarked
      eco: 2349 guides marked congested made again unmarked
      eco: 494 guides marked congested made again unmarked
      eco: 132 guides marked congested made again unmarked
      eco: 24 guides marked congested made again unmarked
      eco after: slow setup -0.447950 ns, hold 0.130481 ns
      eco after: fast setup 2.802859 ns, hold 0.042833 ns
      eco after: 0 slew, 0 capacitance and 0 fanout pins over

  The slacks before and after are on the flow's constraints, which leave ``scan_en`` free: the
  -0.448 ns are its paths into the pclk flops' scan enables, which sign-off's modes do not time.
  Timed after the stage with sign-off's mode constraints (``func.sdc``, ``shift.sdc``) on the
  stage's own extraction of the new route (the kit's nominal rules, capacitance scaled by 1.12
  and 0.88; an estimate of sign-off's figure, not sign-off's), the top's worst paths were:

  .. list-table::
     :header-rows: 1
     :widths: 30 35 35

     * - Mode
       - Setup at slow
       - Hold at fast
     * - func
       - +0.28 ns (``u_registers.core_rdata[4]``)
       - +0.04 ns (``u_egress.capture_q[14]`` scan input)
     * - shift
       - +16.33 ns (chain 6's first lockup latch)
       - +0.04 ns (the same)

  Each antenna round reruns the router on the whole top, and the first took about an hour. The
  stage inserts its antenna diodes only after the detailed route; the route stage repairs them
  on the global route first, which left it 14, then 2 nets after the detailed route in release
  1.4.

Partition sign-off on the current RTL
-------------------------------------

``make signoff-chan_group`` (``signoff run signoff/chan_group.toml --record -j 8``) ran from
07:07 to 07:49 UTC, beside the top's ECO stage and the steps after it, and wrote the
partition's rows of ``runs/signoff.csv``::

    SIGNOFF PASS chan_group: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

Its figures against release 1.3's, which carried the former mapper:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3
     - Release 1.5
   * - Setup slack at slow
     - +0.246 ns
     - +0.137 ns
   * - Hold slack
     - +0.102 ns
     - +0.093 ns
   * - Power at the workload (typical)
     - 28.302 mW
     - 29.075 mW
   * - Cell area
     - 700,266 um2
     - 705,328 um2
   * - Cells after synthesis
     - 42,430
     - 42,681
   * - Wire length
     - 1,484,620 um
     - 1,492,250 um

The mutants check passed with the draw at 90.0% over all modules by the design's own bench
(survivors 1, 2 and 22: the RRC's sample push, a slot's arrival count and its pad count), and the drc check took 2,472 s
beside the other runs.

Partition release run before the record
---------------------------------------

A release run of the partition at 02:23 to 02:45 UTC, before ``make signoff-chan_group`` had
recorded this release, passed every check but record::

    SIGNOFF FAIL chan_group (not signed off): 28 passed; failed: record; not applicable: frozen, macros, rebuilt, levels, faults
    fail power_mw: 29.075, recorded as 28.302 (within 0.566)

The recorded row was release 1.3's, with the former mapper.

After the ECO stage
-------------------

``make snowbell-final`` and ``make snowbell-fill`` ended at 07:37 and 07:44 UTC, and
``make routed-figures`` drew ``runs/snowbell_routed.png`` and ``runs/chan_group_routed.png``
from this build (0 router markers). The first ``make snowbell-views`` stopped in sign-off's
parasitics step on the top, whose check found nothing under the pending row
``snowbell:parasitics`` (release 1.3's three open nets) and asked for the row's removal. The
rows ``snowbell:routing``, ``lvs`` and ``parasitics`` were removed (commit 28820a7) and the
views step was started again at 07:47 UTC, followed by ``make signoff-snowbell`` and the
project's own checks in parallel lanes.

Sign-off and the project's checks
---------------------------------

``make signoff-snowbell`` (``signoff run signoff/snowbell.toml --record -j 8``) ended at
08:23 UTC::

    SIGNOFF FAIL snowbell (not signed off): 29 passed; failed: electrical, record; not applicable: frozen, rebuilt, faults

- electrical: one pin over its limit, at slow in both modes::

      capacitance/func/slow_1p08V_125C  1 pins over; worst u_pool.g_bank[0].bank_out_group[0]$_DFF_PN0_/Q 300.4 fF (at most 300)

  The ECO stage's own extraction had read no load miss after its route (``eco after: 0 slew, 0
  capacitance and 0 fanout pins over``); it sized only drivers over a limit, with no margin.
- record: nothing failed under the pending row ``snowbell:record`` (release 1.3's reason), and
  sign-off asked for its removal; the figures themselves were within the recorded rows.
- Every other check passed, among them slack (setup +0.283 ns at slow, hold +0.043 ns at fast,
  both modes), routing, lvs, parasitics, drc (3 of 3), antenna, ir, gatesim (24 of 24), rtl,
  mutants (2 of 2) and power: 139.6 mW at the workload (target at most 158.9 mW), of it the
  top's own 23.302 mW and each partition 29.075 mW by its own run.

The project's own checks on the same build:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Result
   * - ``make check-floorplan``, ``check-floorplan-selftest-top``
     - pass; the selftest failed on its planted faults
   * - ``make scan-shift``, ``make fourstate``, ``make tm2-spacing``
     - pass
   * - ``make current-density``
     - pass: partition worst 17.56% of the LEF's DC limit (Metal1 in cell pins), top worst
       37.19% (Metal1 in cell pins)
   * - ``make flat-timing``
     - ``FLAT TIMING PASS``: all four runs (func and shift at slow and fast), after its selftest
       failed on both bad inputs
   * - ``make clock-report``
     - ``CLOCK REPORT FAIL: 2 of 12 runs failed``: at slow in both modes the top's register
       skew is 0.346 ns (at most 0.30) and partition 3's copy sits 0.107 ns before the top's
       mean (at most 0.10); bank leads 0.394 to 0.503 ns and bank clock slew 0.046 ns pass. The
       partition's six runs and the top's typical and fast runs pass
   * - ``make power-breakdown``
     - ``POWER SELFTEST FAIL``: the selftest's unreadable-netlist fault named a cell line of the
       former netlist and could not be planted; the breakdown itself did not run
   * - ``make handoff``
     - ``HANDOFF FAIL``: its selftest passed (6 of 6), then the package stopped on the failed
       slow clock report

The top's clock skew comes from one leaf: bank 2's request-clock leaf
``clknet_3_1__leaf_u_pool.g_bank[2].request_clk`` at 4.165 ns, where the next latest leaf is at
4.095 ns and the earliest at 3.819 ns. The ECO stage's balance had put a delay cell 17 um in front
of its leaf buffer and foretold a step of 0.136 ns; the incremental global route, allowed
congestion, led that net 88 um west on Metal5 and back, and the delay cell then drove 33 fF with
a 0.216 ns slew (0.270 ns, and 0.188 ns in the leaf buffer). Of the top's clock nets, 20 had guides
more than 20 um beyond their pins' extent, most of them nets of the balance in the pool column.

Partition release run
---------------------

``signoff run signoff/chan_group.toml --release -j 8 --out build/signoff/chan_group.release``,
07:49 to 08:02 UTC, after the record::

    SIGNOFF PASS chan_group: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Its figures equal the recorded row. The top's release run was not started: its sign-off had
failed.
