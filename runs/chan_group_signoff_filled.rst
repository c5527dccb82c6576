chan_group: whole sign-off run on the filled GDS
================================================

The partition's sign-off configuration reads the GDS that ``make chan_group-fill`` writes
(``6_final_filled.gds``, metal and active fill beside run f's layout, Metal5 and TopMetal1 left
to the top; record `chan_group_fill <chan_group_fill.rst>`_), and the top's sign-off reads the
same file as the partition's macro GDS. The top's levels check asks for a whole run of the
partition on that GDS, so the whole run was made again on it, with the RTL of the freeze
(101ebc8) and run f's database, views and netlist unchanged::

  signoff run signoff/chan_group.toml -j 4

  SIGNOFF OPEN chan_group (not signed off): 27 passed; open: mutants; not applicable: frozen,
  macros, rebuilt, levels, goals, faults

It took 29 minutes beside the top's detailed route. The figures are those of run f's record
(`chan_group_signoff_fourth <chan_group_signoff_fourth.rst>`_), and the record check, which
compares them with ``runs/signoff.csv``, passes: setup +0.122 ns (slow), hold +0.058 ns (fast),
cell area 738,363 um2, wire length 1.530 m, 33.79 mW on the workload. drc (density rules off for
the partition, as in its configuration), lvs and every other check pass on the filled GDS. The
mutant draw is unchanged, 24 of 30 caught (80%, 85% needed), and stays on the pending list.
