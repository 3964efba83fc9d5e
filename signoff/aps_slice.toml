include = "signoff/aps_slice.limits.toml"
design = "designs/aps_slice.json"

# The synthesized netlist is the one before the scan flops are swapped in, so
# scan stands under [[inserted]] below.
[files]
synth = "build/aps_slice/results/asap7/aps_slice/base/1_2_yosys.v"
odb = "build/aps_slice/results/asap7/aps_slice/base/6_final.odb"
gds = "build/aps_slice/results/asap7/aps_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/aps_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aps_slice.sdc"]

# PORT BUDGETS
# The slice's budgets are not locked. They follow from the top's placement:
# every slice port is one register hop from a top register, so the data edge
# gets 150 ps each way and the spine-facing ports 350 to 400 ps. The top
# clocks the registers that launch into a slice ahead of the slice's mean
# arrival, so every input has a minimum of -45 ps.

[[timing.port]]
name = ["core_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["wk_*", "pt_*", "aps_ready"]
modes = ["func"]
input_ns = [-0.045, 0.150]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["sel_*", "aps_valid", "aps_data*"]
modes = ["func"]
output_ns = [0.0, 0.150]
load_ff = 10.0

[[timing.port]]
name = ["cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*", "tick_*", "rst_n", "scan_in*"]
modes = ["func"]
input_ns = [-0.045, 0.400]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [-0.045, 0.350]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["cfg_ack", "cfg_err", "cfg_rdata*", "cfg_ready", "alm_status*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.350]
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [-0.045, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["aps_data[9]", "aps_data[10]", "aps_data[11]", "aps_data[12]", "aps_data[13]", "aps_data[14]", "aps_data[15]", "aps_data[17]", "aps_data[18]", "aps_data[19]", "aps_data[20]", "aps_data[21]", "aps_data[22]", "aps_data[23]", "aps_data[45]", "aps_data[46]", "aps_data[47]"]
reason = "reserved bits of the APS message: the group number is below 32, and the requested and bridged signal fields carry only 0 or 1"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no slice register has bits above 22, so these write-data bits are never stored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched by location in the flow"

[[allow]]
what = "constant_output"
names = [
  "aps_data[9]", "aps_data[10]", "aps_data[11]", "aps_data[12]", "aps_data[13]",
  "aps_data[14]", "aps_data[15]", "aps_data[17]", "aps_data[18]", "aps_data[19]",
  "aps_data[20]", "aps_data[21]", "aps_data[22]", "aps_data[23]", "aps_data[45]",
  "aps_data[46]", "aps_data[47]"
]
reason = "the group field counts to 19 and the requested and bridged signal fields carry 0 or 1 (Araucaria-APS interface, APS message port), so their upper bits are 0 in every message"

[[allow]]
what = "unread_input"
names = [
  "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
  "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"
]
reason = "no slice register has a field above bit 22, the top of GROUP_CFG's hold-off (Araucaria-APS interface, Registers), so the upper write data bits are not read"
