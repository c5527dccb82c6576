snowbell: west pins, clock tree and global route
================================================

The top was taken from synthesis (RTL of commit 101ebc8) through placement, its clock tree and
global routing, with the partition's views from its own final database (run e of the
partition). Seven global routes were needed before detailed routing. Commits: 382bdb6 to
the one that adds this record.

West pins
---------

The first placement put the 83 APB pins at the north end of the west edge, as the plan's pin
table reads, beside group 0. The first global route overflowed in 12,967 gcells, 61% of them on
``pwdata``, ``prdata`` and ``paddr`` running east across group 0 (run c). Over a partition only
Metal5 is free for the top, and the partition's via stacks under its TopMetal1 straps leave about
two tracks a row there. The specification's floorplan sends the APB in through the west plain
channel with the clock, reset and test pins, so all 105 west pins now sit at that channel's mouth,
on Metal3 and Metal5 in turn one track apart, with the APB at the north end. The plain channels
grew from 22.68 um to 34.02 um (nine rows) to hold them, and the die became 3235.68 x 2022.30 um
at 1.600:1::

  snowbell: utilization 46.66% of the design's cells, 48.07% placed
  FAIL snowbell: utilization 46.66%, target 52.0% +- 1.0

Clock tree
----------

The partition's slow view gives 1.543 ns from its clock pin to its registers (0.985 ns typical,
0.679 ns fast). The tree builder reads that and clocks each partition pin early, padding the
top's own registers with delay buffers, so the mean register latency at the top is about 3.1 ns
at the slow corner (placement parasitics, run c).

The tree left some of its buffers driving clock pins more than a millimetre away, with 0.33 ns of
slew at 19 pins at the slow corner. Changing the buffer distance, the cluster diameter or level
balancing changed nothing in scratch runs. ``flow/snowbell/clock_leaves.tcl`` now puts an
``sg13g2_buf_8`` beside every clock pin more than 150 um from its tree buffer (2,220 of them);
the worst pin slew fell to 0.102 ns at the slow corner. The banks' clock pins are then moved two
levels up the tree, so they are clocked early.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Route
     - Change
     - Gcells over capacity
     - Where
   * - c
     - first
     - 12,967
     - APB across group 0; vertical in bank rows 2 and 3
   * - d
     - pins at the mouth
     - 8,226 (10,917 overflow)
     - vertical in bank rows 2 and 3, capacity two tracks a gcell
   * - d2
     - adjustments Metal2 0.4, Metal4 0.05, TopMetal1 0
     - 868 (1,811)
     - 900 of the overflow on one gated clock net with its non-default rule
   * - e
     - clock nets without non-default rules, Metal2 0.3, Metal3 0.4, Metal4 0
     - 103 (133 in the layer assignment)
     - gap between bank columns at row 2, inner corners of banks 4 and 5
   * - f
     - Metal3 0.3, Metal5 0.05
     - 47 (55)
     - the same
   * - g
     - Metal2 0.2, 60 iterations
     - 11 (146 in the layer assignment, 139 on Metal4)
     - the same

Over a bank only TopMetal1 runs north, and 643 nets cross bank row 2 and 578 cross row 3 (counted
from the tree database). With the placement's adjustment of 0.15 TopMetal1 gives two tracks a
gcell over a bank; at none it counts three, which the detailed route below showed to be more than
fits. ``FASTROUTE_TCL`` acts only at the floorplan, so the
route's own adjustments are set in its hook (``flow/snowbell/eco.tcl``).

The congestion picture ``snowbell_congestion.png`` showed route g here; it now shows route q of
`snowbell_tracks <snowbell_tracks.rst>`_.

Route g left 11 gcells one track over, in the gap between the bank columns level with row 2, at
the inner edges of banks 2 to 5, and at the north-east corner of group 2. The router's layer
assignment then put 139 more on Metal4. A wider gap would need a wider pool column, and at 1.6:1
a taller die, which lowers the utilization further. The detailed route was therefore started from
route g's settings with ``-allow_congestion``, against the rule of a clean global route.

Detailed route, stopped
-----------------------

The detailed route from route g (``-allow_congestion``, no repair in the route stage, antennas
left to the router) ran five iterations in 65 minutes on eight threads and was stopped, since it
was not converging to zero:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Violations
     - 33,209
     - 19,515
     - 19,563
     - 9,811
     - 8,269
     - 7,236

From iteration 5's report, 7,236 markers: 1,921 shorts and 1,005 spacing on Metal2, 1,240
shorts on Metal4, 730 spacing and 613 shorts on TopMetal1, the rest on Metal3 and Metal5. They
crowd the gap between the bank columns and the banks' pin edges at rows 2 and 3, and TopMetal1 over
those banks. The nets are the pool's read return (``bank_out_data``, ``return_data``,
``selected``), the bank write data, the configuration bus and the scan hops, and 1,507 markers
touch VDD or VSS. The TopMetal1 markers did not fall from iteration 0 (765 spacing, 625 shorts) to
iteration 5.

The cause of the TopMetal1 markers is in the technology LEF: the layer's track pitch is 2.28 um
while its width and spacing are 1.64 um each, so two wires need 3.28 um and no two neighbouring
tracks can both be used. With no adjustment the global router counted three tracks in a 7.2 um
gcell, where only two fit, so route g's apparent fit over the banks was not real. An adjustment
of 0.31 (1 - 2.28 / 3.28) gives the true capacity.

A global route with route g's settings and TopMetal1 at 0.31 (route k, stopped after 20 of its 30
iterations) had 1,175 gcells over, 1,090 of them vertical: 1,064 of the overflow in bank row 2
(y 1,100 to 1,400 um) and 83 in row 3. That is the real shortfall of northward tracks through
row 2. The configuration now carries the 0.31.

Route l tried a hard placement blockage over the gap between the bank columns at each bank row,
so that the gap's Metal2 and Metal4 would carry only the crossing nets. It made things worse: at
its tenth iteration 6,875 gcells were over (8,061 overflow, 6,741 vertical), spread over the whole
width of rows 2 and 3, against 1,173 for route k at the same iteration. The logic that had sat in
the gap moved into the channels, and more of its nets crossed the rows. The blockage was taken out
again and the run stopped.

What is left: fewer nets across rows 2 and 3 (the return path and the configuration bus run
between the channels and the central band), or more room for them, that is a wider gap between
the bank columns and so, at 1.6:1, a larger die with a lower utilization.
