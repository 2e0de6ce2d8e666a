# Deframer top, stepping B: a timing ECO round on stepping A's routed top
include = "signoff/udf_top_b.limits.toml"
design = "designs/udf_top.json"
patience = 3

# Stepping A's routed top, which make rebuilds, the round's outputs, and the
# partition's own round with its views
[vars]
start = "build/udf_top/hold"
round = "build/udf_top/eco"
partition = "build/udf_port/eco"
views = "build/udf_port/eco/abstract"

[files]
synth = "build/udf_top/synth/synth.v"
def = "$round/eco.def"
gds = "$round/udf_top.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/udf_top_b.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/udf_top.shift.sdc"]

# Logic, pins, outline and the places of the memories, the partitions and
# the taps stay as in stepping A. The top's round repairs setup on its
# routed layout and may move standard cells, which the requirements allow
# in stepping B's rounds, so the standard cells' names are excepted from
# the placement: the synthesized and repair cells (_*, hold*, rebuffer*,
# remap*, load_slew*), registers and clock gates (*$*, clockgate*), clock
# buffers (clkbuf_*) and the ties beside the stores (*.u_macro_*). No
# pattern matches a memory (*.u_macro), a partition (u_port*) or a tap.
[frozen]
start = "$start/hold.def"
keep = ["logic", "placement", "pins", "pin_order", "outline"]
except = ["_*", "hold*", "rebuffer*", "remap*", "*$*", "clkbuf_*", "*.u_macro_*", "input*", "output*"]
reason = "stepping B's rounds may move standard cells, the ports' buffers among them; memories, partitions and taps stay"

# The workload at stepping B's period, and the supply bumps for the drop
# analysis: 16 um pads in eight columns over
# every other pair of M9 straps and seven rows 40 um apart, alternating
# between VDD and VSS, each feeding its own strap at four points
[power]
workload = "test=workload +period_ns=1.0"
sources.VDD = [
  ["M9", 29.88, 10.00], ["M9", 29.88, 14.00], ["M9", 29.88, 18.00], ["M9", 29.88, 22.00],
  ["M9", 29.88, 90.00], ["M9", 29.88, 94.00], ["M9", 29.88, 98.00], ["M9", 29.88, 102.00],
  ["M9", 29.88, 170.00], ["M9", 29.88, 174.00], ["M9", 29.88, 178.00], ["M9", 29.88, 182.00],
  ["M9", 29.88, 250.00], ["M9", 29.88, 254.00], ["M9", 29.88, 258.00], ["M9", 29.88, 262.00],
  ["M9", 73.08, 50.00], ["M9", 73.08, 54.00], ["M9", 73.08, 58.00], ["M9", 73.08, 62.00],
  ["M9", 73.08, 130.00], ["M9", 73.08, 134.00], ["M9", 73.08, 138.00], ["M9", 73.08, 142.00],
  ["M9", 73.08, 210.00], ["M9", 73.08, 214.00], ["M9", 73.08, 218.00], ["M9", 73.08, 222.00],
  ["M9", 116.28, 10.00], ["M9", 116.28, 14.00], ["M9", 116.28, 18.00], ["M9", 116.28, 22.00],
  ["M9", 116.28, 90.00], ["M9", 116.28, 94.00], ["M9", 116.28, 98.00], ["M9", 116.28, 102.00],
  ["M9", 116.28, 170.00], ["M9", 116.28, 174.00], ["M9", 116.28, 178.00], ["M9", 116.28, 182.00],
  ["M9", 116.28, 250.00], ["M9", 116.28, 254.00], ["M9", 116.28, 258.00], ["M9", 116.28, 262.00],
  ["M9", 159.48, 50.00], ["M9", 159.48, 54.00], ["M9", 159.48, 58.00], ["M9", 159.48, 62.00],
  ["M9", 159.48, 130.00], ["M9", 159.48, 134.00], ["M9", 159.48, 138.00], ["M9", 159.48, 142.00],
  ["M9", 159.48, 210.00], ["M9", 159.48, 214.00], ["M9", 159.48, 218.00], ["M9", 159.48, 222.00],
  ["M9", 202.68, 10.00], ["M9", 202.68, 14.00], ["M9", 202.68, 18.00], ["M9", 202.68, 22.00],
  ["M9", 202.68, 90.00], ["M9", 202.68, 94.00], ["M9", 202.68, 98.00], ["M9", 202.68, 102.00],
  ["M9", 202.68, 170.00], ["M9", 202.68, 174.00], ["M9", 202.68, 178.00], ["M9", 202.68, 182.00],
  ["M9", 202.68, 250.00], ["M9", 202.68, 254.00], ["M9", 202.68, 258.00], ["M9", 202.68, 262.00],
  ["M9", 245.88, 50.00], ["M9", 245.88, 54.00], ["M9", 245.88, 58.00], ["M9", 245.88, 62.00],
  ["M9", 245.88, 130.00], ["M9", 245.88, 134.00], ["M9", 245.88, 138.00], ["M9", 245.88, 142.00],
  ["M9", 245.88, 210.00], ["M9", 245.88, 214.00], ["M9", 245.88, 218.00], ["M9", 245.88, 222.00],
  ["M9", 289.08, 10.00], ["M9", 289.08, 14.00], ["M9", 289.08, 18.00], ["M9", 289.08, 22.00],
  ["M9", 289.08, 90.00], ["M9", 289.08, 94.00], ["M9", 289.08, 98.00], ["M9", 289.08, 102.00],
  ["M9", 289.08, 170.00], ["M9", 289.08, 174.00], ["M9", 289.08, 178.00], ["M9", 289.08, 182.00],
  ["M9", 289.08, 250.00], ["M9", 289.08, 254.00], ["M9", 289.08, 258.00], ["M9", 289.08, 262.00],
  ["M9", 332.28, 50.00], ["M9", 332.28, 54.00], ["M9", 332.28, 58.00], ["M9", 332.28, 62.00],
  ["M9", 332.28, 130.00], ["M9", 332.28, 134.00], ["M9", 332.28, 138.00], ["M9", 332.28, 142.00],
  ["M9", 332.28, 210.00], ["M9", 332.28, 214.00], ["M9", 332.28, 218.00], ["M9", 332.28, 222.00],
]
sources.VSS = [
  ["M9", 26.68, 50.00], ["M9", 26.68, 54.00], ["M9", 26.68, 58.00], ["M9", 26.68, 62.00],
  ["M9", 26.68, 130.00], ["M9", 26.68, 134.00], ["M9", 26.68, 138.00], ["M9", 26.68, 142.00],
  ["M9", 26.68, 210.00], ["M9", 26.68, 214.00], ["M9", 26.68, 218.00], ["M9", 26.68, 222.00],
  ["M9", 69.88, 10.00], ["M9", 69.88, 14.00], ["M9", 69.88, 18.00], ["M9", 69.88, 22.00],
  ["M9", 69.88, 90.00], ["M9", 69.88, 94.00], ["M9", 69.88, 98.00], ["M9", 69.88, 102.00],
  ["M9", 69.88, 170.00], ["M9", 69.88, 174.00], ["M9", 69.88, 178.00], ["M9", 69.88, 182.00],
  ["M9", 69.88, 250.00], ["M9", 69.88, 254.00], ["M9", 69.88, 258.00], ["M9", 69.88, 262.00],
  ["M9", 113.08, 50.00], ["M9", 113.08, 54.00], ["M9", 113.08, 58.00], ["M9", 113.08, 62.00],
  ["M9", 113.08, 130.00], ["M9", 113.08, 134.00], ["M9", 113.08, 138.00], ["M9", 113.08, 142.00],
  ["M9", 113.08, 210.00], ["M9", 113.08, 214.00], ["M9", 113.08, 218.00], ["M9", 113.08, 222.00],
  ["M9", 156.28, 10.00], ["M9", 156.28, 14.00], ["M9", 156.28, 18.00], ["M9", 156.28, 22.00],
  ["M9", 156.28, 90.00], ["M9", 156.28, 94.00], ["M9", 156.28, 98.00], ["M9", 156.28, 102.00],
  ["M9", 156.28, 170.00], ["M9", 156.28, 174.00], ["M9", 156.28, 178.00], ["M9", 156.28, 182.00],
  ["M9", 156.28, 250.00], ["M9", 156.28, 254.00], ["M9", 156.28, 258.00], ["M9", 156.28, 262.00],
  ["M9", 199.48, 50.00], ["M9", 199.48, 54.00], ["M9", 199.48, 58.00], ["M9", 199.48, 62.00],
  ["M9", 199.48, 130.00], ["M9", 199.48, 134.00], ["M9", 199.48, 138.00], ["M9", 199.48, 142.00],
  ["M9", 199.48, 210.00], ["M9", 199.48, 214.00], ["M9", 199.48, 218.00], ["M9", 199.48, 222.00],
  ["M9", 242.68, 10.00], ["M9", 242.68, 14.00], ["M9", 242.68, 18.00], ["M9", 242.68, 22.00],
  ["M9", 242.68, 90.00], ["M9", 242.68, 94.00], ["M9", 242.68, 98.00], ["M9", 242.68, 102.00],
  ["M9", 242.68, 170.00], ["M9", 242.68, 174.00], ["M9", 242.68, 178.00], ["M9", 242.68, 182.00],
  ["M9", 242.68, 250.00], ["M9", 242.68, 254.00], ["M9", 242.68, 258.00], ["M9", 242.68, 262.00],
  ["M9", 285.88, 50.00], ["M9", 285.88, 54.00], ["M9", 285.88, 58.00], ["M9", 285.88, 62.00],
  ["M9", 285.88, 130.00], ["M9", 285.88, 134.00], ["M9", 285.88, 138.00], ["M9", 285.88, 142.00],
  ["M9", 285.88, 210.00], ["M9", 285.88, 214.00], ["M9", 285.88, 218.00], ["M9", 285.88, 222.00],
  ["M9", 329.08, 10.00], ["M9", 329.08, 14.00], ["M9", 329.08, 18.00], ["M9", 329.08, 22.00],
  ["M9", 329.08, 90.00], ["M9", 329.08, 94.00], ["M9", 329.08, 98.00], ["M9", 329.08, 102.00],
  ["M9", 329.08, 170.00], ["M9", 329.08, 174.00], ["M9", 329.08, 178.00], ["M9", 329.08, 182.00],
  ["M9", 329.08, 250.00], ["M9", 329.08, 254.00], ["M9", 329.08, 258.00], ["M9", 329.08, 262.00],
]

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

# Port partitions, as their own round left them
[[macro]]
name = "udf_port"
lef = "$views/udf_port.lef"
gds = "$partition/udf_port.gds"
lib = { slow = "$views/udf_port_slow.lib", typical = "$views/udf_port_typical.lib", fast = "$views/udf_port_fast.lib" }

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

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_if.xreq", "u_regs.xack", "u_regs.core_up"]
reason = "the register port's four-phase request and acknowledge, and the core-up level, each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_if.xaddr", "u_cfg_if.xwrite", "u_cfg_if.xwdata"]
reason = "loaded at the clk_cfg edge that raises xreq and held until the acknowledge is seen; both modes bound every clk_cfg to clk_core path, xreq included, to one core period, so they settle before the second synchronizer stage passes xreq on a core period after the first takes it"

[[crossing]]
scheme = "qualified"
from = ["u_regs.xrdata", "u_regs.xerr"]
reason = "loaded at the clk_core edge that raises xack and held until the request falls; both modes bound every clk_core to clk_cfg path to one core period, well under the clk_cfg period that xack spends in the register side's synchronizer before it is used"

