RTL freeze
==========

The RTL is frozen at commit 101ebc8, the last change under ``rtl/``. From here on an RTL change
needs a reason from a report, a review or a failing test, given in its commit.

What the freeze rests on:

- the bench passes all twelve runs on the RTL at both levels, with 12 samples every 8 cycles
  (``signoff run --only lock,design,bench``);
- the partition's sign-off after scan stitching (`chan_group_signoff_second
  <chan_group_signoff_second.rst>`_) passed gatesim, equiv and rtl on its final netlist, which
  had failed on the credit bug fixed in 101ebc8;
- the four-state reset simulation finds no control output unknown after reset at either level
  (``scripts/fourstate.sh``, 577,416 checks);
- the scan shift passes every chain of the partition's final netlist and of the top's placed
  netlist (``scripts/scan_shift.py``).

None of these runs called for an RTL change. The weaknesses listed in the README (start-up lead of
the sender, configuration answers on four buses, merged reset-pipeline registers, mutant
survivors) stay as they are.

Measured areas and outline
--------------------------

Cell area is that of each level's floorplan database, after ABC buffer removal, scan replacement
and tie cells (the floorplan stage's "Design area", less partitions and banks at the top):

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at floorplan
     - Outline
     - Utilization
   * - ``chan_group``
     - 615,575 um2 (33,391 cells after synthesis)
     - die 1103.52 x 986.58 um, core 1092.96 x 971.46 um
     - 57.98% (target 58%)
   * - ``snowbell``
     - 349,123 um2 of own cells, 637,760 um2 of banks
     - die 3235.68 x 2022.30 um (1.600:1), plain channels 34.02 um
     - 46.66% (target 52%)

``flow/common/outline.py`` gives the outline that 58% and 52% at 1.6:1 ask for from these areas::

  python3 flow/common/outline.py --partition-area 615575 --top-area 349123 --bank-clearance 8 --bank-channel 210 --channel 34.02
  chan_group: core 1096.80 x 967.68 um, die 1107.36 x 982.80 um, aspect 1.127, utilization 58.00%
  snowbell: die 3223.68 x 2014.74 um, aspect 1.600, pool 998.40 um wide (989.28 needed), utilization 47.63% (target 52%)
  52% needs partition cells of at most 496623 um2 (80.7%), or top cells of 439559 um2 in this outline (125.9%)

At 58% two partitions stacked in a 1.6:1 die leave a pool column that the banks and the top's
cells fill to 47.6% at best. 52% would need partitions of 81% of their present area. The layout
keeps the routed outline above (a partition 3.8 um taller than the tool's), and the top's 52%
stays on the pending list.

Change after the freeze
-----------------------

The top's first sign-off run (`snowbell_signoff_first <snowbell_signoff_first.rst>`_) failed
gatesim from two of its three random starts. A rebuild of that simulation with probes traced it
to the partition's slot settings registers (``grp_config``): they run on a gated clock with an
asynchronous reset written as ``@(posedge settings_clk or negedge rst_n)``. In the top's
simulation the partitions' reset comes from a flop of the top's netlist that powers up low, so
from some starts it has no falling edge, the gated clock does not run during reset, and the
registers keep their random start values (a slot enabled with no owner, a sample tagged 0 at
517 ns). In silicon the flops' reset is a level and clears them; the RTL did not say so in
simulation. Three assertions of the memory port and the interleaver also checked their random
state at the first clock edge inside reset.

The change: the settings clock gate is also enabled while reset is low (``write_slot || !rst_n``,
one OR gate a slot), and those assertions are held off during reset. With it, the top's gatesim on the same top netlists passed every run from every start; its
only failing item was the pending row for gatesim, which then covered nothing and has been
removed::

  signoff run signoff/snowbell.toml --only gatesim -j 3 --out build/signoff/snowbell.gatesim2
  FAIL  gatesim      24 of 25 items passed, 147 s
          fail pending/*: nothing fails under the pending row snowbell:gatesim: remove the row

and the partition's bench passes (``signoff run signoff/chan_group.toml --only design,bench``).
The partition's layouts and sign-off runs before this change are of commit 101ebc8; both levels
are taken through the flow again on the changed RTL.

Second change after the freeze
------------------------------

The review of the second floorplan found that the top's equivalence left the 32 partition scan
inputs uncompared, because the links between the partitions were stitched after synthesis, and
that with the top segment placed last ``scan_out`` would be undriven in the RTL (review rows 19
and 25 of ``doc/design_review.rst``). Commit 59758a0 puts the links into ``rtl/snowbell.sv``:
chain k runs from ``scan_in[k]`` through groups 0 to 3, a ``scan_lockup`` latch
(``rtl/scan_lockup.sv``, a wrapper round ``sg13g2_dllrq_1``, open while ``clk`` is low) follows
each partition, and the latch after group 3 drives ``scan_out[k]``. Only the top segment is
stitched after synthesis, between that latch and ``scan_out[k]``. The partition's RTL is
unchanged. With it the top's bench passed 16 of 16 items, synthesis kept the 32 latches, and the
top's sign-off on route e passed equiv (6 of 6) and rtl (6 of 6) with every partition pin
compared (``runs/snowbell_second_floorplan.rst``); the scan shift simulation passed on both final
netlists of that run.
