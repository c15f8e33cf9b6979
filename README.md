# Urson-BRU

Urson-BRU is the BVH refit unit of a GPU ray-tracing core. Each pass refits a treelet
of up to 512 boxes of a 4-wide BVH: triangles stream in from the west, leaf boxes are
written into an eight-bank box store, and a level sequencer walks a precomputed
schedule, deepest level first. For each parent it reads four child boxes, merges them,
writes the parent back and sends a 64-byte compressed node east to L1. The block is a
flat ASAP7 hard macro with ten `fakeram7_64x256` (eight box banks, two staging) and a
core clock of 1.0625 GHz at SS (0.63 V, 100 C).

![Layout](doc/layout.png)

The routed layout of run route-12 (commit `e66fc8f`, RTL commit `cf8a451`, the leaf-cluster
clock tree of release 1.2 in preparation), after its ECO stage, drawn by `scripts/layout_picture.py`.
Box banks stand
along the north and south edges, the staging macros at the east end, and the north-east
keep-out is outlined. Colours mark the units whose cells kept their names (leaf bounds
orange-yellow, sequencer and arbiter blue, box-store registers green, crossbar yellow,
merge pink, quantizer orange, packer purple). Light grey is logic that flat synthesis
left unnamed, buffers of the clock tree and of hold repair among it.

## Release 1.2, in preparation

The flow now builds a leaf-cluster clock tree (specification, Clock tree section): each
gate is copied per cluster of at most 32 registers, every register sits two stages
below one tree, and the scan chains visit the clusters in turn. Run route-12 at
`e66fc8f` ([runs/route-12.rst](runs/route-12.rst)) routed it: setup +20.2 ps at SS,
hold +11.9 ps at FF, clock-pin slew 52.3 ps, 75,514 cells and 11,919 um² of cell area,
all gates within 24.4 ps of the free-running registers; sign-off passes every check but
the power goal (79.62 mW against 78.9), and the layout report fails on 7,132 hold
buffers against 6,860. Release 1.2 is not made yet; the figures and the picture above
the table are route-12's where so marked, and the targets table below is release 1.1's.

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
first and gives each figure against release 1.0. Later commits change only run
records and documents. See [doc/release.rst](doc/release.rst) and, for the integrator,
[doc/integration.rst](doc/integration.rst).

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
integrator, [doc/integration.rst](doc/integration.rst). Later commits add a hold-buffer
section to the layout report and a hold probe, and change run records and documents;
they change neither the design, the flow stages, the constraints nor the sign-off
configuration.

## Status

Closed: release 1.1 (`060e2eb`), the block at 1.0625 GHz at SS inside the frozen
outline with `scan_en` timed in `shift`, signed off by `signoff` (SIGNOFF PASS with
`--release`), with the hand-off views; release 1.0 (`ee75354`) before it.

The RTL is frozen at commit `cf8a451`, and the outline with it: a core of
251.802 x 201.420 um and a die of 256.122 x 205.740 um (52,695 um², a locked goal), fixed
in `flow/config.mk` (see the specification's RTL freeze section).

Open: release 1.2 (the clock structure); after route-12 the hold-buffer and power
targets are missed, `make release` has not run on it, and the integration notes still
give release 1.1's clocks. See also the integration notes' Known limits section.

Targets against measured results. Figures come from run route-9, release 1.1's
`make release` at `060e2eb` ([runs/route-9.rst](runs/route-9.rst)), on the layout
after the ECO stage. That run gave the same layout and sign-off figures as route-8,
whose record ([runs/route-8.rst](runs/route-8.rst)) holds the layout report's figures,
the `scan_en` hold at FF and the comparison with release 1.0 ([runs/route-7.rst](runs/route-7.rst)); rows
below that name route-8 come from that record. The bench figures come from the same
sign-off run (the RTL and bench have not changed since commit `decfa4e`).

| Target | Specification | Measured | Run, check |
|---|---|---|---|
| Core clock | 1.0625 GHz at SS | setup +8.0 ps at SS (941.176 ps period), TNS 0 | route-9 sign-off `slack` |
| Timing after routing, both corners | met, with 5% OCV | setup +8.0 ps at SS, hold +6.0 ps at FF, both modes | route-9 sign-off `slack` |
| Placed cells | about 48,000 planned; corrected to the measured size | 82,837 standard cells after routing (17,060 scan flops, 13,721 hold buffers, 37,105 other logic, 586 buffers in the `scan_en` tree; the budget by class of route-6 is in the specification), 6,887 taps; 63,711 cells synthesized (ceiling 96,000) | route-9, `scripts/layout_report.py` |
| Bank count | 4 to 8, nearest 48,000 cells | 8 (62,523 cells; 71,850 with 4) | synth-banks8/4, `d70fd32` |
| Outline | 1.25:1 at 52% starting utilization | core 251.8 x 201.4 um, 52.01% at the floorplan; die 256.1 x 205.7 um, frozen (locked goal at most 52,695 um²) | route-9 sign-off `goals` |
| Keep-out | 15 x 15 um at the north-east corner, placement and M1-M4 | placement blockage and M1-M4 obstruction on the routed design; open on M1-M4 and obstructed above in the LEF | route-9, `scripts/check_floorplan.py`, `scripts/check_views.py` |
| Level throughput | level_cycles - level_parents x max(1, 5/banks) at most 8 | 103 - 96 = 7 | route-9 sign-off `goals`, bench `test=workload` |
| Loop length D | at most 8 | 8 | bench `test=workload` |
| Vt mix | SLVT at most 32%, RVT at least 30% at sign-off | 0.8% SLVT, 99.0% RVT, 0.2% LVT after recovery (4.3% SLVT, 89.2% RVT before it); recovery moved 8,136 logic cells, 8,465 decap and 5,290 fill cells to RVT | route-9, `scripts/layout_report.py` and the ECO log |
| TT leakage | reported before and after recovery | 17.6 uW in standard cells after recovery, 47.3 uW before it; 1,289 uW in the macros (an estimate from their typical-only view) | route-9, `scripts/layout_report.py` |
| Static IR drop | 3% per rail | 1.16% on VDD, 0.89% on VSS, macros at 3.5 mW each on top of their Liberty power | route-9 sign-off `ir` |
| Power | reported | 78.93 mW at TT on the workload, 65.0 mW of it in the macros | route-9 sign-off `power` |
| Port-register skew | 5% of the period or 30 ps | 19.0 ps at SS on 823 `clk` port registers (limit 47.1 ps), the latest the packer's `node_accepted`; 20.8 ps on `reg_clk`. By side on `clk`, in the layout report's own measure (late arrival with derates, not the sign-off's), from the mean of the port registers: west -19.4 to +6.4 ps, east -19.5 to +7.5 ps, south -29.5 to -0.9 ps | route-9 sign-off `clocks`, `scripts/layout_report.py` |
| Clock-pin slew at TT | 60 ps | 59.2 ps | route-9 sign-off `clocks` |
| DRC, LVS | no class of error beyond a stock block's | drc and lvs pass, 0 router violations | route-9 sign-off |
| Scan | eight chains, every flop; every scan port, `scan_en` too, within 40% of the shift period | 8 chains of 2,411 to 2,425 flops on `clk` and 100 on `reg_clk`; shift simulation passes. `scan_en` in `shift`: setup +2,106 ps at SS (a clock gate's test pin), hold +81.2 ps at FF (a scan flop's SE pin) | route-9, `scripts/scan_shift.py`, sign-off `slack`; hold at FF from route-8 |
| Coverage | 90% of lines and branches | 100% of lines, 99.2% of branches by the design's own bench (the two arms not reached select the second set of child registers, which only BANKS = 4 has) | route-9 sign-off `coverage` |
| Gate simulation | every run on the synthesized and final netlists | 11 of 11 runs on each, from three random starts and all ones | route-9 sign-off `gatesim` (22 items) |
| Bench, mutants | bench passes, mutant bars met, by the design's own bench at a release | 11 runs and the clock-gating run pass; mutants 30 of 30 caught over all modules (29 by the design's own bench, 96.7%), 20 of 20 in control logic | route-8 sign-off `bench`, `mutants` |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, timing reports | written by `make views` and checked against the layout, with 23 planted faults | route-9, `scripts/check_views.py` |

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
| `make xcheck`, `make scan-shift`, `make layout-report` | the project's own checks: no unknown control output after reset (Icarus), a shift through every chain, Vt mix, TT leakage, the cell budget by class, the hold buffers by the ends they lead to, and port-register clocks by side |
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

- Setup (+8.0 ps at SS), hold (+6.0 ps at FF) and the clock-pin slew (59.2 ps against
  60 ps) pass with little margin, and the SRAM's timing view is typical only, so
  figures on paths that touch a macro are estimates.
- The block uses 1.16% of the 3% static IR allowance on its own; the top's grid up to
  the M9 pins must stay within the rest, or the allowance must be shared out between
  the levels.
- Hold buffers are 13,721 of the 82,837 routed standard cells (17%) in route-8 (487
  lead to SRAM inputs, 9,638 to flop data, 1,484 to scan-in, 2,112 to several kinds).
  The planned size is corrected to the measured one in the specification, with the
  budget by class of route-6. In route-7 the layout report and `make probe-hold` placed
  them: 10,751 lead to flop data
  pins, 1,377 to scan-in, 509 to SRAM inputs (the view's 50 ps hold time) and 1,921 to
  several kinds; 6,309 of the 6,357 buffered data ends launched from a register or macro
  have their capture clock 20 ps or more after the launch clock at FF (8 ps of it the
  hold uncertainty), between subtrees behind different clock gates that the tree builder
  did not balance. A tree that balances the gated subtrees, or a smaller repair margin,
  has not been run, so what it would save is not known.
- A routed ECO that adds a cell (`make eco-insert`) was tried on a copy of route-6's
  layout and did not stay local: detailed routing reworked the whole block (848, then
  831 violations in wires it had not touched) and stopped twice at DRT-1231 on untouched
  scan nets; it was stopped as not converging after 72 minutes (see
  [runs/route-6.rst](runs/route-6.rst)). The ECO stage of `make signoff` changes only Vt
  flavors, and a functional or metal-only change would need a full detailed route.
- No ATPG has been run (only the chain shift).
- Two branch arms are reached only with BANKS = 4, which is not built.
- The hold figures are the block's alone; with 6.0 ps at FF, flat timing of a top with
  the block's SPEF should confirm hold inside the block (see the integration notes).
- The figures come from route-9, `make release` at `060e2eb` from an empty build
  folder, and from route-8, which built the same layout.
