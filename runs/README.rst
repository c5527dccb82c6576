Runs
====

Each row is one flow run on the RTL of the named commit, with ``make`` at the repository root,
eight threads. Slack is from ``make placed-report`` (functional constraints, ideal clocks,
placement parasitics), worst setup at the slow corner and worst hold at either corner. Area is
the placed cell area, macros included, and utilization follows the specification's definition
(``scripts/check_floorplan.py``). Overflow is that of global placement. Routed rows differ:
their slack is from ``make chan_group-stage-report`` (clocks propagated, one nominal extraction),
their overflow is that of global routing and their DRC count is the detailed router's. The
sign-off row's slack is that of ``signoff run`` (extracted at maximum and minimum RC), and its
DRC count is that of the kit's KLayout decks.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Utilization
   * - `synthesis_first`_
     - both
     - cda269e, ab5cdaa
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 627,066 and 934,213
     - 
   * - `chan_group_place`_
     - chan_group
     - ab5cdaa
     - detailed placement
     - -0.019
     - -0.026
     - 0.089
     - 0.10
     - not routed
     - 687,458
     - 57.3%
   * - `snowbell_place`_
     - snowbell
     - ab5cdaa
     - detailed placement
     - 0.710
     - 0.000
     - -0.498
     - 0.10
     - not routed
     - 5,559,949
     - 45.8%
   * - `abc_buffers`_ (speed script)
     - chan_group
     - ab5cdaa
     - detailed placement
     - -0.866
     - -23.715
     - 0.091
     - 0.10
     - not routed
     - 730,904
     - 59.3%
   * - `abc_buffers`_ (buffers kept)
     - chan_group
     - ab5cdaa
     - detailed placement
     - 0.036
     - 0.000
     - 0.089
     - 0.10
     - not routed
     - 695,157
     - 57.3%
   * - `top_utilization`_ (attempt b)
     - chan_group
     - ab5cdaa
     - detailed placement
     - -0.036
     - -0.084
     - 0.089
     - 0.10
     - not routed
     - 692,602
     - 58.0%
   * - `top_utilization`_ (attempt b)
     - snowbell
     - ab5cdaa
     - detailed placement
     - 0.555
     - 0.000
     - -0.518
     - 0.10
     - not routed
     - 5,506,577
     - 48.1%
   * - `top_utilization`_ (RRC_SPAN 10)
     - chan_group
     - 62eaf6e
     - detailed placement
     - -0.009
     - -0.009
     - 0.089
     - 0.10
     - not routed
     - 658,888
     - 58.0%
   * - `top_utilization`_ (RRC_SPAN 10)
     - snowbell
     - 62eaf6e
     - detailed placement
     - 0.622
     - 0.000
     - -0.544
     - 0.10
     - not routed
     - 5,368,305
     - 48.2%
   * - `chan_group_route`_ (a)
     - chan_group
     - 62eaf6e
     - detailed route
     - 0.661
     - 0.000
     - -0.005
     - 0
     - 0
     - 734,932
     - 64.2% (from its area)
   * - `chan_group_route`_ (b)
     - chan_group
     - 62eaf6e
     - detailed route
     - 0.641
     - 0.000
     - 0.099
     - 0
     - 0
     - 735,215
     - 64.2%
   * - `chan_group_signoff_first`_
     - chan_group
     - 62eaf6e
     - final, sign-off
     - 0.330
     - 0.000
     - 0.104
     - 
     - 0
     - 735,215
     - 64.2%
   * - `chan_group_signoff_second`_
     - chan_group
     - 101ebc8
     - final, sign-off
     - 0.351
     - 0.000
     - 0.075
     - 0
     - 0
     - 739,272
     - 69.6%
   * - `chan_group_signoff_third`_
     - chan_group
     - 101ebc8
     - final, sign-off
     - 0.215
     - 0.000
     - 0.062
     - 0
     - 0
     - 740,595
     - 69.8%
   * - `snowbell_route`_ (g)
     - snowbell
     - 101ebc8
     - global route
     - 
     - 
     - 
     - 11
     - 
     - 
     - 46.66%
   * - `snowbell_route`_ (k)
     - snowbell
     - 101ebc8
     - global route, TopMetal1 at 0.31
     - 
     - 
     - 
     - 1,175
     - 
     - 
     - 46.66%
   * - `chan_group_signoff_fourth`_
     - chan_group
     - 101ebc8
     - sign-off (run f, straps 60 um apart)
     - 0.122
     - 0.000
     - 0.058
     - 0
     - 0
     - 738,363
     - 69.5%
   * - `snowbell_tracks`_ (m)
     - snowbell
     - 101ebc8
     - global route, TopMetal1 tracks at 3.28 um
     - -16.563
     - -222.941
     - -0.559
     - 4
     - 
     - 
     - 46.66%
   * - `snowbell_tracks`_ (n)
     - snowbell
     - 101ebc8
     - global route, TopMetal1 open over partitions
     - -5.441
     - -218.895
     - -0.799
     - 57
     - 
     - 
     - 46.66%
   * - `snowbell_tracks`_ (o)
     - snowbell
     - 101ebc8
     - global route, partition run f views
     - -1.462
     - -73.837
     - -0.791
     - 13
     - 
     - 
     - 46.66%
   * - `snowbell_tracks`_ (p)
     - snowbell
     - 101ebc8
     - global route and repair, margin closed
     - -0.362
     - -1.954
     - 0.048
     - 114
     - 
     - 
     - 46.66%
   * - `snowbell_tracks`_ (q)
     - snowbell
     - 101ebc8
     - global route and repair, margin and partition ring closed
     - -0.007
     - -0.007
     - -0.106
     - 185
     - 
     - 
     - 46.66%
   * - `snowbell_tracks`_ (q)
     - snowbell
     - 101ebc8
     - detailed route, 12 of 13 iterations
     - 
     - 
     - 
     - 185
     - 1,889 (router)
     - 
     - 46.66%
   * - `snowbell_tracks`_ (t1, t2)
     - snowbell
     - 101ebc8
     - global route, gap rows adjusted, stopped at iteration 20
     - 
     - 
     - 
     - 7,141 and 4,986
     - 
     - 
     - 46.66%
   * - `snowbell_tracks`_ (v)
     - snowbell
     - 101ebc8
     - global route, gap rows at most 20% full (empty after detailed placement)
     - -2.10 (tree)
     - 
     - -1.88 (tree)
     - 15,749
     - 
     - 
     - 46.66%
   * - `snowbell_tracks`_ (q)
     - snowbell
     - 101ebc8
     - detailed route bounded to 7 iterations
     - 
     - 
     - 
     - 185
     - 5,128 (router)
     - 
     - 46.66%
   * - `snowbell_signoff_first`_
     - snowbell
     - 101ebc8
     - sign-off of the bounded route (run q)
     - -1.370
     - 
     - -0.086
     - 185
     - 769 (kit's deck)
     - 509,476 (top's own cells)
     - 46.66%
   * - `chan_group_signoff_fifth`_
     - chan_group
     - c53114b
     - sign-off (run g)
     - 0.190
     - 0.000
     - 0.099
     - 0
     - 0
     - 742,450
     - 69.9%
   * - `snowbell_tracks`_ (w, x, x2)
     - snowbell
     - 101ebc8
     - global route: wider die; gap at most 20% with gap rows counted; the same with layer adjustments only
     - +0.11, +0.03, +0.03 (tree)
     - 
     - +0.05 (tree)
     - 3,633, 7,554, 184
     - 
     - 
     - 46.66% (x, x2); w not measured
   * - `snowbell_tracks`_ (r)
     - snowbell
     - c53114b
     - detailed route bounded to 7 iterations, gap at most 20%
     - 
     - 
     - 
     - 196
     - 2,749 (router)
     - 
     - 46.66%
   * - `snowbell_signoff_second`_
     - snowbell
     - c53114b
     - sign-off of run r
     - -3.121
     - 
     - -0.153
     - 196
     - 397 (kit's deck)
     - 514,606 (top's own cells)
     - 46.66%
   * - `chan_group_fill`_
     - chan_group
     - 101ebc8
     - fill, drc and lvs on the filled GDS
     - 
     - 
     - 
     - 
     - 0 (kit's deck, density apart)
     - 
     - 

   * - `chan_group_signoff_filled`_
     - chan_group
     - 101ebc8
     - sign-off on the filled GDS (run f)
     - 0.122
     - 0.000
     - 0.058
     - 0
     - 0
     - 738,363
     - 69.5%
   * - `chan_group_signoff_sixth`_ (h)
     - chan_group
     - 59758a0
     - sign-off, second outline
     - 0.201
     - 
     - 0.079
     - 0
     - 0
     - 739,890
     - 69.7%
   * - `chan_group_signoff_sixth`_ (i)
     - chan_group
     - 5e32804
     - sign-off, recorded
     - 0.244
     - 0.000
     - 0.079
     - 0
     - 0
     - 740,090
     - 69.7%
   * - `snowbell_second_floorplan`_ (a)
     - snowbell
     - 59758a0
     - global route
     - 0.070
     - 
     - -0.014
     - 0
     - not routed
     - 
     - 52.63%
   * - `snowbell_second_floorplan`_ (b)
     - snowbell
     - 59758a0
     - detailed route, stopped
     - 0.005
     - 0.000
     - 0.025
     - 0
     - 2,073 (router)
     - 
     - 52.65%
   * - `snowbell_second_floorplan`_ (e)
     - snowbell
     - 5e32804
     - global route
     - 0.026
     - 0.000
     - 0.050
     - 0
     - 
     - 
     - 52.65%
   * - `snowbell_second_floorplan`_ (e)
     - snowbell
     - 5e32804
     - sign-off of route e
     - -0.884
     - 
     - -0.008
     - 0
     - 0
     - 463,230 (top's own cells)
     - 52.65%
   * - `snowbell_second_floorplan`_ (g)
     - snowbell
     - d0bb52b
     - global route
     - 0.410
     - 0.000
     - 0.072
     - 0
     - 
     - 
     - 52.65%
   * - `snowbell_second_floorplan`_ (g)
     - snowbell
     - d0bb52b
     - sign-off of route g
     - -0.696
     - -19.03
     - 0.026
     - 0
     - 0
     - 468,900 (top's own cells)
     - 52.65%
   * - `partition_bench`_ (run i's layout)
     - chan_group
     - c22d5a2
     - sign-off, partition bench as design bench, recorded
     - 0.244
     - 0.000
     - 0.079
     - 0
     - 0
     - 740,090
     - 69.7%
   * - `snowbell_closure`_ (h)
     - snowbell
     - 4ea3509
     - global route, fitted estimates
     - 0.43
     - 
     - 0.03
     - 0
     - 
     - 
     - 52.65%
   * - `snowbell_closure`_ (h)
     - snowbell
     - c22d5a2
     - sign-off of route h
     - 0.179
     - 0.000
     - 0.035
     - 0
     - 0
     - 481,300 (top's own cells)
     - 52.65%
   * - `release_1_0`_
     - chan_group
     - 63e9b2d
     - release sign-off, from a clean checkout
     - 0.244
     - 0.000
     - 0.079
     - 0
     - 0
     - 740,090
     - 57.74%
   * - `release_1_0`_
     - snowbell
     - 63e9b2d
     - release sign-off, from a clean checkout (fails routing, drc, electrical)
     - 0.118
     - 0.000
     - 0.043
     - 0
     - 9,369 routing, 2 drc
     - 480,593 (top's own cells)
     - 52.67%
   * - `release_1_1`_
     - chan_group
     - 2011935 (sign-off steps ab27d51)
     - release sign-off, from a clean checkout
     - 0.244
     - 0.000
     - 0.079
     - 0
     - 0
     - 740,090
     - 57.74%
   * - `release_1_1`_
     - snowbell
     - 2011935 (sign-off steps ab27d51)
     - release sign-off, from a clean checkout
     - 0.519
     - 0.000
     - 0.036
     - 0
     - 0
     - 480,275 (top's own cells)
     - 52.67%
   * - `release_1_2`_
     - chan_group
     - d5a5e25
     - release sign-off, from a clean checkout, one commit start to end
     - 0.244
     - 0.000
     - 0.079
     - 0
     - 0
     - 740,090
     - 57.74%
   * - `release_1_2`_
     - snowbell
     - d5a5e25
     - release sign-off, from a clean checkout, one commit start to end, partition pins in the antenna check
     - 0.553
     - 0.000
     - 0.042
     - 0
     - 0
     - 480,645 (top's own cells)
     - 52.67%
   * - `power_recovery`_ (p1)
     - chan_group
     - a456d85 (RTL), a26b609 (partition settings)
     - sign-off run into its own folder, partition tree from ``sg13g2_buf_4``
     - 0.246
     - 0.000
     - 0.102
     - 0
     - 0
     - 700,266
     - 65.96% (sign-off's)
   * - `power_recovery`_ (t1)
     - snowbell
     - a456d85 (RTL; scripts as the record gives)
     - sign-off run into its own folder, planned clock tree, no ECO stage
     - 0.330
     - 0.000
     - 0.059
     - 0
     - 0
     - 441,030 (top's own cells)
     - 
   * - `release_1_3`_
     - chan_group
     - 33eafbe
     - release sign-off, from a clean checkout, one commit start to end
     - 0.246
     - 0.000
     - 0.102
     - 0
     - 0
     - 700,266
     - 65.96% (sign-off's)
   * - `release_1_3`_
     - snowbell
     - 33eafbe
     - release sign-off, from a clean checkout, one commit start to end; failed on 3 open nets
       of the ECO stage's clock balance
     - 0.256
     - 0.000
     - 0.005
     - 0
     - 0 (3 opens in routing and LVS)
     - 442,093 (top's own cells)
     - 
   * - `release_1_4`_
     - both
     - 205fdd0
     - ``make signoff`` from a clean checkout, stopped by an error in the top's ECO stage; not signed off
       (partition through its views, top routed with 0 violations)
     - 
     - 
     - 
     - 
     - 0 (top, before the ECO stage)
     - 
     - 
   * - `release_1_5`_
     - chan_group
     - 205fdd0 (build), a91b3a8 (sign-off)
     - ``make signoff-chan_group`` on release 1.4's partition build of the current RTL; signed off
     - 0.137
     - 0.000
     - 0.093
     - 0
     - 0
     - 705,328
     - 
   * - `release_1_5`_
     - snowbell
     - a91b3a8 (ECO stage on release 1.4's routed top)
     - ECO stage to 0 router violations after four antenna rounds, then sign-off: failed on one
       300.4 fF load (electrical) and the stale record row
     - 0.283
     - 0.000
     - 0.043
     - 0
     - 0 (router)
     - 
     - 

   * - `release_1_6`_
     - snowbell
     - fac1c14 (ECO second round on release 1.5's routed top)
     - ``make signoff-snowbell`` and the release run; signed off
     - 0.059
     - 0.000
     - 0.049
     - 0
     - 0
     - 449,750
     - 
   * - `release_1_7`_
     - both
     - 07beae3 (``make signoff`` from a clean clone)
     - not finished: stopped in the top's first ECO round, after the detailed route (0 violations); no sign-off figures
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
   * - `fill_margins`_
     - both
     - 29a77ba (partition, top to the routed database before the ECO stage), with the fill of 9738992
     - routed top, final stage and fill; kit's decks in three cut boxes: 26 markers with the former partition fill, 0 with the changed
     - 
     - 
     - 
     - 
     - 26 / 0
     - 
     - 

.. _release_1_7: release_1_7.rst
.. _fill_margins: fill_margins.rst
.. _release_1_6: release_1_6.rst
.. _release_1_5: release_1_5.rst
.. _release_1_4: release_1_4.rst
.. _release_1_3: release_1_3.rst
.. _release_1_2: release_1_2.rst
.. _power_recovery: power_recovery.rst
.. _release_1_1: release_1_1.rst
.. _release_1_0: release_1_0.rst
.. _snowbell_closure: snowbell_closure.rst
.. _partition_bench: partition_bench.rst
.. _chan_group_fill: chan_group_fill.rst
.. _chan_group_signoff_sixth: chan_group_signoff_sixth.rst
.. _snowbell_second_floorplan: snowbell_second_floorplan.rst
.. _snowbell_signoff_second: snowbell_signoff_second.rst
.. _chan_group_signoff_fifth: chan_group_signoff_fifth.rst
.. _snowbell_signoff_first: snowbell_signoff_first.rst
.. _chan_group_signoff_filled: chan_group_signoff_filled.rst
.. _synthesis_first: synthesis_first.rst
.. _abc_buffers: abc_buffers.rst
.. _top_utilization: top_utilization.rst
.. _chan_group_place: chan_group_place.rst
.. _snowbell_place: snowbell_place.rst
.. _chan_group_route: chan_group_route.rst
.. _chan_group_signoff_first: chan_group_signoff_first.rst
.. _chan_group_signoff_second: chan_group_signoff_second.rst
.. _chan_group_signoff_third: chan_group_signoff_third.rst
.. _snowbell_route: snowbell_route.rst
.. _chan_group_signoff_fourth: chan_group_signoff_fourth.rst
.. _snowbell_tracks: snowbell_tracks.rst

``make`` rebuilds both placed levels, the partition's views and the reports in about
9 minutes on eight threads (53 s of synthesis, then 8 minutes from the floorplan on). The
placement configuration in the repository is that of the two rows with ``RRC_SPAN`` of 10.
``make chan_group-route`` takes the placed partition through the tree, global and detailed
routing in about 15 minutes more, with the configuration of run (b) of `chan_group_route`_.

The records `flow_checks <flow_checks.rst>`_ and `partition_grid <partition_grid.rst>`_ cover
faults that the flow's own checks found on the way, and how they were fixed.
`chan_group_fill`_ gives the partition's density rules on its filled GDS.
`top_survivors <top_survivors.rst>`_ works through the top's surviving mutants.
`rtl_freeze <rtl_freeze.rst>`_ declares the RTL freeze with the measured areas and outline. Sign-off
runs with ``--record`` add their figures to ``signoff.csv``. The partition's sign-off rows give
sign-off's utilization (cell area after routing over core area), not the floorplan's. The top's
global-route rows of ``snowbell_route`` count gcells over capacity; those of ``snowbell_tracks``
give the router's total overflow, and their slack is that of ``make snowbell-stage-report
REPORT_STAGE=5_1_grt`` (after the route stage's repair in p and q).
