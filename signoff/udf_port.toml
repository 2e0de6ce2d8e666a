# Port partition: what the implementation adds to the specification's limits
include = "signoff/udf_port.limits.toml"
design = "designs/udf_port.json"

[files]
synth = "build/udf_port/synth/synth.v"
def = "build/udf_port/place/place.def"

[[mode]]
name = "func"
sdc = ["flow/constraints/udf_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/udf_port.shift.sdc"]

# Memories
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chains are stitched by location after placement"
