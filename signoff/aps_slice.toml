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
# gets 150 ps each way and the spine-facing ports 350 to 400 ps.

[[timing.port]]
name = ["core_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["wk_*", "pt_*", "aps_ready"]
modes = ["func"]
input_ns = [0.0, 0.150]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["sel_*", "aps_valid", "aps_data*"]
modes = ["func"]
output_ns = [0.0, 0.150]
load_ff = 10.0

[[timing.port]]
name = ["cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*", "tick_*", "rst_n", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["cfg_ack", "cfg_err", "cfg_rdata*", "cfg_ready", "alm_status*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.350]
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched by location in the flow"
