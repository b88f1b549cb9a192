include = "signoff/kingklip_rxq.limits.toml"
design = "design.json"
patience = 3

# The flow's build folder, as FLOW_BUILD gives it to make
[vars]
flow_build = "build/flow"

[files]
synth = "$flow_build/1_synth.v"
odb = "$flow_build/final.odb"
gds = "$flow_build/final.gds"

# Seven-metal platform derived from the kit by platform/derive_stack.py
[platform]
lef = [
  "build/platform/asap7_7m/lef/asap7_tech_1x_201209.lef",
  "build/platform/asap7_7m/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/platform/asap7_7m/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[mode]]
name = "func"
sdc = ["constraints/kingklip_rxq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kingklip_rxq_shift.sdc"]

# Kit macros with the project's simulation models
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

# The kit's register file model has other ports than its LEF
[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; scan_en is held low in functional mode"

# Clock-domain crossings, all in the doorbell FIFO and the reset synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_doorbell.write_gray", "u_doorbell.read_gray"]
reason = "Gray-coded doorbell FIFO pointers, write pointer from pcie_clk to core_clk and read pointer back, each bit into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_doorbell.write_flag", "u_doorbell.read_reset", "u_doorbell.reset_request"]
reason = "level handshake that empties the doorbell FIFO when either side is reset; each flag is held until the other side's synchronized answer returns"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.first"]
reason = "asynchronous core reset, asserted at once and released through a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from = ["pcie_rst_n"]
to = ["u_doorbell.u_pcie_reset.first"]
reason = "asynchronous PCIe-side reset, asserted at once and released through a two-flop synchronizer on pcie_clk"

[power]
workload = "test=workload"
