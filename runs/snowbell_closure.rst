Top closure: estimates fitted to the extraction
===============================================

Routes e and g of the second floorplan (``runs/snowbell_second_floorplan.rst``) met setup at
the global route and missed it in sign-off by 0.884 and 0.696 ns at the slow corner, on the
register file's read decode. Raising the repair margins to 0.4 ns and 20% moved the miss by
only 0.19 ns, so this run looked for the cause in the estimates themselves.

Cause
-----

The same nets were read twice on route g: from the global route with the flow's estimates, and
from sign-off's slow-corner SPEF (``build/signoff/snowbell/parasitics``). Along the worst path
the single-load nets of the decode came out 2.6 to 2.9 times their estimate::

    pin            estimate (fF)   sign-off, slow (fF)
    _22443_/Y          127              207
    _22679_/Y           27               78
    _22692_/Y           30               81
    _22826_/Y           37              101

Over all 10,616 nets of more than 5 fF the extracted total was 1.13 times the estimate at the
nominal extraction, and 1.31 times for nets estimated at 100 to 200 fF. Sign-off then scales
every capacitance by 1.12 for its slow corner (the kit's rules are nominal only). A
least-squares fit of each net's extracted capacitance against its routed length on each layer
(``scripts/fit_layer_rc.py`` on the route's DEF and sign-off's SPEF, 13,476 nets of 20 um or
more) put the difference on the upper layers:

.. list-table::
   :header-rows: 1

   * - Layer
     - Routed (mm)
     - Platform estimate (fF/um)
     - Fitted, nominal (fF/um)
   * - Metal2
     - 730
     - 0.169
     - 0.176
   * - Metal3
     - 732
     - 0.183
     - 0.197
   * - Metal4
     - 863
     - 0.166
     - 0.196
   * - Metal5
     - 551
     - 0.086
     - 0.177
   * - TopMetal1
     - 45
     - 0.110 (LEF)
     - 0.175

The platform's values come from a correlation on small blocks, where little runs on Metal5.
Here the long nets of the pool and the register file run on Metal4 and Metal5, so the repairs
sized their drivers for about half the load.

Fix
---

``flow/snowbell/layer_rc.tcl`` gives the top's estimates the fitted values, scaled per corner
as sign-off scales its extraction (1.12 at slow, 0.88 at fast), and the LEF's cut resistance
(the platform sets a tenth of it). Every stage of the top and the top's own report scripts read
it (``LAYER_PARASITICS_FILE``). The partition keeps the platform's values, since it is signed
off with them.

Placement h, with the fitted values, then showed three things that the old estimates had hidden:

* The route stage's antenna repair and its timing repair came after its design-rule repair,
  and left 2 slew, 7 load and 19 fanout misses. ``flow/snowbell/route_repair.tcl`` repairs the
  rules once more after the antenna repair, then timing, with an incremental route after each.
* ``clkbuf_0_pclk`` drove 16 loads. The top's clock hook now shares such buffers out as the
  partition's does (``flow/common/clock_fanout.tcl``).
* Banks 3 and 6 were moved up the tree onto one net of 207 fF, and bank 6's clock pin saw
  0.44 ns of slew against its 0.38 ns limit. A bank whose new driver stands farther than
  150 um now gets a buffer beside its pin (four of them).

Global route of placement h (``FLOW_VARIANT`` h, 12 threads, commit 4ea3509), read with
``func.sdc`` and the fitted estimates, beside route g's global route read both ways (the
first column is the flow's own report of route g, whose sign-off found -0.696 ns):

.. list-table::
   :header-rows: 1

   * - Global route
     - Route g, platform estimates
     - Route g, fitted estimates
     - Placement h, fitted estimates
   * - Setup, func, slow (ns)
     - +0.410
     - -1.01
     - +0.43
   * - Hold, func, fast (ns)
     - +0.072
     - +0.01
     - +0.03
   * - Slew, load, fanout pins over
     - 0, 0, 0 (as the repairs saw them)
     - 68, 21, 20
     - 0, 1, 0

The routed-database ECO (``flow/snowbell/route_eco.tcl``) now extracts as sign-off does. On
route g it read -0.695709 ns of setup at slow and +0.026298 ns of hold at fast, the figures of
that route's sign-off to the last digit. Its repair with those parasitics took setup to
+0.002 ns with 131 cells new, resized or moved, and slew, load and fanout to none over. Since
routing only the touched nets stops the router on this top (DRT-1010), the stage now destroys
every signal wire and routes the whole top again on its guides, with the route stage's antenna
rounds. That detailed route was started on route g at three threads and stopped before its
end, so the ECO's routing half has not yet run to completion on any database.

Route h
-------

The detailed route of placement h ran to its end with no iteration bound: 0 violations after
its first pass, then three antenna rounds (126, 27 and 2 nets) each routed back to 0, and 0
antenna violations at the end. It took 2 h 35 min with its global route, on twelve threads but
beside a partition sign-off run, about twice route g's time.

The ECO stage first stopped on it for the wrong reason. It counted 13 fanout misses, where
OpenSTA counts the antenna diodes on a net as loads and sign-off does not (on route g, 67 against
sign-off's 36 at ``load_slew15019``), and three more were partition outputs, whose Liberty sets
no fanout limit. That run was stopped before its detailed route, so route h went to the final
stage as routed. ``route_eco.tcl`` now counts fanout as sign-off does, and on route h it then
writes the route as it stands::

    eco before: slow setup 0.179433 ns, hold 0.199909 ns
    eco before: fast setup 3.066543 ns, hold 0.026416 ns
    eco before: 0 slew, 0 capacitance and 0 fanout pins over
    eco: setup and hold met with their margins and no electrical miss, nothing to repair

Sign-off of route h
-------------------

``signoff run signoff/snowbell.toml -j 10 --record``, with the partition's new design bench
(``runs/partition_bench.rst``) and the rows of the top's slack, electrical and record taken off
the pending list beforehand::

    PASS  slack        36 of 36 items passed, 139 s
    FAIL  electrical   18 of 19 items passed, 138 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[8]
    PASS  drc          3 of 3 items passed, 994 s
    SIGNOFF FAIL snowbell (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off
     - Route g
     - Route h
   * - Setup, slow (ns)
     - -0.696 (166 endpoints)
     - +0.179
   * - Hold, worst corner (ns)
     - +0.026
     - +0.035 (fast)
   * - Pins over slew, load, fanout
     - 74, 40, 2
     - 0, 0, 0
   * - Ports without a buffer
     - not printed (the check had 15 failing items)
     - 1 (``scan_in[8]``)
   * - IR drop, VDD and VSS
     - 0.80%, 0.47%
     - 0.77%, 0.42%
   * - Power (typical, workload)
     - 165.5 mW
     - 176.7 mW
   * - Route markers, drc, lvs, antenna
     - 0, pass, pass, pass
     - 0, pass, pass, pass

The worst setup path is still the register file's read decode (``u_registers.access_addr[0]``
to ``u_registers.core_rdata[13]``), now with 0.179 ns in hand. The power rose mostly because
each partition now counts at 35.83 mW, the figure of its own bench's workload.

The one miss is a port without a buffer. Chain 8 of the scan, the pclk flops, starts at
``scan_in[8]``, and the flow buffers its ports at the floorplan, before the chains are stitched
after global placement. So the port met the first flop's scan input directly (route g had the
same wiring). ``flow/common/scan_chains.tcl`` now has ``scan::take_port``, which puts a buffer
beside an input pin, and the top's chain 8 starts behind it. Placement i (placement h with this
change, through the global route) carries the buffer, and its global route reads +0.41 ns setup
and +0.06 ns hold in ``func.sdc`` with 0 slew, 1 load and 0 fanout misses. The routed top has not
been rebuilt with it: a detailed route takes 80 to 150 minutes here, and a repair of the routed
database routes the whole top again. So the miss stays on the pending list with the top's
record row.

Own checks on route h
---------------------

``make flat-timing`` read both levels' sign-off netlists and parasitics. Its selftest failed on
both bad inputs as it must, and every run passed::

    func slow: flat timing: PASS, 222 s, see build/flat/func_slow.log
    func fast: flat timing: PASS, 247 s, see build/flat/func_fast.log
    shift slow: flat timing: PASS, 58 s, see build/flat/shift_slow.log
    shift fast: flat timing: PASS, 58 s, see build/flat/shift_fast.log

    Whole design, func, slow
      worst setup    0.179 ns  u_registers.access_addr[0]$_DFFE_PP_/Q -> u_registers.core_rdata[13]$_SDFFCE_PN0P_/D
      worst hold     0.200 ns  u_pool.g_bank[3].bank_req_wdata[12]$_DFF_P_/Q -> u_pool.u_bank3.u_macro/A_DIN[12]
    Whole design, func, fast
      worst hold     0.054 ns  _26699_/Q -> u_registers.cfg_write$_DFFE_PN0P_/SCD

Every stage of all 32 partition-bank pairs meets setup at slow (least +0.834 ns, stage 1-2,
group 1 to bank 2; route g missed it for two pairs) and hold at slow and fast (least +0.086 ns,
stage 2-3, group 0 to bank 0, at fast). The partition port budgets hold in all four copies. The
per-pair table is in ``doc/integration.rst``. Both func logs carry one OpenSTA warning, "object
'NULL' not found" at the script's first line, which was not traced.

``make current-density`` now judges a Metal1 strip that carries a followpin rail's current at
the rail's width. The analysis cuts a rail and the cells' supply fingers into strips with one
node off the rail, and the check had judged such a strip at Metal1's minimum width: route g's
one miss, 126.19%, was a strip of the VSS rail at y = 695.52 um, which the rail (0.44 um) carries
at 45.9%. Five new selftest cases cover the rule, four of which must fail. On route h::

    PASS current_density VDD VSS: 0 of 454818 elements over the LEF DC limit, worst 20.81% on Metal1
    PASS current_density VDD VSS: 0 of 358919 elements over the LEF DC limit, worst 51.00% on Metal1

The first line is the partition's, from its last sign-off run. The top's worst is a grid
element of the VDD rail at (1890.24, 1470.42) um, beside the pool's east bank column (0.2244 mA
in 0.44 um). Its cells were not traced.

``make scan-shift`` passes on both final netlists, with its planted faults failing.
``make tm2-spacing`` passes (closest wide TopMetal2 lines 14 um apart). ``make check-floorplan``
and ``make check-floorplan-selftest-top`` pass. ``runs/snowbell_routed.png`` is route h.

With the two misses on the pending list, a second whole run on the same layout
(``signoff run signoff/snowbell.toml -j 6 --out build/signoff/snowbell.h2``) ends::

    OPEN  electrical   18 of 19 items passed, 262 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN snowbell (not signed off): 29 passed; open: electrical, record; not applicable: frozen, rebuilt, faults

Not run on route h: the routed-database ECO's detailed route.
