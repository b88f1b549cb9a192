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

# Ports that the specification leaves unused at this configuration
[[allow]]
what = "unread_input"
names = [
  "host_fetch_rsp_data[72]", "host_fetch_rsp_data[73]", "host_fetch_rsp_data[74]",
  "host_fetch_rsp_data[75]", "host_fetch_rsp_data[76]", "host_fetch_rsp_data[77]",
  "host_fetch_rsp_data[78]", "host_fetch_rsp_data[79]", "host_fetch_rsp_data[80]",
  "host_fetch_rsp_data[81]", "host_fetch_rsp_data[82]", "host_fetch_rsp_data[83]",
  "host_fetch_rsp_data[84]", "host_fetch_rsp_data[85]", "host_fetch_rsp_data[86]",
  "host_fetch_rsp_data[87]", "host_fetch_rsp_data[88]", "host_fetch_rsp_data[89]",
  "host_fetch_rsp_data[90]", "host_fetch_rsp_data[91]", "host_fetch_rsp_data[92]",
  "host_fetch_rsp_data[93]", "host_fetch_rsp_data[94]", "host_fetch_rsp_data[95]",
  "host_fetch_rsp_data[96]", "host_fetch_rsp_data[97]", "host_fetch_rsp_data[98]",
  "host_fetch_rsp_data[99]", "host_fetch_rsp_data[100]", "host_fetch_rsp_data[101]",
  "host_fetch_rsp_data[102]", "host_fetch_rsp_data[103]", "host_fetch_rsp_data[104]",
  "host_fetch_rsp_data[105]", "host_fetch_rsp_data[106]", "host_fetch_rsp_data[107]",
  "host_fetch_rsp_data[108]", "host_fetch_rsp_data[109]", "host_fetch_rsp_data[110]",
  "host_fetch_rsp_data[111]", "host_fetch_rsp_data[112]", "host_fetch_rsp_data[113]",
  "host_fetch_rsp_data[114]", "host_fetch_rsp_data[115]", "host_fetch_rsp_data[116]",
  "host_fetch_rsp_data[117]", "host_fetch_rsp_data[118]", "host_fetch_rsp_data[119]",
  "host_fetch_rsp_data[120]", "host_fetch_rsp_data[121]", "host_fetch_rsp_data[122]",
  "host_fetch_rsp_data[123]", "host_fetch_rsp_data[124]", "host_fetch_rsp_data[125]",
  "host_fetch_rsp_data[126]", "host_fetch_rsp_data[127]", "host_fetch_rsp_data[200]",
  "host_fetch_rsp_data[201]", "host_fetch_rsp_data[202]", "host_fetch_rsp_data[203]",
  "host_fetch_rsp_data[204]", "host_fetch_rsp_data[205]", "host_fetch_rsp_data[206]",
  "host_fetch_rsp_data[207]", "host_fetch_rsp_data[208]", "host_fetch_rsp_data[209]",
  "host_fetch_rsp_data[210]", "host_fetch_rsp_data[211]", "host_fetch_rsp_data[212]",
  "host_fetch_rsp_data[213]", "host_fetch_rsp_data[214]", "host_fetch_rsp_data[215]",
  "host_fetch_rsp_data[216]", "host_fetch_rsp_data[217]", "host_fetch_rsp_data[218]",
  "host_fetch_rsp_data[219]", "host_fetch_rsp_data[220]", "host_fetch_rsp_data[221]",
  "host_fetch_rsp_data[222]", "host_fetch_rsp_data[223]", "host_fetch_rsp_data[224]",
  "host_fetch_rsp_data[225]", "host_fetch_rsp_data[226]", "host_fetch_rsp_data[227]",
  "host_fetch_rsp_data[228]", "host_fetch_rsp_data[229]", "host_fetch_rsp_data[230]",
  "host_fetch_rsp_data[231]", "host_fetch_rsp_data[232]", "host_fetch_rsp_data[233]",
  "host_fetch_rsp_data[234]", "host_fetch_rsp_data[235]", "host_fetch_rsp_data[236]",
  "host_fetch_rsp_data[237]", "host_fetch_rsp_data[238]", "host_fetch_rsp_data[239]",
  "host_fetch_rsp_data[240]", "host_fetch_rsp_data[241]", "host_fetch_rsp_data[242]",
  "host_fetch_rsp_data[243]", "host_fetch_rsp_data[244]", "host_fetch_rsp_data[245]",
  "host_fetch_rsp_data[246]", "host_fetch_rsp_data[247]", "host_fetch_rsp_data[248]",
  "host_fetch_rsp_data[249]", "host_fetch_rsp_data[250]", "host_fetch_rsp_data[251]",
  "host_fetch_rsp_data[252]", "host_fetch_rsp_data[253]", "host_fetch_rsp_data[254]",
  "host_fetch_rsp_data[255]", "host_fetch_rsp_data[328]", "host_fetch_rsp_data[329]",
  "host_fetch_rsp_data[330]", "host_fetch_rsp_data[331]", "host_fetch_rsp_data[332]",
  "host_fetch_rsp_data[333]", "host_fetch_rsp_data[334]", "host_fetch_rsp_data[335]",
  "host_fetch_rsp_data[336]", "host_fetch_rsp_data[337]", "host_fetch_rsp_data[338]",
  "host_fetch_rsp_data[339]", "host_fetch_rsp_data[340]", "host_fetch_rsp_data[341]",
  "host_fetch_rsp_data[342]", "host_fetch_rsp_data[343]", "host_fetch_rsp_data[344]",
  "host_fetch_rsp_data[345]", "host_fetch_rsp_data[346]", "host_fetch_rsp_data[347]",
  "host_fetch_rsp_data[348]", "host_fetch_rsp_data[349]", "host_fetch_rsp_data[350]",
  "host_fetch_rsp_data[351]", "host_fetch_rsp_data[352]", "host_fetch_rsp_data[353]",
  "host_fetch_rsp_data[354]", "host_fetch_rsp_data[355]", "host_fetch_rsp_data[356]",
  "host_fetch_rsp_data[357]", "host_fetch_rsp_data[358]", "host_fetch_rsp_data[359]",
  "host_fetch_rsp_data[360]", "host_fetch_rsp_data[361]", "host_fetch_rsp_data[362]",
  "host_fetch_rsp_data[363]", "host_fetch_rsp_data[364]", "host_fetch_rsp_data[365]",
  "host_fetch_rsp_data[366]", "host_fetch_rsp_data[367]", "host_fetch_rsp_data[368]",
  "host_fetch_rsp_data[369]", "host_fetch_rsp_data[370]", "host_fetch_rsp_data[371]",
  "host_fetch_rsp_data[372]", "host_fetch_rsp_data[373]", "host_fetch_rsp_data[374]",
  "host_fetch_rsp_data[375]", "host_fetch_rsp_data[376]", "host_fetch_rsp_data[377]",
  "host_fetch_rsp_data[378]", "host_fetch_rsp_data[379]", "host_fetch_rsp_data[380]",
  "host_fetch_rsp_data[381]", "host_fetch_rsp_data[382]", "host_fetch_rsp_data[383]",
  "host_fetch_rsp_data[456]", "host_fetch_rsp_data[457]", "host_fetch_rsp_data[458]",
  "host_fetch_rsp_data[459]", "host_fetch_rsp_data[460]", "host_fetch_rsp_data[461]",
  "host_fetch_rsp_data[462]", "host_fetch_rsp_data[463]", "host_fetch_rsp_data[464]",
  "host_fetch_rsp_data[465]", "host_fetch_rsp_data[466]", "host_fetch_rsp_data[467]",
  "host_fetch_rsp_data[468]", "host_fetch_rsp_data[469]", "host_fetch_rsp_data[470]",
  "host_fetch_rsp_data[471]", "host_fetch_rsp_data[472]", "host_fetch_rsp_data[473]",
  "host_fetch_rsp_data[474]", "host_fetch_rsp_data[475]", "host_fetch_rsp_data[476]",
  "host_fetch_rsp_data[477]", "host_fetch_rsp_data[478]", "host_fetch_rsp_data[479]",
  "host_fetch_rsp_data[480]", "host_fetch_rsp_data[481]", "host_fetch_rsp_data[482]",
  "host_fetch_rsp_data[483]", "host_fetch_rsp_data[484]", "host_fetch_rsp_data[485]",
  "host_fetch_rsp_data[486]", "host_fetch_rsp_data[487]", "host_fetch_rsp_data[488]",
  "host_fetch_rsp_data[489]", "host_fetch_rsp_data[490]", "host_fetch_rsp_data[491]",
  "host_fetch_rsp_data[492]", "host_fetch_rsp_data[493]", "host_fetch_rsp_data[494]",
  "host_fetch_rsp_data[495]", "host_fetch_rsp_data[496]", "host_fetch_rsp_data[497]",
  "host_fetch_rsp_data[498]", "host_fetch_rsp_data[499]", "host_fetch_rsp_data[500]",
  "host_fetch_rsp_data[501]", "host_fetch_rsp_data[502]", "host_fetch_rsp_data[503]",
  "host_fetch_rsp_data[504]", "host_fetch_rsp_data[505]", "host_fetch_rsp_data[506]",
  "host_fetch_rsp_data[507]", "host_fetch_rsp_data[508]", "host_fetch_rsp_data[509]",
  "host_fetch_rsp_data[510]", "host_fetch_rsp_data[511]",
]
reason = "bits 127:72 of each posted descriptor in the fetch response are reserved and ignored (Interface, Receive descriptor)"

[[allow]]
what = "constant_output"
names = [
  "host_cmd_data[133]", "host_fetch_req_tag[4]", "host_fetch_req_tag[5]", "host_wb_data[104]",
  "host_wb_data[105]", "host_wb_data[106]", "host_wb_data[107]", "host_wb_data[108]",
  "host_wb_data[109]", "host_wb_data[110]", "host_wb_data[111]", "host_wb_data[112]",
  "host_wb_data[113]", "host_wb_data[114]", "host_wb_data[115]", "host_wb_data[116]",
  "host_wb_data[117]", "host_wb_data[118]", "host_wb_data[119]", "host_wb_data[120]",
  "host_wb_data[121]", "host_wb_data[122]", "host_wb_data[123]", "host_wb_data[124]",
  "host_wb_data[125]", "host_wb_data[126]", "host_wb_data[232]", "host_wb_data[233]",
  "host_wb_data[234]", "host_wb_data[235]", "host_wb_data[236]", "host_wb_data[237]",
  "host_wb_data[238]", "host_wb_data[239]", "host_wb_data[240]", "host_wb_data[241]",
  "host_wb_data[242]", "host_wb_data[243]", "host_wb_data[244]", "host_wb_data[245]",
  "host_wb_data[246]", "host_wb_data[247]", "host_wb_data[248]", "host_wb_data[249]",
  "host_wb_data[250]", "host_wb_data[251]", "host_wb_data[252]", "host_wb_data[253]",
  "host_wb_data[254]", "host_wb_data[360]", "host_wb_data[361]", "host_wb_data[362]",
  "host_wb_data[363]", "host_wb_data[364]", "host_wb_data[365]", "host_wb_data[366]",
  "host_wb_data[367]", "host_wb_data[368]", "host_wb_data[369]", "host_wb_data[370]",
  "host_wb_data[371]", "host_wb_data[372]", "host_wb_data[373]", "host_wb_data[374]",
  "host_wb_data[375]", "host_wb_data[376]", "host_wb_data[377]", "host_wb_data[378]",
  "host_wb_data[379]", "host_wb_data[380]", "host_wb_data[381]", "host_wb_data[382]",
  "host_wb_data[488]", "host_wb_data[489]", "host_wb_data[490]", "host_wb_data[491]",
  "host_wb_data[492]", "host_wb_data[493]", "host_wb_data[494]", "host_wb_data[495]",
  "host_wb_data[496]", "host_wb_data[497]", "host_wb_data[498]", "host_wb_data[499]",
  "host_wb_data[500]", "host_wb_data[501]", "host_wb_data[502]", "host_wb_data[503]",
  "host_wb_data[504]", "host_wb_data[505]", "host_wb_data[506]", "host_wb_data[507]",
  "host_wb_data[508]", "host_wb_data[509]", "host_wb_data[510]",
]
reason = "command bit 133 is the top bit of the 16-bit ring index, and rings hold at most 2^15 descriptors (Interface, ring size register); fetch tag bits 5:4 are zero while FETCH_SLOTS is 16, the port being sized for 48 slots; bits 126:104 of each completed descriptor are reserved and read as zero (Interface, Write-back line and completion)"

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
reason = "asynchronous core reset, sampled by a two-flop synchronizer, asserted and released on core_clk"

[[crossing]]
scheme = "reset"
from = ["pcie_rst_n"]
to = ["u_doorbell.u_pcie_reset.first"]
reason = "asynchronous PCIe-side reset, sampled by a two-flop synchronizer, asserted and released on pcie_clk"

[power]
workload = "test=workload"

# Outline fixed at RTL freeze (RTL of commit 5367451): die 480.60 x 123.39 um,
# core 476.28 x 119.07 um, 51.9% utilization at the floorplan
[[goal]]
figure = "die_area_um2"
min = 59301
max = 59302
