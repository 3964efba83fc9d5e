include = "signoff/aps_slice.limits.toml"
design = "designs/aps_slice.json"

[[mode]]
name = "func"
sdc = ["constraints/aps_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aps_slice.sdc"]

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
