include = "signoff/aps_top.limits.toml"
design = "designs/aps_top.json"

# axi_clk is core_clk divided by two inside the top, with a fixed phase.
related_clocks = [["core_clk", "axi_clk"]]

# The synthesized netlist is the one before the scan flops are swapped in, so
# scan stands under [[inserted]] below.
[files]
synth = "build/aps_top/results/asap7/aps_top/base/1_2_yosys.v"
odb = "build/aps_top/results/asap7/aps_top/base/6_final.odb"
gds = "build/aps_top/results/asap7/aps_top/base/6_final.gds"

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

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32-bit words, so the two low address bits select nothing"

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

[[crossing]]
scheme = "static"
from = [
  "g_slice[*].g_present.u_slice.aps_data[9]", "g_slice[*].g_present.u_slice.aps_data[10]",
  "g_slice[*].g_present.u_slice.aps_data[11]", "g_slice[*].g_present.u_slice.aps_data[12]",
  "g_slice[*].g_present.u_slice.aps_data[13]", "g_slice[*].g_present.u_slice.aps_data[14]",
  "g_slice[*].g_present.u_slice.aps_data[15]", "g_slice[*].g_present.u_slice.aps_data[17]",
  "g_slice[*].g_present.u_slice.aps_data[18]", "g_slice[*].g_present.u_slice.aps_data[19]",
  "g_slice[*].g_present.u_slice.aps_data[20]", "g_slice[*].g_present.u_slice.aps_data[21]",
  "g_slice[*].g_present.u_slice.aps_data[22]", "g_slice[*].g_present.u_slice.aps_data[23]",
  "g_slice[*].g_present.u_slice.aps_data[45]", "g_slice[*].g_present.u_slice.aps_data[46]",
  "g_slice[*].g_present.u_slice.aps_data[47]"
]
reason = "reserved bits of the APS message, held at 0 by the message format: each slice drives them from a tie cell, so its timing view gives them no clock"

# SUPPLY BUMPS
# Written by make bump-sources (scripts/bump_sources.tcl) from the top floorplan.
[power]
# VDD: 17 columns by 9 rows of bumps
sources.VDD = [["M9", 8.200, 5.840], ["M9", 8.200, 9.840], ["M9", 8.200, 13.840], ["M9", 8.200, 17.840], ["M9", 8.200, 21.840], ["M9", 8.200, 55.840], ["M9", 8.200, 59.840], ["M9", 8.200, 63.840], ["M9", 8.200, 67.840], ["M9", 8.200, 71.840], ["M9", 8.200, 105.840], ["M9", 8.200, 109.840], ["M9", 8.200, 113.840], ["M9", 8.200, 117.840], ["M9", 8.200, 121.840], ["M9", 8.200, 155.840], ["M9", 8.200, 159.840], ["M9", 8.200, 163.840], ["M9", 8.200, 167.840], ["M9", 8.200, 171.840], ["M9", 8.200, 205.840], ["M9", 8.200, 209.840], ["M9", 8.200, 213.840], ["M9", 8.200, 217.840], ["M9", 8.200, 221.840], ["M9", 8.200, 255.840], ["M9", 8.200, 259.840], ["M9", 8.200, 263.840], ["M9", 8.200, 267.840], ["M9", 8.200, 271.840], ["M9", 8.200, 305.840], ["M9", 8.200, 309.840], ["M9", 8.200, 313.840], ["M9", 8.200, 317.840], ["M9", 8.200, 321.840], ["M9", 8.200, 355.840], ["M9", 8.200, 359.840], ["M9", 8.200, 363.840], ["M9", 8.200, 367.840], ["M9", 8.200, 371.840], ["M9", 8.200, 405.840], ["M9", 8.200, 409.840], ["M9", 8.200, 413.840], ["M9", 8.200, 417.840], ["M9", 8.200, 421.840], ["M9", 58.200, 5.840], ["M9", 58.200, 9.840], ["M9", 58.200, 13.840], ["M9", 58.200, 17.840], ["M9", 58.200, 21.840], ["M9", 58.200, 55.840], ["M9", 58.200, 59.840], ["M9", 58.200, 63.840], ["M9", 58.200, 67.840], ["M9", 58.200, 71.840], ["M9", 58.200, 105.840], ["M9", 58.200, 109.840], ["M9", 58.200, 113.840], ["M9", 58.200, 117.840], ["M9", 58.200, 121.840], ["M9", 58.200, 155.840], ["M9", 58.200, 159.840], ["M9", 58.200, 163.840], ["M9", 58.200, 167.840], ["M9", 58.200, 171.840], ["M9", 58.200, 205.840], ["M9", 58.200, 209.840], ["M9", 58.200, 213.840], ["M9", 58.200, 217.840], ["M9", 58.200, 221.840], ["M9", 58.200, 255.840], ["M9", 58.200, 259.840], ["M9", 58.200, 263.840], ["M9", 58.200, 267.840], ["M9", 58.200, 271.840], ["M9", 58.200, 305.840], ["M9", 58.200, 309.840], ["M9", 58.200, 313.840], ["M9", 58.200, 317.840], ["M9", 58.200, 321.840], ["M9", 58.200, 355.840], ["M9", 58.200, 359.840], ["M9", 58.200, 363.840], ["M9", 58.200, 367.840], ["M9", 58.200, 371.840], ["M9", 58.200, 405.840], ["M9", 58.200, 409.840], ["M9", 58.200, 413.840], ["M9", 58.200, 417.840], ["M9", 58.200, 421.840], ["M9", 108.200, 5.840], ["M9", 108.200, 9.840], ["M9", 108.200, 13.840], ["M9", 108.200, 17.840], ["M9", 108.200, 21.840], ["M9", 108.200, 55.840], ["M9", 108.200, 59.840], ["M9", 108.200, 63.840], ["M9", 108.200, 67.840], ["M9", 108.200, 71.840], ["M9", 108.200, 105.840], ["M9", 108.200, 109.840], ["M9", 108.200, 113.840], ["M9", 108.200, 117.840], ["M9", 108.200, 121.840], ["M9", 108.200, 155.840], ["M9", 108.200, 159.840], ["M9", 108.200, 163.840], ["M9", 108.200, 167.840], ["M9", 108.200, 171.840], ["M9", 108.200, 205.840], ["M9", 108.200, 209.840], ["M9", 108.200, 213.840], ["M9", 108.200, 217.840], ["M9", 108.200, 221.840], ["M9", 108.200, 255.840], ["M9", 108.200, 259.840], ["M9", 108.200, 263.840], ["M9", 108.200, 267.840], ["M9", 108.200, 271.840], ["M9", 108.200, 305.840], ["M9", 108.200, 309.840], ["M9", 108.200, 313.840], ["M9", 108.200, 317.840], ["M9", 108.200, 321.840], ["M9", 108.200, 355.840], ["M9", 108.200, 359.840], ["M9", 108.200, 363.840], ["M9", 108.200, 367.840], ["M9", 108.200, 371.840], ["M9", 108.200, 405.840], ["M9", 108.200, 409.840], ["M9", 108.200, 413.840], ["M9", 108.200, 417.840], ["M9", 108.200, 421.840], ["M9", 158.200, 5.840], ["M9", 158.200, 9.840], ["M9", 158.200, 13.840], ["M9", 158.200, 17.840], ["M9", 158.200, 21.840], ["M9", 158.200, 55.840], ["M9", 158.200, 59.840], ["M9", 158.200, 63.840], ["M9", 158.200, 67.840], ["M9", 158.200, 71.840], ["M9", 158.200, 105.840], ["M9", 158.200, 109.840], ["M9", 158.200, 113.840], ["M9", 158.200, 117.840], ["M9", 158.200, 121.840], ["M9", 158.200, 155.840], ["M9", 158.200, 159.840], ["M9", 158.200, 163.840], ["M9", 158.200, 167.840], ["M9", 158.200, 171.840], ["M9", 158.200, 205.840], ["M9", 158.200, 209.840], ["M9", 158.200, 213.840], ["M9", 158.200, 217.840], ["M9", 158.200, 221.840], ["M9", 158.200, 255.840], ["M9", 158.200, 259.840], ["M9", 158.200, 263.840], ["M9", 158.200, 267.840], ["M9", 158.200, 271.840], ["M9", 158.200, 305.840], ["M9", 158.200, 309.840], ["M9", 158.200, 313.840], ["M9", 158.200, 317.840], ["M9", 158.200, 321.840], ["M9", 158.200, 355.840], ["M9", 158.200, 359.840], ["M9", 158.200, 363.840], ["M9", 158.200, 367.840], ["M9", 158.200, 371.840], ["M9", 158.200, 405.840], ["M9", 158.200, 409.840], ["M9", 158.200, 413.840], ["M9", 158.200, 417.840], ["M9", 158.200, 421.840], ["M9", 208.200, 5.840], ["M9", 208.200, 9.840], ["M9", 208.200, 13.840], ["M9", 208.200, 17.840], ["M9", 208.200, 21.840], ["M9", 208.200, 55.840], ["M9", 208.200, 59.840], ["M9", 208.200, 63.840], ["M9", 208.200, 67.840], ["M9", 208.200, 71.840], ["M9", 208.200, 105.840], ["M9", 208.200, 109.840], ["M9", 208.200, 113.840], ["M9", 208.200, 117.840], ["M9", 208.200, 121.840], ["M9", 208.200, 155.840], ["M9", 208.200, 159.840], ["M9", 208.200, 163.840], ["M9", 208.200, 167.840], ["M9", 208.200, 171.840], ["M9", 208.200, 205.840], ["M9", 208.200, 209.840], ["M9", 208.200, 213.840], ["M9", 208.200, 217.840], ["M9", 208.200, 221.840], ["M9", 208.200, 255.840], ["M9", 208.200, 259.840], ["M9", 208.200, 263.840], ["M9", 208.200, 267.840], ["M9", 208.200, 271.840], ["M9", 208.200, 305.840], ["M9", 208.200, 309.840], ["M9", 208.200, 313.840], ["M9", 208.200, 317.840], ["M9", 208.200, 321.840], ["M9", 208.200, 355.840], ["M9", 208.200, 359.840], ["M9", 208.200, 363.840], ["M9", 208.200, 367.840], ["M9", 208.200, 371.840], ["M9", 208.200, 405.840], ["M9", 208.200, 409.840], ["M9", 208.200, 413.840], ["M9", 208.200, 417.840], ["M9", 208.200, 421.840], ["M9", 258.200, 5.840], ["M9", 258.200, 9.840], ["M9", 258.200, 13.840], ["M9", 258.200, 17.840], ["M9", 258.200, 21.840], ["M9", 258.200, 55.840], ["M9", 258.200, 59.840], ["M9", 258.200, 63.840], ["M9", 258.200, 67.840], ["M9", 258.200, 71.840], ["M9", 258.200, 105.840], ["M9", 258.200, 109.840], ["M9", 258.200, 113.840], ["M9", 258.200, 117.840], ["M9", 258.200, 121.840], ["M9", 258.200, 155.840], ["M9", 258.200, 159.840], ["M9", 258.200, 163.840], ["M9", 258.200, 167.840], ["M9", 258.200, 171.840], ["M9", 258.200, 205.840], ["M9", 258.200, 209.840], ["M9", 258.200, 213.840], ["M9", 258.200, 217.840], ["M9", 258.200, 221.840], ["M9", 258.200, 255.840], ["M9", 258.200, 259.840], ["M9", 258.200, 263.840], ["M9", 258.200, 267.840], ["M9", 258.200, 271.840], ["M9", 258.200, 305.840], ["M9", 258.200, 309.840], ["M9", 258.200, 313.840], ["M9", 258.200, 317.840], ["M9", 258.200, 321.840], ["M9", 258.200, 355.840], ["M9", 258.200, 359.840], ["M9", 258.200, 363.840], ["M9", 258.200, 367.840], ["M9", 258.200, 371.840], ["M9", 258.200, 405.840], ["M9", 258.200, 409.840], ["M9", 258.200, 413.840], ["M9", 258.200, 417.840], ["M9", 258.200, 421.840], ["M9", 308.200, 5.840], ["M9", 308.200, 9.840], ["M9", 308.200, 13.840], ["M9", 308.200, 17.840], ["M9", 308.200, 21.840], ["M9", 308.200, 55.840], ["M9", 308.200, 59.840], ["M9", 308.200, 63.840], ["M9", 308.200, 67.840], ["M9", 308.200, 71.840], ["M9", 308.200, 105.840], ["M9", 308.200, 109.840], ["M9", 308.200, 113.840], ["M9", 308.200, 117.840], ["M9", 308.200, 121.840], ["M9", 308.200, 155.840], ["M9", 308.200, 159.840], ["M9", 308.200, 163.840], ["M9", 308.200, 167.840], ["M9", 308.200, 171.840], ["M9", 308.200, 205.840], ["M9", 308.200, 209.840], ["M9", 308.200, 213.840], ["M9", 308.200, 217.840], ["M9", 308.200, 221.840], ["M9", 308.200, 255.840], ["M9", 308.200, 259.840], ["M9", 308.200, 263.840], ["M9", 308.200, 267.840], ["M9", 308.200, 271.840], ["M9", 308.200, 305.840], ["M9", 308.200, 309.840], ["M9", 308.200, 313.840], ["M9", 308.200, 317.840], ["M9", 308.200, 321.840], ["M9", 308.200, 355.840], ["M9", 308.200, 359.840], ["M9", 308.200, 363.840], ["M9", 308.200, 367.840], ["M9", 308.200, 371.840], ["M9", 308.200, 405.840], ["M9", 308.200, 409.840], ["M9", 308.200, 413.840], ["M9", 308.200, 417.840], ["M9", 308.200, 421.840], ["M9", 358.200, 5.840], ["M9", 358.200, 9.840], ["M9", 358.200, 13.840], ["M9", 358.200, 17.840], ["M9", 358.200, 21.840], ["M9", 358.200, 55.840], ["M9", 358.200, 59.840], ["M9", 358.200, 63.840], ["M9", 358.200, 67.840], ["M9", 358.200, 71.840], ["M9", 358.200, 105.840], ["M9", 358.200, 109.840], ["M9", 358.200, 113.840], ["M9", 358.200, 117.840], ["M9", 358.200, 121.840], ["M9", 358.200, 155.840], ["M9", 358.200, 159.840], ["M9", 358.200, 163.840], ["M9", 358.200, 167.840], ["M9", 358.200, 171.840], ["M9", 358.200, 205.840], ["M9", 358.200, 209.840], ["M9", 358.200, 213.840], ["M9", 358.200, 217.840], ["M9", 358.200, 221.840], ["M9", 358.200, 255.840], ["M9", 358.200, 259.840], ["M9", 358.200, 263.840], ["M9", 358.200, 267.840], ["M9", 358.200, 271.840], ["M9", 358.200, 305.840], ["M9", 358.200, 309.840], ["M9", 358.200, 313.840], ["M9", 358.200, 317.840], ["M9", 358.200, 321.840], ["M9", 358.200, 355.840], ["M9", 358.200, 359.840], ["M9", 358.200, 363.840], ["M9", 358.200, 367.840], ["M9", 358.200, 371.840], ["M9", 358.200, 405.840], ["M9", 358.200, 409.840], ["M9", 358.200, 413.840], ["M9", 358.200, 417.840], ["M9", 358.200, 421.840], ["M9", 408.200, 5.840], ["M9", 408.200, 9.840], ["M9", 408.200, 13.840], ["M9", 408.200, 17.840], ["M9", 408.200, 21.840], ["M9", 408.200, 55.840], ["M9", 408.200, 59.840], ["M9", 408.200, 63.840], ["M9", 408.200, 67.840], ["M9", 408.200, 71.840], ["M9", 408.200, 105.840], ["M9", 408.200, 109.840], ["M9", 408.200, 113.840], ["M9", 408.200, 117.840], ["M9", 408.200, 121.840], ["M9", 408.200, 155.840], ["M9", 408.200, 159.840], ["M9", 408.200, 163.840], ["M9", 408.200, 167.840], ["M9", 408.200, 171.840], ["M9", 408.200, 205.840], ["M9", 408.200, 209.840], ["M9", 408.200, 213.840], ["M9", 408.200, 217.840], ["M9", 408.200, 221.840], ["M9", 408.200, 255.840], ["M9", 408.200, 259.840], ["M9", 408.200, 263.840], ["M9", 408.200, 267.840], ["M9", 408.200, 271.840], ["M9", 408.200, 305.840], ["M9", 408.200, 309.840], ["M9", 408.200, 313.840], ["M9", 408.200, 317.840], ["M9", 408.200, 321.840], ["M9", 408.200, 355.840], ["M9", 408.200, 359.840], ["M9", 408.200, 363.840], ["M9", 408.200, 367.840], ["M9", 408.200, 371.840], ["M9", 408.200, 405.840], ["M9", 408.200, 409.840], ["M9", 408.200, 413.840], ["M9", 408.200, 417.840], ["M9", 408.200, 421.840], ["M9", 458.200, 5.840], ["M9", 458.200, 9.840], ["M9", 458.200, 13.840], ["M9", 458.200, 17.840], ["M9", 458.200, 21.840], ["M9", 458.200, 55.840], ["M9", 458.200, 59.840], ["M9", 458.200, 63.840], ["M9", 458.200, 67.840], ["M9", 458.200, 71.840], ["M9", 458.200, 105.840], ["M9", 458.200, 109.840], ["M9", 458.200, 113.840], ["M9", 458.200, 117.840], ["M9", 458.200, 121.840], ["M9", 458.200, 155.840], ["M9", 458.200, 159.840], ["M9", 458.200, 163.840], ["M9", 458.200, 167.840], ["M9", 458.200, 171.840], ["M9", 458.200, 205.840], ["M9", 458.200, 209.840], ["M9", 458.200, 213.840], ["M9", 458.200, 217.840], ["M9", 458.200, 221.840], ["M9", 458.200, 255.840], ["M9", 458.200, 259.840], ["M9", 458.200, 263.840], ["M9", 458.200, 267.840], ["M9", 458.200, 271.840], ["M9", 458.200, 305.840], ["M9", 458.200, 309.840], ["M9", 458.200, 313.840], ["M9", 458.200, 317.840], ["M9", 458.200, 321.840], ["M9", 458.200, 355.840], ["M9", 458.200, 359.840], ["M9", 458.200, 363.840], ["M9", 458.200, 367.840], ["M9", 458.200, 371.840], ["M9", 458.200, 405.840], ["M9", 458.200, 409.840], ["M9", 458.200, 413.840], ["M9", 458.200, 417.840], ["M9", 458.200, 421.840], ["M9", 508.200, 5.840], ["M9", 508.200, 9.840], ["M9", 508.200, 13.840], ["M9", 508.200, 17.840], ["M9", 508.200, 21.840], ["M9", 508.200, 55.840], ["M9", 508.200, 59.840], ["M9", 508.200, 63.840], ["M9", 508.200, 67.840], ["M9", 508.200, 71.840], ["M9", 508.200, 105.840], ["M9", 508.200, 109.840], ["M9", 508.200, 113.840], ["M9", 508.200, 117.840], ["M9", 508.200, 121.840], ["M9", 508.200, 155.840], ["M9", 508.200, 159.840], ["M9", 508.200, 163.840], ["M9", 508.200, 167.840], ["M9", 508.200, 171.840], ["M9", 508.200, 205.840], ["M9", 508.200, 209.840], ["M9", 508.200, 213.840], ["M9", 508.200, 217.840], ["M9", 508.200, 221.840], ["M9", 508.200, 255.840], ["M9", 508.200, 259.840], ["M9", 508.200, 263.840], ["M9", 508.200, 267.840], ["M9", 508.200, 271.840], ["M9", 508.200, 305.840], ["M9", 508.200, 309.840], ["M9", 508.200, 313.840], ["M9", 508.200, 317.840], ["M9", 508.200, 321.840], ["M9", 508.200, 355.840], ["M9", 508.200, 359.840], ["M9", 508.200, 363.840], ["M9", 508.200, 367.840], ["M9", 508.200, 371.840], ["M9", 508.200, 405.840], ["M9", 508.200, 409.840], ["M9", 508.200, 413.840], ["M9", 508.200, 417.840], ["M9", 508.200, 421.840], ["M9", 558.200, 5.840], ["M9", 558.200, 9.840], ["M9", 558.200, 13.840], ["M9", 558.200, 17.840], ["M9", 558.200, 21.840], ["M9", 558.200, 55.840], ["M9", 558.200, 59.840], ["M9", 558.200, 63.840], ["M9", 558.200, 67.840], ["M9", 558.200, 71.840], ["M9", 558.200, 105.840], ["M9", 558.200, 109.840], ["M9", 558.200, 113.840], ["M9", 558.200, 117.840], ["M9", 558.200, 121.840], ["M9", 558.200, 155.840], ["M9", 558.200, 159.840], ["M9", 558.200, 163.840], ["M9", 558.200, 167.840], ["M9", 558.200, 171.840], ["M9", 558.200, 205.840], ["M9", 558.200, 209.840], ["M9", 558.200, 213.840], ["M9", 558.200, 217.840], ["M9", 558.200, 221.840], ["M9", 558.200, 255.840], ["M9", 558.200, 259.840], ["M9", 558.200, 263.840], ["M9", 558.200, 267.840], ["M9", 558.200, 271.840], ["M9", 558.200, 305.840], ["M9", 558.200, 309.840], ["M9", 558.200, 313.840], ["M9", 558.200, 317.840], ["M9", 558.200, 321.840], ["M9", 558.200, 355.840], ["M9", 558.200, 359.840], ["M9", 558.200, 363.840], ["M9", 558.200, 367.840], ["M9", 558.200, 371.840], ["M9", 558.200, 405.840], ["M9", 558.200, 409.840], ["M9", 558.200, 413.840], ["M9", 558.200, 417.840], ["M9", 558.200, 421.840], ["M9", 608.200, 5.840], ["M9", 608.200, 9.840], ["M9", 608.200, 13.840], ["M9", 608.200, 17.840], ["M9", 608.200, 21.840], ["M9", 608.200, 55.840], ["M9", 608.200, 59.840], ["M9", 608.200, 63.840], ["M9", 608.200, 67.840], ["M9", 608.200, 71.840], ["M9", 608.200, 105.840], ["M9", 608.200, 109.840], ["M9", 608.200, 113.840], ["M9", 608.200, 117.840], ["M9", 608.200, 121.840], ["M9", 608.200, 155.840], ["M9", 608.200, 159.840], ["M9", 608.200, 163.840], ["M9", 608.200, 167.840], ["M9", 608.200, 171.840], ["M9", 608.200, 205.840], ["M9", 608.200, 209.840], ["M9", 608.200, 213.840], ["M9", 608.200, 217.840], ["M9", 608.200, 221.840], ["M9", 608.200, 255.840], ["M9", 608.200, 259.840], ["M9", 608.200, 263.840], ["M9", 608.200, 267.840], ["M9", 608.200, 271.840], ["M9", 608.200, 305.840], ["M9", 608.200, 309.840], ["M9", 608.200, 313.840], ["M9", 608.200, 317.840], ["M9", 608.200, 321.840], ["M9", 608.200, 355.840], ["M9", 608.200, 359.840], ["M9", 608.200, 363.840], ["M9", 608.200, 367.840], ["M9", 608.200, 371.840], ["M9", 608.200, 405.840], ["M9", 608.200, 409.840], ["M9", 608.200, 413.840], ["M9", 608.200, 417.840], ["M9", 608.200, 421.840], ["M9", 658.200, 5.840], ["M9", 658.200, 9.840], ["M9", 658.200, 13.840], ["M9", 658.200, 17.840], ["M9", 658.200, 21.840], ["M9", 658.200, 55.840], ["M9", 658.200, 59.840], ["M9", 658.200, 63.840], ["M9", 658.200, 67.840], ["M9", 658.200, 71.840], ["M9", 658.200, 105.840], ["M9", 658.200, 109.840], ["M9", 658.200, 113.840], ["M9", 658.200, 117.840], ["M9", 658.200, 121.840], ["M9", 658.200, 155.840], ["M9", 658.200, 159.840], ["M9", 658.200, 163.840], ["M9", 658.200, 167.840], ["M9", 658.200, 171.840], ["M9", 658.200, 205.840], ["M9", 658.200, 209.840], ["M9", 658.200, 213.840], ["M9", 658.200, 217.840], ["M9", 658.200, 221.840], ["M9", 658.200, 255.840], ["M9", 658.200, 259.840], ["M9", 658.200, 263.840], ["M9", 658.200, 267.840], ["M9", 658.200, 271.840], ["M9", 658.200, 305.840], ["M9", 658.200, 309.840], ["M9", 658.200, 313.840], ["M9", 658.200, 317.840], ["M9", 658.200, 321.840], ["M9", 658.200, 355.840], ["M9", 658.200, 359.840], ["M9", 658.200, 363.840], ["M9", 658.200, 367.840], ["M9", 658.200, 371.840], ["M9", 658.200, 405.840], ["M9", 658.200, 409.840], ["M9", 658.200, 413.840], ["M9", 658.200, 417.840], ["M9", 658.200, 421.840], ["M9", 708.200, 5.840], ["M9", 708.200, 9.840], ["M9", 708.200, 13.840], ["M9", 708.200, 17.840], ["M9", 708.200, 21.840], ["M9", 708.200, 55.840], ["M9", 708.200, 59.840], ["M9", 708.200, 63.840], ["M9", 708.200, 67.840], ["M9", 708.200, 71.840], ["M9", 708.200, 105.840], ["M9", 708.200, 109.840], ["M9", 708.200, 113.840], ["M9", 708.200, 117.840], ["M9", 708.200, 121.840], ["M9", 708.200, 155.840], ["M9", 708.200, 159.840], ["M9", 708.200, 163.840], ["M9", 708.200, 167.840], ["M9", 708.200, 171.840], ["M9", 708.200, 205.840], ["M9", 708.200, 209.840], ["M9", 708.200, 213.840], ["M9", 708.200, 217.840], ["M9", 708.200, 221.840], ["M9", 708.200, 255.840], ["M9", 708.200, 259.840], ["M9", 708.200, 263.840], ["M9", 708.200, 267.840], ["M9", 708.200, 271.840], ["M9", 708.200, 305.840], ["M9", 708.200, 309.840], ["M9", 708.200, 313.840], ["M9", 708.200, 317.840], ["M9", 708.200, 321.840], ["M9", 708.200, 355.840], ["M9", 708.200, 359.840], ["M9", 708.200, 363.840], ["M9", 708.200, 367.840], ["M9", 708.200, 371.840], ["M9", 708.200, 405.840], ["M9", 708.200, 409.840], ["M9", 708.200, 413.840], ["M9", 708.200, 417.840], ["M9", 708.200, 421.840], ["M9", 758.200, 5.840], ["M9", 758.200, 9.840], ["M9", 758.200, 13.840], ["M9", 758.200, 17.840], ["M9", 758.200, 21.840], ["M9", 758.200, 55.840], ["M9", 758.200, 59.840], ["M9", 758.200, 63.840], ["M9", 758.200, 67.840], ["M9", 758.200, 71.840], ["M9", 758.200, 105.840], ["M9", 758.200, 109.840], ["M9", 758.200, 113.840], ["M9", 758.200, 117.840], ["M9", 758.200, 121.840], ["M9", 758.200, 155.840], ["M9", 758.200, 159.840], ["M9", 758.200, 163.840], ["M9", 758.200, 167.840], ["M9", 758.200, 171.840], ["M9", 758.200, 205.840], ["M9", 758.200, 209.840], ["M9", 758.200, 213.840], ["M9", 758.200, 217.840], ["M9", 758.200, 221.840], ["M9", 758.200, 255.840], ["M9", 758.200, 259.840], ["M9", 758.200, 263.840], ["M9", 758.200, 267.840], ["M9", 758.200, 271.840], ["M9", 758.200, 305.840], ["M9", 758.200, 309.840], ["M9", 758.200, 313.840], ["M9", 758.200, 317.840], ["M9", 758.200, 321.840], ["M9", 758.200, 355.840], ["M9", 758.200, 359.840], ["M9", 758.200, 363.840], ["M9", 758.200, 367.840], ["M9", 758.200, 371.840], ["M9", 758.200, 405.840], ["M9", 758.200, 409.840], ["M9", 758.200, 413.840], ["M9", 758.200, 417.840], ["M9", 758.200, 421.840], ["M9", 808.200, 5.840], ["M9", 808.200, 9.840], ["M9", 808.200, 13.840], ["M9", 808.200, 17.840], ["M9", 808.200, 21.840], ["M9", 808.200, 55.840], ["M9", 808.200, 59.840], ["M9", 808.200, 63.840], ["M9", 808.200, 67.840], ["M9", 808.200, 71.840], ["M9", 808.200, 105.840], ["M9", 808.200, 109.840], ["M9", 808.200, 113.840], ["M9", 808.200, 117.840], ["M9", 808.200, 121.840], ["M9", 808.200, 155.840], ["M9", 808.200, 159.840], ["M9", 808.200, 163.840], ["M9", 808.200, 167.840], ["M9", 808.200, 171.840], ["M9", 808.200, 205.840], ["M9", 808.200, 209.840], ["M9", 808.200, 213.840], ["M9", 808.200, 217.840], ["M9", 808.200, 221.840], ["M9", 808.200, 255.840], ["M9", 808.200, 259.840], ["M9", 808.200, 263.840], ["M9", 808.200, 267.840], ["M9", 808.200, 271.840], ["M9", 808.200, 305.840], ["M9", 808.200, 309.840], ["M9", 808.200, 313.840], ["M9", 808.200, 317.840], ["M9", 808.200, 321.840], ["M9", 808.200, 355.840], ["M9", 808.200, 359.840], ["M9", 808.200, 363.840], ["M9", 808.200, 367.840], ["M9", 808.200, 371.840], ["M9", 808.200, 405.840], ["M9", 808.200, 409.840], ["M9", 808.200, 413.840], ["M9", 808.200, 417.840], ["M9", 808.200, 421.840]]
# VSS: 17 columns by 9 rows of bumps
sources.VSS = [["M9", 30.000, 5.840], ["M9", 30.000, 9.840], ["M9", 30.000, 13.840], ["M9", 30.000, 17.840], ["M9", 30.000, 21.840], ["M9", 30.000, 55.840], ["M9", 30.000, 59.840], ["M9", 30.000, 63.840], ["M9", 30.000, 67.840], ["M9", 30.000, 71.840], ["M9", 30.000, 105.840], ["M9", 30.000, 109.840], ["M9", 30.000, 113.840], ["M9", 30.000, 117.840], ["M9", 30.000, 121.840], ["M9", 30.000, 155.840], ["M9", 30.000, 159.840], ["M9", 30.000, 163.840], ["M9", 30.000, 167.840], ["M9", 30.000, 171.840], ["M9", 30.000, 205.840], ["M9", 30.000, 209.840], ["M9", 30.000, 213.840], ["M9", 30.000, 217.840], ["M9", 30.000, 221.840], ["M9", 30.000, 255.840], ["M9", 30.000, 259.840], ["M9", 30.000, 263.840], ["M9", 30.000, 267.840], ["M9", 30.000, 271.840], ["M9", 30.000, 305.840], ["M9", 30.000, 309.840], ["M9", 30.000, 313.840], ["M9", 30.000, 317.840], ["M9", 30.000, 321.840], ["M9", 30.000, 355.840], ["M9", 30.000, 359.840], ["M9", 30.000, 363.840], ["M9", 30.000, 367.840], ["M9", 30.000, 371.840], ["M9", 30.000, 405.840], ["M9", 30.000, 409.840], ["M9", 30.000, 413.840], ["M9", 30.000, 417.840], ["M9", 30.000, 421.840], ["M9", 80.000, 5.840], ["M9", 80.000, 9.840], ["M9", 80.000, 13.840], ["M9", 80.000, 17.840], ["M9", 80.000, 21.840], ["M9", 80.000, 55.840], ["M9", 80.000, 59.840], ["M9", 80.000, 63.840], ["M9", 80.000, 67.840], ["M9", 80.000, 71.840], ["M9", 80.000, 105.840], ["M9", 80.000, 109.840], ["M9", 80.000, 113.840], ["M9", 80.000, 117.840], ["M9", 80.000, 121.840], ["M9", 80.000, 155.840], ["M9", 80.000, 159.840], ["M9", 80.000, 163.840], ["M9", 80.000, 167.840], ["M9", 80.000, 171.840], ["M9", 80.000, 205.840], ["M9", 80.000, 209.840], ["M9", 80.000, 213.840], ["M9", 80.000, 217.840], ["M9", 80.000, 221.840], ["M9", 80.000, 255.840], ["M9", 80.000, 259.840], ["M9", 80.000, 263.840], ["M9", 80.000, 267.840], ["M9", 80.000, 271.840], ["M9", 80.000, 305.840], ["M9", 80.000, 309.840], ["M9", 80.000, 313.840], ["M9", 80.000, 317.840], ["M9", 80.000, 321.840], ["M9", 80.000, 355.840], ["M9", 80.000, 359.840], ["M9", 80.000, 363.840], ["M9", 80.000, 367.840], ["M9", 80.000, 371.840], ["M9", 80.000, 405.840], ["M9", 80.000, 409.840], ["M9", 80.000, 413.840], ["M9", 80.000, 417.840], ["M9", 80.000, 421.840], ["M9", 130.000, 5.840], ["M9", 130.000, 9.840], ["M9", 130.000, 13.840], ["M9", 130.000, 17.840], ["M9", 130.000, 21.840], ["M9", 130.000, 55.840], ["M9", 130.000, 59.840], ["M9", 130.000, 63.840], ["M9", 130.000, 67.840], ["M9", 130.000, 71.840], ["M9", 130.000, 105.840], ["M9", 130.000, 109.840], ["M9", 130.000, 113.840], ["M9", 130.000, 117.840], ["M9", 130.000, 121.840], ["M9", 130.000, 155.840], ["M9", 130.000, 159.840], ["M9", 130.000, 163.840], ["M9", 130.000, 167.840], ["M9", 130.000, 171.840], ["M9", 130.000, 205.840], ["M9", 130.000, 209.840], ["M9", 130.000, 213.840], ["M9", 130.000, 217.840], ["M9", 130.000, 221.840], ["M9", 130.000, 255.840], ["M9", 130.000, 259.840], ["M9", 130.000, 263.840], ["M9", 130.000, 267.840], ["M9", 130.000, 271.840], ["M9", 130.000, 305.840], ["M9", 130.000, 309.840], ["M9", 130.000, 313.840], ["M9", 130.000, 317.840], ["M9", 130.000, 321.840], ["M9", 130.000, 355.840], ["M9", 130.000, 359.840], ["M9", 130.000, 363.840], ["M9", 130.000, 367.840], ["M9", 130.000, 371.840], ["M9", 130.000, 405.840], ["M9", 130.000, 409.840], ["M9", 130.000, 413.840], ["M9", 130.000, 417.840], ["M9", 130.000, 421.840], ["M9", 180.000, 5.840], ["M9", 180.000, 9.840], ["M9", 180.000, 13.840], ["M9", 180.000, 17.840], ["M9", 180.000, 21.840], ["M9", 180.000, 55.840], ["M9", 180.000, 59.840], ["M9", 180.000, 63.840], ["M9", 180.000, 67.840], ["M9", 180.000, 71.840], ["M9", 180.000, 105.840], ["M9", 180.000, 109.840], ["M9", 180.000, 113.840], ["M9", 180.000, 117.840], ["M9", 180.000, 121.840], ["M9", 180.000, 155.840], ["M9", 180.000, 159.840], ["M9", 180.000, 163.840], ["M9", 180.000, 167.840], ["M9", 180.000, 171.840], ["M9", 180.000, 205.840], ["M9", 180.000, 209.840], ["M9", 180.000, 213.840], ["M9", 180.000, 217.840], ["M9", 180.000, 221.840], ["M9", 180.000, 255.840], ["M9", 180.000, 259.840], ["M9", 180.000, 263.840], ["M9", 180.000, 267.840], ["M9", 180.000, 271.840], ["M9", 180.000, 305.840], ["M9", 180.000, 309.840], ["M9", 180.000, 313.840], ["M9", 180.000, 317.840], ["M9", 180.000, 321.840], ["M9", 180.000, 355.840], ["M9", 180.000, 359.840], ["M9", 180.000, 363.840], ["M9", 180.000, 367.840], ["M9", 180.000, 371.840], ["M9", 180.000, 405.840], ["M9", 180.000, 409.840], ["M9", 180.000, 413.840], ["M9", 180.000, 417.840], ["M9", 180.000, 421.840], ["M9", 230.000, 5.840], ["M9", 230.000, 9.840], ["M9", 230.000, 13.840], ["M9", 230.000, 17.840], ["M9", 230.000, 21.840], ["M9", 230.000, 55.840], ["M9", 230.000, 59.840], ["M9", 230.000, 63.840], ["M9", 230.000, 67.840], ["M9", 230.000, 71.840], ["M9", 230.000, 105.840], ["M9", 230.000, 109.840], ["M9", 230.000, 113.840], ["M9", 230.000, 117.840], ["M9", 230.000, 121.840], ["M9", 230.000, 155.840], ["M9", 230.000, 159.840], ["M9", 230.000, 163.840], ["M9", 230.000, 167.840], ["M9", 230.000, 171.840], ["M9", 230.000, 205.840], ["M9", 230.000, 209.840], ["M9", 230.000, 213.840], ["M9", 230.000, 217.840], ["M9", 230.000, 221.840], ["M9", 230.000, 255.840], ["M9", 230.000, 259.840], ["M9", 230.000, 263.840], ["M9", 230.000, 267.840], ["M9", 230.000, 271.840], ["M9", 230.000, 305.840], ["M9", 230.000, 309.840], ["M9", 230.000, 313.840], ["M9", 230.000, 317.840], ["M9", 230.000, 321.840], ["M9", 230.000, 355.840], ["M9", 230.000, 359.840], ["M9", 230.000, 363.840], ["M9", 230.000, 367.840], ["M9", 230.000, 371.840], ["M9", 230.000, 405.840], ["M9", 230.000, 409.840], ["M9", 230.000, 413.840], ["M9", 230.000, 417.840], ["M9", 230.000, 421.840], ["M9", 280.000, 5.840], ["M9", 280.000, 9.840], ["M9", 280.000, 13.840], ["M9", 280.000, 17.840], ["M9", 280.000, 21.840], ["M9", 280.000, 55.840], ["M9", 280.000, 59.840], ["M9", 280.000, 63.840], ["M9", 280.000, 67.840], ["M9", 280.000, 71.840], ["M9", 280.000, 105.840], ["M9", 280.000, 109.840], ["M9", 280.000, 113.840], ["M9", 280.000, 117.840], ["M9", 280.000, 121.840], ["M9", 280.000, 155.840], ["M9", 280.000, 159.840], ["M9", 280.000, 163.840], ["M9", 280.000, 167.840], ["M9", 280.000, 171.840], ["M9", 280.000, 205.840], ["M9", 280.000, 209.840], ["M9", 280.000, 213.840], ["M9", 280.000, 217.840], ["M9", 280.000, 221.840], ["M9", 280.000, 255.840], ["M9", 280.000, 259.840], ["M9", 280.000, 263.840], ["M9", 280.000, 267.840], ["M9", 280.000, 271.840], ["M9", 280.000, 305.840], ["M9", 280.000, 309.840], ["M9", 280.000, 313.840], ["M9", 280.000, 317.840], ["M9", 280.000, 321.840], ["M9", 280.000, 355.840], ["M9", 280.000, 359.840], ["M9", 280.000, 363.840], ["M9", 280.000, 367.840], ["M9", 280.000, 371.840], ["M9", 280.000, 405.840], ["M9", 280.000, 409.840], ["M9", 280.000, 413.840], ["M9", 280.000, 417.840], ["M9", 280.000, 421.840], ["M9", 330.000, 5.840], ["M9", 330.000, 9.840], ["M9", 330.000, 13.840], ["M9", 330.000, 17.840], ["M9", 330.000, 21.840], ["M9", 330.000, 55.840], ["M9", 330.000, 59.840], ["M9", 330.000, 63.840], ["M9", 330.000, 67.840], ["M9", 330.000, 71.840], ["M9", 330.000, 105.840], ["M9", 330.000, 109.840], ["M9", 330.000, 113.840], ["M9", 330.000, 117.840], ["M9", 330.000, 121.840], ["M9", 330.000, 155.840], ["M9", 330.000, 159.840], ["M9", 330.000, 163.840], ["M9", 330.000, 167.840], ["M9", 330.000, 171.840], ["M9", 330.000, 205.840], ["M9", 330.000, 209.840], ["M9", 330.000, 213.840], ["M9", 330.000, 217.840], ["M9", 330.000, 221.840], ["M9", 330.000, 255.840], ["M9", 330.000, 259.840], ["M9", 330.000, 263.840], ["M9", 330.000, 267.840], ["M9", 330.000, 271.840], ["M9", 330.000, 305.840], ["M9", 330.000, 309.840], ["M9", 330.000, 313.840], ["M9", 330.000, 317.840], ["M9", 330.000, 321.840], ["M9", 330.000, 355.840], ["M9", 330.000, 359.840], ["M9", 330.000, 363.840], ["M9", 330.000, 367.840], ["M9", 330.000, 371.840], ["M9", 330.000, 405.840], ["M9", 330.000, 409.840], ["M9", 330.000, 413.840], ["M9", 330.000, 417.840], ["M9", 330.000, 421.840], ["M9", 380.000, 5.840], ["M9", 380.000, 9.840], ["M9", 380.000, 13.840], ["M9", 380.000, 17.840], ["M9", 380.000, 21.840], ["M9", 380.000, 55.840], ["M9", 380.000, 59.840], ["M9", 380.000, 63.840], ["M9", 380.000, 67.840], ["M9", 380.000, 71.840], ["M9", 380.000, 105.840], ["M9", 380.000, 109.840], ["M9", 380.000, 113.840], ["M9", 380.000, 117.840], ["M9", 380.000, 121.840], ["M9", 380.000, 155.840], ["M9", 380.000, 159.840], ["M9", 380.000, 163.840], ["M9", 380.000, 167.840], ["M9", 380.000, 171.840], ["M9", 380.000, 205.840], ["M9", 380.000, 209.840], ["M9", 380.000, 213.840], ["M9", 380.000, 217.840], ["M9", 380.000, 221.840], ["M9", 380.000, 255.840], ["M9", 380.000, 259.840], ["M9", 380.000, 263.840], ["M9", 380.000, 267.840], ["M9", 380.000, 271.840], ["M9", 380.000, 305.840], ["M9", 380.000, 309.840], ["M9", 380.000, 313.840], ["M9", 380.000, 317.840], ["M9", 380.000, 321.840], ["M9", 380.000, 355.840], ["M9", 380.000, 359.840], ["M9", 380.000, 363.840], ["M9", 380.000, 367.840], ["M9", 380.000, 371.840], ["M9", 380.000, 405.840], ["M9", 380.000, 409.840], ["M9", 380.000, 413.840], ["M9", 380.000, 417.840], ["M9", 380.000, 421.840], ["M9", 430.000, 5.840], ["M9", 430.000, 9.840], ["M9", 430.000, 13.840], ["M9", 430.000, 17.840], ["M9", 430.000, 21.840], ["M9", 430.000, 55.840], ["M9", 430.000, 59.840], ["M9", 430.000, 63.840], ["M9", 430.000, 67.840], ["M9", 430.000, 71.840], ["M9", 430.000, 105.840], ["M9", 430.000, 109.840], ["M9", 430.000, 113.840], ["M9", 430.000, 117.840], ["M9", 430.000, 121.840], ["M9", 430.000, 155.840], ["M9", 430.000, 159.840], ["M9", 430.000, 163.840], ["M9", 430.000, 167.840], ["M9", 430.000, 171.840], ["M9", 430.000, 205.840], ["M9", 430.000, 209.840], ["M9", 430.000, 213.840], ["M9", 430.000, 217.840], ["M9", 430.000, 221.840], ["M9", 430.000, 255.840], ["M9", 430.000, 259.840], ["M9", 430.000, 263.840], ["M9", 430.000, 267.840], ["M9", 430.000, 271.840], ["M9", 430.000, 305.840], ["M9", 430.000, 309.840], ["M9", 430.000, 313.840], ["M9", 430.000, 317.840], ["M9", 430.000, 321.840], ["M9", 430.000, 355.840], ["M9", 430.000, 359.840], ["M9", 430.000, 363.840], ["M9", 430.000, 367.840], ["M9", 430.000, 371.840], ["M9", 430.000, 405.840], ["M9", 430.000, 409.840], ["M9", 430.000, 413.840], ["M9", 430.000, 417.840], ["M9", 430.000, 421.840], ["M9", 480.000, 5.840], ["M9", 480.000, 9.840], ["M9", 480.000, 13.840], ["M9", 480.000, 17.840], ["M9", 480.000, 21.840], ["M9", 480.000, 55.840], ["M9", 480.000, 59.840], ["M9", 480.000, 63.840], ["M9", 480.000, 67.840], ["M9", 480.000, 71.840], ["M9", 480.000, 105.840], ["M9", 480.000, 109.840], ["M9", 480.000, 113.840], ["M9", 480.000, 117.840], ["M9", 480.000, 121.840], ["M9", 480.000, 155.840], ["M9", 480.000, 159.840], ["M9", 480.000, 163.840], ["M9", 480.000, 167.840], ["M9", 480.000, 171.840], ["M9", 480.000, 205.840], ["M9", 480.000, 209.840], ["M9", 480.000, 213.840], ["M9", 480.000, 217.840], ["M9", 480.000, 221.840], ["M9", 480.000, 255.840], ["M9", 480.000, 259.840], ["M9", 480.000, 263.840], ["M9", 480.000, 267.840], ["M9", 480.000, 271.840], ["M9", 480.000, 305.840], ["M9", 480.000, 309.840], ["M9", 480.000, 313.840], ["M9", 480.000, 317.840], ["M9", 480.000, 321.840], ["M9", 480.000, 355.840], ["M9", 480.000, 359.840], ["M9", 480.000, 363.840], ["M9", 480.000, 367.840], ["M9", 480.000, 371.840], ["M9", 480.000, 405.840], ["M9", 480.000, 409.840], ["M9", 480.000, 413.840], ["M9", 480.000, 417.840], ["M9", 480.000, 421.840], ["M9", 530.000, 5.840], ["M9", 530.000, 9.840], ["M9", 530.000, 13.840], ["M9", 530.000, 17.840], ["M9", 530.000, 21.840], ["M9", 530.000, 55.840], ["M9", 530.000, 59.840], ["M9", 530.000, 63.840], ["M9", 530.000, 67.840], ["M9", 530.000, 71.840], ["M9", 530.000, 105.840], ["M9", 530.000, 109.840], ["M9", 530.000, 113.840], ["M9", 530.000, 117.840], ["M9", 530.000, 121.840], ["M9", 530.000, 155.840], ["M9", 530.000, 159.840], ["M9", 530.000, 163.840], ["M9", 530.000, 167.840], ["M9", 530.000, 171.840], ["M9", 530.000, 205.840], ["M9", 530.000, 209.840], ["M9", 530.000, 213.840], ["M9", 530.000, 217.840], ["M9", 530.000, 221.840], ["M9", 530.000, 255.840], ["M9", 530.000, 259.840], ["M9", 530.000, 263.840], ["M9", 530.000, 267.840], ["M9", 530.000, 271.840], ["M9", 530.000, 305.840], ["M9", 530.000, 309.840], ["M9", 530.000, 313.840], ["M9", 530.000, 317.840], ["M9", 530.000, 321.840], ["M9", 530.000, 355.840], ["M9", 530.000, 359.840], ["M9", 530.000, 363.840], ["M9", 530.000, 367.840], ["M9", 530.000, 371.840], ["M9", 530.000, 405.840], ["M9", 530.000, 409.840], ["M9", 530.000, 413.840], ["M9", 530.000, 417.840], ["M9", 530.000, 421.840], ["M9", 580.000, 5.840], ["M9", 580.000, 9.840], ["M9", 580.000, 13.840], ["M9", 580.000, 17.840], ["M9", 580.000, 21.840], ["M9", 580.000, 55.840], ["M9", 580.000, 59.840], ["M9", 580.000, 63.840], ["M9", 580.000, 67.840], ["M9", 580.000, 71.840], ["M9", 580.000, 105.840], ["M9", 580.000, 109.840], ["M9", 580.000, 113.840], ["M9", 580.000, 117.840], ["M9", 580.000, 121.840], ["M9", 580.000, 155.840], ["M9", 580.000, 159.840], ["M9", 580.000, 163.840], ["M9", 580.000, 167.840], ["M9", 580.000, 171.840], ["M9", 580.000, 205.840], ["M9", 580.000, 209.840], ["M9", 580.000, 213.840], ["M9", 580.000, 217.840], ["M9", 580.000, 221.840], ["M9", 580.000, 255.840], ["M9", 580.000, 259.840], ["M9", 580.000, 263.840], ["M9", 580.000, 267.840], ["M9", 580.000, 271.840], ["M9", 580.000, 305.840], ["M9", 580.000, 309.840], ["M9", 580.000, 313.840], ["M9", 580.000, 317.840], ["M9", 580.000, 321.840], ["M9", 580.000, 355.840], ["M9", 580.000, 359.840], ["M9", 580.000, 363.840], ["M9", 580.000, 367.840], ["M9", 580.000, 371.840], ["M9", 580.000, 405.840], ["M9", 580.000, 409.840], ["M9", 580.000, 413.840], ["M9", 580.000, 417.840], ["M9", 580.000, 421.840], ["M9", 630.000, 5.840], ["M9", 630.000, 9.840], ["M9", 630.000, 13.840], ["M9", 630.000, 17.840], ["M9", 630.000, 21.840], ["M9", 630.000, 55.840], ["M9", 630.000, 59.840], ["M9", 630.000, 63.840], ["M9", 630.000, 67.840], ["M9", 630.000, 71.840], ["M9", 630.000, 105.840], ["M9", 630.000, 109.840], ["M9", 630.000, 113.840], ["M9", 630.000, 117.840], ["M9", 630.000, 121.840], ["M9", 630.000, 155.840], ["M9", 630.000, 159.840], ["M9", 630.000, 163.840], ["M9", 630.000, 167.840], ["M9", 630.000, 171.840], ["M9", 630.000, 205.840], ["M9", 630.000, 209.840], ["M9", 630.000, 213.840], ["M9", 630.000, 217.840], ["M9", 630.000, 221.840], ["M9", 630.000, 255.840], ["M9", 630.000, 259.840], ["M9", 630.000, 263.840], ["M9", 630.000, 267.840], ["M9", 630.000, 271.840], ["M9", 630.000, 305.840], ["M9", 630.000, 309.840], ["M9", 630.000, 313.840], ["M9", 630.000, 317.840], ["M9", 630.000, 321.840], ["M9", 630.000, 355.840], ["M9", 630.000, 359.840], ["M9", 630.000, 363.840], ["M9", 630.000, 367.840], ["M9", 630.000, 371.840], ["M9", 630.000, 405.840], ["M9", 630.000, 409.840], ["M9", 630.000, 413.840], ["M9", 630.000, 417.840], ["M9", 630.000, 421.840], ["M9", 680.000, 5.840], ["M9", 680.000, 9.840], ["M9", 680.000, 13.840], ["M9", 680.000, 17.840], ["M9", 680.000, 21.840], ["M9", 680.000, 55.840], ["M9", 680.000, 59.840], ["M9", 680.000, 63.840], ["M9", 680.000, 67.840], ["M9", 680.000, 71.840], ["M9", 680.000, 105.840], ["M9", 680.000, 109.840], ["M9", 680.000, 113.840], ["M9", 680.000, 117.840], ["M9", 680.000, 121.840], ["M9", 680.000, 155.840], ["M9", 680.000, 159.840], ["M9", 680.000, 163.840], ["M9", 680.000, 167.840], ["M9", 680.000, 171.840], ["M9", 680.000, 205.840], ["M9", 680.000, 209.840], ["M9", 680.000, 213.840], ["M9", 680.000, 217.840], ["M9", 680.000, 221.840], ["M9", 680.000, 255.840], ["M9", 680.000, 259.840], ["M9", 680.000, 263.840], ["M9", 680.000, 267.840], ["M9", 680.000, 271.840], ["M9", 680.000, 305.840], ["M9", 680.000, 309.840], ["M9", 680.000, 313.840], ["M9", 680.000, 317.840], ["M9", 680.000, 321.840], ["M9", 680.000, 355.840], ["M9", 680.000, 359.840], ["M9", 680.000, 363.840], ["M9", 680.000, 367.840], ["M9", 680.000, 371.840], ["M9", 680.000, 405.840], ["M9", 680.000, 409.840], ["M9", 680.000, 413.840], ["M9", 680.000, 417.840], ["M9", 680.000, 421.840], ["M9", 730.000, 5.840], ["M9", 730.000, 9.840], ["M9", 730.000, 13.840], ["M9", 730.000, 17.840], ["M9", 730.000, 21.840], ["M9", 730.000, 55.840], ["M9", 730.000, 59.840], ["M9", 730.000, 63.840], ["M9", 730.000, 67.840], ["M9", 730.000, 71.840], ["M9", 730.000, 105.840], ["M9", 730.000, 109.840], ["M9", 730.000, 113.840], ["M9", 730.000, 117.840], ["M9", 730.000, 121.840], ["M9", 730.000, 155.840], ["M9", 730.000, 159.840], ["M9", 730.000, 163.840], ["M9", 730.000, 167.840], ["M9", 730.000, 171.840], ["M9", 730.000, 205.840], ["M9", 730.000, 209.840], ["M9", 730.000, 213.840], ["M9", 730.000, 217.840], ["M9", 730.000, 221.840], ["M9", 730.000, 255.840], ["M9", 730.000, 259.840], ["M9", 730.000, 263.840], ["M9", 730.000, 267.840], ["M9", 730.000, 271.840], ["M9", 730.000, 305.840], ["M9", 730.000, 309.840], ["M9", 730.000, 313.840], ["M9", 730.000, 317.840], ["M9", 730.000, 321.840], ["M9", 730.000, 355.840], ["M9", 730.000, 359.840], ["M9", 730.000, 363.840], ["M9", 730.000, 367.840], ["M9", 730.000, 371.840], ["M9", 730.000, 405.840], ["M9", 730.000, 409.840], ["M9", 730.000, 413.840], ["M9", 730.000, 417.840], ["M9", 730.000, 421.840], ["M9", 780.000, 5.840], ["M9", 780.000, 9.840], ["M9", 780.000, 13.840], ["M9", 780.000, 17.840], ["M9", 780.000, 21.840], ["M9", 780.000, 55.840], ["M9", 780.000, 59.840], ["M9", 780.000, 63.840], ["M9", 780.000, 67.840], ["M9", 780.000, 71.840], ["M9", 780.000, 105.840], ["M9", 780.000, 109.840], ["M9", 780.000, 113.840], ["M9", 780.000, 117.840], ["M9", 780.000, 121.840], ["M9", 780.000, 155.840], ["M9", 780.000, 159.840], ["M9", 780.000, 163.840], ["M9", 780.000, 167.840], ["M9", 780.000, 171.840], ["M9", 780.000, 205.840], ["M9", 780.000, 209.840], ["M9", 780.000, 213.840], ["M9", 780.000, 217.840], ["M9", 780.000, 221.840], ["M9", 780.000, 255.840], ["M9", 780.000, 259.840], ["M9", 780.000, 263.840], ["M9", 780.000, 267.840], ["M9", 780.000, 271.840], ["M9", 780.000, 305.840], ["M9", 780.000, 309.840], ["M9", 780.000, 313.840], ["M9", 780.000, 317.840], ["M9", 780.000, 321.840], ["M9", 780.000, 355.840], ["M9", 780.000, 359.840], ["M9", 780.000, 363.840], ["M9", 780.000, 367.840], ["M9", 780.000, 371.840], ["M9", 780.000, 405.840], ["M9", 780.000, 409.840], ["M9", 780.000, 413.840], ["M9", 780.000, 417.840], ["M9", 780.000, 421.840], ["M9", 830.000, 5.840], ["M9", 830.000, 9.840], ["M9", 830.000, 13.840], ["M9", 830.000, 17.840], ["M9", 830.000, 21.840], ["M9", 830.000, 55.840], ["M9", 830.000, 59.840], ["M9", 830.000, 63.840], ["M9", 830.000, 67.840], ["M9", 830.000, 71.840], ["M9", 830.000, 105.840], ["M9", 830.000, 109.840], ["M9", 830.000, 113.840], ["M9", 830.000, 117.840], ["M9", 830.000, 121.840], ["M9", 830.000, 155.840], ["M9", 830.000, 159.840], ["M9", 830.000, 163.840], ["M9", 830.000, 167.840], ["M9", 830.000, 171.840], ["M9", 830.000, 205.840], ["M9", 830.000, 209.840], ["M9", 830.000, 213.840], ["M9", 830.000, 217.840], ["M9", 830.000, 221.840], ["M9", 830.000, 255.840], ["M9", 830.000, 259.840], ["M9", 830.000, 263.840], ["M9", 830.000, 267.840], ["M9", 830.000, 271.840], ["M9", 830.000, 305.840], ["M9", 830.000, 309.840], ["M9", 830.000, 313.840], ["M9", 830.000, 317.840], ["M9", 830.000, 321.840], ["M9", 830.000, 355.840], ["M9", 830.000, 359.840], ["M9", 830.000, 363.840], ["M9", 830.000, 367.840], ["M9", 830.000, 371.840], ["M9", 830.000, 405.840], ["M9", 830.000, 409.840], ["M9", 830.000, 413.840], ["M9", 830.000, 417.840], ["M9", 830.000, 421.840]]
