include = "signoff/urson_bru.limits.toml"
design = "design.json"
patience = 4

# The flow's work folder and the variant that is signed off, which
# -D flow=FOLDER and -D variant=base move (base is the layout before the ECO)
[vars]
flow = "build/flow"
variant = "eco"

[files]
synth = "$flow/results/asap7/urson_bru/base/1_2_yosys.v"
odb = "$flow/results/asap7/urson_bru/$variant/6_final.odb"
gds = "$flow/results/asap7/urson_bru/$variant/6_final.gds"

# The same bench with its clock-gating monitors bound into the clock-gate
# cells and box macros, on the workload, which has no reset after the first
[[extra_bench]]
top = "urson_bru_tb"
files = ["tests/tb/bru_gating_monitor.sv", "tests/tb/urson_bru_tb.sv"]
defines = ["BENCH_CLOCK_GATING"]
timescale = "1ns/1ps"
plusargs = ["+test=workload +case=workload"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/urson_bru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/urson_bru_shift.sdc"]

# The kit ships only an empty stub of this macro
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

[power]
workload = "test=workload,case=workload"

# Release 1.2 targets, tighter than the specification's limits: clock-pin
# slew, setup at SS after leakage recovery, hold kept at release 1.1's
# margin, and cell area and power below release 1.1's (12,756 um2, 78.93 mW)
[limits]
clock_slew_ps = 54

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[goal]]
figure = "cell_area_um2"
max = 12755

[[goal]]
figure = "power_mw"
max = 78.9

# Node fields that the specification fixes at zero
[[allow]]
what = "constant_output"
names = [
  "node_byte_en[40]", "node_byte_en[41]", "node_byte_en[42]", "node_byte_en[43]", "node_byte_en[44]", "node_byte_en[45]", "node_byte_en[46]", "node_byte_en[47]",
  "node_byte_en[48]", "node_byte_en[49]", "node_byte_en[50]", "node_byte_en[51]", "node_byte_en[52]", "node_byte_en[53]", "node_byte_en[54]", "node_byte_en[55]",
  "node_byte_en[56]", "node_byte_en[57]", "node_byte_en[58]", "node_byte_en[59]", "node_byte_en[60]", "node_byte_en[61]", "node_byte_en[62]", "node_byte_en[63]",
  "node_data[127]", "node_data[320]", "node_data[321]", "node_data[322]", "node_data[323]", "node_data[324]", "node_data[325]", "node_data[326]",
  "node_data[327]", "node_data[328]", "node_data[329]", "node_data[330]", "node_data[331]", "node_data[332]", "node_data[333]", "node_data[334]",
  "node_data[335]", "node_data[336]", "node_data[337]", "node_data[338]", "node_data[339]", "node_data[340]", "node_data[341]", "node_data[342]",
  "node_data[343]", "node_data[344]", "node_data[345]", "node_data[346]", "node_data[347]", "node_data[348]", "node_data[349]", "node_data[350]",
  "node_data[351]", "node_data[352]", "node_data[353]", "node_data[354]", "node_data[355]", "node_data[356]", "node_data[357]", "node_data[358]",
  "node_data[359]", "node_data[360]", "node_data[361]", "node_data[362]", "node_data[363]", "node_data[364]", "node_data[365]", "node_data[366]",
  "node_data[367]", "node_data[368]", "node_data[369]", "node_data[370]", "node_data[371]", "node_data[372]", "node_data[373]", "node_data[374]",
  "node_data[375]", "node_data[376]", "node_data[377]", "node_data[378]", "node_data[379]", "node_data[380]", "node_data[381]", "node_data[382]",
  "node_data[383]", "node_data[384]", "node_data[385]", "node_data[386]", "node_data[387]", "node_data[388]", "node_data[389]", "node_data[390]",
  "node_data[391]", "node_data[392]", "node_data[393]", "node_data[394]", "node_data[395]", "node_data[396]", "node_data[397]", "node_data[398]",
  "node_data[399]", "node_data[400]", "node_data[401]", "node_data[402]", "node_data[403]", "node_data[404]", "node_data[405]", "node_data[406]",
  "node_data[407]", "node_data[408]", "node_data[409]", "node_data[410]", "node_data[411]", "node_data[412]", "node_data[413]", "node_data[414]",
  "node_data[415]", "node_data[416]", "node_data[417]", "node_data[418]", "node_data[419]", "node_data[420]", "node_data[421]", "node_data[422]",
  "node_data[423]", "node_data[424]", "node_data[425]", "node_data[426]", "node_data[427]", "node_data[428]", "node_data[429]", "node_data[430]",
  "node_data[431]", "node_data[432]", "node_data[433]", "node_data[434]", "node_data[435]", "node_data[436]", "node_data[437]", "node_data[438]",
  "node_data[439]", "node_data[440]", "node_data[441]", "node_data[442]", "node_data[443]", "node_data[444]", "node_data[445]", "node_data[446]",
  "node_data[447]", "node_data[448]", "node_data[449]", "node_data[450]", "node_data[451]", "node_data[452]", "node_data[453]", "node_data[454]",
  "node_data[455]", "node_data[456]", "node_data[457]", "node_data[458]", "node_data[459]", "node_data[460]", "node_data[461]", "node_data[462]",
  "node_data[463]", "node_data[464]", "node_data[465]", "node_data[466]", "node_data[467]", "node_data[468]", "node_data[469]", "node_data[470]",
  "node_data[471]", "node_data[472]", "node_data[473]", "node_data[474]", "node_data[475]", "node_data[476]", "node_data[477]", "node_data[478]",
  "node_data[479]", "node_data[480]", "node_data[481]", "node_data[482]", "node_data[483]", "node_data[484]", "node_data[485]", "node_data[486]",
  "node_data[487]", "node_data[488]", "node_data[489]", "node_data[490]", "node_data[491]", "node_data[492]", "node_data[493]", "node_data[494]",
  "node_data[495]", "node_data[496]", "node_data[497]", "node_data[498]", "node_data[499]", "node_data[500]", "node_data[501]", "node_data[502]",
  "node_data[503]", "node_data[504]", "node_data[505]", "node_data[506]", "node_data[507]", "node_data[508]", "node_data[509]", "node_data[510]",
  "node_data[511]"
]
reason = "bytes 40 to 63 of a node belong to the BVH builder, so their byte enables are 0, node bit 127 is a reserved 0, and node bits 511:320 are 0 at the port"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset_sync.first_stage"]
modes = ["func"]
reason = "the core reset pin is asynchronous and feeds only its own two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["reg_reset_sync.first_stage"]
modes = ["func"]
reason = "the register-port reset pin is asynchronous and feeds only its own two-flop reset synchronizer"

# In shift, scan_en is timed rather than held at 1, so each reset pin's path to
# its synchronizer's first stage through the scan flop's data input is live
# there as well
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset_sync.first_stage"]
modes = ["shift"]
reason = "in shift the core reset pin still reaches only the first stage of its own two-flop reset synchronizer, through the scan flop's data input"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["reg_reset_sync.first_stage"]
modes = ["shift"]
reason = "in shift the register-port reset pin still reaches only the first stage of its own two-flop reset synchronizer, through the scan flop's data input"

[[crossing]]
scheme = "synchroniser"
from = ["regs.start_request", "regs.start_answer", "regs.snapshot_request", "regs.snapshot_ack", "regs.notice", "regs.notice_ack"]
reason = "request and acknowledge levels of the start, snapshot and reset-notice handshakes, each through a two-flop bru_sync"

[[crossing]]
scheme = "qualified"
from = ["regs.launch_node_base", "regs.launch_leaf_count", "regs.launch_parent_count"]
to = ["regs.cfg_node_base", "regs.cfg_leaf_count", "regs.cfg_parent_count"]
reason = "the copy of the configuration words taken at a start's launch changes only at the next launch, which waits until the core's answer to the previous start has returned to zero (a start held across a register reset included); the core captures it only under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["regs.captured_busy", "regs.captured_done", "regs.captured_conflict_read", "regs.captured_conflict_write", "regs.captured_root_box"]
to = ["regs.reg_rdata"]
reason = "snapshot words are held until the next snapshot request and are read in the register domain only under the synchronized acknowledge"
