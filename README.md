# Araucaria-APS

Araucaria-APS is the MTN path protection and OAM engine of an 800G transport
switch, in ASAP7 at 1.0625 GHz (941 ps). The top level `aps_top` holds
`NUM_SLICES` hardened protection slices (`aps_slice`). Each slice takes a
working and a protect copy of a 100G MTN calendar of 20 slots, monitors both
(block lock, BIP-8, path ID, APS blocks), aligns them in SRAM skew buffers
across 200 ns of differential delay, runs G.8031/G.8331-style linear
protection for 20 path groups and forwards the selected copy hitlessly. The top
holds the AXI4-Lite port, the register bridge, the timebase, alarm aggregation
and the port retiming registers.

![aps_top after placement](doc/images/aps_top_placed.png)

The top after placement at six slices (run `p1b_top6_place`): slices 0 to 3
along the south edge, 4 and 5 mirrored along the north edge with the last two
north sites empty, the keep-out in the spine.

## Status

The design is **not signed off**. The RTL, the specification, the testbench,
the protocol models and the flow are in place. Both levels pass
`signoff run --only lock,design,bench`, the top's mutant check passes (28 of
30 and 20 of 20 caught), and `signoff run --early` passes at both levels. The
slice is routed to GDS and its first full sign-off run passes slack, clocks,
DRC and LVS but misses IR drop and mutants; the top is placed. The top's clock tree, routing, GDS,
flat timing and the full sign-off runs of both levels are the next work.

| target | limit | measured | run, commit |
|---|---|---|---|
| core_clk setup at SS, slice, sign-off (extracted) | 941 ps | slack +31.1 ps | `p3_slice_signoff`, 08e9c45 |
| hold at FF, slice, sign-off (extracted) | no violation | slack +2.3 ps | `p3_slice_signoff`, 08e9c45 |
| slice clock skew and insertion, sign-off | 100 ps, 595 ps | 44.9 ps, 273.7 ps | `p3_slice_signoff`, 08e9c45 |
| static IR drop, slice share | at most 0.5% | 3.09% (miss) | `p3_slice_signoff`, 08e9c45 |
| core_clk setup at SS, top, placed at six slices (ideal clock) | 941 ps | WNS -4.2 ps | `p1b_top6_place`, 347b6ce |
| throughput per slice | at least 100 Gb/s | 103.10 Gb/s | bench `workload`, 2a3c7da |
| latency, later copy at zero skew | at most 12 cycles | 9 cycles | bench `workload`, 2a3c7da |
| hold buffers, slice | at most 10% of cell area | 5.19% | `p2_slice_route`, 08e9c45 |
| SLVT share of cells | at most 32% | slice 6.7% (routed), top 13.9% (placed) | `p2_slice_route`, `p1b_top6_place` |
| slice utilization | 53% | 52.8% at global route, taps included | `p2_slice_route`, 08e9c45 |
| cells as placed | about 208,000 | 257,627 at six slices (6 x 40,441 + 14,981) | `p1_slice_place`, `p1b_top6_place` |
| skew over all core_clk sinks | at most 100 ps | not measured at the top (no tree yet) | |
| insertion delay | at most 595 ps (714 ps axi_clk) | not measured at the top | |
| static IR drop, total | at most 2% per rail | not measured (top not routed) | |
| flat timing across the hierarchy | every target above | not run | |

Open items stand in `signoff/pending`, one row each. The
routed slice:

![aps_slice routed](doc/images/aps_slice_routed.png)

## Slice count

The slice synthesized to 42,104 cells and placed at 40,441, against the
plan's estimate of 24,000. `NUM_SLICES` is the value in 6 to 8 whose placed
total comes nearest 208,000, which is 6 (257,627 cells as placed). The count is
still 24% over the plan's figure. Nothing was padded or removed to approach
it. At six slices the engine carries 600 Gb/s, and the top keeps four slice
columns with the last two north sites empty.

## Layout

| path | contents |
|---|---|
| `rtl/` | SystemVerilog: `slice/`, `top/`, `common/` (clock gate wrapper) |
| `models/` | simulation models of the four SRAM macros with the kit's pin names |
| `model/` | reference model (`aps_model_pkg.sv`) and the Murphi protocol models |
| `tb/` | top-level testbench (`aps_tb.sv`), unit tests in `tb/unit/` |
| `tests/` | four-state check, test inputs in `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS-driven flow: per block `config.mk`, `floorplan.tcl`, `pdn.tcl`, `clock.tcl` |
| `scripts/` | floorplan check, CI steps |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification (`plan.rst`, `interface.rst`), review table, protocol models |
| `runs/` | run table and run records |

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7
platform at `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus
Verilog, OpenROAD and KLayout. `make model` also needs the Debian package
`rumur`; it runs outside CI.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command (about 40 minutes): lock, unit tests, four-state check, bench and mutants through `signoff`, the slice through placement, the floorplan check and `signoff --early` on both levels |
| `make final-slice` | the slice through clock tree, routing and GDS |
| `make bench-long`, `make bench-selftest` | the 640,000-cycle hold-off run, and the bench on its own bad inputs |
| `make place-slice`, `make place-top` | the flow through placement (8 threads) |
| `make check-floorplan` | floorplan and scan targets on the placed databases |
| `make xcheck` | four-state Icarus run: no control output unknown after reset |
| `make model` | Murphi models of the APS protocol and the group-state pipeline |

CI runs `.ci/run`, which calls `make ci`.
