Release 1.0
===========

Release 1.0 is ``make signoff`` once from a clean checkout, then ``signoff run --release`` at
both levels on what it built. The checkout was commit 63e9b2d (the flow of route h with the
buffer behind ``scan_in[8]``, and ``make signoff`` recording each level's figures). Every
figure below is from this run unless another run is named.

Verdicts as printed
-------------------

::

    SIGNOFF PASS chan_group: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF FAIL snowbell (not signed off): 27 passed; failed: routing, drc, electrical; not applicable: lock, frozen, rebuilt, faults

The partition is signed off at the release bars. The top is **not**: it fails routing, drc and
electrical, all three on faults of the routed-database ECO stage (below). Lock is not
applicable in both runs because the clean checkout stood in a folder with no locked limits
beside it; ``signoff lock`` in the working checkout passes (``LOCK PASS``, 0 of 2 locked files
missing or changed).

The top's record check passes in the release run only because ``make signoff`` had just written
the top's row into that checkout's ``runs/signoff.csv`` from its own failing run of the same
layout. That row was not carried into the repository, which still has no row for the top.

How the run went
----------------

``make signoff`` (started 22:12, ended about 03:00 UTC, twelve threads for the top's detailed
route and ECO, eight elsewhere):

- Partition: synthesis to filled GDS and views in about 25 minutes. Its sign-off run passed and
  gave the same figures as the recorded row (setup +0.244 ns, hold +0.079 ns, 35.83 mW), so
  ``runs/signoff.csv`` is unchanged for it.
- Top: global route with no overflow (22.71% usage, 3,562,624 um); detailed route and its
  antenna rounds in 1 h 46 min, 0 violations.
- Top ECO stage (``make snowbell-eco``): extraction as sign-off makes it read::

      eco before: slow setup 0.471549 ns, hold 0.250771 ns
      eco before: fast setup 3.103935 ns, hold 0.024195 ns
      eco before: 0 slew, 1 capacitance and 0 fanout pins over

  The one load miss (``place12158/X``, a ``sg13g2_buf_1``, 355.9 fF against 300 at slow)
  started a repair and the full route again on the kept guides (1 h 29 min, 0 router
  violations, antenna clean after two rounds). The stage then read::

      eco after: slow setup 0.118258 ns, hold 0.236223 ns
      eco after: fast setup 3.075713 ns, hold 0.043251 ns
      eco after: 9 slew, 2 capacitance and 0 fanout pins over

- The sign-off run in ``make signoff`` failed on the same three checks as the release run; the
  project's own checks passed (below). ``make signoff`` ended ``8 passed, 1 failed``.
- The two release runs were started beside the last checks of ``make signoff``, each with its
  own ``--out``, on the same build: the partition's as soon as its ``make signoff`` run had
  passed, the top's after the partition's release run.

Causes of the top's misses
--------------------------

**Electrical.** The ECO's ``repair_design`` ran with no estimated parasitics, since the resizer
reads no SPEF, and fell back to wire-load models (``EST-0027`` in its log). On them it saw 5
slew, 10 fanout and 7 load misses, inserted 20 buffers and resized 3 cells, and left
``place12158`` as it was. One of its buffers, ``fanout16769`` (``sg13g2_buf_1``), drives a net
of 484.9 fF at slow. The 9 slew misses are its output pin (3.06 ns) and eight input pins at
3.06 to 3.14 ns, three of them antenna diodes, which read as its loads; their nets were not
listed. Sign-off::

    fail slew/func/slow_1p08V_125C: 9 pins over; worst _18180_/A 3.137 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout16769/X 484.9 fF (at most 300), place12158/X 355.9 fF (at most 300)

**Routing and drc.** The ECO wrote its database after the extraction that follows its route,
and ``extract_parasitics`` drops the router's patches from wires routed in that session. Route
h went through the stage without a route and kept its patches. Sign-off::

    fail rules/Min_Area/Metal2: 7929
    fail rules/Min_Area/Metal3: 1134
    fail rules/Min_Area/Metal4: 306
    fail rules/Metal_Spacing/Metal2: 5 (net12993 at 1321.920 893.528 um)
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    fail rule/M2.b: 2 at (1321.84, 893.53) and (1867.07, 515.99)

One of the two M2.b items is where the routing check's Metal2 spacing markers on ``net12993``
are. The router's own last pass counted 0, so they are taken to come from the lost patches as
well; that was not shown.

Fixes and what was run of them
------------------------------

The ECO stage was changed after this run (commit 33e60c4). The release build was not rebuilt
with it.

- Slew and load misses found on the extracted wires are repaired by sizing up the driver of each
  such net (the smallest size of the same cell at least twice as strong), with no buffer. A dry
  run (``ECO_DRY_RUN=1``) on the release's routed database before the ECO sized ``place12158``
  from ``sg13g2_buf_1`` to ``sg13g2_buf_2`` and left 0 slew, 0 load and 0 fanout misses on the
  old wires. On the ECO's output it sized ``fanout16769`` and ``place12158`` and also left 0.
  The full stage with the route after the sizing has not been run.
- ``repair_design`` runs only for a fanout miss, and ``repair_timing`` only for a setup or hold
  miss, both on placement estimates with the fitted layer values.
- The database is written before the extraction that reports the result.
- The whole changed stage was then started on the release's routed database before the ECO
  (commit 33e60c4, twelve threads, written apart from the release build). It sized
  ``place12158`` to ``sg13g2_buf_2`` and nothing else, routed the top again to 0 router
  violations in about 60 minutes, and was in its first antenna round (55 antenna violations)
  when the session ended it. Its result and its sign-off were not reached.
- A trial that destroyed the wires of only the touched nets and of every net with a pin on a
  bank, a partition or a port (2,403 nets, four threads) got past the router's pin access,
  where routing only the touched nets had stopped with ``DRT-1010``. Its first pass then counted
  567,490 violations, most of them shorts on Metal3 to Metal5, and it was stopped. The stage
  keeps routing every wire again.

Figures of the release runs
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - chan_group
     - snowbell
   * - Verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF FAIL, 27 passed; routing, drc, electrical failed
   * - Setup slack, slow (ns)
     - +0.244
     - +0.118 (group 2's landing FIFO read pointer to bank 0's request data, by the flat run)
   * - Hold slack (ns)
     - +0.079
     - +0.043
   * - Timed endpoints
     - 23,952
     - 18,457
   * - IR drop, worst
     - 0.11%
     - 0.76% (9.09 mV at ``clkbuf_6_36_0_clk_regs``)
   * - Power, typical, workload (mW)
     - 35.83
     - 176.6
   * - Gate-level simulation
     - 18 of 18
     - 24 of 24
   * - Cells after synthesis
     - 42,430
     - 17,188
   * - Die area (um2)
     - 1,088,756
     - 6,301,184
   * - Wire length (um)
     - 1,511,650
     - 3,061,540

Own checks in ``make signoff`` on the release build (all pass):

- ``check-floorplan`` at both levels, and its selftest fails on the four planted faults of the
  top.
- ``scan-shift``: every chain shifts on both final netlists, and the cut, skipped, latch and
  enable copies fail as they must.
- ``fourstate``: no control output unknown in 10,000 ``clk`` cycles after reset.
- ``tm2-spacing``: 0 TM2.bR violations, closest wide lines 14.0 um apart.
- ``current-density``: partition worst 20.81%, top worst 49.77% of the LEF's DC limit (Metal1).
- ``flat-timing``: all four runs pass. Worst setup +0.118 ns at slow (func), worst hold
  +0.043 ns at fast. Pool stages over all 32 partition-bank pairs: least setup +0.918 ns at slow
  (group 3 to bank 4, stage 1-2), least hold +0.066 ns at fast (group 0 to bank 7, stage 2-3).
  The stage table starts stage 1-2 at the landing registers that the partition's request pins
  feed, so the worst setup path, from the landing FIFO's read pointer, is not in it. These
  figures are from the ECO's output, whose slew and load misses sign-off fails.

What stays open
---------------

The top's routing, drc and electrical rows and its record row stand in ``signoff/pending``
with these figures. The next build of the top runs the changed ECO stage. Its route again takes
about 1 h 30 min on twelve threads.

`Release 1.1 <release_1_1.rst>`_ rebuilt both levels with the changed stage and signed off both.
