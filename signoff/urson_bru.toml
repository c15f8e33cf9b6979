include = "signoff/urson_bru.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/urson_bru/base/1_2_yosys.v"
odb = "build/flow/results/asap7/urson_bru/base/6_final.odb"
gds = "build/flow/results/asap7/urson_bru/base/6_final.gds"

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
workload = "test=workload"
