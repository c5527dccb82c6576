chan_group: fourth route with sparser TopMetal1 straps, whole sign-off run, recorded
===================================================================================

The partition's TopMetal1 straps, which are its supply pins, went from 30 um to 60 um apart
(120 um per net) so that the top can route north over the block between them (record
`snowbell_tracks <snowbell_tracks.rst>`_). Nothing else changed: the RTL is that of the freeze
(101ebc8), and the abstract leaves TopMetal1 open apart from the straps. The partition was taken
from its floorplan to its views again (run f, eight threads, ``make chan_group-place
chan_group-cts chan_group-grt chan_group-route chan_group-final chan_group-views``), 24 minutes
in all. The detailed route ended with no violation.

Views, one corner a session, from the extracted final database: clock pin to registers 1.543 ns
slow, 0.985 ns typical and 0.679 ns fast, as in run e; minimum period in the view session 6.81,
4.40 and 3.00 ns.

Then a whole sign-off run, recorded into ``runs/signoff.csv``::

  signoff run signoff/chan_group.toml -j 4 --record

  SIGNOFF OPEN chan_group (not signed off): 26 passed; open: mutants; not applicable: frozen,
  macros, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run e (third record)
     - Run f
   * - setup slack
     - +0.215 ns
     - +0.122 ns
   * - hold slack
     - +0.062 ns
     - +0.058 ns
   * - cell area
     - 740,595 um2
     - 738,363 um2
   * - wire length
     - 1.559 m
     - 1.530 m
   * - power (workload)
     - 34.00 mW
     - 33.79 mW

The 26 passing checks are the same as in run e, drc, lvs, ir, equiv, rtl, gatesim, coverage,
crossings and clocks among them. The mutant draw is unchanged: 24 of 30 caught (80%, 85%
needed), the same six survivors, which stay on the pending list with their reasons.
