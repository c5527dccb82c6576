Release 1.4 (stopped)
=====================

Release 1.4 was ``make signoff`` from a clean clone of commit 205fdd0, the first with the
mapper's standard first-quadrant labels, the timing views of both levels written from
sign-off's parasitics of each corner, and the ECO stage's hold repair after every clock balance.
It started at 18:50 UTC and stopped at 23:00 UTC in the top's ECO stage, with an error in the
stage's first setup repair (below); the run's log was read only after the working session had
ended. No level was signed off and no figure of ``runs/signoff.csv`` comes from it. Every figure
below is from this run's logs. Release 1.5 (``runs/release_1_5.rst``) went on from this build.

What ran
--------

- Partition: synthesis to filled GDS from 18:50 to 19:54 UTC, then the sign-off parasitics run,
  the three timing views from its netlist and each corner's SPEF
  (``flow/common/timing_view.tcl``) and the insertion delay by 19:57 UTC::

      timing view: .../chan_group_slow.lib from slow_1p08V_125C.spef
      timing view: .../chan_group_fast.lib from fast_1p32V_m40C.spef
      timing view: .../chan_group_typ.lib from typ_1p20V_25C.spef
      latency: 5201 registers, mean 2.2370 ns, 2 loads on clk, insertion delay 2.1100 ns

  Each view's log reports 524 drivers without parasitics, all of them the tree builder's dummy
  loads (``clkload*``), whose outputs drive no net.
- The same flow, run in a second build folder from the same sources, gave the same three views
  byte for byte. There ``scripts/view_arcs.py`` compared them with views written by the former
  script from the kit's nominal extraction of the same database:

  ::

      slow: clock-to-output: 122 pins, second minus first +0.553 ns (cfg_rdata[17]) to +1.283 ns (scan_out[7]); largest 3.329 ns in the first, 4.525 ns in the second
      slow: setup: 122 pins, second minus first -0.530 ns (scan_in[3]) to +1.994 ns (test_mode); largest 1.483 ns in the first, 2.257 ns in the second
      fast: clock-to-output: 122 pins, second minus first +0.192 ns (cfg_rdata[17]) to +0.440 ns (scan_out[7]); largest 1.399 ns in the first, 1.795 ns in the second

  So the views of the releases before this one gave the partition's clock-to-output arcs 0.55
  to 1.28 ns short at slow and 0.19 to 0.44 ns short at fast. The top's former views were built
  the same way and were not measured.
- Top: synthesis at 19:57, placement by 20:01, tree stage by 20:06 and global route by 20:18
  UTC, with no overflow (22.29% usage, 3,486,614 um). Detailed route from 20:18 UTC, on twelve
  threads beside other runs, reached 0 violations, then two antenna rounds (14, then 2 nets)
  ended at 0 violations and 0 antenna nets.
- ECO stage, on the routed top, before any change (the flow's constraints, which leave scan
  enable free)::

      eco before: slow setup -0.477796 ns, hold 0.055175 ns
      eco before: fast setup 2.891003 ns, hold 0.045417 ns
      eco before: 6 slew, 4 capacitance and 0 fanout pins over
      clock_eco_balance: before: 3478 registers, mean 3.870 ns, 3.737 to 4.124 ns, skew 0.387 ns
      clock_eco_balance: foretold: 3478 registers, mean 3.934 ns, 3.874 to 4.124 ns, skew 0.250 ns

  Before the balance the copies sat 0.140 to 0.153 ns early and bank 0 led its output registers
  by -0.057 ns. The balance moved 339 leaf nets and the stage sized 4 cells. Its setup repair,
  on placement estimates with the flow's constraints, found 145 endpoints, the worst the pclk
  flops' scan enables from ``scan_en`` at -0.755 ns, and stopped in its first pass::

      [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
      Error: route_eco.tcl, 262 GRT-0703

  Removing a buffer merges two nets, and the incremental router looked for the merged net's
  pins on the old routes.

What stays open
---------------

- The whole release: the top's ECO stage, final GDS, fill and views, both levels' sign-off runs,
  flat timing, the clock report, scan shift and the hand-off package, on the current RTL. The
  ECO stage's faults and the setup miss that its view showed before the repair are read in
  release 1.5.
