snowbell: first sign-off run, on the bounded route
==================================================

The top's first run of the whole sign-off, on route q's layout after the bounded detailed route
(record `snowbell_tracks <snowbell_tracks.rst>`_: seven iterations, 5,128 router markers left),
its final stage and fill, the RTL of the freeze (101ebc8) and the partition's run f views and
filled GDS. It was run in four parts side by side, each into its own folder, since drc alone
takes 40 minutes::

  signoff run signoff/snowbell.toml --only lock,design,size,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults,record -j 6
  signoff run signoff/snowbell.toml --only drc,lvs -j 2 --out build/signoff/snowbell.physical
  signoff run signoff/snowbell.toml --only bench,coverage,mutants,gatesim,equiv,rtl -j 3 --out build/signoff/snowbell.function
  signoff run signoff/snowbell.toml --only bench,goals -j 2 --out build/signoff/snowbell.goals

Between them every check ran, in both modes (func and shift) where a check has modes. The goals
check needs the bench's figure in the same run, so it errored in the first part and passed in
the fourth. No part was run with ``--record``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or first item
   * - lock, design, size, placement, structure, crossings, grid, parasitics, corners, exceptions, constrained, sdc, macros
     - pass
     - 8 of 8 crossings; 32 lockup latches and 3 unread APB inputs as listed
   * - power
     - pass
     - 180.76 mW on the workload (banks and partitions 135.93 mW, each partition at its own run's 33.79 mW; clock 30.08 mW)
   * - ir
     - pass
     - 15.15 mV, 1.26%, fed at the TopMetal2 strap ends on the west and east edges
   * - bench, coverage, mutants, goals
     - pass
     - 12 samples every 8 cycles; lines 98.85%, branches 98.47%; mutants 27 of 30 over all modules, 19 of 20 in control logic
   * - routing
     - fail
     - 1,541 shorts; Metal2 2,223 short and 1,081 spacing items, Metal3 649 and 104, Metal5 543 and 29, all in and beside the gap between the bank columns at rows 2 and 3 and in channel S
   * - drc
     - fail
     - 769 items of seven rules (M2.b 623, M3.b 75, M4.b 36, M5.b 20, M2.a 12, M3.a 2, M2.d 1); 862 rules and the density rules ran, density passes; 40 minutes
   * - lvs
     - fail
     - 116 shorts, and one wire that touches bank 2's inner Metal3 at (1533.98, 1160.11)
   * - antenna
     - fail
     - 308 nets (``_00039_`` on Metal5, ratio 237.93 against 200)
   * - slack
     - fail
     - setup -1.370 ns at slow (602 of 8,296 endpoints, ``u_pool.g_landing[0].landing_read_ptr[0]`` to ``u_pool.g_bank[0].bank_req_wdata[13]``), +1.855 typical, +2.671 fast; hold -0.086 ns slow, -0.048 typical, -0.040 fast (6, 4 and 8 endpoints); shift mode the same hold
   * - electrical
     - fail
     - slow: 146 pins over the slew limit (worst 4.61 ns at ``wire16430/A``), 52 over the capacitance limit (899.5 fF on ``u_ingress.in_slot[1]``)
   * - clocks
     - fail
     - ``u_core_reset_sync.stage1`` 0.661 ns from the mean port-register arrival (0.5 allowed); 3 clock pins at 202 ps at typical (150 allowed)
   * - gatesim
     - fail
     - 0 of 24: every test fails from random starts 1 and 3 on both netlists, passes from start 2 and all ones (below)
   * - equiv, rtl
     - open, fail
     - 32 of 1,748 partition inputs, the scan inputs that the stitching rewires, differ from the direct chaining (pending row with 'tool:')
   * - levels
     - open
     - the partition's whole run on the filled GDS says OPEN (its mutant draw)
   * - record
     - error
     - no top row in ``runs/signoff.csv``
   * - frozen, rebuilt, faults
     - not applicable
     - 

The routing, drc, lvs, antenna, slack, electrical and clocks misses all come from the route's
unresolved markers and the detours round them: every routing and drc location lies between
x = 1,533 and 1,720 um, the gap between the bank columns, or in channel S, where the router's
markers are.

Gate-level simulation from random starts
----------------------------------------

gatesim runs the bench on the synthesised and the final netlist, with the partitions as RTL,
from three random starts (``+verilator+rand+reset+2``, seeds 1 to 3) and from all ones. Both
netlists fail from seeds 1 and 3 in every test, with the same first symptom in ``test=workload``:
``FAIL 517 ns: lane 1: tag 0 owns no slot`` (the egress checker sees a sample on a lane whose
tag owns no slot) and, at 5,352 ns, the assertion of the partition's configuration unit that an
enable reaches only a drained slot (``u_u_group0.u_config.g_slot[1]``). Seed 2 and all ones pass.
The bench's own RTL build, run by hand with the same random starts, passes from seed 2 and stops
at 4 ns from seeds 1 and 3 to 8 on assertions of the memory port and the interleaver that are not
held off during reset, so the RTL cannot be compared with the netlists from those starts. The
partition's own gatesim, with the partition as gates and the top as RTL, passes from the same
kind of starts. The cause was not found in this run.

Own checks on the top's layout
------------------------------

* Scan shift on the final netlist (``tests/scan/run.sh snowbell``): PASS, chains 0 to 7 of 3,034
  to 3,039 flops and chain 8 of 90, with resets inactive and asserted; the four broken copies fail.
* TopMetal2 spacing on ``6_final.gds`` (``make tm2-spacing``): PASS, no TM2.bR violation, the
  closest pair of wide lines 14.0 um apart (5.0 um needed).
* Current density of the grid from sign-off's ``ir/NET.current.csv`` (``make current-density``):
  FAIL at the top, 3 of 417,455 elements over the technology LEF's DC limit, worst 119.19% on
  Metal1 inside a cell's VSS pin at (1550.64, 1148.79), where the script takes the pin's 0.16 um
  as the width, on the safe side; the partition passes (worst 55.16%). The first run stopped on a
  TopVia2 element whose two nodes lie off the via's cuts; the script now takes the via that the
  element spans.
* Flat timing across both levels on the top's and the partition's extracted parasitics
  (``make flat-timing``): FAIL in all four runs (func slow 7 misses, func fast 9, shift slow 1,
  shift fast 1). Whole design at slow: setup -1.369 ns, hold -0.086 ns, as sign-off's. Pool stage
  1-2 (landing to bank request) misses setup for six partition-bank pairs, worst -0.975 ns for
  group 0 to bank 0; every other pool stage has setup slack of +0.065 ns or more and hold slack of
  +0.012 ns or more. The partition's port paths meet their budgets in all four placed copies, the
  closest ``rst_n`` at +0.407 ns.

Hand-off views
--------------

``make handoff`` wrote the GDS (filled), LEF, Liberty at three corners, netlist, SPEF and SDC of
both levels into ``build/handoff``; the top's Liberty and LEF come from ``make snowbell-views`` on
this final database, one corner a session.
