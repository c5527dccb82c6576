Fill in the partition margins
=============================

The kit's main deck (``ihp-sg13g2.drc``) finds M4Fil.c, Metal4 filler less than 0.42 um from
Metal4, on the top's filled GDS of commit 29a77ba, at (12.142, 974.617) and (35.746, 969.510) um.
Both points lie in group 2's north margin: group 2 stands at (5.28, 7.56) um in R0, its core ends
at 967.68 um and its outline at 975.24 um. This record traces the cause, the change that follows
(commit 9738992) and what was measured on a built top before and after it.

What was built
--------------

``make`` steps of ``make signoff``'s build from a clean clone of 29a77ba (``/var/cache/r19``,
build folder ``/var/cache/r19-build``), started 03:01 UTC, with the partition's stages, its fill,
views and latency, and the top's synthesis, placement, tree, global route and detailed route
(twelve threads). The top's ECO stage was not run: its two rounds take about 3 h 20 min, longer
than the time left. The top's final stage (``make snowbell-final``) and fill (``make
snowbell-fill``) then ran on the route stage's database, so the top below is the routed top
before the ECO stage, not a signed-off layout.

- Partition: synthesis to filled GDS by 04:02 UTC; ``5_route.odb`` and ``6_final.odb`` have the
  SHA-1 prefixes 5efe930a4073 and fb6b05a3edad.
- Top: synthesis to the routed database by 07:04 UTC (detailed route from 04:34, 0 violations,
  antenna rounds 99, 14 and 2, wire length 3,003,102 um); ``5_route.odb`` has the SHA-1 prefix
  35aa4563f306 and ``6_final.odb`` 110144f577f3. Final stage and fill by 07:15 UTC.

Cause
-----

The partition's abstract (``flow/chan_group/abstract.tcl``, ``write_abstract_lef
-bloat_occupied_layers``) obstructs each of Metal1 to Metal4 with one rectangle over the extent of
the partition's shapes, 5.28 to 1,125.12 um by 6.93 to 960.75 um in the partition's frame, in the
LEF written from this build's ``6_final.odb`` and in one written from its ``3_place.odb``. The
outline is 1,125.12 x 967.68 um, so the west margin (5.28 um), the south margin (6.93 um) and the
north margin (6.93 um) are open to the top's router on every layer. The partition's fill
(``scripts/fill.py``, run in ``make chan_group-fill`` on the partition alone) covered the whole
outline less 0.42 um: in this build's filled partition GDS 1,142 Metal1, 1,299 Metal2, 1,290
Metal3 and 976 Metal4 fill squares lie wholly or partly outside the core. The top keeps its own
fill off each partition's outline on the layers that the partition fills, and so never sees them.

Change
------

``make chan_group-fill`` passes the partition's core from its configuration (``CORE_AREA``, 5.28,
7.56, 1,119.84, 960.12 um) to ``scripts/fill.py --within``, which keeps the metal fill inside that
box at each layer's fill space. The core lies inside the abstract's obstruction, so every fill
square is 0.42 um or more inside it, and the top's wires, which stay outside it, are 0.42 um or
more away. The margins now carry no fill of either level.

On this build's partition the changed fill gives (``scripts/fill.py`` on its ``6_final.gds``)::

    Metal1     drawn  30.20%  fill  14.50%  total  44.70%  (ok)  gap 0.42 um, 23642 shapes
    Metal2     drawn  10.45%  fill  29.26%  total  39.70%  (ok)  gap 0.42 um, 38693 shapes
    Metal3     drawn  14.74%  fill  26.67%  total  41.40%  (ok)  gap 0.42 um, 31332 shapes
    Metal4     drawn   4.26%  fill  43.03%  total  47.29%  (ok)  gap 1.50 um, 28519 shapes

against 45.62%, 41.79%, 43.49% and 48.76% with the former fill; no fill square lies outside the
core. The partition's sign-off drc on the changed filled GDS (``signoff run signoff/chan_group.toml
--only drc``, main and extra rules, 1,680 s) printed ``PASS drc 3 of 3 items passed``, with the
note that density was not checked there (it is checked at the top). Sign-off's parasitics of the
partition (``--only parasitics``) on the changed GDS give SPEF files that differ from the former
ones only in their date line, and the same netlist, so the partition's timing views, and with them
the top's databases, do not change.

Measured on the top
-------------------

Two filled GDS of the same top were measured. The former one is the flow's own: ``make
snowbell-final`` merged the partition's former filled GDS and ``make snowbell-fill`` filled it.
The changed one comes from the flow's unfilled top GDS with the partition cell's fill replaced by
the changed fill (``scripts/swap_block_fill.py``, 124,910 fill shapes out, 122,810 in; the two
copies of the partition differ in nothing else), then filled by ``scripts/fill.py`` as ``make
snowbell-fill`` does. It was not streamed again by ``make snowbell-final``.

``scripts/block_fill_clearance.py`` (the top's own metal inside the partition outlines against
the partitions' fill):

.. list-table::
   :header-rows: 1

   * - Layer
     - Former: own shapes over fill
     - Former: pairs under the fill space
     - Changed: over fill
     - Changed: pairs under
   * - Metal2
     - 15
     - 7 (first at 1,128.600, 972.172)
     - 0
     - 0
   * - Metal3
     - 17
     - 22 (first at 1,024.112, 1,011.970)
     - 0
     - 0
   * - Metal4
     - 10
     - 3 (first at 33.780, 969.510)
     - 0
     - 0
   * - Metal1, Metal5, TopMetal1, TopMetal2
     - 0
     - 0
     - 0
     - 0

Former: ``FAIL snowbell: 42 own shapes touch chan_group's fill, 32 pairs closer than the fill
space``. Changed: ``PASS snowbell: 0 own shapes touch chan_group's fill, 0 pairs closer than the
fill space``. A fill square under a top wire is joined to that wire, and one under two wires would
join them; the kit's MFil.c is a separation check and does not report such overlaps.

``scripts/cut_drc.py`` cut three boxes out of each GDS with 5 um more on every side and ran the
kit's runner on them, main deck and extra rules (``sg13g2_maximal.drc``), density left out; only
markers wholly inside a box count:

.. list-table::
   :header-rows: 1

   * - Box (um)
     - Former
     - Changed
   * - 0 to 240 by 960 to 985 (group 2's north margin, west end)
     - M4Fil.c 2 (first at 35.746, 969.510), AFil.a1 1 (239.410, 963.640, 0.59 um from the box's
       east edge)
     - none
   * - 0 to 240 by 1,000 to 1,025 (group 0's south margin, west end)
     - M3Fil.c 17 (first at 67.400, 1,009.520), M4Fil.c 1 (12.098, 1,009.543)
     - none
   * - 900 to 1,140 by 960 to 985 (group 2's north margin, east end)
     - M2Fil.c 4 (first at 1,116.240, 971.753), M3Fil.c 1 (1,129.878, 972.150)
     - none

In all, 26 markers inside the boxes on the former GDS and none on the changed one. Markers at the
cut, which the cut itself makes, are in the logs and are not counted. The AFil.a1 marker is of
Activ fill, which the change does not touch, and lies near the box's edge; its cause was not
traced. The changed fill's chip-wide densities from ``scripts/fill.py``: Metal1 45.04%, Metal2
41.42%, Metal3 43.75%, Metal4 46.06% (former 45.27%, 42.86%, 45.00%, 45.84%), all within the kit's
limits.

What was not run
----------------

- ``make signoff`` of the changed commit from a clean checkout; the top's ECO stage and its sign-off
  with the changed partition fill. The layout in this record is the top before the ECO stage.
- Sign-off's drc at the top (``signoff run signoff/snowbell.toml --only drc``) was started on both
  GDS at about 07:15 and 07:25 UTC and had not ended when this record was written; whether
  sign-off's drc shows the former GDS's markers was not seen here.
- The kit's decks on the whole top. Three boxes in two of the eight open margins were cut; the
  clearance script covers all four partitions.
- ``cut_drc.py`` reads every report file of a run; where the runner wrote the extra rules' report
  beside the merged one (the changed GDS's third box), a marker would count twice. Both were
  empty there.
