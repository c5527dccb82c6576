snowbell: northward tracks past the bank rows
=============================================

The top's global routes of `snowbell_route <snowbell_route.rst>`_ left bank row 2 short of
northward tracks (route k: 1,175 gcells over). This record follows the tracks that the bank rows
leave to the top, one resource at a time, on the RTL of commit 101ebc8 and the partition's views of
its run e. Every route here is ``make snowbell-grt`` from the floorplan on eight threads, with the
configuration of route k unless a row says otherwise, and its slack is that of
``make snowbell-stage-report REPORT_STAGE=5_1_grt`` (clocks propagated, global-route parasitics,
no repair after the tree).

TopMetal1 tracks (route m)
--------------------------

Three faults in the project's own grid and track scripts took northward tracks away:

- ``flow/common/tracks.tcl`` laid TopMetal1 tracks on the platform's 2.28 um pitch. The technology
  LEF gives 3.28 um (width 1.64 plus spacing 1.64), so no two neighbouring tracks could both carry
  a wire and only every other track was usable: the detailed route of `snowbell_route
  <snowbell_route.rst>`_ showed it as 730 spacing and 613 short markers on TopMetal1 that did not
  fall over five iterations. The tracks are now at 3.28 um, and the route hook's TopMetal1
  adjustment is back to none.
- The top's TopMetal1 straps were 4 um wide at 60 um per net, so one stood every 30 um, and each
  one's via stacks to the Metal1 rails closed about ten Metal2 and ten Metal4 tracks along every
  row beneath it. Five stood in the gap between the bank columns. They feed only the top's own
  rails and the banks' Metal5 stripes, a few milliamperes, so they are now 2.2 um wide at 120 um
  per net, placed from the bank positions so that exactly one VDD and one VSS strap stand in the
  gap (``flow/snowbell/pdn.tcl``)::

    pdn: gap between bank columns 1534.02 to 1702.50 um, TopMetal1 strap offset 21.88 um

- The banks' Metal5 stripes were 3 um wide at 12 um per net and, since VSS! runs the bank's full
  height, covered every bank: horizontal capacity 0 over the banks in the congestion report. They
  are now at 36 um per net, which still puts a VDD stripe across the 39 um VDD! band at the pin
  edge in either orientation (checked on the floorplan: VDD stripes at 1,317.9 um in bank 2, MX,
  whose band is 1,305.4 to 1,344.2 um, and at 553.98 um in bank 4, R0, band 532.98 to 571.8 um).

Route m then ended at 4 gcells over, one track each, in the gap at the south edge of banks 4 and 5::

  Metal2          346534         98276           28.36%             1 /  1 /  2
  Metal4          440508         67114           15.24%             0 /  1 /  1
  TopMetal1        85650         16442           19.20%             0 /  1 /  1
  Total          1786305        443590           24.83%             1 /  3 /  4

Its slack showed why the count was low: -16.563 ns at the slow corner, on
``u_registers.answer_data[27]``, through a buffer driving 0.977 pF. The route guides
(``route.guide``, read by a short script) held 347 nets with a guide in the die's margin, about 100
of them the top's own nets and not pin nets. ``cfg_wdata[23]``, from a buffer in the central band
to groups 1 and 3, ran east along the plain channel to the east die edge, down its 5 um margin to
the south edge and back west, 9.0 mm of guides. The partition's abstract obstructed TopMetal1 over
the whole block, so beside the pool the only northward tracks outside it were those of the 5 um
margin around the die, and the router used them once the pool was full. The detailed route was
started from route m and stopped in its first iteration.

TopMetal1 over the partitions (route n)
---------------------------------------

The partition carries nothing on TopMetal1 but its supply straps, which are its pins. Its abstract
(``flow/chan_group/abstract.tcl``) now leaves out the TopMetal1 obstruction, so the top can route
northward over the block between the straps; the regenerated LEF differs only there and the three
timing views came out unchanged. pdngen still stops the top's own TopMetal1 straps at the
partitions (they stand only in the plain channels outside the pool).

Route n: 57 gcells over (TopMetal1 41, Metal2 11, Metal4 5), wirelength 3.90 m (3.84 m in m),
slack -5.441 ns slow and hold -0.799 ns fast. 368 nets still had guides in the die margin. The
congestion report at the tenth and twentieth iterations put the overflow over the partitions
beside the pool: 547 of 611 gcells at iteration 20 had a vertical capacity of 0, two gcell
columns in every four, where a partition strap (4 um, one every 30 um) and its spacing close the
TopMetal1 tracks. Over the banks the guides crossing bank row 2 used one TopMetal1 track in every
gcell column (capacity 2); the gap's Metal2 and Metal4 were full (318 and 350 guides across
y = 1,250 um between x = 1,500 and 1,700 um). A clock leaf net, ``clknet_leaf_13_clk``, from the
gap at row 3 to a sink buffer in channel S, went round by the west and south die margins; its
slew reached 2.035 ns.

The partition's TopMetal1 straps (partition run f, route o)
-----------------------------------------------------------

Two further probes located the loss over the partitions. With the partition's abstract cut down
to every other strap (a LEF edited for the probe only) and the top's own straps cut at the
partitions, the global router's TopMetal1 capacity stayed at 151,214 to the unit, and the gcell
columns of capacity 0 stood where they had stood: two in every four, just beside the old strap
positions. What those two runs shared was the partition's Metal5 obstruction, the landing pads of
the via stacks from the Metal1 rails up to each strap, at the old 30 um spacing. Deleting obstruction
shapes from the partition's master inside an OpenROAD session left the capacity unchanged too, so
that probe showed nothing either way.

The partition's straps are its supply pins and feed only its own Metal1 rails; its IR drop was
0.18% (run chan_group_signoff_third). They now stand 60 um apart, 120 um per net
(``flow/chan_group/pdn.tcl``), with their via stacks. The partition was taken again from its
floorplan to its views (run f: detailed route 0 violations; ``make chan_group-stage-report``:
setup +0.531 ns slow, hold +0.054 ns fast, against +0.215 and +0.062 at sign-off in run e). The
global router's TopMetal1 capacity rose to 175,927, and route o, on the new views, ended at 13
gcells over (Metal2 3, Metal4 2, TopMetal1 8), wirelength 3.81 m, slack -1.462 ns slow and hold
-0.791 ns fast. 162 of the top's own nets still had guides in the die margin, the longest
``net12630`` at 8.0 mm, and ``clknet_leaf_13_clk`` still went round by the margin (clock network
slew 2.0 ns).

The die's margin closed (routes p and q)
----------------------------------------

Between the die edge and the core there is nothing but the pins, so the route hook now closes
that margin on Metal2 to TopMetal1 except along each edge's pins (``MARGIN_KEEPOUT``,
``flow/snowbell/eco.tcl``), and the route stage repairs design rules, setup and hold on the global
route's parasitics (``SKIP_INCREMENTAL_REPAIR = 0``). Both routes start from route o's tree
database.

Route p closed the margin alone: 114 gcells over before the repair, wirelength 3.60 m. 107 of
the top's own nets still had guides along the die's edges, for instance ``group_scan_out[14]``
and the clock leaf net ``clknet_leaf_13_clk``, which now ran 4.2 um inside groups 0 and 3: the
partition's abstract obstructs Metal1 to Metal4 only from 4.175 um inside its outline, so a ring
along its outer edges is open. After the repair: setup -0.362 ns slow, hold +0.048 ns fast, clock
network slew 1.048 ns at a sink buffer of ``clknet_leaf_13_clk``.

Route q also closes a 6 um strip along each partition edge that lies on the core's edge (70
keep-outs in all)::

  eco: 70 routing keep-outs in the die's margin

It ended at 185 gcells over, wirelength 3.49 m. 295 of the gcells listed in its congestion report
lie over the partitions with a TopMetal1 capacity of 0 in the global router's model, 7 over the
bank columns and none in the gap. After the repair, from ``make snowbell-stage-report
REPORT_STAGE=5_1_grt`` on route q's database: setup -0.007 ns slow, hold -0.106 ns fast (one
path, ``u_credit.pop_q[14]``), clock pin slew at most 0.126 ns, clock network slew at most
0.661 ns at the root buffer of a bank's gated output clock.

.. image:: snowbell_congestion.png

The picture (``flow/common/layout_png.py`` on route q's global-route database with its congestion
report) marks the overflow over the partitions, level with bank rows 2 and 3.

The remaining overflow sits in gcell columns over the partitions where the router's model gives
TopMetal1 no capacity although the database holds no TopMetal1 shape there (checked over group 0
between x = 1,012 and 1,090 um: only the TopMetal2 straps and the vias on the partition's VDD
strap). The detailed router works on the tracks themselves, so both routes went on to detailed
routing side by side, on seven and eight threads. After two iterations route p stood at 20,285
violations (29,502 after the first) and route q had ended its first at 30,144; with no end to
their iterations set (ORFS's default of 64) neither could be sure to finish in the time left, so
both were stopped. Route q, without detours and with the better slack, was routed again from its
global route with ``DETAILED_ROUTE_END_ITERATION = 12`` on fourteen threads.

Detailed route of route q
-------------------------

Violations after each iteration (fourteen threads, nine minutes an iteration at first and 15
later). The first run was stopped in the ninth iteration, at 4,150 after 40% of its work, since
the three iterations left would not have ended in the time left. The run was started again from
the same global route with the same settings and thread count; it repeated iterations 0 to 8
exactly and went on (iterations 9 to 11 below, 31, 49 and 44 minutes; a CI run shared the
machine at low priority during the tenth). ``DETAILED_ROUTE_END_ITERATION = 12`` gives thirteen
iterations (0 to 12): the last stood at 1,864 after 70% of its work for over 30 minutes and was
stopped at 52 minutes, as it would not have ended in the time left, so no routed database was
written; the final stage and the top's sign-off come after a route that ends.

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - Violations
     - 30,144
     - 21,111
     - 19,854
     - 10,313
     - 7,935
     - 6,631
     - 5,128
     - 4,799
     - 4,208
     - 3,848
     - 2,313
     - 1,889

The router's report after iteration 10 (``5_route_drc.rpt-10.rpt``, the same script): of the
2,313 markers 1,255 lie in the gap at row 3 (986 of them Metal2), 373 in channel S, 328 in the gap
at row 2, 211 in the central band, 122 over bank rows 2 and 3 (Metal5), 19 in channel N and 5 in
the die's margin; 1,628 shorts, 684 spacing, 1 cut short. Row 2's gap, whose cells cover 39% of
it, came down from 1,899 markers after iteration 5 to 328; row 3's, with 51%, from 2,675 to 1,255.

The router's report after iteration 5 (``5_route_drc.rpt-5.rpt``, sorted by a short script into
regions of the floorplan): 4,574 of the 6,631 lie in the gap between the bank columns at rows 2
and 3, 3,517 of them on Metal2 (4,990 shorts, 1,636 spacing in all); 978 in channel S, 672 in the
central band, 376 over the bank rows (Metal5), and none over the partitions. So the gcells over
the partitions that the global router counted without TopMetal1 capacity were routed without a
marker, while the gap's Metal2, which the route hook lets the global router fill to 80%
(adjustment 0.2) beside the pin access of the cells placed there, is what the detailed router
cannot resolve. The next route should give Metal2 a larger adjustment (the kit's own advice is
0.65 on Metal2) now that the partitions' TopMetal1 takes the northward traffic that no longer fits
the gap.

More room on Metal2 (routes r and s)
------------------------------------

Two global routes from route q's tree database, without the stage's repair, tried the obvious
next step of giving Metal2 more room in the route hook's adjustments:

.. list-table::
   :header-rows: 1

   * - Route
     - Adjustments (Metal2, Metal3, Metal4, Metal5, TopMetal1)
     - Total overflow
     - Over the partitions, TopMetal1 capacity 0 (gcells, last report)
     - Bank columns and gap (gcells)
   * - q
     - 0.2, 0.3, 0.0, 0.05, 0.0
     - 185
     - 295
     - 7
   * - r
     - 0.5, 0.3, 0.0, 0.05, 0.0
     - 1,415 (TopMetal1 958, Metal4 344, Metal2 41)
     - 953 (iteration 20)
     - 616 (iteration 20)
   * - s
     - 0.65, 0.5, 0.15, 0.15, 0.0 (the kit's advice)
     - 7,239 (TopMetal1 4,077, Metal4 2,152)
     - 1,411 (iteration 20)
     - 3,963 (iteration 20)

With less of Metal2 the crossing nets move on to the bank columns' TopMetal1 and the gap's Metal4,
which overflow, and on to the gcells over the partitions that the global router's model leaves
without TopMetal1 capacity. The detailed route of route q routed those gcells without a marker, so
the router's model over the partitions, not the tracks there, is what holds the global route back.
What to do next: find why those gcell columns get no TopMetal1 capacity (the probes above ruled out
the partition's straps and pins and the top's straps; the Metal5 pads of the partition's via stacks
and the router's treatment of a macro's obstructions are what is left), or route the top with a
global router whose capacity there follows the tracks, and only then give Metal2 more room.

The gap rows with their cells counted (routes t1, t2 and placement u)
---------------------------------------------------------------------

Read of route q's placement (``3_place.odb``, a short odb script): the gap between the bank columns
holds 946 cells at row 2 (39% of its area) and 844 at row 3 (51%), most of them the bank ports'
request logic and the return paths (``u_pool.g_bank[2..5]``, ``u_pool.g_return``), against 23 and
9 cells at rows 1 and 4. Route q's guides (``route.guide``, cut at the middle of each row) put
836 nets across row 2 and 848 across row 3 in the pool column; in the gap itself 311 on Metal2,
343 on Metal4 and 50 on TopMetal1 at row 2, that is 89% of the gap's Metal2 and 98% of its Metal4
tracks, beside the pin access of those cells. Over the banks TopMetal1 carried about 60 of its
roughly 110 tracks per bank. The detailed router's markers of iteration 5 in gap row 2 lie near
the row's ends (y 1,140 to 1,220 um and 1,280 to 1,340 um), where the cells sit and the crossing
nets turn; the middle of the row (1,220 to 1,280 um) has none.

Two global routes from route q's tree database gave the gap rows a region adjustment in the route
hook (``GAP_ROUTE_ROWS``, ``GAP_ROUTE_ADJUSTMENTS``), so that the global router would count the
Metal2 and Metal4 that the cells there take and move crossing nets to TopMetal1 over the banks and
partitions:

.. list-table::
   :header-rows: 1

   * - Route
     - Gap rows 2 and 3: Metal2, Metal4
     - Congested gcells at iteration 20
     - Overflow at iteration 20
   * - q
     - 0.2, 0.0 (layer adjustments only)
     - 757
     - 765
   * - t2
     - 0.4, 0.15
     - 4,224
     - 4,986
   * - t1
     - 0.5, 0.3
     - 6,153
     - 7,141

In route t2 the overflow moved to the bank columns (2,802 gcells, vertical) and the gcells over
the partitions without TopMetal1 capacity (982): there is no spare northward capacity for the nets
that the gap cannot take once its cells' pin access is counted. Both runs were stopped at iteration
20 of 30. A placement with the gap rows 2 and 3 closed to cells (``GAP_KEEPOUT_ROWS``, placement u)
came to the tree stage with the setup repair stopped at -2.30 ns (``u_apb.hold_wdata[23]`` scan
enable) and 3,272 hold endpoints, the worst at -3.71 ns (``u_egress.capture_i``), against route
q's tree stage with no setup miss left and 889 hold endpoints, the worst at -0.61 ns; it was
stopped there and not routed. Placement u's own placed stage had no setup miss, so the loss came
with the tree. The tree's branches from its root in the central band to the bank channels and the
north strip run through those gaps, so a likely cause is that the tree lost its buffer sites there;
the tree of placement u was not read to confirm it.

A third placement (v) let cells into the gap rows 2 and 3 at a lower density instead of closing
them: the floorplan gives each gap a partial placement blockage (``GAP_MAX_DENSITY`` = 20, with
``GAP_KEEPOUT_ROWS`` = 2 3), and the global route counts the cells' pin access as in route t2.
A short global placement of route q's placed-pins database with that blockage on four threads
(no timing or routability mode) left 3,362 um2 of cells in gap row 2 and 3,435 um2 in row 3,
10.4% and 10.7% of their area, against 38.5% and 50.0% in route q's global placement. In the
flow, after resizing and detailed placement, the gaps held no cell at all (0 um2, the same
odb script on ``3_5_place_dp.odb``): the detailed placer treats the blockage as a hard one, so
placement v came out as placement u. Its tree stage ended with setup at -2.10 ns
(``u_group1/scan_in[3]`` at -1.51 ns after the setup repair) and hold at -1.88 ns
(``u_pool.g_landing[1].landing_count[2]``, scan data), with 3,599 sink buffers in front of
clock pins over 150 um from their tree buffer against route q's 2,097. Its global route ended
its 30 iterations with 15,749 gcells over (Metal4 5,214, Metal5 2,378, TopMetal1 7,860) and a
wire length of 6.07 m against route q's 185 and 3.49 m, and was stopped in the repair that
follows it. So the cells that the placer puts in the gap sit where their nets are shortest:
moved out, they lengthen the crossing nets and crowd the channels and the central band, which
are full too.

Three probes on four threads then took the gap apart from its cells, each from route q's
synthesis and with the partition's run f views (``make -f $FLOW_HOME/Makefile`` with
``FLOW_VARIANT``; the odb script above gives the gap's cell area after detailed placement):

.. list-table::
   :header-rows: 1

   * - Probe
     - Change from route q
     - Gap rows 2 and 3 full
     - Tree stage setup, hold (ns)
     - Global-route overflow
     - Wire length
   * - w
     - die 100 um wider (3335.68 um, 1.65:1), gap 268.64 um; gap rows counted as in t2
     - 43.4%, 53.0%
     - +0.11, +0.05
     - 3,633
     - 3.79 m
   * - x
     - placement v's global placement (gap at most 20%), the partial blockages released before
       detailed placement (``PRE_DETAIL_PLACE_TCL = flow/snowbell/gap_release.tcl``); gap rows
       counted as in t2
     - 6.6%, 9.5%
     - +0.03, +0.05
     - 7,554
     - 4.27 m
   * - x2
     - x's tree database, global route with route q's layer adjustments only
     - 6.6%, 9.5%
     - +0.03, +0.05
     - 184 (Metal2 0, Metal4 21, Metal5 2, TopMetal1 161)
     - 3.68 m

A wider gap only drew more cells into it (w). With the blockage released before detailed
placement (x), the tree stage kept its slack, unlike placements u and v, so what broke their
trees was the detailed placer moving every gap cell out by up to 200 um. Probe x was routed with
the gap's capacity cut for cell pin access that its nearly empty gap no longer has; routed with the
layer adjustments alone (x2) it came to route q's overflow with no Metal2 overflow at all, while
route q's gap held 39% and 51% of cells whose pin access the detailed router could not resolve.
Placement x is therefore the flow's placement from here on (``GAP_KEEPOUT_ROWS``,
``GAP_MAX_DENSITY`` and the release hook in ``flow/snowbell/config.mk``); its detailed route is in
the route records that follow.

So the crossing demand of rows 2 and 3 (about 840 nets against the 573 signals that the
specification counts) is at the pool column's capacity, and the logic that the placer puts in and
beside the gap is part of it. The detailed route of route q was started again with the stage's
bound (below).

The bounded detailed route of route q
-------------------------------------

Thirteen iterations did not end within four hours, so the route stage now stops the detailed
router after seven (``DETAILED_ROUTE_END_ITERATION = 6``, iterations 0 to 6) and leaves the
antenna repair after it, which would run the detailed router again after each diode insertion,
to the repair stage (``SKIP_ANTENNA_REPAIR_POST_DRT = 1``, ``make snowbell-drc-repair``). Route q
was routed a third time from its global route on fourteen threads with those settings::

  make -f $FLOW_HOME/Makefile ... NUM_CORES=14 FLOW_VARIANT=q do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

It repeated the first seven iterations of the earlier runs to the marker (30,144, 21,111,
19,854, 10,313, 7,935, 6,631, 5,128) and ended after 77 minutes, beside the partition's sign-off
run and placement v. The router's report (``5_route_drc.rpt``, sorted by the short script)::

  5128 markers: 3845 shorts, 1282 metal spacing, 1 minimum area
  2072 gap row 3 (1575 on Metal2)     1339 gap row 2 (975 on Metal2)
   814 channel S                        562 central band
   215 over bank row 2 (Metal5)          96 over bank row 3
    25 channel N                          5 die margin

``check_antennas`` after the route: 308 nets and 319 pins over an antenna ratio. The database was
copied into the flow's base folder and taken through ``make snowbell-final`` (extraction, GDS
with the partitions' filled GDS merged, 1.5 minutes) and ``make snowbell-fill`` (3.4 minutes)::

  fill: snowbell, 3235.68 x 2022.30 um, 12 blocks, read in 4 s
  Metal2     drawn  33.21%  fill  11.42%  total  44.63%  (ok)
  TopMetal1  drawn   8.96%  fill  31.99%  total  40.95%  (ok)
  TopMetal2  drawn  29.67%  fill  16.09%  total  45.76%  (ok)

The repair stage's script (``flow/snowbell/drc_repair.tcl``) was then run on a copy of route q's
routed database before fillers, on eight threads beside the sign-off, to see how far the router
gets from there. It kept the wires and began its own iteration count again, on the markers left:

.. list-table::
   :header-rows: 1

   * - Repair iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Violations
     - 5,122
     - 5,123
     - 5,119
     - 4,751
     - 4,291
     - 3,987
     - 3,798
     - 3,607

It was stopped in its ninth iteration after 70 minutes, to free the cores for the partition's
next run; its database was not written, and the stage's default is now eight iterations
(``REPAIR_ITERATIONS``), about the time those took.

This is the layout of the top's first sign-off run (`snowbell_signoff_first
<snowbell_signoff_first.rst>`_), which counts what it leaves open.

Placement x in the flow (run r)
-------------------------------

With placement x in the configuration and the partition's run g views (the RTL changed after the
freeze, record `rtl_freeze <rtl_freeze.rst>`_), the top was taken from synthesis through the
global route on twelve threads and through the bounded detailed route on fourteen::

  make snowbell-place snowbell-cts snowbell-grt NUM_CORES=12
  make snowbell-route snowbell-final snowbell-fill

The gaps at rows 2 and 3 held 6.8% and 7.0% of cells after detailed placement, the tree stage
ended at +0.01 ns setup and +0.05 ns hold, and the global route at 196 gcells over (Metal4 22,
Metal5 2, TopMetal1 172, none on Metal2 and Metal3), wire length 3.69 m. The seven detailed-route
iterations took 46 minutes against route q's 77:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Run r
     - 23,717
     - 13,081
     - 12,124
     - 5,102
     - 3,873
     - 2,922
     - 2,749
   * - Route q
     - 30,144
     - 21,111
     - 19,854
     - 10,313
     - 7,935
     - 6,631
     - 5,128

The router's report after the last iteration, sorted by the same script::

  2749 markers: 2143 shorts, 603 metal spacing, 3 cut shorts
  1732 central band (1195 on Metal2)    473 channel S
   281 gap row 3                          52 gap row 2
   127 over bank rows 2 and 3 (Metal5)    70 channel N
    14 die margin

The gaps, which held 3,411 of route q's markers, now hold 333; the central band between bank rows
2 and 3, where the cells that left the gaps went, holds most of the rest. ``check_antennas`` after
the route: 345 nets. This is the layout of the top's second sign-off run (`snowbell_signoff_second
<snowbell_signoff_second.rst>`_).
