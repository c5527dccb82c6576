Release 1.7 (not finished)
==========================

Release 1.7 is ``make signoff`` once from a clean clone of commit 07beae3, to be run from start
to end with no change to the checkout, then ``signoff run --release`` at both levels on what it
built, as release 1.2 was run. It is the first ``make signoff`` whose ECO stage runs both rounds,
and the first that keeps its recorded rows out of the checkout, so that its hand-off manifest
names the commit with no uncommitted change (``make record-start`` and ``make record-keep``: the
rows go to ``build/signoff/signoff.csv``, and ``runs/signoff.csv`` gets its former content back).

The run has not reached sign-off. It was stopped at about 03:40 UTC in the top's ECO stage, in
its first round's first antenna round, when the machine's runs were ended. Nothing below is a sign-off figure, and the
design is not signed off: ``signoff/pending`` holds the missing run (row ``signoff_run``) with
release 1.6's figures.

The clone and its build folder lie in ``/var/cache/r17/snowbell`` (build folder
``/var/cache/release-1.7-build``); the clone stood beside the locked limits. ``make signoff``
started at 21:58 UTC. The ORFS stages write each database at their end, so the same command in
the same clone goes on from the last database written; the ECO stage, which is one make target,
then runs both rounds again from ``5_route_pre_eco.odb``.

How far it went
---------------

- Partition: synthesis to filled GDS, its views and its latency by 23:13 UTC (1 h 15 min on eight
  threads; detailed route 38 min). Its ``6_final.odb`` and ``5_route.odb`` are byte for byte
  release 1.5's (``cmp`` against release 1.5's build), and so is its slow timing view.
- Top: synthesis to the tree by 23:26 UTC. ``3_place.odb`` and ``4_cts.odb`` are byte for byte
  release 1.4's. The global route (16 min, eight threads) wrote a database that differs from
  release 1.4's in content, and its antenna repair went 1, 1, 0, then 10, 2, 2, 1, 0 violations.
- Top detailed route (twelve threads), 23:42 to 02:30 UTC (2 h 48 min): 0 router violations, three
  antenna rounds (99, 14, 2, then 0), wire length 3,003,102 um. The routed database before the
  ECO stage, ``5_route_pre_eco.odb``, is byte for byte release 1.4's.
- ECO stage, first round, from 02:30 UTC. It read the same figures as release 1.5's first round
  on the same layout, and then decided as the current stage does::

      eco before: slow setup -0.477796 ns, hold 0.055175 ns
      eco before: fast setup 2.891003 ns, hold 0.045417 ns
      eco before: 6 slew, 4 capacitance and 0 fanout pins over
      clock_eco_balance: before: 3478 registers, mean 3.870 ns, 3.737 to 4.124 ns, skew 0.387 ns
      clock_eco_balance: foretold: 3478 registers, mean 3.934 ns, 3.874 to 4.124 ns, skew 0.250 ns
      clock_eco_balance: 356 cells in, out or resized
      eco sized: 10 cells; 0 slew, 0 capacitance and 0 fanout pins over on the old wires
      eco: 595 nets of the clock balance marked for the route
      eco: functional setup -0.269 ns on the extracted wires
      eco: functional setup after repair: slow 0.074341 ns
      eco: 339 cells new, resized or moved; 25557 nets routed again

  The sizing took ten drivers within 10% of a limit (release 1.5's round, which sized only those
  over a limit, left the 300.4 fF load at slow), and several balance nets whose guides left their
  pins' gcells got box guides (96 nets, 31 of them in place of detours). Its detailed route
  of the whole top reached 0 router violations before 03:30 UTC (1,739, 324, 189, 73, 22, 10,
  4, 3, 3, then 0); the antenna check then found 57 nets, and the first antenna round's route
  was under way when the run stopped. A dry run
  of the same round (``ECO_DRY_RUN=1``, two threads, on release 1.4's identical
  ``5_route_pre_eco.odb``) had printed the same balance and sizing lines before.

Time
----

From a clean clone the run takes about 8 h 30 min on this machine by the stage times above and
release 1.6's: 1 h 15 min for the partition, 3 h 15 min for the top to its routed database, about
1 h 30 min for each ECO round (release 1.6's second round took 1 h 34 min), and about 1 h for the
final stage, fill, views, the two sign-off runs and the project's checks. The release runs can
start beside the project's checks, from a second clone of the same commit that shares the build
folder and holds the kept rows in its ``runs/signoff.csv``.

Not run
-------

The ECO stage's route and both rounds' results, the final stage, fill, views, ``make
signoff-chan_group``, ``make signoff-snowbell``, the project's checks, the hand-off package and
both release runs.
