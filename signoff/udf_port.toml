# Port partition: what the implementation adds to the specification's limits
include = "signoff/udf_port.limits.toml"
design = "designs/udf_port.json"

[files]
synth = "build/udf_port/synth/synth.v"
def = "build/udf_port/hold/hold.def"
gds = "build/udf_port/gds/udf_port.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/udf_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/udf_port.shift.sdc"]

# Port budgets of the partition, derived in the physical design document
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
