# Snowbell-QAM

Snowbell-QAM is the 12-channel ITU-T J.83 Annex A/C encoder and symbol-rate resampler of an
edge-QAM modulator, in IHP SG13G2 at 115 MHz. Transport packets arrive on a 32-bit credit-based
bus, four identical `chan_group` partitions randomize, RS(204,188)-encode, interleave (with the
delay lines in a shared pool of eight 512x32 SRAM banks behind a 4x8 crossbar), map to 16- to
256-QAM, shape with a root-raised-cosine filter and resample each channel to its own symbol rate,
and the top merges twelve channels onto a 58-bit egress bus, two samples a cycle.

![snowbell routed](runs/snowbell_routed.png)

The top's final GDS of release 1.6 (`runs/release_1_6.rst`, built step by step), routing layers only,
drawn by `make routed-figures`: four partitions in the corners, the
eight banks turned and back to back in the middle of the pool column, the lanes beside them and the corridor between the bank pairs, where the west pins' nets
arrive through the plain channel on the left. The placement of the second floorplan with the
top's flops coloured by unit is `runs/snowbell_placed.png`, its global route's overflow map
`runs/snowbell_congestion.png`, and the partition's routed layout `runs/chan_group_routed.png`.

## Status

**Not signed off: no `make signoff` of one commit has yet passed with the current flow.** The
requirements sign the design off when one `make signoff` from a clean checkout, ECOs included,
gives SIGNOFF PASS at every level and the project's checks pass. Release 1.6
(`runs/release_1_6.rst`) passed every check, but it ran step by step in one clone brought
forward through the ECO stage's fixes, so its top is not what `make signoff` builds from any one
commit; signoff/pending holds the missing run (row `signoff_run`) with release 1.6's figures.
Release 1.7 (`runs/release_1_7.rst`) is that run, `make signoff` from a clean clone of commit
07beae3. It has not finished: it built the partition (byte for byte release 1.5's) and routed the
top (0 violations, byte for byte release 1.4's routed top before the ECO stage), and stopped in
the ECO stage's first round. From a clean clone the whole run takes about 8 h 30 min.
Release 1.6 carries the mapper on the first-quadrant labels of ETSI EN 300 429 figures 7 and 8
(data path, Mapper) and each level's timing view of each corner written from sign-off's
parasitics of that corner. Its release runs printed:

    SIGNOFF PASS chan_group: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS snowbell: 31 passed; not applicable: frozen, rebuilt, faults

Both lines are release runs (`signoff run --release`). The partition's is of release 1.5's build
(`runs/release_1_5.rst`), which release 1.6 takes over unchanged; the top's followed release 1.6's
recorded `make signoff-snowbell` (`SIGNOFF PASS snowbell: 30 passed`), after the ECO stage's
second round on release 1.5's routed top. In the same build flat timing, the clock
report (every target at slow), scan shift, the four-state reset, current density, TopMetal2
spacing, the floorplan checks, the power breakdown and the hand-off package (47 files) pass.
Release 1.6 ran step by step in one clone brought forward through the ECO stage's fixes, not
`make signoff` from one commit start to end.
Release 1.3 and earlier carried the former mapper; their figures below are named as such.

Release 1.3 (`runs/release_1_3.rst`, commit 33eafbe) ran `make signoff` once from a clean clone
from start to end: the partition passed, and the top failed on three open clock nets of the ECO
stage's balance (`SIGNOFF FAIL snowbell (not signed off): 28 passed; failed: routing, lvs,
parasitics`). Releases 1.4 and 1.5 (`runs/release_1_4.rst`, `runs/release_1_5.rst`) built the
current RTL and stopped or failed in the top's ECO stage.

Release 1.2 (`runs/release_1_2.rst`, commit d5a5e25), with the former mapper, was the last release
before 1.6 whose top was signed off:

    SIGNOFF PASS chan_group: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS snowbell: 31 passed; not applicable: frozen, rebuilt, faults

Release 1.3 recovers power with release 1.2's RTL, outline and pins (`runs/power_recovery.rst`).
The partition's clock tree is built from smaller buffers, and the top's clock tree is built as
the specification plans it, with a trunk, a root in the corridor, balanced branches, each bank
clocked 0.5 ns before its output registers, and a last balance on the extracted wires in the ECO
stage. Releases 1.0 and 1.1 are recorded in `runs/release_1_0.rst` and `runs/release_1_1.rst`.
The RTL was frozen at commit 101ebc8 and changed twice since, each for a reason in its commit
(`runs/rtl_freeze.rst`).
Figures name their run; `runs/README.rst` has the table of runs.

| Target | Measured | Run | State |
|---|---|---|---|
| 12 samples every 8 cycles | `bench_tx_samples_per_8_cycles` = 12 (every sample equal to the model's) | `signoff run --only lock,design,bench`, both levels | met |
| Bench on the RTL | 12 of 12 runs pass at the top (16 of 16 items of sign-off's bench check); the four reset runs also pass from three random starts (`make ci-bench`) | CI | met |
| Coverage 90% of lines and branches | passes at both levels | CI, `chan_group_signoff_sixth` | met |
| Mutants | top: 27 of 30 over all modules, 19 of 20 in control logic; partition: 27 of 30 and 19 of 20 by its own bench, its design bench, alone (so also at a release) | CI, `top_survivors`, `partition_bench` | met |
| Partition sign-off | current RTL: `SIGNOFF PASS chan_group: 28 passed`, setup +0.137 ns (slow), hold +0.093 ns, both modes, DRC, LVS, antenna, IR, equivalence, gatesim 18 of 18, clocks, mutants, 29.075 mW; release 1.3 (former mapper): setup +0.246 ns, hold +0.102 ns, 28.3 mW | `make signoff-chan_group` in release 1.5 (recorded); release 1.3 | met |
| Partition outline | 1125.12 x 967.68 um (1,088,756 um2, goal at most 1,107,000), 57.98% | `flow/common/outline.py`, run i | met |
| Top outline | 3175.20 x 1984.50 um (6,301,184 um2, goal at most 6,360,000) at 1.600, 52.65% as placed | `scripts/check_floorplan.py` on placement e | met |
| Channels between groups at most 35 um | 34.02 um | `scripts/check_floorplan.py` | met |
| Edges, turned banks and pin sides, frozen north pin order, west pins at the channel mouth | checked, and the check fails on a planted bad floorplan | `make check-floorplan`, `make check-floorplan-selftest-top` | met |
| Top global route | no overflow on any layer (22.1% usage) | placements e, g, h, releases 1.0 to 1.3 | met |
| Top detailed route | 0 violations, 0 antenna violations, no iteration bound; release 1.6: the ECO stage's second round routed the whole top again in 1 h 25 min on twelve threads with three antenna rounds, no net without wires | routes e, g, h, releases 1.0 to 1.6 | met |
| Partition release | `SIGNOFF PASS chan_group: 29 passed` at the release bars on the current RTL: setup +0.137 ns (slow), hold +0.093 ns, both modes, DRC, LVS, antenna, IR, gatesim 18 of 18, 29.075 mW, figures equal to its recorded row | release 1.5 (taken over by release 1.6) | met |
| Top sign-off | release 1.6: `SIGNOFF PASS snowbell: 30 passed`; setup +0.059 ns at slow (the register file's read path), hold +0.049 ns at fast, both modes; drc, lvs, antenna, routing, parasitics, slew, load and fanout at every corner, gatesim 24 of 24, IR, mutants, power 139.6 mW. Release 1.5: failed on one 300.4 fF load; release 1.3: failed on three open clock nets | `make signoff-snowbell` in release 1.6 (recorded) | pending: not yet from one `make signoff` (row `signoff_run`) |
| Flat timing across both levels | release 1.6: `FLAT TIMING PASS`, all four runs (setup +0.059 ns at slow, hold +0.049 ns at fast); release 1.2 passed (+0.262 ns, +0.067 ns) | `make flat-timing` in release 1.6 | met |
| Clock tree at slow: skew at most 0.30 ns, copies within 0.10 ns of the top's mean, bank clock 0.35 to 0.65 ns before its output registers, bank clock slew at most 0.19 ns | release 1.6: skew 0.275 ns, copies -0.037 to -0.011 ns, bank leads 0.415 to 0.545 ns, bank clock slew 0.046 ns; release 1.5 missed skew (0.346 ns) and one copy (-0.107 ns) | `make clock-report` in release 1.6, all 12 runs pass | met |
| Power at the workload at most 158.9 mW (10% under release 1.2) | release 1.6: 139.6 mW (-21.0%): partitions 4 x 29.075 mW, top's own 23.309 mW, of it clock network 7.487 mW; release 1.2: 176.646 mW | sign-off's power check and `make power-breakdown` in release 1.6 | met |
| Hand-off package | release 1.6: `HANDOFF PASS`, 47 files for both levels with a manifest, each mode's SDC read alone giving the same slow-corner slack, pin order as frozen, timing views from each corner's parasitics | `make handoff` in release 1.6 | met |
| Scan | 8 chains through groups 0 to 3 and a top segment, with the links and their 32 lockup latches in the RTL, and chain 8 of the pclk flops; every chain shifts on both final netlists | `make scan-shift` on routes e, g, h, releases 1.0 to 1.6 | met |
| TopMetal2 spacing (TM2.bR) | no violation on the top's final GDS, wide lines 14 um apart | `make tm2-spacing` in release 1.6 | met |
| Current density | partition: worst 17.56% of the LEF's DC limit; top: worst 36.54% (Metal1 in cell pins) | `make current-density` in release 1.6 | met |
| Four-state reset | no control output unknown after reset at either level | `scripts/fourstate.sh` (CI) | met |
| Cells (estimates: 17,000 a partition, 11,000 top) | 33,387 a partition and 15,297 top after synthesis without ABC buffers | `runs/rrc_span.rst`, `runs/abc_buffers.rst` | `RRC_SPAN` = 10, the nearest |

### Open items

- **One `make signoff` of one commit** with the ECO stage's two rounds has not yet been run to the
  end; release 1.6 ran step by step (row `signoff_run` of signoff/pending). Release 1.7's run of
  commit 07beae3 stopped in the first ECO round (`runs/release_1_7.rst`). The ECO stage is one
  make target, so a run that stops inside it runs both rounds again, and each round routes the
  whole top again (about 1 h 30 min each).
- **Clock tree targets** are met in release 1.6 after four attempts: the tree stage's balance on
  placement estimates (run t1: skew 0.366 ns), a balance on the global route (stopped by
  DRT-9419), the ECO stage's balance on sign-off's extraction (release 1.5: skew 0.346 ns, one
  copy -0.107 ns, from one leaf whose new net the incremental route led 88 um away and back), and
  the ECO stage's second round, which balances again on the first round's routed wires and keeps
  the balance's nets off such detours (release 1.6: skew 0.275 ns, copies -0.037 to -0.011 ns).
  The balance's partition measure (pin arrival plus the view's insertion) read 0.025 ns later
  than the clock report's copy means on release 1.5's layout.
- **Power** is 139.6 mW in release 1.6's sign-off, 19.3 mW under the target (release 1.3, with
  the former mapper: 135.9 mW).
- **Thin setup at the top.** Release 1.6's worst functional setup is +0.059 ns at slow, on the
  register file's read path (`u_registers.access_addr[2]` to `core_rdata[4]`). The second round
  read it at +0.283 ns on the first round's wires and, above its 0.05 ns margin, did not repair
  it; the whole route that followed took 0.22 ns. Hold at fast is +0.049 ns (bank 2's request
  group register into its read group register).
- **The power breakdown's selftest** plants its unreadable-netlist fault at the first cell whose
  first connection ends its line; in release 1.5 it named a cell of the former netlist and failed
  without planting.
- **The routed-database ECO** (`make snowbell-eco`, part of `make signoff`) runs in two rounds,
  each of which routes the whole top again on its guides when it repairs anything, since routing
  only the touched nets stops the router on this top (DRT-1010), and destroying also every net at
  a bank, partition or port left the router's first pass with 567,490 violations. Each round
  repairs setup on the extracted wires in sign-off's functional mode, sizes drivers within 10% of
  a slew or load limit, balances the clock tree, takes the congestion marks off the guides before
  each detailed route, and stops on any net left without wires. In release 1.6 the second round
  took 1 h 25 min on twelve threads with three antenna rounds; a full `make signoff` from a clean
  checkout runs both rounds and has not been run with them.
- **Top current density** was judged at a cell pin's width on a strip that carries a rail's
  current, and read 126% on route g. The check now takes such a strip at the rail's width
  (`runs/snowbell_closure.rst`), and the top's worst is 36.5% in release 1.6.
- **Partition mutant survivors.** The partition's own bench is its design bench, with the top
  bench as its extra bench, since an extra bench does not count at a release. The survivors (the
  RRC's negative saturation, the pad counter's saturation, the arrival count and the FIFO flush)
  are shown unreachable in `runs/partition_bench.rst`. The top's four survivors are worked
  through in `runs/top_survivors.rst`. Two are shown unreachable from the RTL; the bank
  arbiter's priority after an idle cycle is not seen at the top's ports in any bench run, and the
  pool test (`make ci-pool`) now checks the arbitration order and fails on it; the lockup latch
  that never opens is caught only by the four-state simulation. Neither of those two tests
  counts in sign-off's draw, so both stay survivors there.
- **The plan's bank power.** TopMetal1 straps over only the 39 um strip at a turned bank's pin
  edge would leave `VDDARRAY!` unconnected, so the straps run over each whole bank column
  (`doc/design_review.rst`, row 26). Their via stacks leave about 42% of Metal5 clear across a
  column, which the global route is told (`BANK_METAL5_ADJUSTMENT`).
- **Detailed placement's improvement pass** stopped with an internal error on the turned banks
  and is off at the top (`ENABLE_DPO = 0`).
- **Start-up of a channel.** After an enable a slot fills its pipeline faster than the channel
  rate. A sender held exactly to the 71.8-cycle schedule from the enable on pads the first
  packet; the bench's sender starts eight beats ahead, and the integration notes ask the same
  of a real sender.
- **Partition size.** The partition is about twice its planned cell count; the per-slot state
  and the interpolator, not the filter span, set it (`runs/rrc_span.rst`).
- **The kit's TM2.bR.** The kit's DRC deck measures the rule with shielding on, so two wide
  TopMetal2 lines that face each other pass it; `scripts/check_tm2_spacing.py` measures without.
- **Clock-pin slew.** The SDCs set no `set_max_transition -clock_path`. The clock report
  (`make clock-report`) holds only the bank clock pins to the specification's 0.19 ns at slow and
  prints the worst slew at the registers without judging it; sign-off's clocks check holds every
  clock pin to 150 ps at typical.
- **Clock trunk layers.** The trunk and branches carry a double-width, double-spacing rule, but
  their layers are the router's choice: the router's clock layer range covers every net of the
  tree, and held to Metal5 and TopMetal1 the global route of run t1 did not converge.
- **Timing views.** The flow now writes each level's view of each corner from sign-off's netlist
  and that corner's SPEF. Release 1.3's views came from the kit's nominal extraction: on release 1.4's partition that gives
  clock-to-output arcs 0.55 to 1.28 ns short at slow and 0.19 to 0.44 ns short at fast
  (`scripts/view_arcs.py`, `runs/release_1_4.rst`); the top's former views were not measured.
  Before its repair the ECO stage of releases 1.4 and 1.5 read setup -0.478 ns at slow on the
  flow's constraints, on paths from `scan_en` that sign-off does not time; in sign-off's
  functional mode its one miss was the register file's read path (-0.269 ns), which the stage
  now repairs on the extracted wires (`runs/release_1_5.rst`). Release 1.6's top is signed off
  with the new views.
- **Scan enable into the pclk flops.** The flow's constraints leave `scan_en` free and time it
  from `clk`, so its paths to the pclk flops' scan inputs fall under the 8.0 ns bound of the
  crossings, with the input delay counted from the `clk` tree's mean. With the new tree's later
  mean the flow's repair reads them at about -0.5 ns and buffers them (-0.755 ns on release
  1.5's routed top, on placement estimates). Sign-off holds `scan_en` by case analysis in both
  modes and does not time these paths; the ECO stage's setup repair holds it at 0 as sign-off's
  functional mode does, so that these paths no longer drive it.
- **Fill in the partition margins.** The top's filled GDS of 29a77ba broke the kit's MnFil.c
  (Metal4 fill 0.42 um from Metal4 in group 2's north margin): the partition's fill lay in the
  margins that its abstract leaves to the top's wires. The partition's fill now stays in its core.
  On the top before the ECO stage (`runs/fill_margins.rst`) the former fill gave 42 top shapes over
  partition fill and 32 pairs under the fill space (`make block-fill-clearance`), and 26 markers
  of the kit's decks in three cut boxes; the changed fill gives none. The changed commit has not
  been through `make signoff`, so the signed layout with it has not been built or signed off;
  whether sign-off's own drc shows such markers was not seen.
- **Metal fill.** Both levels' sign-off and the hand-off read the filled GDS that `make fill`
  writes (`scripts/fill.py`). The partition's leaves Metal5 and TopMetal1 to the top, whose wires
  cross it there; the chip-wide density rules run in the top's sign-off on the top's filled GDS.
  The partition's abstract obstructs Metal1 to TopMetal1 only over the extent of its shapes, so
  the top routes wires through the partition's west, south and north margins; the partition's
  metal fill stays inside its core, at the fill space, and the top keeps its own fill off the
  partition's outline on the layers that the partition fills, so those margins carry no fill.
- **Release 1.0** was run once (`runs/release_1_0.rst`): partition signed off, top failed on the
  ECO stage's faults. Lock was not applicable in its release runs, since its clean checkout had
  no locked limits beside it; release 1.1's checkout had, and its lock check passed.
- **Release runs beside the own checks.** In releases 1.1 to 1.3 the release runs were started
  beside the later steps of `make signoff`, each with its own output folder, on the same build.
  In release 1.3 the partition's first release run was started too early, before `make signoff`
  had recorded the partition, and failed only on record; it was run again after the record.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`specification.rst`), ports and registers (`interface.rst`), data-path numerics (`datapath.rst`), design review, integration notes |
| `model/` | Python reference model; `cases.py` writes `tests/cases/` and `coefficients.py` writes `rtl/rrc_taps_pkg.sv` |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level bench, twelve runs; the partition's own bench is in `tests/unit/chan_group/` |
| `tests/` | expected data (`cases/`), the pool round-trip test (`pool/`), unit tests (`unit/`) |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library per level, driven by the `Makefile` through OpenROAD-flow-scripts |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (its sign-off; only `SIGNOFF PASS` signs a
level off), Yosys with the slang front end, OpenROAD and OpenROAD-flow-scripts at `$FLOW_HOME`,
Verilator, Icarus Verilog, OpenSTA (`sta`), KLayout with its Python module (`$PYTHON_EXE`), Python 3
and the IHP SG13G2 kit at `$PDK_ROOT`.

## Building and testing

    make            # both levels through placement, with reports
    make figures    # the layout pictures
    make ci         # the test command: model, unit tests, label checks, pool test, four-state
                    # reset simulation, bench, coverage and mutants of both levels through
                    # signoff, the partition through global placement and the floorplan checks
    make signoff    # every level from RTL to GDS, the signoff command at both levels, the
                    # project's own checks and the hand-off package (about 8 h 30 min;
                    # outside CI); its recorded rows go to build/signoff/signoff.csv, and
                    # runs/signoff.csv is left as committed, so the manifest names a clean commit
    make handoff    # the package for chip integration in build/handoff/: GDS, LEF, Liberty and
                    # SPEF at three corners, netlist, self-contained SDC of both modes, pin order,
                    # clock and flat timing reports and a manifest, for both levels

`make ci` is what continuous integration runs. Build results go to `build/`. The project's own
checks, each of which has a selftest that must see it fail on a planted fault:

| Target | Script | Judges |
|---|---|---|
| `fourstate` | `scripts/fourstate.sh` | no control output unknown after reset (Icarus, RTL) |
| `scan-shift` | `scripts/scan_shift.py` | every chain traced and shifted on the final netlists |
| `flat-timing` | `scripts/flat_timing.sh` | both levels flat on extracted parasitics, the seven pool stages of 32 pairs, port paths of all four copies |
| `tm2-spacing` | `scripts/check_tm2_spacing.py` | TM2.bR on the top's GDS, straps included |
| `block-fill-clearance` | `scripts/block_fill_clearance.py` | the top's own metal inside the partitions' outlines against their fill: no shape over it, none nearer than the kit's fill space |
| `current-density` | `scripts/check_current_density.py` | grid current against the technology LEF's DC limits |
| `check-floorplan` | `scripts/check_floorplan.py` | utilization by the specification's definition, outline, pins, channels |
| `clock-report` | `scripts/clock_report.sh` | insertion delay and skew of both levels at every corner and mode, across the boundary in the flat design, and the bank clock slew (at most 0.19 ns at slow) |
| `handoff` | `scripts/handoff.sh`, `scripts/handoff_sdc.tcl`, `scripts/pin_order.py` | every package item present and not empty, each SDC giving the same slack when read alone with every port budgeted, pin order as frozen |
