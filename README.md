# Snowbell-QAM

Snowbell-QAM is the 12-channel ITU-T J.83 Annex A/C encoder and symbol-rate resampler of an
edge-QAM modulator, in IHP SG13G2 at 115 MHz. Transport packets arrive on a 32-bit credit-based
bus, four identical `chan_group` partitions randomize, RS(204,188)-encode, interleave (with the
delay lines in a shared pool of eight 512x32 SRAM banks behind a 4x8 crossbar), map to 16- to
256-QAM, shape with a root-raised-cosine filter and resample each channel to its own symbol rate,
and the top merges twelve channels onto a 58-bit egress bus, two samples a cycle.

![snowbell placed](runs/snowbell_placed.png)

The top as placed in run `top_utilization` (RTL of commit 62eaf6e): four partitions R0/MY, the
eight banks in rows facing channels N and S, top logic coloured by unit. The top's global-route
congestion, with the west pins at the channel mouth, is in `runs/snowbell_congestion.png`.
The partition's routed layout of run g (`runs/chan_group_signoff_fifth.rst`), routing layers
only, drawn by `make routed-figures` from its final GDS, is `runs/chan_group_routed.png`; the
top's, from the final GDS of its second sign-off run (`runs/snowbell_signoff_second.rst`) with the
detailed router's markers, is below (run r; the router's markers are drawn small).

![snowbell routed](runs/snowbell_routed.png)

## Status

The design is **not signed off**. The RTL was frozen at commit 101ebc8 and changed once since, in
the partition's reset of its slot settings, for a failing gatesim (`runs/rtl_freeze.rst`).
Both levels have stitched scan chains. The partition was taken through the flow again on the
changed RTL (run g) and through a whole sign-off run on its filled GDS
(`runs/chan_group_signoff_fifth.rst`): every check passes but its own mutant draw, which is
pending. The top is placed with the gap between the bank columns held to 20% of cells, clock-tree
built, globally routed (196 of overflow, none on Metal2) and detailed-routed with a bound of seven
iterations, which left 2,749 markers, most of them in the central band between bank rows 2 and 3
and in channel S (`runs/snowbell_tracks.rst`, run r). Its final stage, fill, hand-off views and a
whole sign-off run followed (`runs/snowbell_signoff_second.rst`): it fails on routing, drc, lvs,
antenna, slack and electrical, all at the route's markers and detours, and is open on equivalence
(a tool row) and levels (the partition's mutants); each stands in `signoff/pending` with its
figure. The top's first run, on the earlier placement, is `runs/snowbell_signoff_first.rst`.
Figures name their run; `runs/README.rst` has the table of runs.

| Target | Measured | Run | State |
|---|---|---|---|
| 12 samples every 8 cycles | `bench_tx_samples_per_8_cycles` = 12 (every sample equal to the model's) | `signoff run --only lock,design,bench`, both levels | met |
| Bench on the RTL | 12 of 12 runs pass, 6.7 s (top) and 8.4 s (partition) of simulation | same | met |
| Coverage 90% of lines and branches | passes at both levels (CI) | `signoff run --only coverage`, `chan_group_signoff_fourth` | met |
| Mutants | top: 27 of 30 over all modules, 19 of 20 in control logic; partition's own draw: 24 of 30, 18 of 20 | CI, `chan_group_signoff_fourth` | met at the top; partition pending (six survivors out of reach from the top) |
| Partition sign-off | 27 checks pass on the filled GDS of run g: setup +0.190 ns (slow), hold +0.099 ns, both modes, DRC, LVS, antenna, IR, equivalence, gatesim, crossings, clocks, record, 33.5 mW | `chan_group_signoff_fifth` | open on mutants |
| Scan | 8 chains of 650/651 in the partition; 8 top chains of 3,034 to 3,039 flops through all four partitions with 32 lockup latches, and chain 8 of 90 pclk flops; every chain shifts on both final netlists | `scripts/scan_shift.py`, `snowbell_signoff_second` | met |
| Four-state reset | no control output unknown after reset at either level (577,416 checks) | `scripts/fourstate.sh` (CI) | met |
| Current density | worst element 51.7% (partition) and 70.2% (top) of the LEF's DC limit, none over | `scripts/check_current_density.py` on `snowbell_signoff_second` | met |
| TopMetal2 spacing (TM2.bR) | no violation on the top's final GDS, wide lines at least 14 um apart | `scripts/check_tm2_spacing.py` on `snowbell_signoff_second` | met |
| Partition utilization 58% | 57.98% (1103.52 x 986.58 um) | `rtl_freeze` | met |
| Top utilization 52% at 1.6:1 | 46.66% at 1.600 (3235.68 x 2022.30 um) | `snowbell_route` | **missed**, pending (see below) |
| Channels between groups at most 35 um | 34.02 um | `scripts/check_floorplan.py` | met |
| Edges, frozen north pin order, west pins at the channel mouth | checked | `scripts/check_floorplan.py` | met |
| Top routing | global route 196 overflow (none on Metal2); detailed route bounded to 7 iterations, 2,749 markers left (1,732 in the central band, 473 in channel S, 333 in the gap); sign-off: 930 shorts, drc 397 items, lvs 115 shorts, 345 antenna nets | `snowbell_tracks` (run r), `snowbell_signoff_second` | **missed**, pending |
| Top sign-off | passes lock, design, bench, coverage, mutants, gatesim (24 of 24), size, structure, crossings (8 of 8), placement, macros, grid, power (179.3 mW), IR (0.77%), parasitics, corners, clocks, sdc, constrained, exceptions, goals; setup -3.121 ns, hold -0.153 ns (slow), 212 slew pins | `snowbell_signoff_second` | **missed**, pending |
| Top equivalence | 32 of 1,748 partition inputs (the scan inputs) differ from the RTL's direct chaining, in equiv and rtl | `snowbell_signoff_second` | pending (tool: see below) |
| Flat timing across both levels | setup -3.121 ns, hold -0.153 ns at slow; pool stage 1-2 misses for 21 of 32 partition-bank pairs (worst -2.096 ns), other stages and partition port budgets met | `scripts/flat_timing.sh` on `snowbell_signoff_second` | **missed**, pending |
| Cells (estimates: 17,000 a partition, 11,000 top) | 33,387 a partition and 15,297 top after synthesis without ABC buffers | `runs/rrc_span.rst`, `runs/abc_buffers.rst` | `RRC_SPAN` = 10, the nearest |

### Open items

- **Top utilization.** Two partitions stacked in a 1.6:1 die at 58% leave a pool column that
  alone exceeds the free area that 52% allows. Three outline attempts gave 45.80%, 45.87% and
  48.22%; the plain channels then grew to 34.02 um to take the west pins, for 46.66%.
  `runs/top_utilization.rst` and `runs/rtl_freeze.rst` derive the limit (47.6% at best). It
  stands in `signoff/pending`.
- **Top routing.** About 840 nets cross each of bank rows 2 and 3 in the pool column (the
  specification counts 573 signals), and over a bank only TopMetal1 runs north.
  `runs/snowbell_tracks.rst` found three faults of our own scripts that took tracks away
  (TopMetal1 tracks on a 2.28 um pitch where the LEF's is 3.28 um, dense top TopMetal1 straps with
  via stacks in the gap, bank Metal5 stripes over every bank), opened TopMetal1 over the partitions
  between their straps (now 60 um apart), and closed the die's margin, round which the router had
  sent about 100 nets. The global route ends with 185 of overflow, nearly all over the partitions,
  and the detailed route was started with it (against the rule of starting only without overflow):
  it came down to 1,889 violations after twelve iterations, most of them Metal2 in the gap at row 3,
  whose cells cover 51% of it (39% at row 2), and thirteen did not end within four hours. The route
  stage now stops after seven iterations, so that the rest of the flow and sign-off run on its
  database; `make snowbell-drc-repair` (`flow/snowbell/drc_repair.tcl`) goes on from it but is not
  part of the signed layout (from route q it took 5,128 markers to 3,607 in eight iterations).
  Counting the gap cells' pin access in the global route, closing the gap to cells, and a wider
  die all made the global route worse; what worked is a partial placement blockage that lets the
  global placer fill the gap to 20%, released before detailed placement, which would otherwise
  empty the gap (placements v and x). With it (run r) the gap holds 7% of cells, the global route
  196 of overflow with none on Metal2, and the bounded detailed route 2,749 markers in 46 minutes
  against 5,128 in 77; the markers are now mostly in the central band between rows 2 and 3, where
  the gap's cells went, and in channel S. The detours round them set the top's setup slack
  (-3.121 ns at slow) and its routing, drc, lvs, antenna and electrical misses
  (`runs/snowbell_signoff_second.rst`). Rows 2 and 3 and the central band are at the pool column's
  capacity; what is left is fewer nets across the rows (the flat top netlist gives the placer no
  unit names to keep bank-port and return logic apart by) or more room, which at 1.6:1 only a
  taller and wider die gives, against the utilization target that is already missed. Why the
  global router's model has no TopMetal1 capacity in some gcell columns over the partitions was
  not found.
- **Reset of the partition's slot settings in simulation.** The top's first gatesim failed from
  two of three random starts: the partition's slot settings registers, on a gated clock with an
  asynchronous reset, kept their random start values where the partitions' reset had no falling
  edge in simulation. The RTL was changed after the freeze for it (the settings clock also runs
  during reset, and three assertions are held off during reset; `runs/rtl_freeze.rst`), and the
  top's gatesim on the same netlists then passed every run. The all-RTL bench from a random start
  (not a sign-off check) still stops at the first clock edge, where the top's own reset pipeline
  can start released in RTL simulation; it was not traced further.
- **Top equivalence (tool).** `[[inserted]]` can name only the top's ports, so the partitions'
  scan inputs, which the stitching connects to lockup latches and a top segment laid out after
  synthesis, are compared against the RTL's direct chaining. It stands in `signoff/pending` with a
  reason that starts with `tool:`; the scan shift simulation checks those connections instead.
- **Start-up of a channel.** After an enable a slot fills its pipeline faster than the channel
  rate. A sender held exactly to the 71.8-cycle schedule from the enable on pads the first
  packet; the bench's sender starts eight beats ahead, and the integration notes ask the same
  of a real sender.
- **Partition size.** The partition is about twice its planned cell count; the per-slot state
  and the interpolator, not the filter span, set it (`runs/rrc_span.rst`).
- **Mutant survivors.** Four stay at the top: the APB bridge driving `pslverr` while `pready` is
  low, the SRAM read enable during writes, the unused filled flag of interleaver branch 0, and one
  arbiter's priority update. The specification makes none of them visible at the ports. The
  partition's own draw catches 24 of 30; its six survivors cannot be reached through the top
  (`signoff/pending` gives each reason).
- **The kit's TM2.bR.** The kit's DRC deck measures the rule with shielding on, so two wide
  TopMetal2 lines that face each other pass it; `scripts/check_tm2_spacing.py` measures without.
- **Clock-pin slew script.** The SDCs set no `set_max_transition -clock_path`, so no own script
  reads clock-pin slew; sign-off's clocks check holds it to 150 ps at typical.
- **Metal fill.** Both levels' sign-off and the hand-off read the filled GDS that `make fill`
  writes (`scripts/fill.py`). The partition's leaves Metal5 and TopMetal1 to the top, whose wires
  cross it there; its whole sign-off passes on it but for its mutant draw
  (`runs/chan_group_signoff_filled.rst`), and of the kit's density rules only those of Metal5,
  TopMetal1 and TopMetal2 fail on the partition alone (`runs/chan_group_fill.rst`). The density
  rules are chip-wide, so they run in the top's sign-off on the top's filled GDS, which merges the
  partition's; they pass there.
- **Route stage at the top.** The route stage repairs design rules, setup and hold on the
  global route's parasitics (route q: setup -0.007 ns, hold -0.106 ns at `u_credit.pop_q[14]`).
  `make snowbell-eco` (`flow/snowbell/route_eco.tcl`) repairs timing on the routed database with
  extracted parasitics and reroutes only the touched nets; it has not been run, since its detailed
  route would work on every marker that the bounded route left.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`specification.rst`), ports and registers (`interface.rst`), data-path numerics (`datapath.rst`), design review, integration notes |
| `model/` | Python reference model; `cases.py` writes `tests/cases/` and `coefficients.py` writes `rtl/rrc_taps_pkg.sv` |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level bench, twelve runs |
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
