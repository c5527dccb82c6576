snowbell: cut lines of the second floorplan
===========================================

The second floorplan (banks back to back in the middle of the pool column, a lane on each side,
the corridor between the bank pairs and the north strip) is counted here against its routing
tracks, first from the RTL's interfaces with every unit where the floorplan puts it, then on the
placed top. The databases are those of placement a (``FLOW_VARIANT=a``, working tree of commit
88aa8f1 with the second floorplan's scripts): ``2_floorplan.odb`` and ``3_place.odb`` as written
at 10:25, sha1 f2d865da1ef759bc332a. The report is ``flow/snowbell/report_cuts.tcl``, run through
``make cut-report`` on two threads. The cuts, their rules and the interface count are in the
specification, section Cut lines of the pool column.

Floorplan
---------

On the floorplan only the banks, the partitions and the tie cells (parked at the origin) are
placed, so the script leaves out the pins of unplaced cells and says so, and only the tracks
count::

  make cut-report NUM_CORES=2 SNOWBELL_RESULTS=build/flow/results/ihp-sg13g2/snowbell/a \
    SNOWBELL_LOGS=build/h5 CUT_DB=build/flow/results/ihp-sg13g2/snowbell/a/2_floorplan.odb

  Cut lines of 2_floorplan.odb
  lanes 1130.40 to 1393.44 and 1782.06 to 2044.80 um, corridor 851.34 to 1054.62 um, strip from 1898.40 um, mouth 975.24 to 1009.26 um
  note: 15290 instances are not placed and their pins are left out, so only the tracks are meaningful
  cut              nets  tracks  ratio  tracks by layer
  lane_w_middle     244    1118   0.22  Metal2 523 Metal4 523 TopMetal1 72
  lane_e_middle      78    1117   0.07  Metal2 523 Metal4 523 TopMetal1 71
  lane_w_north      244    1142   0.21  Metal2 535 Metal4 535 TopMetal1 72
  lane_e_north      236    1139   0.21  Metal2 534 Metal4 534 TopMetal1 71
  corridor          236     966   0.24  Metal3 483 Metal5 483
  metal5_w          160    1680   0.10  Metal5 1680
  metal5_e          160    1680   0.10  Metal5 1680
  strip_w             0     372   0.00  Metal3 186 Metal5 186
  strip_e             0     372   0.00  Metal3 186 Metal5 186
  west_mouth         12     160   0.07  Metal3 80 Metal5 80

The tracks agree with the kit's pitches to within a few: 548 per vertical layer across a lane less
the via stacks of its four TopMetal1 straps, 484 per layer across the corridor, 187 per layer at
each end of the strip, 81 per layer in the mouth. Over a bank column 1,680 of the 4,018 Metal5
tracks cross clear of the via stacks between the top's TopMetal1 straps and the banks' Metal4
supply pins.

Placed top
----------

::

  make cut-report NUM_CORES=2 SNOWBELL_RESULTS=build/flow/results/ihp-sg13g2/snowbell/a \
    SNOWBELL_LOGS=build/h5 CUT_DB=build/flow/results/ihp-sg13g2/snowbell/a/3_place.odb

  Cut lines of 3_place.odb
  lanes 1130.40 to 1393.44 and 1782.06 to 2044.80 um, corridor 851.34 to 1054.62 um, strip from 1898.40 um, mouth 975.24 to 1009.26 um
  cut              nets  tracks  ratio  tracks by layer
  lane_w_middle     466    1118   0.42  Metal2 523 Metal4 523 TopMetal1 72
  lane_e_middle     444    1117   0.40  Metal2 523 Metal4 523 TopMetal1 71
  lane_w_north      527    1142   0.46  Metal2 535 Metal4 535 TopMetal1 72
  lane_e_north      567    1139   0.50  Metal2 534 Metal4 534 TopMetal1 71
  corridor          375     966   0.39  Metal3 483 Metal5 483
  metal5_w          460    1680   0.27  Metal5 1680
  metal5_e          460    1680   0.27  Metal5 1680
  strip_w            51     372   0.14  Metal3 186 Metal5 186
  strip_e             8     372   0.02  Metal3 186 Metal5 186
  west_mouth        102     160   0.64  Metal3 80 Metal5 80

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cut
     - Nets by interface
     - Nets as placed
     - Tracks
   * - West lane, mid-height
     - 398
     - 466
     - 1,118
   * - East lane, mid-height
     - 412
     - 444
     - 1,117
   * - West lane, corridor's north edge
     - 1,090
     - 527
     - 1,142
   * - East lane, corridor's north edge
     - 585
     - 567
     - 1,139
   * - Corridor
     - 595
     - 375
     - 966
   * - Metal5 over each bank column
     - 56
     - 460
     - 1,680
   * - North strip, west end
     - 20
     - 51
     - 372
   * - North strip, east end
     - 28
     - 8
     - 372
   * - Mouth of the west channel
     - 105
     - 102
     - 160

By interface, the west lane beside the north bank pair is the one cut over budget (1,090 nets on
1,142 tracks), because the drop, overrun and bad-channel counters of ``top_ingress`` (412 nets to
``reg_file``) sit with the ingress in the north end of the lane. The counters are fed by seven
event nets, so placed at the corridor's level beside ``reg_file`` they take the cut to 685.

The placed top does not follow the floorplan's assignment, which is why several counts move.
Counting the cells of each unit by region (a query on the same database) gives:

- ``top_ingress``: 274 of 496 cells in the south half of the west lane, 81 at the corridor's level,
  109 in the north end. ``reg_file``: 341 of 798 cells in the north half of the west lane, 165 in
  the corridor, 83 in the west channel. The status counters' nets therefore no longer run the
  length of the lane, and the west lane's north edge carries 527 nets.
- The arbiters and request registers of banks 0 to 3 are in the east lane, about 400 um from
  their banks' pins: all 97 request cells of banks 0 and 3, 91 of bank 2, 62 of bank 1 (35 more in
  the corridor). Address bit 3 of bank 0, for example, is driven by a buffer at x = 1,785 um. The
  bank output registers of those banks are split between the west lane, the corridor and the east
  lane. The SRAM input nets then cross the bank columns on Metal5 (460 nets there against 56
  counted).
- The APB bridge (131 cells), both reset synchronisers and the reset pipeline are in the west
  channel.

The second point breaks the floorplan's rule that the bank request and output registers sit at
the bank's pins, on which the SRAM hold budget and the read hop (edge 3 to 4 within about 100 um)
rest. ``make pool-report`` was not run on this placement.

The mouth's 102 placed nets are its 105 west ports less ``paddr[1:0]`` and ``penable``, which the
netlist leaves without a load. Along the whole west channel only 96 Metal3 and Metal5 tracks (56
and 40) run clear of the via stacks of the 19 TopMetal1 straps that cross it, counted with the same
procedure over the channel's length.

Bad input
---------

On a database without the top's partitions and banks (the partition's own placement) the script
stops and the target fails::

  make cut-report NUM_CORES=2 SNOWBELL_RESULTS=build/flow/results/ihp-sg13g2/snowbell/a \
    SNOWBELL_LOGS=build/h5 CUT_DB=build/flow/results/ihp-sg13g2/chan_group/base/3_place.odb

  Error: report_cuts.tcl, 26 cuts: 3_place.odb holds 0 partitions and 0 banks, not 4 and 8
  make: *** [Makefile:289: cut-report] Error 1

Not checked
-----------

The global route of placement a was not run, so the counts are not yet compared with its overflow.
The top's own scan segment, stitched after global placement, is not in the interface count. Nets
are counted by their pins' positions, not by their routes, so a net that the router takes round
another way is still counted at the cut that its pins span.
