Release 1.6
===========

Release 1.6 went on from release 1.5's build (``runs/release_1_5.rst``), in the same clone,
brought forward to the commits that add the ECO stage's second round. The partition is release
1.5's: its build, views, sign-off run (``SIGNOFF PASS chan_group: 28 passed``, recorded) and
release run (``SIGNOFF PASS chan_group: 29 passed``) stand, since no file that it is built from
changed. The top went on from release 1.5's first ECO round (its routed database, kept as
``5_route_eco1.odb``) with ``make snowbell-eco-2``, then ``make snowbell-final snowbell-fill
snowbell-views``, ``make signoff-snowbell`` and the project's own checks. Every figure below is
from this run unless another run is named.

Why a second round
------------------

Release 1.5's top failed sign-off's electrical check on one load (bank 0's output register
``u_pool.g_bank[0].bank_out_group[0]``, 300.4 fF against 300 fF at slow) and the clock report's
skew (0.346 ns against 0.30 ns at slow) and partition 3's copy offset (-0.107 ns against 0.10 ns).
The skew came from one leaf, bank 2's request clock behind a new delay cell whose 17 um net the
incremental global route had led 88 um west and back. The stage was changed (commit 9eefd31):

- drivers within 10% of a slew or load limit on the stage's extraction are sized, not only those
  over it;
- a net of the balance whose guides leave its pins' gcells by more than one gcell gets box guides
  over those gcells instead;
- a second round reads the first round's routed database and balances the tree again on its
  extracted wires. On release 1.5's layout its measurement equalled the clock report's for the
  top's registers (mean 3.910 ns, 3.819 to 4.165 ns, skew 0.346 ns); the partitions' pins plus
  insertion read 0.025 ns later than the clock report's copy means (+0.010 against -0.015 ns for
  partition 0, -0.081 against -0.107 ns for partition 3).

Three starts of the second round
--------------------------------

- 14:41 UTC, commit 9eefd31. The balance moved 28 leaf nets and changed 30 cells (foretold skew
  0.249 ns, partition 3 +0.052 ns), the sizing took six drivers within the margin (among them
  ``u_pool.g_bank[0].bank_out_group[0]``), four nets of the balance got box guides in place of
  detours (up to 115 um beyond their pins), and the route and three antenna rounds ended at 0
  router violations at 16:07 UTC. Sign-off's parasitics step in ``make snowbell-views`` then
  found eight nets without parasitics (``clock_eco_delay_2617503`` and seven more): the balance
  had named its new cells from 0 again, ``insert_buffer`` made its own names where the first
  round's were taken, the rename failed without an error, and the route list got the old nets'
  names, so the eight new nets were never routed. Commit bf417bd takes free names and stops on a
  failed rename, and the stage now stops on any net with two or more pins and no wire (it finds
  the eight on that layout and none on the first round's).
- 16:27 UTC, commit bf417bd. The new nets were marked and guided, and the router stopped in pin
  access::

      [ERROR DRT-0073] No access point for clock_eco_delay_118/A (sg13g2_buf_1).
      [ERROR DRT-0073] No access point for clock_eco_delay_87/A (sg13g2_buf_1).

  Two new cells had taken the free names of two delay cells that the round had taken out; with
  the same name and master they counted as unchanged, were held in place through legalisation,
  and stayed at their pins' points. Commit fac1c14 numbers new cells on from the tree's highest
  and holds a cell in place only where its name, master and location are all as before.
- 17:36 UTC, commit fac1c14: the run below.

The second round
----------------

The 17:36 UTC start ended at 19:10 UTC::

    eco before: 0 slew, 0 capacitance and 0 fanout pins over
    clock_eco_balance: foretold: 3478 registers, mean 3.914 ns, 3.846 to 4.095 ns, skew 0.249 ns
    clock_eco_balance: 30 cells in, out or resized
    eco sized: 6 cells; 0 slew, 0 capacitance and 0 fanout pins over on the old wires
    eco: 55 nets of the clock balance marked for the route
    eco: functional setup 0.283 ns on the extracted wires
    eco: 34 cells new, resized or moved; 25882 nets routed again
    eco: 14 nets of the clock balance given guides of their own, 6 of them in place of detours
    eco: 0 nets with two or more pins and no wire
    eco after: slow setup -0.450720 ns, hold 0.139163 ns
    eco after: fast setup 2.812294 ns, hold 0.048576 ns
    eco after: 0 slew, 0 capacitance and 0 fanout pins over

The detailed route reached 0 violations at about 18:50 UTC, and three antenna rounds (49, then
few nets) ended at 0. The setup figures after are on the flow's constraints, where ``scan_en``
is free; sign-off's modes do not time those paths. The functional setup of +0.283 ns on the first
round's wires was above the 0.05 ns margin and was not repaired; after the new route sign-off
reads it at +0.059 ns.

Sign-off
--------

``make snowbell-final snowbell-fill snowbell-views`` ended at 19:19 UTC. ``make
signoff-snowbell`` (``--record -j 8``) ran from 19:19 to 19:53 UTC and wrote the top's rows of
``runs/signoff.csv``::

    SIGNOFF PASS snowbell: 30 passed; not applicable: frozen, rebuilt, faults, record

- slack: setup +0.059 ns at slow (``u_registers.access_addr[2]`` to ``u_registers.core_rdata[4]``),
  hold +0.049 ns at fast (``u_pool.g_bank[2].bank_req_group[1]`` to ``bank_read_group[1]``), in
  both modes; shift setup +6.711 ns at slow.
- electrical 19 of 19, drc 3 of 3, lvs 11 of 11, routing 6 of 6, parasitics 3 of 3, antenna,
  gatesim 24 of 24, ir, mutants 2 of 2 (the four survivors of ``runs/top_survivors.rst``).
- power 139.608 mW at the workload (at most 158.9 mW): each partition 29.075 mW by its own run,
  the top's own 23.309 mW, of it clock network 7.487 mW. Cell area 449,750 um2, wire length
  3,004,210 um.

The release run ``signoff run signoff/snowbell.toml --release -j 4 --out
build/signoff/snowbell.release``, 19:53 to about 20:20 UTC, beside the checks below::

    SIGNOFF PASS snowbell: 31 passed; not applicable: frozen, rebuilt, faults

Its record check passed against the rows that the recorded run had just written in the clone.

The project's checks
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Result
   * - ``make clock-report``
     - ``CLOCK REPORT PASS``, 12 of 12 runs. At slow: skew 0.275 ns over the top's 3,478
       registers (3.819 to 4.094 ns), copies -0.037, -0.021, -0.037 and -0.011 ns from the top's
       mean, bank leads 0.415 to 0.545 ns, bank clock slew 0.046 ns
   * - ``make flat-timing``
     - ``FLAT TIMING PASS``, four runs, after its selftest failed on both bad inputs: setup
       +0.059 ns at slow, hold +0.049 ns at fast, the same paths as sign-off's
   * - ``make handoff``
     - ``HANDOFF PASS: 47 files``. The first start ran beside flat timing and stopped on its
       unfinished log (``build/flat/func_slow.log has no 'flat timing: PASS'``); run again after
       it. The manifest names commit fac1c14 with uncommitted changes: the clone's new rows of
       ``runs/signoff.csv`` and its layout picture
   * - ``make power-breakdown``
     - pass, with its selftest passing on every planted fault
   * - ``make scan-shift``, ``make fourstate``, ``make tm2-spacing``
     - pass (TopMetal2: 0 TM2.bR violations, closest 14.000 um)
   * - ``make current-density``
     - pass: partition worst 17.56%, top worst 36.54% of the LEF's DC limit
   * - ``make check-floorplan``, ``check-floorplan-selftest-top``
     - pass; the selftest failed on its planted faults

Not run in this release: ``make signoff`` from a clean checkout of one commit with both ECO
rounds; the partition's steps, which are release 1.5's.
