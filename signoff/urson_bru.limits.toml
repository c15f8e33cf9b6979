# Urson-BRU block: the specification's limits

kind = "block"
kit = "asap7"

# ceiling: twice the planned 48,000 placed cells
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The kit has one 64x256 master for both the box banks (3.5 mW) and the staging
# buffer (2.5 mW), so all ten instances are analysed at the higher figure.
[power]
macro_mw.fakeram7_64x256 = 3.5

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Triangle and schedule streams, west edge, from the adjacent fetch unit
[[timing.port]]
name = ["tri_*", "sched_*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

# Node-write stream, east edge, to L1 across the core
[[timing.port]]
name = ["node_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# Register port on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# Scan ports in every mode, and the functional ports during shift
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["tri_*", "sched_*", "node_*", "reg_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drive and load at every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Refit throughput: a conflict-free level of N parents takes N cycles plus the
# writeback drain with eight banks, and at least 1.25 N with four.
[[goal]]
figure = "level_drain_cycles"
value = "bench_level_cycles - bench_level_parents * max(1.0, 5.0 / bench_banks)"
max = 8.0

# Outline fixed at RTL freeze: the die of 256.122 x 205.740 um that the frozen
# RTL gave at 52% starting utilization and 1.25:1.
[[goal]]
figure = "die_area_um2"
max = 52695.0
