include = "signoff/aps_top.limits.toml"
design = "designs/aps_top.json"

# axi_clk is core_clk divided by two inside the top, with a fixed phase.
related_clocks = [["core_clk", "axi_clk"]]

[[mode]]
name = "func"
sdc = ["constraints/aps_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aps_top.sdc"]

[[macro]]
name = "aps_slice"
lef = "build/aps_slice/results/asap7/aps_slice/base/aps_slice.lef"
gds = "build/aps_slice/results/asap7/aps_slice/base/6_final.gds"
lib = { slow = "build/aps_slice/results/asap7/aps_slice/base/aps_slice_slow.lib", typical = "build/aps_slice/results/asap7/aps_slice/base/aps_slice_typical.lib", fast = "build/aps_slice/results/asap7/aps_slice/base/aps_slice_fast.lib" }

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
names = ["sel6_valid", "sel6_data", "sel6_slot", "aps6_valid", "aps6_data", "sel7_valid", "sel7_data", "sel7_slot", "aps7_valid", "aps7_data", "alarm_status[24]", "alarm_status[25]", "alarm_status[26]", "alarm_status[27]", "alarm_status[28]", "alarm_status[29]", "alarm_status[30]", "alarm_status[31]"]
reason = "the top has the ports of eight slices and NUM_SLICES is 6: outputs of absent slices are held low"

[[allow]]
what = "unread_input"
names = ["wk6_valid", "wk6_data", "wk6_slot", "pt6_valid", "pt6_data", "pt6_slot", "aps6_ready", "wk7_valid", "wk7_data", "wk7_slot", "pt7_valid", "pt7_data", "pt7_slot", "aps7_ready"]
reason = "the top has the ports of eight slices and NUM_SLICES is 6: inputs of absent slices are not read"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched by location in the flow"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n"]
modes = ["func"]
reason = "asynchronous resets, each synchronized in its own domain on both edges by aps_rst_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_axi_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers while shifting"
