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
