chan_group: run g on the changed RTL, whole sign-off run
========================================================

The RTL changed after the freeze (record `rtl_freeze <rtl_freeze.rst>`_, change after the freeze:
the slot settings clock runs during reset, three assertions are held off during reset), and the
partition's synthesis reads every RTL file, so the partition was taken from synthesis to its views
and filled GDS again with the configuration of run f (run g, eight threads)::

  make chan_group-place chan_group-cts chan_group-grt chan_group-route chan_group-final chan_group-views chan_group-fill

It took 28 minutes; the detailed route ended with no violation and no antenna violation. Then the
whole sign-off run on the filled GDS::

  signoff run signoff/chan_group.toml -j 3

  SIGNOFF OPEN chan_group (not signed off): 27 passed; open: mutants; not applicable: frozen,
  macros, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run f (fourth record, filled GDS)
     - Run g
   * - cells after synthesis
     - 42,696
     - 42,430
   * - setup slack (slow)
     - +0.122 ns
     - +0.190 ns
   * - hold slack
     - +0.058 ns
     - +0.099 ns
   * - cell area
     - 738,363 um2
     - 742,450 um2
   * - wire length
     - 1.530 m
     - 1.501 m
   * - power (workload)
     - 33.79 mW
     - 33.48 mW

The record check, which compares the main figures with ``runs/signoff.csv`` (run f's), passes
within its 2%. drc, lvs, gatesim (24 of 24 from every start), equiv, rtl and every other check
pass. The mutant draw is the same as before, 24 of 30 caught over all modules with the same six
survivors, and 18 of 20 in control logic; it stays on the pending list.
