# Port partition, stepping B: a timing ECO round on stepping A's routed partition
include = "signoff/udf_port_b.limits.toml"
design = "designs/udf_port.json"

# Stepping A's routed partition, which make rebuilds, and the round's outputs
[vars]
start = "build/udf_port/hold"
round = "build/udf_port/eco"

[files]
synth = "build/udf_port/synth/synth.v"
def = "$round/eco.def"
gds = "$round/udf_port.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/udf_port_b.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/udf_port.shift.sdc"]

# The workload runs at stepping B's period, for power and IR drop
[power]
workload = "test=workload +period_ns=1.0"

# Logic, pins, outline and the place of every start cell, the memories
# among them, stay as in stepping A. A round resizes cells where they stand
# and adds buffers.
[frozen]
start = "$start/hold.def"
keep = ["logic", "placement", "pins", "pin_order", "outline"]

# Port budgets of the partition, as in stepping A
[[timing.port]]
name = "phy_*"
modes = ["func"]
input_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Memories
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

# Netlist structure
[[allow]]
what = "unread_input"
names = ["alloc_data[42]"]
reason = "the grant's first flag is redundant to the delineator, which opens a burst with the record after a last one"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chains are stitched by location after placement"
