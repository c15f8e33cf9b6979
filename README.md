# Urson-BRU

Urson-BRU is the BVH refit unit of a GPU ray-tracing core. Each pass refits a treelet
of up to 512 boxes of a 4-wide BVH: triangles stream in from the west, leaf boxes are
written into an eight-bank box store, and a level sequencer walks a precomputed
schedule, deepest level first. For each parent it reads four child boxes, merges them,
writes the parent back and sends a 64-byte compressed node east to L1. The block is a
flat ASAP7 hard macro with ten `fakeram7_64x256` (eight box banks, two staging) and a
core clock of 1.0625 GHz at SS (0.63 V, 100 C).

![Placement](doc/placement.png)

Placement of run place-4 (RTL commit `cf8a451`): box banks along the north and south
edges, staging macros at the east end, the north-east keep-out outlined. Colours mark
the units whose cells kept their names (leaf bounds orange-yellow, sequencer and
arbiter blue, box-store registers green, crossbar yellow, merge pink, quantizer orange,
packer purple); light grey is logic that flat synthesis left unnamed.

## Status

The RTL, the testbench and the flow to GDS are in place. `make signoff` ran from a clean
checkout (run route-3, commit `d92d251`, RTL `cf8a451`) and gave SIGNOFF FAIL with one
real miss: two port registers (a gated scan-chain head) 54.2 ps from the mean clock
arrival against 47.1 ps. Setup (+8.1 ps at SS), hold (+0.1 ps at FF), clock-pin slew,
pin slews, DRC, LVS, IR drop and the project's scripts pass there. The design is **not
signed off**. Each miss stands with its figure in
[signoff/pending](signoff/pending). The RTL is not frozen.

Targets against measured results. Figures come from the runs named (see
[runs/README.rst](runs/README.rst)); the bench figures come from commit `f77ed7a`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 1.0625 GHz at SS | setup WNS +21.3 ps, TNS 0 at global placement, ideal clocks | place-4, `cf8a451` |
| Timing after routing, both corners | met, with 5% OCV | setup +8.1 ps at SS, hold +0.1 ps at FF | route-3 sign-off, `d92d251` |
| Placed cells | about 48,000 | 65,141 standard cells and 6,887 taps (ceiling 96,000) | place-4, `cf8a451` |
| Bank count | 4 to 8, nearest 48,000 cells | 8 (62,523 cells; 71,850 with 4) | synth-banks8/4, `d70fd32` |
| Outline | 1.25:1 at 52% starting utilization | 251.8 x 201.4 um (core), 52.15% at the floorplan | place-4, `cf8a451` |
| Keep-out | 15 x 15 um at the north-east corner, placement and M1-M4 | placement blockage and M1-M4 obstruction present | place-4, `scripts/check_floorplan.py` |
| Level throughput | level_cycles - level_parents x max(1, 5/banks) at most 8 | 103 - 96 = 7 | bench `test=workload`, `f77ed7a` |
| Loop length D | at most 8 | 8 | bench `test=workload` |
| Vt mix | SLVT at most 32%, RVT at least 30% at sign-off | 4.8% SLVT, 88.1% RVT at placement, before the tree and recovery | place-4, `scripts/layout_report.py` |
| TT leakage | reported before and after recovery | 1,324.4 uW at placement (1,289 uW in the macros, an estimate from their typical-only view) | place-4, `scripts/layout_report.py` |
| Static IR drop | 3% per rail | 1.16% (8.2 mV) at 78.6 mW, macros at 3.5 mW each on top of their Liberty power | route-1 sign-off `ir` |
| Port-register skew | 5% of the period or 30 ps | 54.2 ps at SS on 2 of 821 port registers against 47.1 ps | route-3 sign-off `clocks`, open |
| Clock-pin slew at TT | 60 ps | passes | route-3 sign-off `clocks` |
| DRC, LVS | no class of error beyond a stock block's | drc and lvs pass, 0 router violations | route-1 sign-off |
| Scan | eight chains, every flop | 8 chains of 2,422 to 2,423 flops on `clk` and 100 on `reg_clk`; shift simulation passes | route-1, `scripts/scan_shift.py` |
| Coverage | 90% of lines and branches | 100% of lines (628), 99.2% of branches (238 of 240; the two arms not reached select the second set of child registers, which only BANKS = 4 has) | `signoff --only coverage`, `6714388` |
| Gate simulation | every run on the synthesized and final netlists | 11 of 11 runs on each, from three random starts and all ones | route-1 sign-off `gatesim` (22 items) |
| Bench, mutants | bench passes, mutant bars met | 11 of 11 runs pass; mutants 29 of 30 caught (all modules), 20 of 20 (control) | `signoff --only lock,design,bench,mutants`, `f77ed7a` |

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
| `make signoff` | every stage to GDS, then `signoff run` with every check (hours; outside CI) |
| `make xcheck`, `make scan-shift`, `make layout-report` | the project's own checks: no unknown control output after reset (Icarus), a shift through every chain, Vt mix and TT leakage |
| `make cases` | regenerates `tests/cases/` from the reference model |

`build/` holds every result and is not committed. A fresh checkout rebuilds from the
committed files; flow stages restart where the content of their inputs changed.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/sim/` holds the SRAM's simulation model |
| `tests/` | testbench, cases generated by `model/gen_cases.py`, cell models for simulation |
| `model/` | exact reference model and its tests |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS settings and the project's floorplan, I/O, power-grid, scan and report hooks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, review table and integration notes |
| `runs/` | runs table and run records |

## Open items

- Port-register skew: chains now start and end on ungated registers (commit `b76cb64`).
  Run route-4 rebuilt the layout with that change (flow report: setup +4.8 ps at SS,
  hold -0.4 ps at FF on one endpoint, 0 router violations), and sign-off has not been run
  on it.
- The ECO stage (`make eco`: hold at FF, setup at SS, Vt recovery, incremental routing)
  is written and was run in parts on route-3's layout; it has not yet run with its
  detailed routing inside `make signoff`. TT leakage after recovery is not yet measured.
  The sign-off's `record` needs a `--record` run on the layout after the ECO.
- RTL freeze. The hand-off views (`flow/views.mk` and its scripts) are drafted and not yet
  part of the Makefile or run.
- The placed count (65,141 cells) is above the planned 48,000.
- One mutant of the sign-off draw survives: a box-bank read-register clock gate stuck
  enabled. It reloads a macro output that has not changed, so no test at the ports can
  see it, and the sign-off's proof does not settle it because a RAM lies in its cone.
