include = "signoff/aps_top.limits.toml"
design = "designs/aps_top.json"

# axi_clk is core_clk gated to every other pulse inside the top, with a fixed phase.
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
reason = "asynchronous resets, each synchronized in its own domain on both edges by aps_rst_sync, with axi_clk running through every reset, power-on included"

[[crossing]]
scheme = "static"
from = ["scan_in*"]
to = ["g_slice[*].g_present.u_slice.scan_in"]
modes = ["func"]
reason = "scan data: the functional constraints leave scan_in out of timing, since every load of a scan_in port is an SI pin or a slice's scan_in (make scan-inputs-top) and scan_en at 0 selects none of them; the shift mode times these paths"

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
# VDD: 18 columns by 9 rows of bumps
sources.VDD = [["M9", 7.680, 5.840], ["M9", 7.680, 9.840], ["M9", 7.680, 13.840], ["M9", 7.680, 17.840], ["M9", 7.680, 21.840], ["M9", 7.680, 55.840], ["M9", 7.680, 59.840], ["M9", 7.680, 63.840], ["M9", 7.680, 67.840], ["M9", 7.680, 71.840], ["M9", 7.680, 105.840], ["M9", 7.680, 109.840], ["M9", 7.680, 113.840], ["M9", 7.680, 117.840], ["M9", 7.680, 121.840], ["M9", 7.680, 155.840], ["M9", 7.680, 159.840], ["M9", 7.680, 163.840], ["M9", 7.680, 167.840], ["M9", 7.680, 171.840], ["M9", 7.680, 205.840], ["M9", 7.680, 209.840], ["M9", 7.680, 213.840], ["M9", 7.680, 217.840], ["M9", 7.680, 221.840], ["M9", 7.680, 255.840], ["M9", 7.680, 259.840], ["M9", 7.680, 263.840], ["M9", 7.680, 267.840], ["M9", 7.680, 271.840], ["M9", 7.680, 305.840], ["M9", 7.680, 309.840], ["M9", 7.680, 313.840], ["M9", 7.680, 317.840], ["M9", 7.680, 321.840], ["M9", 7.680, 355.840], ["M9", 7.680, 359.840], ["M9", 7.680, 363.840], ["M9", 7.680, 367.840], ["M9", 7.680, 371.840], ["M9", 7.680, 405.840], ["M9", 7.680, 409.840], ["M9", 7.680, 413.840], ["M9", 7.680, 417.840], ["M9", 7.680, 421.840], ["M9", 55.680, 5.840], ["M9", 55.680, 9.840], ["M9", 55.680, 13.840], ["M9", 55.680, 17.840], ["M9", 55.680, 21.840], ["M9", 55.680, 55.840], ["M9", 55.680, 59.840], ["M9", 55.680, 63.840], ["M9", 55.680, 67.840], ["M9", 55.680, 71.840], ["M9", 55.680, 105.840], ["M9", 55.680, 109.840], ["M9", 55.680, 113.840], ["M9", 55.680, 117.840], ["M9", 55.680, 121.840], ["M9", 55.680, 155.840], ["M9", 55.680, 159.840], ["M9", 55.680, 163.840], ["M9", 55.680, 167.840], ["M9", 55.680, 171.840], ["M9", 55.680, 205.840], ["M9", 55.680, 209.840], ["M9", 55.680, 213.840], ["M9", 55.680, 217.840], ["M9", 55.680, 221.840], ["M9", 55.680, 255.840], ["M9", 55.680, 259.840], ["M9", 55.680, 263.840], ["M9", 55.680, 267.840], ["M9", 55.680, 271.840], ["M9", 55.680, 305.840], ["M9", 55.680, 309.840], ["M9", 55.680, 313.840], ["M9", 55.680, 317.840], ["M9", 55.680, 321.840], ["M9", 55.680, 355.840], ["M9", 55.680, 359.840], ["M9", 55.680, 363.840], ["M9", 55.680, 367.840], ["M9", 55.680, 371.840], ["M9", 55.680, 405.840], ["M9", 55.680, 409.840], ["M9", 55.680, 413.840], ["M9", 55.680, 417.840], ["M9", 55.680, 421.840], ["M9", 103.680, 5.840], ["M9", 103.680, 9.840], ["M9", 103.680, 13.840], ["M9", 103.680, 17.840], ["M9", 103.680, 21.840], ["M9", 103.680, 55.840], ["M9", 103.680, 59.840], ["M9", 103.680, 63.840], ["M9", 103.680, 67.840], ["M9", 103.680, 71.840], ["M9", 103.680, 105.840], ["M9", 103.680, 109.840], ["M9", 103.680, 113.840], ["M9", 103.680, 117.840], ["M9", 103.680, 121.840], ["M9", 103.680, 155.840], ["M9", 103.680, 159.840], ["M9", 103.680, 163.840], ["M9", 103.680, 167.840], ["M9", 103.680, 171.840], ["M9", 103.680, 205.840], ["M9", 103.680, 209.840], ["M9", 103.680, 213.840], ["M9", 103.680, 217.840], ["M9", 103.680, 221.840], ["M9", 103.680, 255.840], ["M9", 103.680, 259.840], ["M9", 103.680, 263.840], ["M9", 103.680, 267.840], ["M9", 103.680, 271.840], ["M9", 103.680, 305.840], ["M9", 103.680, 309.840], ["M9", 103.680, 313.840], ["M9", 103.680, 317.840], ["M9", 103.680, 321.840], ["M9", 103.680, 355.840], ["M9", 103.680, 359.840], ["M9", 103.680, 363.840], ["M9", 103.680, 367.840], ["M9", 103.680, 371.840], ["M9", 103.680, 405.840], ["M9", 103.680, 409.840], ["M9", 103.680, 413.840], ["M9", 103.680, 417.840], ["M9", 103.680, 421.840], ["M9", 159.680, 5.840], ["M9", 159.680, 9.840], ["M9", 159.680, 13.840], ["M9", 159.680, 17.840], ["M9", 159.680, 21.840], ["M9", 159.680, 55.840], ["M9", 159.680, 59.840], ["M9", 159.680, 63.840], ["M9", 159.680, 67.840], ["M9", 159.680, 71.840], ["M9", 159.680, 105.840], ["M9", 159.680, 109.840], ["M9", 159.680, 113.840], ["M9", 159.680, 117.840], ["M9", 159.680, 121.840], ["M9", 159.680, 155.840], ["M9", 159.680, 159.840], ["M9", 159.680, 163.840], ["M9", 159.680, 167.840], ["M9", 159.680, 171.840], ["M9", 159.680, 205.840], ["M9", 159.680, 209.840], ["M9", 159.680, 213.840], ["M9", 159.680, 217.840], ["M9", 159.680, 221.840], ["M9", 159.680, 255.840], ["M9", 159.680, 259.840], ["M9", 159.680, 263.840], ["M9", 159.680, 267.840], ["M9", 159.680, 271.840], ["M9", 159.680, 305.840], ["M9", 159.680, 309.840], ["M9", 159.680, 313.840], ["M9", 159.680, 317.840], ["M9", 159.680, 321.840], ["M9", 159.680, 355.840], ["M9", 159.680, 359.840], ["M9", 159.680, 363.840], ["M9", 159.680, 367.840], ["M9", 159.680, 371.840], ["M9", 159.680, 405.840], ["M9", 159.680, 409.840], ["M9", 159.680, 413.840], ["M9", 159.680, 417.840], ["M9", 159.680, 421.840], ["M9", 207.680, 5.840], ["M9", 207.680, 9.840], ["M9", 207.680, 13.840], ["M9", 207.680, 17.840], ["M9", 207.680, 21.840], ["M9", 207.680, 55.840], ["M9", 207.680, 59.840], ["M9", 207.680, 63.840], ["M9", 207.680, 67.840], ["M9", 207.680, 71.840], ["M9", 207.680, 105.840], ["M9", 207.680, 109.840], ["M9", 207.680, 113.840], ["M9", 207.680, 117.840], ["M9", 207.680, 121.840], ["M9", 207.680, 155.840], ["M9", 207.680, 159.840], ["M9", 207.680, 163.840], ["M9", 207.680, 167.840], ["M9", 207.680, 171.840], ["M9", 207.680, 205.840], ["M9", 207.680, 209.840], ["M9", 207.680, 213.840], ["M9", 207.680, 217.840], ["M9", 207.680, 221.840], ["M9", 207.680, 255.840], ["M9", 207.680, 259.840], ["M9", 207.680, 263.840], ["M9", 207.680, 267.840], ["M9", 207.680, 271.840], ["M9", 207.680, 305.840], ["M9", 207.680, 309.840], ["M9", 207.680, 313.840], ["M9", 207.680, 317.840], ["M9", 207.680, 321.840], ["M9", 207.680, 355.840], ["M9", 207.680, 359.840], ["M9", 207.680, 363.840], ["M9", 207.680, 367.840], ["M9", 207.680, 371.840], ["M9", 207.680, 405.840], ["M9", 207.680, 409.840], ["M9", 207.680, 413.840], ["M9", 207.680, 417.840], ["M9", 207.680, 421.840], ["M9", 255.680, 5.840], ["M9", 255.680, 9.840], ["M9", 255.680, 13.840], ["M9", 255.680, 17.840], ["M9", 255.680, 21.840], ["M9", 255.680, 55.840], ["M9", 255.680, 59.840], ["M9", 255.680, 63.840], ["M9", 255.680, 67.840], ["M9", 255.680, 71.840], ["M9", 255.680, 105.840], ["M9", 255.680, 109.840], ["M9", 255.680, 113.840], ["M9", 255.680, 117.840], ["M9", 255.680, 121.840], ["M9", 255.680, 155.840], ["M9", 255.680, 159.840], ["M9", 255.680, 163.840], ["M9", 255.680, 167.840], ["M9", 255.680, 171.840], ["M9", 255.680, 205.840], ["M9", 255.680, 209.840], ["M9", 255.680, 213.840], ["M9", 255.680, 217.840], ["M9", 255.680, 221.840], ["M9", 255.680, 255.840], ["M9", 255.680, 259.840], ["M9", 255.680, 263.840], ["M9", 255.680, 267.840], ["M9", 255.680, 271.840], ["M9", 255.680, 305.840], ["M9", 255.680, 309.840], ["M9", 255.680, 313.840], ["M9", 255.680, 317.840], ["M9", 255.680, 321.840], ["M9", 255.680, 355.840], ["M9", 255.680, 359.840], ["M9", 255.680, 363.840], ["M9", 255.680, 367.840], ["M9", 255.680, 371.840], ["M9", 255.680, 405.840], ["M9", 255.680, 409.840], ["M9", 255.680, 413.840], ["M9", 255.680, 417.840], ["M9", 255.680, 421.840], ["M9", 303.680, 5.840], ["M9", 303.680, 9.840], ["M9", 303.680, 13.840], ["M9", 303.680, 17.840], ["M9", 303.680, 21.840], ["M9", 303.680, 55.840], ["M9", 303.680, 59.840], ["M9", 303.680, 63.840], ["M9", 303.680, 67.840], ["M9", 303.680, 71.840], ["M9", 303.680, 105.840], ["M9", 303.680, 109.840], ["M9", 303.680, 113.840], ["M9", 303.680, 117.840], ["M9", 303.680, 121.840], ["M9", 303.680, 155.840], ["M9", 303.680, 159.840], ["M9", 303.680, 163.840], ["M9", 303.680, 167.840], ["M9", 303.680, 171.840], ["M9", 303.680, 205.840], ["M9", 303.680, 209.840], ["M9", 303.680, 213.840], ["M9", 303.680, 217.840], ["M9", 303.680, 221.840], ["M9", 303.680, 255.840], ["M9", 303.680, 259.840], ["M9", 303.680, 263.840], ["M9", 303.680, 267.840], ["M9", 303.680, 271.840], ["M9", 303.680, 305.840], ["M9", 303.680, 309.840], ["M9", 303.680, 313.840], ["M9", 303.680, 317.840], ["M9", 303.680, 321.840], ["M9", 303.680, 355.840], ["M9", 303.680, 359.840], ["M9", 303.680, 363.840], ["M9", 303.680, 367.840], ["M9", 303.680, 371.840], ["M9", 303.680, 405.840], ["M9", 303.680, 409.840], ["M9", 303.680, 413.840], ["M9", 303.680, 417.840], ["M9", 303.680, 421.840], ["M9", 359.680, 5.840], ["M9", 359.680, 9.840], ["M9", 359.680, 13.840], ["M9", 359.680, 17.840], ["M9", 359.680, 21.840], ["M9", 359.680, 55.840], ["M9", 359.680, 59.840], ["M9", 359.680, 63.840], ["M9", 359.680, 67.840], ["M9", 359.680, 71.840], ["M9", 359.680, 105.840], ["M9", 359.680, 109.840], ["M9", 359.680, 113.840], ["M9", 359.680, 117.840], ["M9", 359.680, 121.840], ["M9", 359.680, 155.840], ["M9", 359.680, 159.840], ["M9", 359.680, 163.840], ["M9", 359.680, 167.840], ["M9", 359.680, 171.840], ["M9", 359.680, 205.840], ["M9", 359.680, 209.840], ["M9", 359.680, 213.840], ["M9", 359.680, 217.840], ["M9", 359.680, 221.840], ["M9", 359.680, 255.840], ["M9", 359.680, 259.840], ["M9", 359.680, 263.840], ["M9", 359.680, 267.840], ["M9", 359.680, 271.840], ["M9", 359.680, 305.840], ["M9", 359.680, 309.840], ["M9", 359.680, 313.840], ["M9", 359.680, 317.840], ["M9", 359.680, 321.840], ["M9", 359.680, 355.840], ["M9", 359.680, 359.840], ["M9", 359.680, 363.840], ["M9", 359.680, 367.840], ["M9", 359.680, 371.840], ["M9", 359.680, 405.840], ["M9", 359.680, 409.840], ["M9", 359.680, 413.840], ["M9", 359.680, 417.840], ["M9", 359.680, 421.840], ["M9", 407.680, 5.840], ["M9", 407.680, 9.840], ["M9", 407.680, 13.840], ["M9", 407.680, 17.840], ["M9", 407.680, 21.840], ["M9", 407.680, 55.840], ["M9", 407.680, 59.840], ["M9", 407.680, 63.840], ["M9", 407.680, 67.840], ["M9", 407.680, 71.840], ["M9", 407.680, 105.840], ["M9", 407.680, 109.840], ["M9", 407.680, 113.840], ["M9", 407.680, 117.840], ["M9", 407.680, 121.840], ["M9", 407.680, 155.840], ["M9", 407.680, 159.840], ["M9", 407.680, 163.840], ["M9", 407.680, 167.840], ["M9", 407.680, 171.840], ["M9", 407.680, 205.840], ["M9", 407.680, 209.840], ["M9", 407.680, 213.840], ["M9", 407.680, 217.840], ["M9", 407.680, 221.840], ["M9", 407.680, 255.840], ["M9", 407.680, 259.840], ["M9", 407.680, 263.840], ["M9", 407.680, 267.840], ["M9", 407.680, 271.840], ["M9", 407.680, 305.840], ["M9", 407.680, 309.840], ["M9", 407.680, 313.840], ["M9", 407.680, 317.840], ["M9", 407.680, 321.840], ["M9", 407.680, 355.840], ["M9", 407.680, 359.840], ["M9", 407.680, 363.840], ["M9", 407.680, 367.840], ["M9", 407.680, 371.840], ["M9", 407.680, 405.840], ["M9", 407.680, 409.840], ["M9", 407.680, 413.840], ["M9", 407.680, 417.840], ["M9", 407.680, 421.840], ["M9", 455.680, 5.840], ["M9", 455.680, 9.840], ["M9", 455.680, 13.840], ["M9", 455.680, 17.840], ["M9", 455.680, 21.840], ["M9", 455.680, 55.840], ["M9", 455.680, 59.840], ["M9", 455.680, 63.840], ["M9", 455.680, 67.840], ["M9", 455.680, 71.840], ["M9", 455.680, 105.840], ["M9", 455.680, 109.840], ["M9", 455.680, 113.840], ["M9", 455.680, 117.840], ["M9", 455.680, 121.840], ["M9", 455.680, 155.840], ["M9", 455.680, 159.840], ["M9", 455.680, 163.840], ["M9", 455.680, 167.840], ["M9", 455.680, 171.840], ["M9", 455.680, 205.840], ["M9", 455.680, 209.840], ["M9", 455.680, 213.840], ["M9", 455.680, 217.840], ["M9", 455.680, 221.840], ["M9", 455.680, 255.840], ["M9", 455.680, 259.840], ["M9", 455.680, 263.840], ["M9", 455.680, 267.840], ["M9", 455.680, 271.840], ["M9", 455.680, 305.840], ["M9", 455.680, 309.840], ["M9", 455.680, 313.840], ["M9", 455.680, 317.840], ["M9", 455.680, 321.840], ["M9", 455.680, 355.840], ["M9", 455.680, 359.840], ["M9", 455.680, 363.840], ["M9", 455.680, 367.840], ["M9", 455.680, 371.840], ["M9", 455.680, 405.840], ["M9", 455.680, 409.840], ["M9", 455.680, 413.840], ["M9", 455.680, 417.840], ["M9", 455.680, 421.840], ["M9", 503.680, 5.840], ["M9", 503.680, 9.840], ["M9", 503.680, 13.840], ["M9", 503.680, 17.840], ["M9", 503.680, 21.840], ["M9", 503.680, 55.840], ["M9", 503.680, 59.840], ["M9", 503.680, 63.840], ["M9", 503.680, 67.840], ["M9", 503.680, 71.840], ["M9", 503.680, 105.840], ["M9", 503.680, 109.840], ["M9", 503.680, 113.840], ["M9", 503.680, 117.840], ["M9", 503.680, 121.840], ["M9", 503.680, 155.840], ["M9", 503.680, 159.840], ["M9", 503.680, 163.840], ["M9", 503.680, 167.840], ["M9", 503.680, 171.840], ["M9", 503.680, 205.840], ["M9", 503.680, 209.840], ["M9", 503.680, 213.840], ["M9", 503.680, 217.840], ["M9", 503.680, 221.840], ["M9", 503.680, 255.840], ["M9", 503.680, 259.840], ["M9", 503.680, 263.840], ["M9", 503.680, 267.840], ["M9", 503.680, 271.840], ["M9", 503.680, 305.840], ["M9", 503.680, 309.840], ["M9", 503.680, 313.840], ["M9", 503.680, 317.840], ["M9", 503.680, 321.840], ["M9", 503.680, 355.840], ["M9", 503.680, 359.840], ["M9", 503.680, 363.840], ["M9", 503.680, 367.840], ["M9", 503.680, 371.840], ["M9", 503.680, 405.840], ["M9", 503.680, 409.840], ["M9", 503.680, 413.840], ["M9", 503.680, 417.840], ["M9", 503.680, 421.840], ["M9", 559.680, 5.840], ["M9", 559.680, 9.840], ["M9", 559.680, 13.840], ["M9", 559.680, 17.840], ["M9", 559.680, 21.840], ["M9", 559.680, 55.840], ["M9", 559.680, 59.840], ["M9", 559.680, 63.840], ["M9", 559.680, 67.840], ["M9", 559.680, 71.840], ["M9", 559.680, 105.840], ["M9", 559.680, 109.840], ["M9", 559.680, 113.840], ["M9", 559.680, 117.840], ["M9", 559.680, 121.840], ["M9", 559.680, 155.840], ["M9", 559.680, 159.840], ["M9", 559.680, 163.840], ["M9", 559.680, 167.840], ["M9", 559.680, 171.840], ["M9", 559.680, 205.840], ["M9", 559.680, 209.840], ["M9", 559.680, 213.840], ["M9", 559.680, 217.840], ["M9", 559.680, 221.840], ["M9", 559.680, 255.840], ["M9", 559.680, 259.840], ["M9", 559.680, 263.840], ["M9", 559.680, 267.840], ["M9", 559.680, 271.840], ["M9", 559.680, 305.840], ["M9", 559.680, 309.840], ["M9", 559.680, 313.840], ["M9", 559.680, 317.840], ["M9", 559.680, 321.840], ["M9", 559.680, 355.840], ["M9", 559.680, 359.840], ["M9", 559.680, 363.840], ["M9", 559.680, 367.840], ["M9", 559.680, 371.840], ["M9", 559.680, 405.840], ["M9", 559.680, 409.840], ["M9", 559.680, 413.840], ["M9", 559.680, 417.840], ["M9", 559.680, 421.840], ["M9", 607.680, 5.840], ["M9", 607.680, 9.840], ["M9", 607.680, 13.840], ["M9", 607.680, 17.840], ["M9", 607.680, 21.840], ["M9", 607.680, 55.840], ["M9", 607.680, 59.840], ["M9", 607.680, 63.840], ["M9", 607.680, 67.840], ["M9", 607.680, 71.840], ["M9", 607.680, 105.840], ["M9", 607.680, 109.840], ["M9", 607.680, 113.840], ["M9", 607.680, 117.840], ["M9", 607.680, 121.840], ["M9", 607.680, 155.840], ["M9", 607.680, 159.840], ["M9", 607.680, 163.840], ["M9", 607.680, 167.840], ["M9", 607.680, 171.840], ["M9", 607.680, 205.840], ["M9", 607.680, 209.840], ["M9", 607.680, 213.840], ["M9", 607.680, 217.840], ["M9", 607.680, 221.840], ["M9", 607.680, 255.840], ["M9", 607.680, 259.840], ["M9", 607.680, 263.840], ["M9", 607.680, 267.840], ["M9", 607.680, 271.840], ["M9", 607.680, 305.840], ["M9", 607.680, 309.840], ["M9", 607.680, 313.840], ["M9", 607.680, 317.840], ["M9", 607.680, 321.840], ["M9", 607.680, 355.840], ["M9", 607.680, 359.840], ["M9", 607.680, 363.840], ["M9", 607.680, 367.840], ["M9", 607.680, 371.840], ["M9", 607.680, 405.840], ["M9", 607.680, 409.840], ["M9", 607.680, 413.840], ["M9", 607.680, 417.840], ["M9", 607.680, 421.840], ["M9", 655.680, 5.840], ["M9", 655.680, 9.840], ["M9", 655.680, 13.840], ["M9", 655.680, 17.840], ["M9", 655.680, 21.840], ["M9", 655.680, 55.840], ["M9", 655.680, 59.840], ["M9", 655.680, 63.840], ["M9", 655.680, 67.840], ["M9", 655.680, 71.840], ["M9", 655.680, 105.840], ["M9", 655.680, 109.840], ["M9", 655.680, 113.840], ["M9", 655.680, 117.840], ["M9", 655.680, 121.840], ["M9", 655.680, 155.840], ["M9", 655.680, 159.840], ["M9", 655.680, 163.840], ["M9", 655.680, 167.840], ["M9", 655.680, 171.840], ["M9", 655.680, 205.840], ["M9", 655.680, 209.840], ["M9", 655.680, 213.840], ["M9", 655.680, 217.840], ["M9", 655.680, 221.840], ["M9", 655.680, 255.840], ["M9", 655.680, 259.840], ["M9", 655.680, 263.840], ["M9", 655.680, 267.840], ["M9", 655.680, 271.840], ["M9", 655.680, 305.840], ["M9", 655.680, 309.840], ["M9", 655.680, 313.840], ["M9", 655.680, 317.840], ["M9", 655.680, 321.840], ["M9", 655.680, 355.840], ["M9", 655.680, 359.840], ["M9", 655.680, 363.840], ["M9", 655.680, 367.840], ["M9", 655.680, 371.840], ["M9", 655.680, 405.840], ["M9", 655.680, 409.840], ["M9", 655.680, 413.840], ["M9", 655.680, 417.840], ["M9", 655.680, 421.840], ["M9", 711.680, 5.840], ["M9", 711.680, 9.840], ["M9", 711.680, 13.840], ["M9", 711.680, 17.840], ["M9", 711.680, 21.840], ["M9", 711.680, 55.840], ["M9", 711.680, 59.840], ["M9", 711.680, 63.840], ["M9", 711.680, 67.840], ["M9", 711.680, 71.840], ["M9", 711.680, 105.840], ["M9", 711.680, 109.840], ["M9", 711.680, 113.840], ["M9", 711.680, 117.840], ["M9", 711.680, 121.840], ["M9", 711.680, 155.840], ["M9", 711.680, 159.840], ["M9", 711.680, 163.840], ["M9", 711.680, 167.840], ["M9", 711.680, 171.840], ["M9", 711.680, 205.840], ["M9", 711.680, 209.840], ["M9", 711.680, 213.840], ["M9", 711.680, 217.840], ["M9", 711.680, 221.840], ["M9", 711.680, 255.840], ["M9", 711.680, 259.840], ["M9", 711.680, 263.840], ["M9", 711.680, 267.840], ["M9", 711.680, 271.840], ["M9", 711.680, 305.840], ["M9", 711.680, 309.840], ["M9", 711.680, 313.840], ["M9", 711.680, 317.840], ["M9", 711.680, 321.840], ["M9", 711.680, 355.840], ["M9", 711.680, 359.840], ["M9", 711.680, 363.840], ["M9", 711.680, 367.840], ["M9", 711.680, 371.840], ["M9", 711.680, 405.840], ["M9", 711.680, 409.840], ["M9", 711.680, 413.840], ["M9", 711.680, 417.840], ["M9", 711.680, 421.840], ["M9", 759.680, 5.840], ["M9", 759.680, 9.840], ["M9", 759.680, 13.840], ["M9", 759.680, 17.840], ["M9", 759.680, 21.840], ["M9", 759.680, 55.840], ["M9", 759.680, 59.840], ["M9", 759.680, 63.840], ["M9", 759.680, 67.840], ["M9", 759.680, 71.840], ["M9", 759.680, 105.840], ["M9", 759.680, 109.840], ["M9", 759.680, 113.840], ["M9", 759.680, 117.840], ["M9", 759.680, 121.840], ["M9", 759.680, 155.840], ["M9", 759.680, 159.840], ["M9", 759.680, 163.840], ["M9", 759.680, 167.840], ["M9", 759.680, 171.840], ["M9", 759.680, 205.840], ["M9", 759.680, 209.840], ["M9", 759.680, 213.840], ["M9", 759.680, 217.840], ["M9", 759.680, 221.840], ["M9", 759.680, 255.840], ["M9", 759.680, 259.840], ["M9", 759.680, 263.840], ["M9", 759.680, 267.840], ["M9", 759.680, 271.840], ["M9", 759.680, 305.840], ["M9", 759.680, 309.840], ["M9", 759.680, 313.840], ["M9", 759.680, 317.840], ["M9", 759.680, 321.840], ["M9", 759.680, 355.840], ["M9", 759.680, 359.840], ["M9", 759.680, 363.840], ["M9", 759.680, 367.840], ["M9", 759.680, 371.840], ["M9", 759.680, 405.840], ["M9", 759.680, 409.840], ["M9", 759.680, 413.840], ["M9", 759.680, 417.840], ["M9", 759.680, 421.840], ["M9", 807.680, 5.840], ["M9", 807.680, 9.840], ["M9", 807.680, 13.840], ["M9", 807.680, 17.840], ["M9", 807.680, 21.840], ["M9", 807.680, 55.840], ["M9", 807.680, 59.840], ["M9", 807.680, 63.840], ["M9", 807.680, 67.840], ["M9", 807.680, 71.840], ["M9", 807.680, 105.840], ["M9", 807.680, 109.840], ["M9", 807.680, 113.840], ["M9", 807.680, 117.840], ["M9", 807.680, 121.840], ["M9", 807.680, 155.840], ["M9", 807.680, 159.840], ["M9", 807.680, 163.840], ["M9", 807.680, 167.840], ["M9", 807.680, 171.840], ["M9", 807.680, 205.840], ["M9", 807.680, 209.840], ["M9", 807.680, 213.840], ["M9", 807.680, 217.840], ["M9", 807.680, 221.840], ["M9", 807.680, 255.840], ["M9", 807.680, 259.840], ["M9", 807.680, 263.840], ["M9", 807.680, 267.840], ["M9", 807.680, 271.840], ["M9", 807.680, 305.840], ["M9", 807.680, 309.840], ["M9", 807.680, 313.840], ["M9", 807.680, 317.840], ["M9", 807.680, 321.840], ["M9", 807.680, 355.840], ["M9", 807.680, 359.840], ["M9", 807.680, 363.840], ["M9", 807.680, 367.840], ["M9", 807.680, 371.840], ["M9", 807.680, 405.840], ["M9", 807.680, 409.840], ["M9", 807.680, 413.840], ["M9", 807.680, 417.840], ["M9", 807.680, 421.840], ["M9", 847.680, 5.840], ["M9", 847.680, 9.840], ["M9", 847.680, 13.840], ["M9", 847.680, 17.840], ["M9", 847.680, 21.840], ["M9", 847.680, 55.840], ["M9", 847.680, 59.840], ["M9", 847.680, 63.840], ["M9", 847.680, 67.840], ["M9", 847.680, 71.840], ["M9", 847.680, 105.840], ["M9", 847.680, 109.840], ["M9", 847.680, 113.840], ["M9", 847.680, 117.840], ["M9", 847.680, 121.840], ["M9", 847.680, 155.840], ["M9", 847.680, 159.840], ["M9", 847.680, 163.840], ["M9", 847.680, 167.840], ["M9", 847.680, 171.840], ["M9", 847.680, 205.840], ["M9", 847.680, 209.840], ["M9", 847.680, 213.840], ["M9", 847.680, 217.840], ["M9", 847.680, 221.840], ["M9", 847.680, 255.840], ["M9", 847.680, 259.840], ["M9", 847.680, 263.840], ["M9", 847.680, 267.840], ["M9", 847.680, 271.840], ["M9", 847.680, 305.840], ["M9", 847.680, 309.840], ["M9", 847.680, 313.840], ["M9", 847.680, 317.840], ["M9", 847.680, 321.840], ["M9", 847.680, 355.840], ["M9", 847.680, 359.840], ["M9", 847.680, 363.840], ["M9", 847.680, 367.840], ["M9", 847.680, 371.840], ["M9", 847.680, 405.840], ["M9", 847.680, 409.840], ["M9", 847.680, 413.840], ["M9", 847.680, 417.840], ["M9", 847.680, 421.840]]
# VSS: 17 columns by 9 rows of bumps
sources.VSS = [["M9", 35.680, 5.840], ["M9", 35.680, 9.840], ["M9", 35.680, 13.840], ["M9", 35.680, 17.840], ["M9", 35.680, 21.840], ["M9", 35.680, 55.840], ["M9", 35.680, 59.840], ["M9", 35.680, 63.840], ["M9", 35.680, 67.840], ["M9", 35.680, 71.840], ["M9", 35.680, 105.840], ["M9", 35.680, 109.840], ["M9", 35.680, 113.840], ["M9", 35.680, 117.840], ["M9", 35.680, 121.840], ["M9", 35.680, 155.840], ["M9", 35.680, 159.840], ["M9", 35.680, 163.840], ["M9", 35.680, 167.840], ["M9", 35.680, 171.840], ["M9", 35.680, 205.840], ["M9", 35.680, 209.840], ["M9", 35.680, 213.840], ["M9", 35.680, 217.840], ["M9", 35.680, 221.840], ["M9", 35.680, 255.840], ["M9", 35.680, 259.840], ["M9", 35.680, 263.840], ["M9", 35.680, 267.840], ["M9", 35.680, 271.840], ["M9", 35.680, 305.840], ["M9", 35.680, 309.840], ["M9", 35.680, 313.840], ["M9", 35.680, 317.840], ["M9", 35.680, 321.840], ["M9", 35.680, 355.840], ["M9", 35.680, 359.840], ["M9", 35.680, 363.840], ["M9", 35.680, 367.840], ["M9", 35.680, 371.840], ["M9", 35.680, 405.840], ["M9", 35.680, 409.840], ["M9", 35.680, 413.840], ["M9", 35.680, 417.840], ["M9", 35.680, 421.840], ["M9", 83.680, 5.840], ["M9", 83.680, 9.840], ["M9", 83.680, 13.840], ["M9", 83.680, 17.840], ["M9", 83.680, 21.840], ["M9", 83.680, 55.840], ["M9", 83.680, 59.840], ["M9", 83.680, 63.840], ["M9", 83.680, 67.840], ["M9", 83.680, 71.840], ["M9", 83.680, 105.840], ["M9", 83.680, 109.840], ["M9", 83.680, 113.840], ["M9", 83.680, 117.840], ["M9", 83.680, 121.840], ["M9", 83.680, 155.840], ["M9", 83.680, 159.840], ["M9", 83.680, 163.840], ["M9", 83.680, 167.840], ["M9", 83.680, 171.840], ["M9", 83.680, 205.840], ["M9", 83.680, 209.840], ["M9", 83.680, 213.840], ["M9", 83.680, 217.840], ["M9", 83.680, 221.840], ["M9", 83.680, 255.840], ["M9", 83.680, 259.840], ["M9", 83.680, 263.840], ["M9", 83.680, 267.840], ["M9", 83.680, 271.840], ["M9", 83.680, 305.840], ["M9", 83.680, 309.840], ["M9", 83.680, 313.840], ["M9", 83.680, 317.840], ["M9", 83.680, 321.840], ["M9", 83.680, 355.840], ["M9", 83.680, 359.840], ["M9", 83.680, 363.840], ["M9", 83.680, 367.840], ["M9", 83.680, 371.840], ["M9", 83.680, 405.840], ["M9", 83.680, 409.840], ["M9", 83.680, 413.840], ["M9", 83.680, 417.840], ["M9", 83.680, 421.840], ["M9", 131.680, 5.840], ["M9", 131.680, 9.840], ["M9", 131.680, 13.840], ["M9", 131.680, 17.840], ["M9", 131.680, 21.840], ["M9", 131.680, 55.840], ["M9", 131.680, 59.840], ["M9", 131.680, 63.840], ["M9", 131.680, 67.840], ["M9", 131.680, 71.840], ["M9", 131.680, 105.840], ["M9", 131.680, 109.840], ["M9", 131.680, 113.840], ["M9", 131.680, 117.840], ["M9", 131.680, 121.840], ["M9", 131.680, 155.840], ["M9", 131.680, 159.840], ["M9", 131.680, 163.840], ["M9", 131.680, 167.840], ["M9", 131.680, 171.840], ["M9", 131.680, 205.840], ["M9", 131.680, 209.840], ["M9", 131.680, 213.840], ["M9", 131.680, 217.840], ["M9", 131.680, 221.840], ["M9", 131.680, 255.840], ["M9", 131.680, 259.840], ["M9", 131.680, 263.840], ["M9", 131.680, 267.840], ["M9", 131.680, 271.840], ["M9", 131.680, 305.840], ["M9", 131.680, 309.840], ["M9", 131.680, 313.840], ["M9", 131.680, 317.840], ["M9", 131.680, 321.840], ["M9", 131.680, 355.840], ["M9", 131.680, 359.840], ["M9", 131.680, 363.840], ["M9", 131.680, 367.840], ["M9", 131.680, 371.840], ["M9", 131.680, 405.840], ["M9", 131.680, 409.840], ["M9", 131.680, 413.840], ["M9", 131.680, 417.840], ["M9", 131.680, 421.840], ["M9", 179.680, 5.840], ["M9", 179.680, 9.840], ["M9", 179.680, 13.840], ["M9", 179.680, 17.840], ["M9", 179.680, 21.840], ["M9", 179.680, 55.840], ["M9", 179.680, 59.840], ["M9", 179.680, 63.840], ["M9", 179.680, 67.840], ["M9", 179.680, 71.840], ["M9", 179.680, 105.840], ["M9", 179.680, 109.840], ["M9", 179.680, 113.840], ["M9", 179.680, 117.840], ["M9", 179.680, 121.840], ["M9", 179.680, 155.840], ["M9", 179.680, 159.840], ["M9", 179.680, 163.840], ["M9", 179.680, 167.840], ["M9", 179.680, 171.840], ["M9", 179.680, 205.840], ["M9", 179.680, 209.840], ["M9", 179.680, 213.840], ["M9", 179.680, 217.840], ["M9", 179.680, 221.840], ["M9", 179.680, 255.840], ["M9", 179.680, 259.840], ["M9", 179.680, 263.840], ["M9", 179.680, 267.840], ["M9", 179.680, 271.840], ["M9", 179.680, 305.840], ["M9", 179.680, 309.840], ["M9", 179.680, 313.840], ["M9", 179.680, 317.840], ["M9", 179.680, 321.840], ["M9", 179.680, 355.840], ["M9", 179.680, 359.840], ["M9", 179.680, 363.840], ["M9", 179.680, 367.840], ["M9", 179.680, 371.840], ["M9", 179.680, 405.840], ["M9", 179.680, 409.840], ["M9", 179.680, 413.840], ["M9", 179.680, 417.840], ["M9", 179.680, 421.840], ["M9", 235.680, 5.840], ["M9", 235.680, 9.840], ["M9", 235.680, 13.840], ["M9", 235.680, 17.840], ["M9", 235.680, 21.840], ["M9", 235.680, 55.840], ["M9", 235.680, 59.840], ["M9", 235.680, 63.840], ["M9", 235.680, 67.840], ["M9", 235.680, 71.840], ["M9", 235.680, 105.840], ["M9", 235.680, 109.840], ["M9", 235.680, 113.840], ["M9", 235.680, 117.840], ["M9", 235.680, 121.840], ["M9", 235.680, 155.840], ["M9", 235.680, 159.840], ["M9", 235.680, 163.840], ["M9", 235.680, 167.840], ["M9", 235.680, 171.840], ["M9", 235.680, 205.840], ["M9", 235.680, 209.840], ["M9", 235.680, 213.840], ["M9", 235.680, 217.840], ["M9", 235.680, 221.840], ["M9", 235.680, 255.840], ["M9", 235.680, 259.840], ["M9", 235.680, 263.840], ["M9", 235.680, 267.840], ["M9", 235.680, 271.840], ["M9", 235.680, 305.840], ["M9", 235.680, 309.840], ["M9", 235.680, 313.840], ["M9", 235.680, 317.840], ["M9", 235.680, 321.840], ["M9", 235.680, 355.840], ["M9", 235.680, 359.840], ["M9", 235.680, 363.840], ["M9", 235.680, 367.840], ["M9", 235.680, 371.840], ["M9", 235.680, 405.840], ["M9", 235.680, 409.840], ["M9", 235.680, 413.840], ["M9", 235.680, 417.840], ["M9", 235.680, 421.840], ["M9", 283.680, 5.840], ["M9", 283.680, 9.840], ["M9", 283.680, 13.840], ["M9", 283.680, 17.840], ["M9", 283.680, 21.840], ["M9", 283.680, 55.840], ["M9", 283.680, 59.840], ["M9", 283.680, 63.840], ["M9", 283.680, 67.840], ["M9", 283.680, 71.840], ["M9", 283.680, 105.840], ["M9", 283.680, 109.840], ["M9", 283.680, 113.840], ["M9", 283.680, 117.840], ["M9", 283.680, 121.840], ["M9", 283.680, 155.840], ["M9", 283.680, 159.840], ["M9", 283.680, 163.840], ["M9", 283.680, 167.840], ["M9", 283.680, 171.840], ["M9", 283.680, 205.840], ["M9", 283.680, 209.840], ["M9", 283.680, 213.840], ["M9", 283.680, 217.840], ["M9", 283.680, 221.840], ["M9", 283.680, 255.840], ["M9", 283.680, 259.840], ["M9", 283.680, 263.840], ["M9", 283.680, 267.840], ["M9", 283.680, 271.840], ["M9", 283.680, 305.840], ["M9", 283.680, 309.840], ["M9", 283.680, 313.840], ["M9", 283.680, 317.840], ["M9", 283.680, 321.840], ["M9", 283.680, 355.840], ["M9", 283.680, 359.840], ["M9", 283.680, 363.840], ["M9", 283.680, 367.840], ["M9", 283.680, 371.840], ["M9", 283.680, 405.840], ["M9", 283.680, 409.840], ["M9", 283.680, 413.840], ["M9", 283.680, 417.840], ["M9", 283.680, 421.840], ["M9", 331.680, 5.840], ["M9", 331.680, 9.840], ["M9", 331.680, 13.840], ["M9", 331.680, 17.840], ["M9", 331.680, 21.840], ["M9", 331.680, 55.840], ["M9", 331.680, 59.840], ["M9", 331.680, 63.840], ["M9", 331.680, 67.840], ["M9", 331.680, 71.840], ["M9", 331.680, 105.840], ["M9", 331.680, 109.840], ["M9", 331.680, 113.840], ["M9", 331.680, 117.840], ["M9", 331.680, 121.840], ["M9", 331.680, 155.840], ["M9", 331.680, 159.840], ["M9", 331.680, 163.840], ["M9", 331.680, 167.840], ["M9", 331.680, 171.840], ["M9", 331.680, 205.840], ["M9", 331.680, 209.840], ["M9", 331.680, 213.840], ["M9", 331.680, 217.840], ["M9", 331.680, 221.840], ["M9", 331.680, 255.840], ["M9", 331.680, 259.840], ["M9", 331.680, 263.840], ["M9", 331.680, 267.840], ["M9", 331.680, 271.840], ["M9", 331.680, 305.840], ["M9", 331.680, 309.840], ["M9", 331.680, 313.840], ["M9", 331.680, 317.840], ["M9", 331.680, 321.840], ["M9", 331.680, 355.840], ["M9", 331.680, 359.840], ["M9", 331.680, 363.840], ["M9", 331.680, 367.840], ["M9", 331.680, 371.840], ["M9", 331.680, 405.840], ["M9", 331.680, 409.840], ["M9", 331.680, 413.840], ["M9", 331.680, 417.840], ["M9", 331.680, 421.840], ["M9", 379.680, 5.840], ["M9", 379.680, 9.840], ["M9", 379.680, 13.840], ["M9", 379.680, 17.840], ["M9", 379.680, 21.840], ["M9", 379.680, 55.840], ["M9", 379.680, 59.840], ["M9", 379.680, 63.840], ["M9", 379.680, 67.840], ["M9", 379.680, 71.840], ["M9", 379.680, 105.840], ["M9", 379.680, 109.840], ["M9", 379.680, 113.840], ["M9", 379.680, 117.840], ["M9", 379.680, 121.840], ["M9", 379.680, 155.840], ["M9", 379.680, 159.840], ["M9", 379.680, 163.840], ["M9", 379.680, 167.840], ["M9", 379.680, 171.840], ["M9", 379.680, 205.840], ["M9", 379.680, 209.840], ["M9", 379.680, 213.840], ["M9", 379.680, 217.840], ["M9", 379.680, 221.840], ["M9", 379.680, 255.840], ["M9", 379.680, 259.840], ["M9", 379.680, 263.840], ["M9", 379.680, 267.840], ["M9", 379.680, 271.840], ["M9", 379.680, 305.840], ["M9", 379.680, 309.840], ["M9", 379.680, 313.840], ["M9", 379.680, 317.840], ["M9", 379.680, 321.840], ["M9", 379.680, 355.840], ["M9", 379.680, 359.840], ["M9", 379.680, 363.840], ["M9", 379.680, 367.840], ["M9", 379.680, 371.840], ["M9", 379.680, 405.840], ["M9", 379.680, 409.840], ["M9", 379.680, 413.840], ["M9", 379.680, 417.840], ["M9", 379.680, 421.840], ["M9", 435.680, 5.840], ["M9", 435.680, 9.840], ["M9", 435.680, 13.840], ["M9", 435.680, 17.840], ["M9", 435.680, 21.840], ["M9", 435.680, 55.840], ["M9", 435.680, 59.840], ["M9", 435.680, 63.840], ["M9", 435.680, 67.840], ["M9", 435.680, 71.840], ["M9", 435.680, 105.840], ["M9", 435.680, 109.840], ["M9", 435.680, 113.840], ["M9", 435.680, 117.840], ["M9", 435.680, 121.840], ["M9", 435.680, 155.840], ["M9", 435.680, 159.840], ["M9", 435.680, 163.840], ["M9", 435.680, 167.840], ["M9", 435.680, 171.840], ["M9", 435.680, 205.840], ["M9", 435.680, 209.840], ["M9", 435.680, 213.840], ["M9", 435.680, 217.840], ["M9", 435.680, 221.840], ["M9", 435.680, 255.840], ["M9", 435.680, 259.840], ["M9", 435.680, 263.840], ["M9", 435.680, 267.840], ["M9", 435.680, 271.840], ["M9", 435.680, 305.840], ["M9", 435.680, 309.840], ["M9", 435.680, 313.840], ["M9", 435.680, 317.840], ["M9", 435.680, 321.840], ["M9", 435.680, 355.840], ["M9", 435.680, 359.840], ["M9", 435.680, 363.840], ["M9", 435.680, 367.840], ["M9", 435.680, 371.840], ["M9", 435.680, 405.840], ["M9", 435.680, 409.840], ["M9", 435.680, 413.840], ["M9", 435.680, 417.840], ["M9", 435.680, 421.840], ["M9", 483.680, 5.840], ["M9", 483.680, 9.840], ["M9", 483.680, 13.840], ["M9", 483.680, 17.840], ["M9", 483.680, 21.840], ["M9", 483.680, 55.840], ["M9", 483.680, 59.840], ["M9", 483.680, 63.840], ["M9", 483.680, 67.840], ["M9", 483.680, 71.840], ["M9", 483.680, 105.840], ["M9", 483.680, 109.840], ["M9", 483.680, 113.840], ["M9", 483.680, 117.840], ["M9", 483.680, 121.840], ["M9", 483.680, 155.840], ["M9", 483.680, 159.840], ["M9", 483.680, 163.840], ["M9", 483.680, 167.840], ["M9", 483.680, 171.840], ["M9", 483.680, 205.840], ["M9", 483.680, 209.840], ["M9", 483.680, 213.840], ["M9", 483.680, 217.840], ["M9", 483.680, 221.840], ["M9", 483.680, 255.840], ["M9", 483.680, 259.840], ["M9", 483.680, 263.840], ["M9", 483.680, 267.840], ["M9", 483.680, 271.840], ["M9", 483.680, 305.840], ["M9", 483.680, 309.840], ["M9", 483.680, 313.840], ["M9", 483.680, 317.840], ["M9", 483.680, 321.840], ["M9", 483.680, 355.840], ["M9", 483.680, 359.840], ["M9", 483.680, 363.840], ["M9", 483.680, 367.840], ["M9", 483.680, 371.840], ["M9", 483.680, 405.840], ["M9", 483.680, 409.840], ["M9", 483.680, 413.840], ["M9", 483.680, 417.840], ["M9", 483.680, 421.840], ["M9", 531.680, 5.840], ["M9", 531.680, 9.840], ["M9", 531.680, 13.840], ["M9", 531.680, 17.840], ["M9", 531.680, 21.840], ["M9", 531.680, 55.840], ["M9", 531.680, 59.840], ["M9", 531.680, 63.840], ["M9", 531.680, 67.840], ["M9", 531.680, 71.840], ["M9", 531.680, 105.840], ["M9", 531.680, 109.840], ["M9", 531.680, 113.840], ["M9", 531.680, 117.840], ["M9", 531.680, 121.840], ["M9", 531.680, 155.840], ["M9", 531.680, 159.840], ["M9", 531.680, 163.840], ["M9", 531.680, 167.840], ["M9", 531.680, 171.840], ["M9", 531.680, 205.840], ["M9", 531.680, 209.840], ["M9", 531.680, 213.840], ["M9", 531.680, 217.840], ["M9", 531.680, 221.840], ["M9", 531.680, 255.840], ["M9", 531.680, 259.840], ["M9", 531.680, 263.840], ["M9", 531.680, 267.840], ["M9", 531.680, 271.840], ["M9", 531.680, 305.840], ["M9", 531.680, 309.840], ["M9", 531.680, 313.840], ["M9", 531.680, 317.840], ["M9", 531.680, 321.840], ["M9", 531.680, 355.840], ["M9", 531.680, 359.840], ["M9", 531.680, 363.840], ["M9", 531.680, 367.840], ["M9", 531.680, 371.840], ["M9", 531.680, 405.840], ["M9", 531.680, 409.840], ["M9", 531.680, 413.840], ["M9", 531.680, 417.840], ["M9", 531.680, 421.840], ["M9", 579.680, 5.840], ["M9", 579.680, 9.840], ["M9", 579.680, 13.840], ["M9", 579.680, 17.840], ["M9", 579.680, 21.840], ["M9", 579.680, 55.840], ["M9", 579.680, 59.840], ["M9", 579.680, 63.840], ["M9", 579.680, 67.840], ["M9", 579.680, 71.840], ["M9", 579.680, 105.840], ["M9", 579.680, 109.840], ["M9", 579.680, 113.840], ["M9", 579.680, 117.840], ["M9", 579.680, 121.840], ["M9", 579.680, 155.840], ["M9", 579.680, 159.840], ["M9", 579.680, 163.840], ["M9", 579.680, 167.840], ["M9", 579.680, 171.840], ["M9", 579.680, 205.840], ["M9", 579.680, 209.840], ["M9", 579.680, 213.840], ["M9", 579.680, 217.840], ["M9", 579.680, 221.840], ["M9", 579.680, 255.840], ["M9", 579.680, 259.840], ["M9", 579.680, 263.840], ["M9", 579.680, 267.840], ["M9", 579.680, 271.840], ["M9", 579.680, 305.840], ["M9", 579.680, 309.840], ["M9", 579.680, 313.840], ["M9", 579.680, 317.840], ["M9", 579.680, 321.840], ["M9", 579.680, 355.840], ["M9", 579.680, 359.840], ["M9", 579.680, 363.840], ["M9", 579.680, 367.840], ["M9", 579.680, 371.840], ["M9", 579.680, 405.840], ["M9", 579.680, 409.840], ["M9", 579.680, 413.840], ["M9", 579.680, 417.840], ["M9", 579.680, 421.840], ["M9", 635.680, 5.840], ["M9", 635.680, 9.840], ["M9", 635.680, 13.840], ["M9", 635.680, 17.840], ["M9", 635.680, 21.840], ["M9", 635.680, 55.840], ["M9", 635.680, 59.840], ["M9", 635.680, 63.840], ["M9", 635.680, 67.840], ["M9", 635.680, 71.840], ["M9", 635.680, 105.840], ["M9", 635.680, 109.840], ["M9", 635.680, 113.840], ["M9", 635.680, 117.840], ["M9", 635.680, 121.840], ["M9", 635.680, 155.840], ["M9", 635.680, 159.840], ["M9", 635.680, 163.840], ["M9", 635.680, 167.840], ["M9", 635.680, 171.840], ["M9", 635.680, 205.840], ["M9", 635.680, 209.840], ["M9", 635.680, 213.840], ["M9", 635.680, 217.840], ["M9", 635.680, 221.840], ["M9", 635.680, 255.840], ["M9", 635.680, 259.840], ["M9", 635.680, 263.840], ["M9", 635.680, 267.840], ["M9", 635.680, 271.840], ["M9", 635.680, 305.840], ["M9", 635.680, 309.840], ["M9", 635.680, 313.840], ["M9", 635.680, 317.840], ["M9", 635.680, 321.840], ["M9", 635.680, 355.840], ["M9", 635.680, 359.840], ["M9", 635.680, 363.840], ["M9", 635.680, 367.840], ["M9", 635.680, 371.840], ["M9", 635.680, 405.840], ["M9", 635.680, 409.840], ["M9", 635.680, 413.840], ["M9", 635.680, 417.840], ["M9", 635.680, 421.840], ["M9", 683.680, 5.840], ["M9", 683.680, 9.840], ["M9", 683.680, 13.840], ["M9", 683.680, 17.840], ["M9", 683.680, 21.840], ["M9", 683.680, 55.840], ["M9", 683.680, 59.840], ["M9", 683.680, 63.840], ["M9", 683.680, 67.840], ["M9", 683.680, 71.840], ["M9", 683.680, 105.840], ["M9", 683.680, 109.840], ["M9", 683.680, 113.840], ["M9", 683.680, 117.840], ["M9", 683.680, 121.840], ["M9", 683.680, 155.840], ["M9", 683.680, 159.840], ["M9", 683.680, 163.840], ["M9", 683.680, 167.840], ["M9", 683.680, 171.840], ["M9", 683.680, 205.840], ["M9", 683.680, 209.840], ["M9", 683.680, 213.840], ["M9", 683.680, 217.840], ["M9", 683.680, 221.840], ["M9", 683.680, 255.840], ["M9", 683.680, 259.840], ["M9", 683.680, 263.840], ["M9", 683.680, 267.840], ["M9", 683.680, 271.840], ["M9", 683.680, 305.840], ["M9", 683.680, 309.840], ["M9", 683.680, 313.840], ["M9", 683.680, 317.840], ["M9", 683.680, 321.840], ["M9", 683.680, 355.840], ["M9", 683.680, 359.840], ["M9", 683.680, 363.840], ["M9", 683.680, 367.840], ["M9", 683.680, 371.840], ["M9", 683.680, 405.840], ["M9", 683.680, 409.840], ["M9", 683.680, 413.840], ["M9", 683.680, 417.840], ["M9", 683.680, 421.840], ["M9", 731.680, 5.840], ["M9", 731.680, 9.840], ["M9", 731.680, 13.840], ["M9", 731.680, 17.840], ["M9", 731.680, 21.840], ["M9", 731.680, 55.840], ["M9", 731.680, 59.840], ["M9", 731.680, 63.840], ["M9", 731.680, 67.840], ["M9", 731.680, 71.840], ["M9", 731.680, 105.840], ["M9", 731.680, 109.840], ["M9", 731.680, 113.840], ["M9", 731.680, 117.840], ["M9", 731.680, 121.840], ["M9", 731.680, 155.840], ["M9", 731.680, 159.840], ["M9", 731.680, 163.840], ["M9", 731.680, 167.840], ["M9", 731.680, 171.840], ["M9", 731.680, 205.840], ["M9", 731.680, 209.840], ["M9", 731.680, 213.840], ["M9", 731.680, 217.840], ["M9", 731.680, 221.840], ["M9", 731.680, 255.840], ["M9", 731.680, 259.840], ["M9", 731.680, 263.840], ["M9", 731.680, 267.840], ["M9", 731.680, 271.840], ["M9", 731.680, 305.840], ["M9", 731.680, 309.840], ["M9", 731.680, 313.840], ["M9", 731.680, 317.840], ["M9", 731.680, 321.840], ["M9", 731.680, 355.840], ["M9", 731.680, 359.840], ["M9", 731.680, 363.840], ["M9", 731.680, 367.840], ["M9", 731.680, 371.840], ["M9", 731.680, 405.840], ["M9", 731.680, 409.840], ["M9", 731.680, 413.840], ["M9", 731.680, 417.840], ["M9", 731.680, 421.840], ["M9", 779.680, 5.840], ["M9", 779.680, 9.840], ["M9", 779.680, 13.840], ["M9", 779.680, 17.840], ["M9", 779.680, 21.840], ["M9", 779.680, 55.840], ["M9", 779.680, 59.840], ["M9", 779.680, 63.840], ["M9", 779.680, 67.840], ["M9", 779.680, 71.840], ["M9", 779.680, 105.840], ["M9", 779.680, 109.840], ["M9", 779.680, 113.840], ["M9", 779.680, 117.840], ["M9", 779.680, 121.840], ["M9", 779.680, 155.840], ["M9", 779.680, 159.840], ["M9", 779.680, 163.840], ["M9", 779.680, 167.840], ["M9", 779.680, 171.840], ["M9", 779.680, 205.840], ["M9", 779.680, 209.840], ["M9", 779.680, 213.840], ["M9", 779.680, 217.840], ["M9", 779.680, 221.840], ["M9", 779.680, 255.840], ["M9", 779.680, 259.840], ["M9", 779.680, 263.840], ["M9", 779.680, 267.840], ["M9", 779.680, 271.840], ["M9", 779.680, 305.840], ["M9", 779.680, 309.840], ["M9", 779.680, 313.840], ["M9", 779.680, 317.840], ["M9", 779.680, 321.840], ["M9", 779.680, 355.840], ["M9", 779.680, 359.840], ["M9", 779.680, 363.840], ["M9", 779.680, 367.840], ["M9", 779.680, 371.840], ["M9", 779.680, 405.840], ["M9", 779.680, 409.840], ["M9", 779.680, 413.840], ["M9", 779.680, 417.840], ["M9", 779.680, 421.840], ["M9", 835.680, 5.840], ["M9", 835.680, 9.840], ["M9", 835.680, 13.840], ["M9", 835.680, 17.840], ["M9", 835.680, 21.840], ["M9", 835.680, 55.840], ["M9", 835.680, 59.840], ["M9", 835.680, 63.840], ["M9", 835.680, 67.840], ["M9", 835.680, 71.840], ["M9", 835.680, 105.840], ["M9", 835.680, 109.840], ["M9", 835.680, 113.840], ["M9", 835.680, 117.840], ["M9", 835.680, 121.840], ["M9", 835.680, 155.840], ["M9", 835.680, 159.840], ["M9", 835.680, 163.840], ["M9", 835.680, 167.840], ["M9", 835.680, 171.840], ["M9", 835.680, 205.840], ["M9", 835.680, 209.840], ["M9", 835.680, 213.840], ["M9", 835.680, 217.840], ["M9", 835.680, 221.840], ["M9", 835.680, 255.840], ["M9", 835.680, 259.840], ["M9", 835.680, 263.840], ["M9", 835.680, 267.840], ["M9", 835.680, 271.840], ["M9", 835.680, 305.840], ["M9", 835.680, 309.840], ["M9", 835.680, 313.840], ["M9", 835.680, 317.840], ["M9", 835.680, 321.840], ["M9", 835.680, 355.840], ["M9", 835.680, 359.840], ["M9", 835.680, 363.840], ["M9", 835.680, 367.840], ["M9", 835.680, 371.840], ["M9", 835.680, 405.840], ["M9", 835.680, 409.840], ["M9", 835.680, 413.840], ["M9", 835.680, 417.840], ["M9", 835.680, 421.840]]
