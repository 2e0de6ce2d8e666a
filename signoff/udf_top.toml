# Deframer top: what the implementation adds to the specification's limits
include = "signoff/udf_top.limits.toml"
design = "designs/udf_top.json"

[files]
synth = "build/udf_top/synth/synth.v"
def = "build/udf_top/place/place.def"

[[mode]]
name = "func"
sdc = ["flow/constraints/udf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/udf_top.shift.sdc"]

# Test and clock pins in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Memories
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# Port partitions
[[macro]]
name = "udf_port"
lef = "build/udf_port/abstract/udf_port.lef"
lib = { slow = "build/udf_port/abstract/udf_port_slow.lib", typical = "build/udf_port/abstract/udf_port_typical.lib", fast = "build/udf_port/abstract/udf_port_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chains are stitched by location after placement"

# Register-port crossing
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_cfg_n"]
reason = "asynchronous reset pins, each synchronized in its own domain"
