snowbell: second sign-off run, run r
====================================

The top's second run of the whole sign-off, on run r: the RTL changed after the freeze (record
`rtl_freeze <rtl_freeze.rst>`_), the partition's run g views and filled GDS (record
`chan_group_signoff_fifth <chan_group_signoff_fifth.rst>`_), the placement that fills the
bank-column gap to at most 20%, and the bounded detailed route that left 2,749 markers (record
`snowbell_tracks <snowbell_tracks.rst>`_, placement x in the flow). It was run in three parts side
by side, as the first (`snowbell_signoff_first <snowbell_signoff_first.rst>`_), with goals in the
part that runs the bench::

  signoff run signoff/snowbell.toml --only lock,design,size,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,faults,record -j 4
  signoff run signoff/snowbell.toml --only drc,lvs -j 2 --out build/signoff/snowbell.physical
  signoff run signoff/snowbell.toml --only bench,goals,coverage,mutants,gatesim,equiv,rtl -j 3 --out build/signoff/snowbell.function

The pending list then held the first run's rows, so a check whose figure stayed on the list shows
as open, and the row for clocks, under which nothing failed any more, failed the check until it
was taken out.

.. list-table::
   :header-rows: 1

   * - Check
     - First run (route q)
     - Second run (run r)
   * - lock, design, size, placement, structure, crossings, grid, parasitics, corners, exceptions, constrained, sdc, macros, bench, coverage, mutants, goals
     - pass
     - pass (mutants 27 of 30 and 19 of 20; lines 98.85%, branches 98.47%)
   * - power
     - 180.76 mW
     - 179.28 mW (banks and partitions 134.68 mW, each partition at run g's 33.48 mW; clock 29.52 mW)
   * - ir
     - 1.26%
     - 0.77% (9.22 mV)
   * - gatesim
     - 0 of 24
     - 24 of 24, every start
   * - clocks
     - port register 0.661 ns off the mean, 3 pins at 202 ps typical
     - pass (port registers within 0.325 ns)
   * - routing
     - 1,541 shorts
     - 930 shorts; short items Metal2 1,114, Metal3 349, Metal4 185, Metal5 333; spacing 588; 3 cut shorts
   * - drc
     - 769 items of seven rules
     - 397 items of six rules (M2.b 311, M4.b 42, M3.b 24, M5.b 17, M2.a 2, TM1.b 1), all routing spacing and width; density passes
   * - lvs
     - 116 shorts and a wire at a bank's Metal3
     - 115 shorts
   * - antenna
     - 308 nets
     - 345 nets
   * - slack (slow)
     - setup -1.370 ns (602 endpoints), hold -0.086 ns
     - setup -3.121 ns (253 endpoints, ``u_pool.g_landing[2].landing_read_ptr[0]`` to ``u_pool.g_bank[0].bank_req_wdata[11]``), hold -0.153 ns (13 endpoints); typical setup +1.758 ns, fast +2.875 ns, fast hold -0.065 ns
   * - electrical (slow)
     - 146 slew and 52 load pins
     - 212 slew and 72 load pins (worst 4.06 ns at ``place10333/A``, 831.2 fF on ``u_registers.cfg_wdata[4]``)
   * - equiv, rtl
     - open (tool row)
     - open (tool row)
   * - levels
     - open (partition OPEN on its mutants)
     - open (the same, run g)
   * - record
     - error, no top row
     - open, no top row

The route's markers moved from the bank-column gap into the central band, and with them the
detours: the worst setup path now runs from a partition's landing registers to a bank's request
register across that band, deeper than before but at fewer endpoints.

Own checks on this layout
-------------------------

* Scan shift on the final netlist: PASS, every chain of both modes of reset, the four broken
  copies fail.
* TopMetal2 spacing on ``6_final.gds``: PASS, no TM2.bR violation, wide lines at least 14.0 um
  apart.
* Current density from sign-off's ``ir/NET.current.csv``: PASS at both levels, 0 of 422,421
  elements of the top over the LEF's DC limit, worst 70.19% on Metal1; the partition's run g
  worst 51.74%.
* Flat timing (``make flat-timing``): FAIL in all four runs (func slow 23 misses, func fast 5,
  shift slow 1, shift fast 1). Whole design at slow: setup -3.121 ns, hold -0.153 ns. Pool stage
  1-2 (landing to bank request) misses setup for 21 of the 32 partition-bank pairs, worst -2.096 ns
  for group 0 to bank 1; every other stage has setup slack of +1.142 ns or more, every stage hold
  slack of +0.084 ns or more, and the partition's port paths meet their budgets in all four copies
  (the closest ``rst_n`` at +0.570 ns).
* Hand-off views: ``make handoff`` wrote both levels' GDS, LEF, Liberty at three corners, netlist,
  SPEF and SDC from these databases.
