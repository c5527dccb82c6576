Release 1.2
===========

Release 1.2 is ``make signoff`` once from a clean clone of commit d5a5e25, from start to end
with no change to the checkout, then ``signoff run --release`` at both levels on what it built.
It is the first release whose partition LEF gives every signal pin its antenna figures, so the
top is routed and signed off with the partition inputs in its antenna check, and the first whose
``make signoff`` ends with the hand-off package. Every figure below is from this run unless
another run is named.

The clone stood beside the locked limits, so the lock check ran. ``make signoff`` started at
15:39 UTC and its last step ended at 20:13 (4 h 34 min) UTC.

Verdicts as printed
-------------------

::

    SIGNOFF PASS chan_group: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS snowbell: 31 passed; not applicable: frozen, rebuilt, faults

Both levels are signed off at the release bars. ``make signoff`` itself ended ``11 passed, 0 failed``. Its
sign-off runs printed ``SIGNOFF PASS chan_group: 28 passed`` and ``SIGNOFF PASS snowbell: 30
passed``, each writing its figures to ``runs/signoff.csv`` (record not applicable there), and the
release runs' record checks then compared against those rows and passed. The partition's rows
came out equal to release 1.1's. Seven of the top's rows changed with its new route (setup, hold,
cell area, power and wire length), and they are the ones now in ``runs/signoff.csv``.

How the run went
----------------

- Partition: synthesis to filled GDS and views in 25 minutes on eight threads. Its final
  database is byte for byte release 1.1's (``cmp`` of the two ``6_final.odb``), and its LEF
  differs only by the antenna figures.
- Top: placement, tree and global route by 16:13 UTC with no overflow (3,562,624 um, as in
  release 1.1). The global route's antenna repair went 17, 5, then 0 violations, as before, but
  its guides differ from release 1.1's in a few nets, so the detailed route is a new one. Detailed
  route and its antenna rounds took 1 h 41 min on twelve threads, 0 router violations. Its
  antenna rounds went 110, 18, then 1 violation left for the ECO stage (release 1.1's went 4,
  then 0).
- Top ECO stage (``make snowbell-eco``, twelve threads), 17:54 to 19:07 UTC::

      eco before: slow setup 0.453268 ns, hold 0.227895 ns
      eco before: fast setup 3.085510 ns, hold 0.039193 ns
      eco before: 0 slew, 1 capacitance and 0 fanout pins over
      eco: place12158 sg13g2_buf_1 -> sg13g2_buf_2
      eco sized: 1 cells; 0 slew, 0 capacitance and 0 fanout pins over on the old wires
      eco: 1 cells new, resized or moved; 25643 nets routed again
      eco after: slow setup 0.524358 ns, hold 0.236904 ns
      eco after: fast setup 3.104748 ns, hold 0.052145 ns
      eco after: 0 slew, 0 capacitance and 0 fanout pins over

  The same cell as in release 1.1 was sized, and the full route on the kept guides ended with
  0 router violations after two antenna rounds (76, then 9, then 0).
- The release runs were started beside ``make signoff``'s later steps, each with its own
  ``--out``, on the same build: the partition's once ``make signoff`` had started the top's
  sign-off run (19:27 to 19:34 UTC), the top's once the top's sign-off run had passed (from
  19:45 UTC, ended 20:06 UTC).

Antenna check at the top
------------------------

In release 1.1 the top's antenna check printed ``not checked, for want of ANTENNAGATEAREA in the
LEF: the inputs of chan_group``. In this release it has no such note and reads ``0 nets break
an antenna rule`` with the partitions' 980 pins (245 in each copy) counted as gates and diodes.
The figures come from ``flow/common/antenna_lef.tcl`` on the partition's final database: an
input's gate area is that of the cells behind its pin (0.1092 um2 for the 117 inputs behind a
hold buffer, 2.9016 um2 for ``clk``), and its diffusion is its pin diode's (2.0154 um2, two for
``test_mode``); an output's diffusion is its driver's (0.7068 or 0.7086 um2). Before the release,
``check_antennas`` on release 1.1's routed top with the new LEF found 0 violations.

Figures of the release runs
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - chan_group
     - snowbell
   * - Verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 31 passed
   * - Setup slack, slow (ns)
     - +0.244 (``rst_n`` to a slot's clock gate)
     - +0.553 (``u_ingress.event_chan[3]`` to ``u_ingress.over_count[74]``)
   * - Hold slack, fast (ns)
     - +0.079 (``in_sop``)
     - +0.042 (``ts_data[12]`` to its input register)
   * - Timed endpoints
     - 23,952
     - 18,457
   * - Slew, load, fanout
     - 0 pins over at every corner
     - 0 pins over at every corner (worst load 293.1 fF of 300 at slow)
   * - Routing, DRC, antenna
     - 0, 0, 0
     - 0, 0 (862 KLayout rules and density), 0 with the partition pins
   * - Port skew, slow
     - 
     - 0.329 ns of 0.5 (``clk``), 0.010 ns of 0.6 (``pclk``)
   * - IR drop, worst
     - 0.11% (1.32 mV)
     - 0.75% (9.06 mV at ``clkbuf_6_40_0_clk_regs``)
   * - Power, typical, workload (mW)
     - 35.83
     - 176.6 (each partition counted with its own 35.83)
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
     - 1,511,649
     - 3,057,624

Own checks in ``make signoff``
------------------------------

All pass on the release build, the last two new in this release:

- ``check-floorplan`` at both levels, and its selftest fails on the planted faults of the top.
- ``scan-shift``: every chain shifts on both final netlists, and the cut, skipped, latch and
  enable copies fail as they must.
- ``fourstate``: no control output unknown in 10,000 ``clk`` cycles after reset (RTL), and its
  selftest sees it fail on its planted faults.
- ``tm2-spacing``: 0 TM2.bR violations on the top's final GDS, closest wide lines 14.0 um apart.
- ``current-density``: partition worst 20.81%, top worst 49.59% of the LEF's DC limit (Metal1).
- ``flat-timing``: all four runs pass, with no warning. Worst setup +0.262 ns at slow (func,
  inside group 2, from the interleaver to the ingress), worst hold +0.067 ns at fast (``tx_data[54]``
  to its port). Pool stages over all 32 partition-bank pairs: least setup +0.605 ns at slow
  (group 0 to bank 7, stage 1-2), least hold +0.095 ns at fast (group 0 to bank 7, stage 2-3).
  The partition's port budgets are met in all four copies (least +0.211 ns, ``rst_n``).
- ``clock-report``: all twelve runs pass, and its selftest fails on a missing SPEF and on a bank
  slew limit of 0.001 ns. Figures below.
- ``handoff``: its selftest sees the package stop on a missing and an empty view, the pin check
  fail on two swapped partition pins, and the SDC check fail on written constraints that lose a
  budget, source a file or change the clock. The package then passed with 47 files::

      handoff sdc: PASS chan_group func, worst_max 0.2441, worst_min 0.3130, tns_max 0.0000, unconstrained_lines 0 from the written file alone
      handoff sdc: PASS chan_group shift, worst_max 26.0491, worst_min 0.3133, tns_max 0.0000, unconstrained_lines 0 from the written file alone
      handoff sdc: PASS snowbell func, worst_max 0.5530, worst_min 0.2369, tns_max 0.0000, unconstrained_lines 0 from the written file alone
      handoff sdc: PASS snowbell shift, worst_max 6.6593, worst_min 0.2370, tns_max 0.0000, unconstrained_lines 0 from the written file alone
      pin order: PASS chan_group, 245 east, in the frozen order
      pin order: PASS snowbell, 108 north, 105 west, in the frozen order
      HANDOFF PASS: 47 files in build/handoff, commit d5a5e253625ec631bfa74c6824a5fc6639ad4e47 (with uncommitted changes)

  The one uncommitted change is ``runs/signoff.csv``, which the run's own sign-off steps wrote
  with ``--record``. The SDC slacks are at the slow corner, where the top's equal sign-off's
  (+0.553 ns setup, shift +6.659 ns).

Hand-off package (``build/handoff/``)
-------------------------------------

Head of ``MANIFEST.txt`` and a few of its 47 rows (bytes, SHA-256, file)::

    Snowbell-QAM hand-off package
    commit d5a5e253625ec631bfa74c6824a5fc6639ad4e47 (with uncommitted changes)
    written 2026-12-27 20:13 UTC
    sign-off chan_group: PASS, signoff 1.6d, release run False
    sign-off snowbell: PASS, signoff 1.6d, release run False
    run record: signoff_record.csv
    ...
    111315258 a576040a0c4f8de780208b060790950f04daa9ca1fafa0b463f9fa4dcbdc8b1b snowbell/snowbell.gds
    58294 8b872daf9e3f85a6e3609f64e85e5311e7d594a4e37053cf701fb2bc665c195a snowbell/snowbell.lef
    3546398 66588aac347fa55e976124f605c0b01b80c126ad8c083c49b722fd51e1efb576 snowbell/snowbell.v
    88002 b23f5f855d7c8192037f39dd518dd57add1de4725e8e0db355c57f351374960c snowbell/snowbell_func.sdc
    34482590 ad2f9675eb23a0dd88e85b4540b2fcf8244f180acfeb7e617678ccdb45d545c1 snowbell/snowbell_slow.spef

The "release run False" lines name the sign-off runs of ``make signoff`` that the package was
built beside; the release runs wrote to their own folders. The pin tables begin::

    edge,position,pin,layer,x_um,y_um
    north,1,ts_data[0],Metal4,1151.040,1984.000
    north,2,ts_data[1],Metal4,1159.200,1984.000
    ...
    west,1,pclk,Metal3,0.500,1003.380
    west,2,presetn,Metal5,0.500,1003.380

    edge,position,pin,layer,x_um,y_um
    east,1,in_valid,Metal3,1124.620,522.480

Clock report (``build/clock/``, func; shift gives the same latencies)
----------------------------------------------------------------------

.. list-table:: Latency in ns, flat design for the top, the partition alone
   :header-rows: 1

   * - Registers
     - Slow
     - Typical
     - Fast
   * - Top ``clk``, mean (skew), 3,478 registers
     - 3.021 (0.897)
     - 1.922 (0.574)
     - 1.316 (0.364)
   * - Partition copies, offset of the mean from the top's
     - -0.066 to +0.187
     - -0.014 to +0.125
     - +0.001 to +0.082
   * - Bank clock pins, offset from the top's mean
     - -0.213 to +0.177
     - -0.145 to +0.138
     - -0.098 to +0.114
   * - Bank clock slew, worst (limit 0.19 ns at slow)
     - 0.047 (bank 7)
     - 0.030
     - 0.020
   * - Partition alone, mean (skew), 5,201 registers
     - 1.661 (0.336)
     - 1.056 (0.203)
     - 0.716 (0.130)
   * - Partition port registers, offset from its mean
     - -0.072 to +0.069
     - -0.040 to +0.048
     - -0.027 to +0.046

What stays open
---------------

Nothing that sign-off or the own checks judge. The ECO stage still routes every wire of the top
again when it repairs anything (73 minutes here). The top's first detailed route left 110
antenna violations for the route stage's repair rounds, against 4 in release 1.1; the rounds
and the ECO stage's two rounds ended at 0, and the cause of the larger first count was not
traced. The bank clocks are not launched 0.5 ns ahead of their output registers, as the plan
has it (specification, section Clocks).
