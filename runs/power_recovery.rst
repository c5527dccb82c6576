Power recovery
==============

Release 1.2 (``runs/release_1_2.rst``) takes 176.6 mW at the sign-off workload: four partitions
at 35.83 mW each and the top's own 33.3 mW, at the typical corner with each level's first bench
run as its workload. The target is 10% less, at most 158.9 mW, with the same function, outline,
pins and timing targets. Every figure on this page comes from sign-off's power check, from an
estimate named as such, or from the named flow run.

Where the power goes
--------------------

``scripts/power_breakdown.py`` splits sign-off's instance table (``power/instances.tsv`` of a
sign-off run) by group and by unit. It checks that the table adds up to the report's total, and
at the top to the total less the partitions' own runs. The clock tree is traced through the
final netlist from the clock ports to the register clock pins. A logic cell goes to the unit
that owns most of the registers that it reaches forward through logic, and the flow's hold and
repair buffers keep a row of their own. Release 1.2's release runs give:

.. list-table:: Power by group, release 1.2, typical corner, workload (mW)
   :header-rows: 1
   :widths: 28 18 18

   * - Group
     - ``chan_group``
     - ``snowbell``
   * - Total
     - 35.833
     - 176.646
   * - Clock network
     - 12.961
     - 17.314
   * - Sequential
     - 11.850
     - 10.801
   * - Combinational
     - 11.022
     - 4.425
   * - Macro
     - 0
     - 144.106 (four partitions at 35.833 and the eight banks at 0.773)
   * - Internal
     - 24.401
     - 23.512 (the top's own cells)
   * - Switching
     - 11.422
     - 9.793 (the top's own cells)
   * - Leakage
     - 0.011
     - 0.009 (the top's own cells)

.. list-table:: ``chan_group`` by unit, release 1.2 (mW)
   :header-rows: 1
   :widths: 34 12 12 12 12 12

   * - Unit
     - Registers
     - Logic
     - Total
     - Registers (count)
     - uW per register
   * - Ingress FIFOs (``u_ingress``)
     - 0.459
     - 0.122
     - 0.581
     - 943
     - 0.49
   * - Randomizer
     - 0.181
     - 0.061
     - 0.242
     - 81
     - 2.24
   * - RS encoder
     - 1.151
     - 0.485
     - 1.636
     - 553
     - 2.08
   * - Interleaver (``u_interleaver``, branch positions and fill flags)
     - 0.977
     - 0.249
     - 1.227
     - 649
     - 1.51
   * - Pool port (``u_mem_port``, request, credits, read return queue)
     - 1.714
     - 0.167
     - 1.880
     - 400
     - 4.28
   * - Mapper
     - 0.273
     - 0.119
     - 0.392
     - 164
     - 1.66
   * - RRC filter
     - 2.430
     - 1.665
     - 4.095
     - 1,062
     - 2.29
   * - Farrow interpolator
     - 3.026
     - 4.381
     - 7.407
     - 847
     - 3.57
   * - NCO
     - 0.531
     - 0.216
     - 0.747
     - 148
     - 3.59
   * - Egress
     - 0.231
     - 0.025
     - 0.255
     - 27
     - 8.55
   * - Configuration (``u_config``)
     - 0.250
     - 0.000
     - 0.251
     - 213
     - 1.18
   * - Port registers and frame counter (no unit)
     - 0.626
     - 0.001
     - 0.627
     - 114
     - 5.49
   * - Clock tree (1,561 ``sg13g2_buf_16``, 32 ``buf_8``, 470 inverters)
     -
     - 12.818
     - 12.818
     -
     -
   * - Clock gates (48)
     -
     - 0.143
     - 0.143
     -
     -
   * - Hold and repair buffers (6,281)
     -
     - 3.530
     - 3.530
     -
     -

.. list-table:: ``snowbell``'s own cells by unit, release 1.2 (mW)
   :header-rows: 1
   :widths: 34 12 12 12 12 12

   * - Unit
     - Registers
     - Logic
     - Total
     - Registers (count)
     - uW per register
   * - Ingress
     - 2.648
     - 0.080
     - 2.729
     - 496
     - 5.34
   * - Credits
     - 0.506
     - 0.015
     - 0.520
     - 100
     - 5.06
   * - Bank pool (``u_pool``)
     - 2.317
     - 0.841
     - 3.158
     - 1,924
     - 1.20
   * - Egress
     - 1.028
     - 0.257
     - 1.286
     - 166
     - 6.19
   * - Register file (``u_registers``)
     - 3.880
     - 0.003
     - 3.883
     - 781
     - 4.97
   * - APB bridge, reset synchronisers, scan lockups, other
     - 0.422
     - 0.018
     - 0.440
     - 133
     -
   * - SRAM banks (8)
     -
     - 0.773
     - 0.773
     -
     -
   * - Clock tree (992 ``sg13g2_buf_16`` at 15.6 mW, 229 ``buf_8``, inverters)
     -
     - 17.203
     - 17.203
     -
     -
   * - Clock gates (44)
     -
     - 0.111
     - 0.111
     -
     -
   * - Hold and repair buffers (5,736)
     -
     - 3.210
     - 3.210
     -
     -

The clock network is the largest item at both levels, and almost all of it is the tree
builder's choice of ``sg13g2_buf_16`` for every tree buffer: 12.6 mW (35%) of the partition and
15.6 mW of the top's own 33.3 mW. At the top the 110 buffers that the builder added to delay
branches take 2.5 mW, and the 198 buffers that ``flow/snowbell/clock_leaves.tcl`` put beside far
sinks after balancing take 1.2 mW. Next come the registers, whose power is mostly the clock
pin's internal power in every cycle: the slot context registers are already gated in the RTL,
and the largest always-clocked group is the top's register file (781 registers, 3.9 mW). The
logic is small except in the Farrow interpolator (4.4 mW) and the RRC (1.7 mW), whose
multipliers switch with every sample.

The partition's clock tree
--------------------------

The tree builder picks the largest buffer that it may use for every level unless it is given a
list. With ``-buf_list sg13g2_buf_4 -root_buf sg13g2_buf_8`` (``flow/chan_group/config.mk``) it
builds the same tree over the same 5,201 registers and 48 slot clock gates from smaller cells.
We compared four lists on release 1.2's placement with the flow's tree stage alone, and an
estimate of the power (OpenSTA's ``report_power`` at typical, placement parasitics, the workload
activity of release 1.2's sign-off run, which matched sign-off's 35.8 mW within 0.1 mW on the
final layout):

.. list-table:: Partition tree buffers at the tree stage, release 1.2's placement (estimates)
   :header-rows: 1
   :widths: 36 14 14 18 18

   * - Buffers
     - Clock mW
     - Total mW
     - Latency at slow, mean (spread)
     - Port registers from mean
   * - Builder's choice (``sg13g2_buf_16``)
     - 13.0
     - 35.7
     - 1.717 (0.261) ns
     - 0.082 ns
   * - ``buf_2``, ``buf_4``, ``buf_8`` (builder takes ``buf_8`` for all)
     - 7.8
     - 30.5
     - 1.721 (0.389) ns
     - 0.121 ns
   * - ``buf_4`` only
     - 5.1
     - 27.7
     - 2.179 (0.724) ns
     - 0.152 ns
   * - ``buf_4``, ``buf_8`` root (chosen)
     - 5.5
     - 28.1
     - 2.054 (0.392) ns
     - 0.133 ns

The ``buf_4``-only tree doubled the spread, since its root drives the whole first level with a
small cell. The chosen tree keeps the spread of the ``buf_8`` tree for 2.3 mW less.

The partition was then built from synthesis to views with the new setting (run p1, this
session's ``make`` of the partition on the commit that adds it) and signed off with
``signoff run`` into its own folder, without ``--record``:

.. list-table:: ``chan_group`` before and after, sign-off's power check at typical on the workload
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.2
     - Run p1
   * - Total
     - 35.833 mW
     - 28.302 mW
   * - Clock network
     - 12.961 mW
     - 5.448 mW
   * - Sequential
     - 11.850 mW
     - 11.788 mW
   * - Combinational
     - 11.022 mW
     - 11.066 mW
   * - Tree cells
     - 1,561 ``buf_16``, 32 ``buf_8``
     - 892 ``buf_4``, 650 ``buf_8``
   * - Hold and repair buffers
     - 6,281 (3.530 mW)
     - 6,465 (3.606 mW)
   * - Setup, hold (slow, fast)
     - +0.244, +0.079 ns
     - +0.246, +0.102 ns
   * - Mean insertion delay behind ``clk`` at slow
     - 1.509 ns
     - 1.924 ns

Run p1 passed 28 checks and failed only ``record``, since its power is not the recorded
35.833 mW (``SIGNOFF FAIL chan_group (not signed off): 28 passed; failed: record``). The
insertion delay is read by ``make chan_group-latency`` on sign-off's slow extraction. It grew
by 0.415 ns, which the top's tree absorbs (below). Four copies save 30.1 mW, which alone brings
the total to an estimated 146.5 mW.

The top's clock tree as planned
-------------------------------

Release 1.2's tree was the tree builder's own over the whole top, with the bank pins moved up
it and 198 buffers put beside far sinks after it was balanced. Its skew at the slow corner was
0.897 ns, its copies sat -0.066 to +0.187 ns from the top's mean, and its banks were clocked
0.156 ns after to 0.197 ns before their own output registers (the clock report on release
1.2's sign-off output, ``make clock-report``, which now judges these figures and fails on all
three). ``flow/snowbell/clock_tree.tcl`` and ``flow/snowbell/clock_balance.tcl`` build it as the
specification's section Clocks describes: trunk, root, branches and taps first, the tree builder
below the taps only, then a balance that only adds delay.

Run t1 is this change's top built from synthesis on run p1's partition. Its scripts differ from
the commit that adds them in three points that came out of the run itself: its three trunk
buffers meant for the plain channel were legalised to the channel's mouth, since the channel
has no rows; the delay chains in front of the taps inherited the branches' non-default rule,
so about 300 short nets carried it; and the router's clock layer range was at first held to
Metal5 and TopMetal1. With that range the global route still had overflow after two rounds of
30 extra iterations and was stopped. The same database with the range open (variant B) routed
with no overflow after 13 extra iterations, and a copy with the range held (variant A) ended
at an overflow of 348 after 30. The commit keeps the range open.

.. list-table:: Run t1 at the tree stage and on the global route, slow corner
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Tree stage (placement parasitics)
     - Global route, variant B
   * - Mean latency of the top's rise-edge registers
     - 3.821 ns
     - 4.277 ns
   * - Skew over the top's rise-edge registers
     - 0.220 ns
     - 0.389 ns
   * - Partition pins plus insertion delay, from the mean
     - -0.084 to -0.076 ns
     -
   * - Bank leads on their own output registers
     - 0.458 to 0.549 ns
     -
   * - Worst setup, hold (``make snowbell-stage-report``)
     - +0.317 ns, +0.051 ns (fast)
     - +0.383 ns, +0.081 ns (fast)
   * - Delay cells on taps, leaves, partition and bank pins
     - 265 and 511 ``sg13g2_buf_1``
     -

On the global route the corridor's west tap came out 0.15 to 0.2 ns later than the lanes, as
its branch wires took their routes, and the spread grew to 0.389 ns. We tried running the leaf,
partition and bank steps of the balance a second time on the global route's parasitics, inside
an incremental route in ``flow/snowbell/route_repair.tcl``, on a copy of run t1's tree stage.
Detailed placement then stopped twice with DRT-9419 on a diode that the route stage's antenna
repair had put at bank 3 (``u_pool.u_bank3.u_macro_252``), once with the step at the start of
the hook and once after its repairs, so the commit leaves the balance at the tree stage only.

Run t1 was then routed from its global route (variant B), taken through the final stage and
fill without the routed database's ECO stage, and signed off with ``signoff run`` into
``build/signoff/snowbell`` on run p1's partition, whose own run had been made with
``--record`` so that the top's levels check could read it (the partition rows of
``runs/signoff.csv`` that this wrote were not kept). Detailed routing took 1 h 16 min on twelve
threads and ended with 0 violations and 0 antenna violations. The first sign-off run stopped
every netlist check, because the tree scripts gave each buffer and its output net one name
(yosys: ``Cannot add cell clock_head_corridor_east because a signal with the same name was
already created``). The scripts now name such nets with ``_net``, and for this run the 832
nets were renamed on the final database before sign-off ran again:

::

    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
            u_pool.g_bank[1].bank_out_data[4]$_DFF_P_/Q 323.9 fF (at most 300)
    FAIL  record       15 of 19 items passed
    SIGNOFF FAIL snowbell (not signed off): 29 passed; failed: electrical, record

The record check fails because every changed figure differs from release 1.2's rows, and the
one load over its limit is of the kind that the ECO stage sizes away (release 1.2's ECO sized
one cell for the same reason). The clock report (``scripts/clock_report.sh`` at slow and fast,
func) on this sign-off output:

::

    skew over the top's registers            at most 0.300    0.366            FAIL
    copy mean offset from the top's mean     at most 0.100    -0.132 (u_group1) FAIL
    bank lead on its own output registers    0.350 to 0.650   0.198 to 0.568   FAIL
    bank clock slew                          at most 0.190    0.045            PASS

.. list-table:: The top, release 1.2 against run t1
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Run t1
   * - Total power at the workload (typical)
     - 176.646 mW
     - 136.033 mW (-23.0%)
   * - Four partitions
     - 143.333 mW
     - 113.207 mW
   * - The top's own cells
     - 33.313 mW
     - 22.826 mW
   * - Clock network, sequential, combinational (top's own)
     - 17.314, 10.801, 4.425 mW
     - 6.891, 10.744, 4.418 mW
   * - Tree cells (top)
     - 1,478, of them 992 ``buf_16`` (15.6 mW)
     - 1,847: 652 ``buf_4``, 338 ``buf_8``, 609 ``buf_1`` in chains, 18 ``buf_16``
   * - Hold delay cells (``sg13g2_dlygate4sd3_1``)
     - 1,513
     - 953
   * - Mean latency of the top's registers at slow (skew)
     - 3.021 ns (0.897)
     - 3.819 ns (0.366)
   * - Partition copies from the top's mean at slow
     - -0.066 to +0.187 ns
     - -0.132 to -0.114 ns
   * - Bank leads on their own output registers at slow
     - -0.156 to +0.197 ns
     - 0.198 to 0.568 ns (banks 0 and 5 under 0.35 ns)
   * - Bank clock slew at slow
     - at most 0.047 ns
     - at most 0.045 ns
   * - Setup at slow, hold at fast (sign-off)
     - +0.553 ns, +0.042 ns
     - +0.330 ns, +0.059 ns
   * - Cell area of the top, wire length
     - 480,645 um2, 3,057,624 um
     - 441,030 um2, 2,974,700 um

The power target is met on run t1 by 22.9 mW, and the setup slack stays above the +0.15 ns that
the recovery keeps. The clock targets are closer than release 1.2's but missed. All four copies
sit about 0.12 ns early, the same amount in each, so the partition's insertion delay as the flow
counts it (pin arrival on placement's wire model plus sign-off's partition figure) is about
0.12 ns longer than the flat design shows. The skew comes from the taps drifting apart on the
routed wires (0.220 ns at the tree stage, 0.389 ns on the global route, 0.366 ns on the final
layout). Banks 0 and 5 end 0.198 and 0.289 ns before their output registers. The next attempt
is a balance on the routed database's extraction inside the ECO stage, which routes the whole
top again anyway, with the copy offset read from flat timing rather than from the partition
figure. Until then the clock targets stay in ``signoff/pending``.

Flat timing (``make flat-timing``) on the two sign-off outputs passed all four runs:

.. list-table:: Flat timing, release 1.2 against run t1
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Run t1
   * - Worst setup at slow, hold at fast
     - +0.262 ns, +0.067 ns
     - +0.261 ns, +0.059 ns
   * - Least pool stage setup at slow
     - +0.605 ns (stage 1-2)
     - +0.348 ns (stage 1-2, group 2 and bank 4)
   * - Read hop (stage 3-4) at slow
     - +1.158 ns (release 1.1)
     - +1.357 ns
   * - SRAM inputs (stage 2-3) hold at fast
     - +0.095 ns (least pool stage)
     - +0.059 ns
   * - Partition port budgets, least of four copies
     - +0.211 ns (``rst_n``)
     - +0.340 ns (``rst_n``)

The request hop lost 0.26 ns to the derate on the two branches that part at the root, as the
review expected (design review, row 30), and still meets with margin.

The project's own layout checks on run t1, after its final netlist was written again from the
renamed database (the first one had the same name clash, and Verilator refused it):

- ``make scan-shift``: every chain shifts on both final netlists, and the selftest's broken
  copies fail.
- ``make current-density``: worst 19.94% of the LEF's DC limit in the partition and 20.23% at
  the top, both on Metal1 (release 1.2: 20.81% and 49.59%).
- ``make tm2-spacing``: no TM2.bR violation, wide lines 14 um apart.

Not run on run t1: the ECO stage, the top's hand-off views and package and the four-state
reset, which is an RTL simulation and unchanged. Release 1.3 runs them all.

The balance on the routed top
-----------------------------

Two places for a last balance were measured on run t1's databases before one went into the flow.

A trial global route in the route stage's first hook (``flow/snowbell/eco.tcl``), routed on run
t1's tree stage with the stage's own layer settings and measured at slow on the global route's
parasitics, read the top's registers at a mean of 4.255 ns with 0.309 ns of skew and the copies
0.29 to 0.31 ns before that mean. The final layout's clock report reads a mean of 3.819 ns and
copies 0.11 to 0.13 ns early. The global route's wire model does not foretell sign-off closely
enough to balance to a 0.10 ns target on, so nothing is balanced there.

The ECO stage extracts the routed top as sign-off does. Its dry run (``ECO_DRY_RUN=1``) on run
t1's routed database first read a mean of 3.357 ns, far from the clock report, because that
database still had the clock nets named like their buffers and the extraction's nets did not
annotate them. With the 832 nets renamed as in the final database, the same extraction gave the
clock report's figures exactly:

::

    clock_eco_balance: before: 3478 registers, mean 3.819 ns, 3.654 to 4.020 ns, skew 0.366 ns
    clock_eco_balance: before: partition_0 pin plus insertion 3.666 ns, offset -0.152 ns
    clock_eco_balance: before: bank_0 pin 3.578 ns, output registers 3.776 ns, lead 0.198 ns
    clock_eco_balance: before: bank_5 pin 3.444 ns, output registers 3.733 ns, lead 0.289 ns

The copies read 0.025 ns earlier than in the flat design, since the partition is its timing
view in this session. ``flow/snowbell/clock_eco_balance.tcl`` then measures each chain cell's
delay (0.110 ns in front of a ``buf_1``, 0.117 ns in front of a ``buf_4``, 0.127 ns in front of a
``buf_8``), takes chain cells out in front of late leaves and bank pins, and adds them in front of
early leaves, early bank pins and the partition branches. The first dry run left two leaves
early because the tree builder's dummy loads (``clkload``) counted as other clock cells on
their nets; they now move with the leaf. The dry run foretells, from the measured steps:

.. list-table:: ECO-stage balance on run t1's routed database, slow corner (foretold, not routed)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (extracted)
     - Foretold after
   * - Skew over the top's registers
     - 0.366 ns
     - 0.250 ns
   * - Copies from the top's mean (timing view)
     - -0.159 to -0.141 ns
     - -0.031 to -0.013 ns
   * - Bank leads on their own output registers
     - 0.198 to 0.568 ns
     - 0.437 to 0.550 ns
   * - Cells in, out or resized
     -
     - 82

Timed with sign-off's extraction and ``func.sdc`` on run t1's final database, the balance left
setup at slow at +0.330 ns and hold at fast at +0.059 ns, and raised hold at slow from +0.133 to
+0.226 ns. A run of the stage that stops before the detailed route legalised all 45 new or moved
cells (largest move 24.8 um). The whole stage with its route has not run on run t1; release 1.3
is its first full run.

The same dry run showed that the stage never sized run t1's one load miss,
``u_pool.g_bank[1].bank_out_data[4]``: the timer gives the register's name without the escaped
brackets that the database keeps, so the lookup failed and printed "is not an instance of the
top". The lookup now tries the escaped name and sizes by swapping the master, and the dry run
sized it from ``sg13g2_sdfrbpq_1`` to ``sg13g2_sdfrbpq_2`` with no load miss left on the old wires.

Release 1.3
-----------

Release 1.3 (``runs/release_1_3.rst``) built all of this from one commit. Sign-off's power check
gave 135.865 mW at the workload, 23.1% under release 1.2 and 23.0 mW under the target: the four
partitions at 28.302 mW each and the top's own 22.658 mW, of which the clock network is
6.809 mW. Setup slack is +0.246 ns in the partition and +0.256 ns at the top at slow, above the
+0.15 ns that the recovery keeps. The partition is signed off. The top failed routing, LVS and
parasitics on three nets that the ECO stage's balance made and its incremental route never
routed, so flat timing and the clock report did not run on it. The ECO stage's own measurement
with sign-off's extraction, read on its output after the release, gives skew 0.283 ns, copies
-0.066 to -0.054 ns and bank leads 0.394 to 0.586 ns, inside every target. Both the power and
the clock targets stay pending until a release whose top is signed off confirms them.
