Top on the second floorplan
===========================

The top was taken through placement, clock tree and global route on the second floorplan
(``flow/snowbell/floorplan.tcl``): the banks turned and back to back in the middle of the pool
column, lanes of 263 um between the bank columns and the partitions, a 203 um corridor at the
level of the plain channels and a 79 um north strip. The partition views came from partition
run h (its new outline, 1125.12 x 967.68 um). Each placement is a ``FLOW_VARIANT`` of the top,
eight threads, RTL of commit 59758a0 (scan links in the RTL). Slack is from
``make snowbell-stage-report REPORT_STAGE=5_1_grt`` (clocks propagated, global-route
parasitics), the pool stages from ``make pool-report`` and the cut counts from
``make cut-report``.

Placement a
-----------

The floorplan as first written, with the stock placement. The detailed placer's improvement
pass stopped on it::

    [INFO DPL-0314] Found 3271 site alignment problems.
    [INFO DPL-0311] Found 2504 overlaps between adjacent cells.
    Error: detail_place.tcl, 38 bad optional access

``detailed_placement`` itself had just legalised every cell (21,567 of 21,567), so the top now
runs without the improvement pass (``ENABLE_DPO = 0``). The global route then had no overflow
on any layer (19% usage) and the slack was +0.070 ns setup and -0.014 ns hold at slow. But the
placer had put the request registers of banks 0 to 3 in the east lane, about 400 um from their
pins, and split their output registers over both lanes. The read hop of bank 0 kept 0.426 ns.
The APB bridge and the reset synchronisers sat in the west plain channel.

Placement b
-----------

Three changes. The plain channels lost their rows and their TopMetal1 straps
(``flow/snowbell/rows.tcl``, ``pdn_clip.tcl``), since the straps' via stacks closed tracks that
the 105 west pins need. The global placer's regions were tried for the bank registers first and
diverged::

    [INFO GPL-0017] Fixed instances area:       695085.754 um^2
    [INFO GPL-0019] Utilization:                    -0.845 %
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

It counts every bank in each region's fixed area. So ``flow/snowbell/bank_zones.tcl`` moves
each bank's registers into a 40 um zone along its pins after global placement. Third, the
route stage's hold repair could not take the lockup latches after the partitions (-0.218 ns at
slow): the latch closes on the top's register tree, 0.4 ns after the partition's
``scan_out`` changes. ``flow/snowbell/clock.tcl`` puts a delay cell in front of each latch that
a partition feeds (24 of them).

.. list-table::
   :header-rows: 1

   * - Placement b, global route
     - Before the delay cells
     - After
   * - Setup, slow
     - -0.004 ns
     - +0.005 ns
   * - Hold, slow
     - -0.218 ns
     - +0.100 ns
   * - Hold, fast
     - -0.179 ns
     - +0.025 ns
   * - Overflow
     - 0
     - 0 (21% usage)

The read hop rose to 1.100 to 1.334 ns by bank, and stage 1-2 (landing FIFO to bank request)
is the tightest pool stage at 0.394 ns (placement, ideal clocks).

The detailed route of placement b, twelve threads, was stopped after eight iterations because
it was not converging::

    [INFO DRT-0199]   Number of violations = 29007.
    [INFO DRT-0199]   Number of violations = 17187.
    [INFO DRT-0199]   Number of violations = 16772.
    [INFO DRT-0199]   Number of violations = 3746.
    [INFO DRT-0199]   Number of violations = 3080.
    [INFO DRT-0199]   Number of violations = 2759.
    [INFO DRT-0199]   Number of violations = 2539.
    [INFO DRT-0199]   Number of violations = 2270.
    [INFO DRT-0199]   Number of violations = 2073.
    Viol/Layer      Metal2 Metal3 Metal4 Metal5
    Short               19     30     13   1881

The router's report after iteration 5 put 2,659 of its 2,759 markers over the bank columns,
nearly all shorts between two signal nets on Metal5. Metal5 is the one east-west layer over a
bank, and the via stacks from the bank grid's TopMetal1 straps to the banks' supply pins leave
about 42% of its tracks clear across a column (``runs/snowbell_cuts.rst``), which the global
router does not see. And about 750 nets crossed each column where the interfaces need about
60: moved alone, the bank registers had left their muxes and buffers where the global placer
had put them, often in the other lane.

Placements c and d
------------------

Two fixes follow. The global route derates Metal5 over each bank by 0.6
(``BANK_METAL5_ADJUSTMENT``, ``flow/snowbell/eco.tcl``), and the bank registers are held in
their zones while a second global placement, started from the first one's result, brings the
rest of the pool after them. Placement c had only the derating, on placement b's cells, and its
global route had to work off overflow over the columns.

Placement d held the registers after the first global placement and ran a second one from its
result. Timing-driven, the second one stopped in the resizer (``RSZ-2008 buffering pin
_20737_/Y: wire step options empty``); driven by routability alone, it diverged
(``GPL-0305``) with the wire length growing fivefold.

Placement e
-----------

``flow/snowbell/bank_zones.tcl`` now places each bank's registers before global placement, level
with the bank pin that each one meets, and holds them there through it as fixed cells; the
scan hook releases them to the detailed placer. Everything else is placed around them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement b
     - Placement e
   * - Global route overflow
     - 0
     - 0 (Metal5 over the banks derated by 0.6)
   * - Setup, slow (ns)
     - +0.005
     - +0.026
   * - Hold, slow and fast (ns)
     - +0.100, +0.025
     - +0.206, +0.050
   * - Pool stage 1-2, placement (ns)
     - 0.394
     - 1.200
   * - Read hop, worst bank (ns)
     - 1.100
     - 1.394
   * - Nets across each bank column (cut report)
     - 749
     - 402
   * - Nets across the corridor
     - 487
     - 502

The 402 nets across a column are nets with pins on both sides; most are the landing FIFO heads
of the far partitions and the far column's returns, which the global route now takes through
the corridor where it can. ``runs/snowbell_congestion.png`` shows the global route's overflow
at its tenth extra iteration, over the banks, which the later iterations removed.

Route e
-------

The detailed route of placement e, twelve threads, ran to its end with no iteration bound and
converged: 29,523, 20,167, 19,217, 2,993, 808 and 313 violations, then 0. The antenna repair
after it found 124 violations, then 14, and each round's route ended clean again (69 minutes in
all)::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

With one nominal extraction the routed top missed timing slightly (``eco before`` lines of
``flow/snowbell/route_eco.tcl``)::

    eco before: slow setup -0.190860 ns, hold 0.092055 ns
    eco before: fast setup 2.942642 ns, hold -0.006404 ns

The ECO's repair took setup to +0.015 ns with eleven resized cells and one hold buffer, but its
detailed route of the touched nets stopped::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1130.4, 334.32) end=(1138.08, 335.16), layer Metal4 on net net12914

The router reads back the jogged pin-access wires at the partitions' pins, the banks' pins and
the west ports as non-orthogonal. Routing the nets of every port and partition pin again with
the repair (1,107 nets) met the same error at the banks' pins. So the repair has to happen
before the detailed route.

Sign-off of route e
-------------------

Final stage, fill and ``signoff run signoff/snowbell.toml -j 6`` on the filled GDS. It ended
``SIGNOFF FAIL snowbell (not signed off): 22 passed; failed: macros, routing, antenna, drc, lvs,
levels; open: slack, electrical, record``. Routing, antenna, drc, lvs and levels failed only
because their pending rows had nothing left under them: the routed top is clean, and the
equivalence and RTL checks now compare every partition pin (the scan links are in the RTL). The
rest:

- macros: the partition's LEF differed from the one in the top's database on the obstructions of
  Metal1 to Metal4. Placement e's database was made from the partition's early views (its tree
  stage, run h); the final views of run i came later.
- slack: setup -0.884 ns at slow, 394 of 8,298 endpoints, on the register file's read decode
  (``u_registers.access_addr[3]`` to ``u_registers.core_rdata[7]``: one-size gates driving up to
  194 fF, slews of 1.0 to 1.5 ns), and hold -0.008 ns at fast on one bank read enable.
- electrical: 107 pins over the slew limit and 48 over the capacitance limit at slow (worst
  3.825 ns at ``_16051_/A``, 470.9 fF at ``place11266/X``).
- record: no row for the top yet.

Power was 165.3 mW, IR drop within its 2% and the die 6,301,184 um2 against the goal's
6,360,000.

Placement g
-----------

The top is taken again from synthesis with the partition's final views (run i), and the
repairs before the detailed route keep margins for the extraction: 0.4 ns of setup, 0.1 ns of
hold and 20% of slew and load (``flow/snowbell/config.mk``).
Placement g's global route had no overflow and kept +0.410 ns of setup and +0.285 ns and
+0.072 ns of hold at slow and fast on the global route's parasitics.

Route g and its sign-off
------------------------

The detailed route ran to its end with 0 violations and, after three antenna rounds (95, 21
and 2 violations), 0 antenna violations, in 76 minutes on twelve threads. With one nominal
extraction setup missed by 0.007 ns at slow (``eco before: slow setup -0.006887 ns``); the ECO
stage resized one cell and stopped on DRT-1010 again, so the final stage took the route as it
stood. ``signoff run signoff/snowbell.toml -j 10`` on the filled GDS::

    SIGNOFF FAIL snowbell (not signed off): 27 passed; failed: macros; open: slack, electrical, record; not applicable: frozen, rebuilt, faults

Macros failed only on its pending row, which now covers nothing: the partition's LEF is the one
the layout was made with. Routing, drc, lvs, antenna, equiv, rtl, gatesim (24 of 24), clocks,
grid, levels and the goals pass; power is 165.5 mW and the IR drop 0.80% (VDD) and 0.47% (VSS)
against 2%.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Route e
     - Route g
   * - Setup, slow (ns)
     - -0.884 (394 endpoints)
     - -0.696 (166 endpoints, 19.03 ns in all)
   * - Hold, worst corner (ns)
     - -0.008 (fast)
     - +0.026
   * - Pins over slew, load, fanout at slow
     - 107, 48, 0
     - 74, 40, 2
   * - Route markers, drc, lvs, antenna
     - 0, pass, pass, pass
     - 0, pass, pass, pass

The setup miss stays on the register file's read decode (``u_registers.access_addr[3]`` to
``u_registers.core_rdata[10]``), whose gates the repairs sized for the global route's
parasitics. The margins of 0.4 ns and 20% took it from -0.884 to -0.696 ns but not past zero.

Flat timing of route g
----------------------

``make flat-timing`` read both levels' sign-off netlists and parasitics. Its selftest failed on
both bad inputs as it must; the layout's runs (``build/flat/*.log``)::

    func slow: flat timing: FAIL (3 misses), 234 s, see build/flat/func_slow.log
    func fast: flat timing: PASS, 251 s, see build/flat/func_fast.log
    shift slow: flat timing: PASS, 63 s, see build/flat/shift_slow.log
    shift fast: flat timing: PASS, 60 s, see build/flat/shift_fast.log

    Whole design, func, slow
      worst setup   -0.696 ns  u_registers.access_addr[3]$_DFFE_PP_/Q -> u_registers.core_rdata[10]$_SDFFCE_PN0P_/D
      worst hold     0.205 ns  u_pool.g_bank[7].bank_req_mask[0]$_DFF_P_/Q -> u_pool.u_bank7.u_macro/A_BM[0]
    Pool stages, worst setup slack (ns), func, slow
      pair           0-1     1-2     2-3     3-4     4-5     5-6     6-7
      g1 b0        5.522  -0.083   5.711   1.393   2.160   5.041   6.191
      g3 b0        5.608  -0.253   5.711   1.393   1.918   6.263   5.535

Only those two of the 32 pairs miss a stage (route e missed stage 1-2 for six, worst -0.524 ns).
The partition port budgets hold in all four copies. ``doc/integration.rst`` sets every pair's
worst stage beside the pool test's seven cycles.

Own checks on route g: ``make scan-shift`` passes (every chain of both final netlists, and the
planted faults fail), ``make tm2-spacing`` passes (closest wide TopMetal2 lines 14 um apart),
``make check-floorplan`` and ``make check-floorplan-selftest-top`` pass. ``make current-density``
finds one Metal1 cell-pin element of the top at 126.19% of the LEF's DC limit (VSS, 0.2019 mA in
0.16 um at 1825.72, 695.52 um); the partition's worst is 34.67%.
