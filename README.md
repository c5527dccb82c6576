# Snowbell-QAM

Snowbell-QAM is the 12-channel ITU-T J.83 Annex A/C encoder and symbol-rate resampler of an
edge-QAM modulator, in IHP SG13G2 at 115 MHz. Transport packets arrive on a 32-bit credit-based
bus, four identical `chan_group` partitions randomize, RS(204,188)-encode, interleave (with the
delay lines in a shared pool of eight 512x32 SRAM banks behind a 4x8 crossbar), map to 16- to
256-QAM, shape with a root-raised-cosine filter and resample each channel to its own symbol rate,
and the top merges twelve channels onto a 58-bit egress bus, two samples a cycle.

![snowbell routed](runs/snowbell_routed.png)

The top's final GDS of route g (`runs/snowbell_second_floorplan.rst`), routing layers only: four
partitions in the corners, the eight banks turned and back to back in the middle of the pool
column, the lanes beside them and the corridor between the bank pairs, where the west pins' nets
arrive through the plain channel on the left. The placement with the top's flops coloured by
unit is `runs/snowbell_placed.png`, the global route's passing overflow
`runs/snowbell_congestion.png`, and the partition's routed layout `runs/chan_group_routed.png`.

## Status

The design is **not signed off**. The partition is: its whole sign-off run on its filled GDS
says `SIGNOFF PASS chan_group: 28 passed` (run i, `runs/chan_group_signoff_sixth.rst`), and its
figures are recorded in `runs/signoff.csv`. The top is on its second floorplan
(`runs/snowbell_second_floorplan.rst`): the global route has no overflow, and the detailed route
runs to its end with no violations and no antenna violations. Its sign-off run on route g passes
27 checks, among them routing, drc, lvs, antenna, equivalence and RTL on every partition pin,
gatesim, clocks, grid, IR, levels and the die-area goal. It misses setup by 0.696 ns at slow on
the register file's read decode and has 74 slew, 40 load and 2 fanout pins over their limits on
the same undersized drivers; each stands in `signoff/pending` with its figure. A repair on the
routed database cannot be routed back on this top, so the repairs before the detailed route keep
margins for the extraction, which took the miss from -0.884 ns (route e) to -0.696 ns. The RTL
was frozen at commit 101ebc8 and changed twice since, each for a reason in its commit
(`runs/rtl_freeze.rst`). Figures name their run; `runs/README.rst` has the table of runs.

| Target | Measured | Run | State |
|---|---|---|---|
| 12 samples every 8 cycles | `bench_tx_samples_per_8_cycles` = 12 (every sample equal to the model's) | `signoff run --only lock,design,bench`, both levels | met |
| Bench on the RTL | 12 of 12 runs pass at the top (16 of 16 items of sign-off's bench check); the four reset runs also pass from three random starts (`make ci-bench`) | CI | met |
| Coverage 90% of lines and branches | passes at both levels | CI, `chan_group_signoff_sixth` | met |
| Mutants | top: 28 of 30 over all modules, 19 of 20 in control logic; partition: 27 of 30 and 19 of 20 with its own bench as an extra bench (80% by the top bench alone, which binds at a release) | CI, `chan_group_signoff_sixth` | met |
| Partition sign-off | `SIGNOFF PASS`, 28 checks: setup +0.244 ns (slow), hold +0.079 ns, both modes, DRC, LVS, antenna, IR 0.11%, equivalence, gatesim, clocks, 33.0 mW | `chan_group_signoff_sixth` (run i) | met |
| Partition outline | 1125.12 x 967.68 um (1,088,756 um2, goal at most 1,107,000), 57.98% | `flow/common/outline.py`, run i | met |
| Top outline | 3175.20 x 1984.50 um (6,301,184 um2, goal at most 6,360,000) at 1.600, 52.65% as placed | `scripts/check_floorplan.py` on placement e | met |
| Channels between groups at most 35 um | 34.02 um | `scripts/check_floorplan.py` | met |
| Edges, turned banks and pin sides, frozen north pin order, west pins at the channel mouth | checked, and the check fails on a planted bad floorplan | `make check-floorplan`, `make check-floorplan-selftest-top` | met |
| Top global route | no overflow on any layer (22% usage) | placements e and g | met |
| Top detailed route | 0 violations, 0 antenna violations, no iteration bound (76 minutes on twelve threads) | routes e and g | met |
| Top sign-off | 27 checks pass (routing, drc, lvs, antenna, equiv, rtl, gatesim 24 of 24, clocks, grid, IR 0.80%, levels, power 165.5 mW, goals among them); setup -0.696 ns at slow (166 endpoints), hold met; 74 slew, 40 load and 2 fanout pins over | sign-off of route g | **missed**, pending |
| Flat timing across both levels | on route g: setup -0.696 ns at slow on the register file's read decode; pool stage 1-2 misses setup at slow for 2 of 32 pairs (group 1 to bank 0 -0.083 ns, group 3 to bank 0 -0.253 ns); every other stage of every pair and every hold met at slow and fast; the read hop keeps 1.39 ns or more; partition port budgets met in all four copies (table in `doc/integration.rst`) | `make flat-timing` on route g | **missed**, pending |
| Scan | 8 chains through groups 0 to 3 and a top segment, with the links and their 32 lockup latches in the RTL, and chain 8 of the pclk flops; every chain shifts on both final netlists | `make scan-shift` on routes e and g | met |
| TopMetal2 spacing (TM2.bR) | no violation on the top's final GDS, wide lines 14 um apart | `make tm2-spacing` on route g | met |
| Current density | partition: worst 34.7% of the LEF's DC limit; top: one Metal1 cell-pin element at 126.2% (VSS, 0.2019 mA in 0.16 um at 1825.72, 695.52 um, beside bank 6's register zone), everything else under 47% | `make current-density` on run i and route g | **missed** at the top |
| Four-state reset | no control output unknown after reset at either level | `scripts/fourstate.sh` (CI) | met |
| Cells (estimates: 17,000 a partition, 11,000 top) | 33,387 a partition and 15,297 top after synthesis without ABC buffers | `runs/rrc_span.rst`, `runs/abc_buffers.rst` | `RRC_SPAN` = 10, the nearest |

### Open items

- **Top timing and electrical rules.** Route e met setup on the global route's parasitics and
  missed it by 0.884 ns in sign-off's extraction, and the routed-database ECO
  (`make snowbell-eco`) cannot be routed back on this top: the router stops on the jogged
  pin-access wires at macro and partition pins (DRT-1010), also when those nets are routed again.
  The repairs before the detailed route now keep 0.4 ns of setup, 0.1 ns of hold and 20% of slew
  and load in hand; route g still misses by 0.696 ns on the register file's read decode, whose
  one-size gates drive their extracted loads. The ECO stage is part of `make signoff`; it writes
  the routed top as it stands when it meets both margins and stops otherwise, as it did on
  routes e and g.
- **Top current density.** One Metal1 cell-pin element of route g carries 126% of the LEF's DC
  limit; its cell was not traced.
- **Top record.** `runs/signoff.csv` has no row for the top until a top sign-off run passes.
- **Partition mutants at a release.** The partition's own bench, which counts for its mutant draw
  as an extra bench, does not count at a release; the top bench alone catches 24 of 30 (80%). The
  survivors left with both benches (the RRC's negative saturation, the pad counter's saturation,
  the arrival count and the FIFO flush) are shown unreachable in `runs/partition_bench.rst`.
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
- **Clock-pin slew script.** The SDCs set no `set_max_transition -clock_path`, so no own script
  reads clock-pin slew; sign-off's clocks check holds it to 150 ps at typical.
- **Metal fill.** Both levels' sign-off and the hand-off read the filled GDS that `make fill`
  writes (`scripts/fill.py`). The partition's leaves Metal5 and TopMetal1 to the top, whose wires
  cross it there; the chip-wide density rules run in the top's sign-off on the top's filled GDS.
- **Release 1.0** (`make signoff` from a clean checkout, then `signoff run --release` at both
  levels) has not been run.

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
    make ci         # the test command: model, unit tests, pool test, four-state reset simulation,
                    # bench, coverage and mutants through signoff, the partition through global
                    # placement and the floorplan checks
    make signoff    # every level from RTL to GDS, hand-off views, the signoff command at both
                    # levels and the project's own checks (hours; outside CI)
    make handoff    # GDS, LEF, Liberty (three corners), netlist, SPEF and SDC of both levels

`make ci` is what continuous integration runs. Build results go to `build/`. The project's own
checks, each of which has a selftest that must see it fail on a planted fault:

| Target | Script | Judges |
|---|---|---|
| `fourstate` | `scripts/fourstate.sh` | no control output unknown after reset (Icarus, RTL) |
| `scan-shift` | `scripts/scan_shift.py` | every chain traced and shifted on the final netlists |
| `flat-timing` | `scripts/flat_timing.sh` | both levels flat on extracted parasitics, the seven pool stages of 32 pairs, port paths of all four copies |
| `tm2-spacing` | `scripts/check_tm2_spacing.py` | TM2.bR on the top's GDS, straps included |
| `current-density` | `scripts/check_current_density.py` | grid current against the technology LEF's DC limits |
| `check-floorplan` | `scripts/check_floorplan.py` | utilization by the specification's definition, outline, pins, channels |
