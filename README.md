# Urson-BRU

Urson-BRU is the BVH refit unit of a GPU ray-tracing core. Each pass refits a treelet
of up to 512 boxes of a 4-wide BVH: triangles stream in from the west, leaf boxes are
written into an eight-bank box store, and a level sequencer walks a precomputed
schedule, deepest level first. For each parent it reads four child boxes, merges them,
writes the parent back and sends a 64-byte compressed node east to L1. The block is a
flat ASAP7 hard macro with ten `fakeram7_64x256` (eight box banks, two staging) and a
core clock of 1.0625 GHz at SS (0.63 V, 100 C).

![Layout](doc/layout.png)

The routed layout of run route-13 (`make signoff` at commit `8f3b2ce`, RTL commit
`9b7b2cf`), after its ECO stage, drawn by `scripts/layout_picture.py`. Box banks stand
along the north and south edges, the staging macros at the east end, and the north-east
keep-out is outlined. Colours mark the units whose cells kept their names (leaf bounds
orange-yellow, sequencer and arbiter blue, box-store registers green, crossbar yellow,
merge pink, quantizer orange, packer purple). Light grey is logic that flat synthesis
left unnamed, buffers of the clock tree and of hold repair among it.

## Current layout: route-13

RTL commit `9b7b2cf` mends two faults, and ends the freeze at `cf8a451` (the outline
stays as it was frozen):

- A register reset that met a start could let the core accept that start later with
  the configuration words that the reset had cleared, or with words written after it.
  A start request that a register reset meets now stays raised, unacknowledged, until
  the core answers it; no other start is sent before that answer; and the core captures
  a copy of NODE_BASE, LEAF_COUNT and PARENT_COUNT taken at the launch. The bench's
  `clock_ratios` run checks 99 resets against starts at four clock ratios.
- With `BANKS` = 4 the lookahead could grant the next parent's last child in the cycle
  of the current parent's last child, so that parent's writeback came 9 cycles after
  its last read. The highest-numbered child of the next descriptor now waits when all
  could go. The four-bank bench (`run_bench.sh`, run `banks4`) checks the node spacing
  and the counters. `BANKS` = 8, which is built, is unchanged by this mend.

Run route-13 ([runs/route-13.rst](runs/route-13.rst)) built the layout of that RTL from
an empty build folder on 8 threads, inside the frozen outline and with the
leaf-cluster clock tree that release 1.2 was to bring (release 1.2 is not made). Its ECO stage now also
repairs hold at SS. `make signoff` at `8f3b2ce` gave **SIGNOFF OPEN**: 26 checks passed,
`runs/signoff.csv` was renewed by `--record`, and two checks stay open on bars of this
configuration that are tighter than the specification's, both listed in
`signoff/pending`:

- clock-pin slew at TT, 57.5 ps against the 54 ps bar of release 1.2 on 11 of 17,113
  pins (the specification's 60 ps is met);
- power, 80.45 mW against the 78.9 mW goal (64.98 mW in the macros, 7.63 mW in the
  clock tree).

The layout report ends OPEN on two figures of the specification's Clock tree section
that `signoff/pending` lists: 7,698 hold buffers against 6,860, and
`box_store.bank[1].wdata_gate` 32.4 ps from the free-running registers at SS against 30. The gate's row was added while the run went
on, so `make signoff` ended with exit status 1 at the report on the layout before the
ECO stage; that report, run again, ends OPEN. The scan shift and the four-state reset
check, the floorplan check on the routed layout and the hand-off views passed in the
same run, the shift, reset and views checks with their self-tests. The block is
therefore not signed off at this layout; release 1.1 (`060e2eb`) is the signed-off
release.

## Release 1.1

Release 1.1 is commit `060e2eb`. It times `scan_en` in the `shift` mode within the
scan port budget, on a new layout of the frozen RTL inside the frozen outline. The flow
builds `scan_en` as a tree from the placement of its 17,136 sinks (586 buffers, five
levels from the port) and checks its hold at FF at the root after the clock tree; the
stage stamps also hash each stage's recipe in `flow/flow.mk`. At that commit
`make release` ran in a clean clone with an empty build folder (run route-9, see
[runs/route-9.rst](runs/route-9.rst)) and gave **SIGNOFF PASS** with the release bars:
29 checks passed, `record` among them, `signoff/pending` is empty. The floorplan check,
the project's scripts and the hand-off views with their check passed in the same run,
and the target ended with exit status 0. The layout and its sign-off figures equal
those of run route-8 ([runs/route-8.rst](runs/route-8.rst)), which built the layout
first and gives each figure against release 1.0. Later commits change the clock tree,
the ECO stage, the RTL (`9b7b2cf`) and the layout, as the section above describes. See
[doc/release.rst](doc/release.rst); the integration notes now give route-13's figures.

## Release 1.0

Release 1.0 is commit `ee75354`; release 1.1 supersedes it. At that commit `make release`, which is `make signoff`
with `signoff run signoff/urson_bru.toml --release`, ran in a clean clone with an empty
build folder on a new machine and gave **SIGNOFF PASS** with the release bars: every
check passed or had nothing to judge, `signoff/pending` is empty, and the design's own
testbench met the mutant and coverage bars without the extra clock-gating bench. The
`record` check held every figure of [runs/signoff.csv](runs/signoff.csv) within its 2%.
The floorplan check, the project's scripts and the hand-off views (`make views`, checked
by `scripts/check_views.py` with 23 planted faults) passed in the same run, and the
target ended with exit status 0. The clock-tree database and the layout after the ECO
stage are bit-identical to those of an earlier whole `make signoff` at `73fd16e`. See
[runs/route-7.rst](runs/route-7.rst), [doc/release.rst](doc/release.rst) and, for the
integrator, [doc/integration.rst](doc/integration.rst).

## Status

Closed: release 1.1 (`060e2eb`), the block at 1.0625 GHz at SS inside the frozen
outline with `scan_en` timed in `shift`, signed off by `signoff` (SIGNOFF PASS with
`--release`), with the hand-off views; release 1.0 (`ee75354`) before it. Closed since:
the two RTL mends of `9b7b2cf`, each with a bench run that fails on the RTL before it,
and their new layout, route-13, with sign-off and the project's scripts run on it.

The RTL is frozen at commit `9b7b2cf`. The outline was frozen at `cf8a451` and is
unchanged: a core of 251.802 x 201.420 um and a die of 256.122 x 205.740 um (52,695 um²,
a locked goal), fixed in `flow/config.mk` (see the specification's RTL freeze section).

Open: route-13 is not signed off (SIGNOFF OPEN). It misses two figures of the
specification's Clock tree section, hold buffers (7,698 against 6,860, half of release
1.1's 13,721) and one gate's offset from the free-running registers (32.4 ps against
30 at SS), and two bars of release 1.2 that are tighter than the specification's,
clock-pin slew at TT (57.5 ps against 54; the specification allows 60) and power
(80.45 mW against 78.9). Each stands in `signoff/pending` with its figure and cause.
`make release` has not run on route-13. Release 1.2 is not made. See also the Open items below and the integration notes' Known limits section.

Targets against measured results. Figures come from run route-13, `make signoff` at
`8f3b2ce` ([runs/route-13.rst](runs/route-13.rst)), on the layout after the ECO stage,
with the layout report's figures from the same layout. The bench figures come from the
same sign-off run.

| Target | Specification | Measured | Run, check |
|---|---|---|---|
| Core clock | 1.0625 GHz at SS | setup +20.0 ps at SS (941.176 ps period), TNS 0 | route-13 sign-off `slack` |
| Timing after routing, both corners | met, with 5% OCV | setup +20.0 ps at SS; hold +22.8 ps at SS and +10.2 ps at FF, both modes | route-13 sign-off `slack` |
| Placed cells | about 48,000 planned; corrected to the measured size | 77,135 standard cells after routing (17,113 scan flops, 7,698 hold buffers, 1,015 clock gates and copies, 1,582 other clock-tree cells, 8,073 inverters at flops, 4,658 repair buffers, 834 port buffers, 908 ties, 35,254 other logic), 6,887 taps; 64,187 cells synthesized (ceiling 96,000) | route-13, `scripts/layout_report.py` |
| Bank count | 4 to 8, nearest 48,000 cells | 8 (62,523 cells; 71,850 with 4) | synth-banks8/4, `d70fd32` |
| Outline | 1.25:1 at 52% starting utilization | core 251.8 x 201.4 um; die 256.1 x 205.7 um, frozen at `cf8a451` (locked goal at most 52,695 um²) | route-13 sign-off `goals` |
| Keep-out | 15 x 15 um at the north-east corner, placement and M1-M4 | placement blockage and M1-M4 obstruction on the routed design; open on M1-M4 and obstructed above in the LEF | route-13, `scripts/check_floorplan.py`, `scripts/check_views.py` |
| Level throughput | level_cycles - level_parents x max(1, 5/banks) at most 8 | 103 - 96 = 7 | route-13 sign-off `goals`, bench `test=workload` |
| Loop length D | at most 8 | 8; with `BANKS` = 4, nodes of the lookahead case leave 0, 1, 2 and 4 cycles after the first | bench `test=workload`, run `banks4` of `run_bench.sh` |
| Vt mix | SLVT at most 32%, RVT at least 30% at sign-off | 1.5% SLVT, 98.2% RVT, 0.3% LVT after recovery (15.6% SLVT, 76.1% RVT before it); recovery moved 17,053 logic cells, 16,055 decap and 11,246 fill cells to RVT | route-13, `scripts/layout_report.py` and the ECO log |
| TT leakage | reported before and after recovery | 20.2 uW in standard cells after recovery, 117.3 uW before it; 1,289 uW in the macros (an estimate from their typical-only view) | route-13, `scripts/layout_report.py` |
| Static IR drop | 3% per rail | 1.17% on VDD, 0.90% on VSS, macros at 3.5 mW each on top of their Liberty power | route-13 sign-off `ir` |
| Power | reported | 80.45 mW at TT on the workload, 64.98 mW of it in the macros, 7.63 mW in the clock tree | route-13 sign-off `power`, `make power-shares` |
| Port-register skew | 5% of the period or 30 ps | 32.5 ps at SS on 823 `clk` port registers (limit 47.1 ps); 33.9 ps on `reg_clk` | route-13 sign-off `clocks` |
| Clock-pin slew at TT | 60 ps | 57.5 ps (the configuration's tighter bar of 54 ps is missed on 11 pins) | route-13 sign-off `clocks` |
| DRC, LVS | no class of error beyond a stock block's | drc and lvs pass, 0 router violations | route-13 sign-off |
| Scan | eight chains, every flop; every scan port, `scan_en` too, within 40% of the shift period | 8 chains of 2,411 to 2,425 flops on `clk` and 153 on `reg_clk`; shift simulation passes. Sign-off's `shift` mode passes (setup +320 ps at SS, hold +10.2 ps at FF) | route-13, `scripts/scan_shift.py`, sign-off `slack` |
| Coverage | 90% of lines and branches | 100% of lines, 99.2% of branches by the design's own bench (the two arms not reached select the second set of child registers, which only BANKS = 4 has) | route-13 sign-off `coverage` |
| Gate simulation | every run on the synthesized and final netlists | 12 of 12 runs on each, from three random starts and all ones | route-13 sign-off `gatesim` (24 items) |
| Bench, mutants | bench passes, mutant bars met | 12 runs pass, and the four-bank run of `run_bench.sh`; mutants 30 of 30 over all modules and 20 of 20 in control logic | route-13 sign-off `bench`, `mutants` |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, timing reports | written by `make views` and checked against the layout, with 23 planted faults; their own reports give setup +20.0 ps at SS and hold +10.2 ps at FF | route-13, `scripts/check_views.py` |

## Using the repository

The project needs these installed tools: the `signoff` command (the project's
sign-off; only its SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7
platform in `/opt/orfs/flow`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus
Verilog, KLayout, and Python 3.11 with pytest (CI installs pytest).

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, bench, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan check |
| `make test` | the function part of `make ci` alone |
| `make report-place` | synthesis, floorplan, scan replacement and global placement, then the placement report and checks |
| `make signoff` | every stage to GDS, the ECO stage, then `signoff run` with every check, the project's scripts and the hand-off views (2.5 to 3 hours on 8 threads, 34 GB; outside CI) |
| `make release` | `make signoff` with the release bars (`signoff run --release`), into `build/signoff/release/` |
| `make views` | the hand-off views in `build/views/` from the layout after the ECO stage (GDS, LEF, Liberty and SPEF at SS and FF, netlist, SDC, setup and hold reports by mode), and their check |
| `make probe-hold` | the worst FF hold path to each end that passes through a hold buffer, by kind of end, with the hold time and the separation of capture and launch clocks (a report in `build/views_logs/`, not a check) |
| `make xcheck`, `make scan-shift`, `make layout-report` | the project's own checks: no unknown control output after reset (Icarus), a shift through every chain, Vt mix, TT leakage, the cell budget by class, the hold buffers by the ends they lead to, and port-register clocks by side; the layout report ends OPEN, not FAIL, where every failure is a bar listed in `signoff/pending` under a `layout_report.` key |
| `make eco-insert` | a routed ECO that adds a cell, on a copy of the layout after the ECO stage: one hold buffer, with only its nets routed again, as the flow variant `eco_insert` (not part of `make signoff`) |
| `make cases` | regenerates `tests/cases/` from the reference model |

`build/` holds every result and is not committed. A fresh checkout rebuilds from the
committed files; flow stages restart where the content of their inputs changed: the
stage's scripts, the settings, the RTL, the constraints it reads and its recipe in
`flow/flow.mk` (`make stamps-test` shows each kind of change restarting the right stage).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/sim/` holds the SRAM's simulation model |
| `tests/` | testbench, cases generated by `model/gen_cases.py`, cell models for simulation |
| `model/` | exact reference model and its tests |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS settings and the project's floorplan, I/O, power-grid, scan and report hooks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, release notes and the review table |
| `runs/` | runs table and run records |

## Open items

- Route-13 misses two figures of the specification's Clock tree section (7,698 hold
  buffers against 6,860, and `box_store.bank[1].wdata_gate` 32.4 ps from the
  free-running registers at SS against 30) and two bars of this configuration that are
  tighter than the specification's (clock-pin slew 57.5 ps against 54, power 80.45 mW
  against 78.9); `signoff/pending` gives each figure and cause. No further attempt was
  made on this layout.
- The hold figure at FF (+10.2 ps) is the block's alone; flat timing of a top with the
  block's SPEF should confirm hold inside the block (see the integration notes). The
  SRAM's timing view is typical only, so figures on paths that touch a macro are
  estimates.
- The block uses 1.17% of the 3% static IR allowance on its own; the top's grid up to
  the M9 pins must stay within the rest, or the allowance must be shared out between
  the levels.
- A routed ECO that adds a cell (`make eco-insert`, `flow/scripts/eco_insert.tcl`) is
  kept outside `make signoff` and CI. It last ran at commit `36a6099`, on a copy of
  route-6's layout, and did not stay local: detailed routing reworked the whole block
  and was stopped as not converging after 72 minutes (see
  [runs/route-6.rst](runs/route-6.rst)). The ECO stage of `make signoff` changes only
  Vt flavors, and a functional or metal-only change would need a full detailed route.
- No ATPG has been run (only the chain shift).
- `BANKS` = 4 is not built. Its arbiter, the lookahead mend included, is checked only
  by the four-bank bench of `run_bench.sh` (`make test`), since the sign-off bench may
  not override parameters; the two branch arms that only `BANKS` = 4 reaches stay
  outside sign-off's coverage and mutants.
- The first start after a register reset that met a start can wait for that start's
  answer: up to 26.5 `reg_clk` cycles at `clk` 14 ns in the bench, within the stated
  bound of 4 `reg_clk` plus 12 `clk` cycles but above the 4 plus 6 of other accesses.
- A mutant that drops the register reset from the launch condition of the
  configuration copy survives a hand trial: during a reset it can only reload a copy
  that no start is using, so no port shows it.
