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

![aps_top routed](doc/images/aps_top_routed.png)

The top routed at six slices (run `p8d_top_route`): slices 0 to 3 along the
south edge, 4 and 5 mirrored along the north edge with the last two north
sites empty, the keep-out in the spine, the retiming strips along both long
edges and the west logic beside the pin.

## Status

The design is **not signed off**. Both levels are routed to GDS from the
committed files, on a rebuilt clock distribution at both levels.

The slice with its scripted clock tree (run `p8c_slice_tree_routed`) passes
28 of its 29 sign-off checks and misses static IR drop by 0.013 points
(0.513% on VSS against its 0.5% share), at the bank of tap buffers in the
middle of the tree. The slice built with the tree builder's own tree signed
off at its level (run `p8a_slice_rebuild`, SIGNOFF PASS, 29 checks), and
its tree took 316 ps where the new one takes 235 ps.

The top routes in 48 minutes from synthesis with no router violation and
meets setup and hold in the flow's own timing (run `p8d_top_route`). Across
both levels (`make flat-timing`), every functional hop meets setup at SS and
hold at FF; setup misses only on scan paths that the functional mode times
at the ports, and hold on the first `axi_clk` scan flop, on the crossings
into the `axi_clk` bridge registers and on a few copy inputs. The clock
meets insertion and skew at FF and misses them at SS by 8.5 ps and 41.7 ps,
because the strips' trees come after the slices' faster tree; `axi_clk`
misses its insertion by 16.8 ps at SS. The top's whole sign-off run ends in
SIGNOFF FAIL with 22 checks passed (port skew, LVS, routing and the grid
among them); slack, clocks (slew on 6 pins), electrical, IR drop and DRC
(1,097 markers of one M4 width rule, unchanged from the last run and still
to be traced) stay open, and the shift mode misses setup on `scan_en` by
602 ps. Each miss stands in `signoff/pending` with its figure.

| target | limit | measured | run, commit |
|---|---|---|---|
| core_clk setup at SS, slice, sign-off (extracted) | 941 ps | slack +45.0 ps | `p8c_slice_tree_routed`, 775b4e0 |
| hold at FF, slice, sign-off (extracted) | no violation, 10 ps kept | slack +7.4 ps | `p8c_slice_tree_routed`, 775b4e0 |
| slice clock skew and latency, sign-off | 100 ps, 595 ps | 38.8 ps, 196.6 ps | `p8c_slice_tree_routed`, 775b4e0 |
| slice skew and insertion with SRAM clock pins (`make clock-report-slice`) | 100 ps, 595 ps | 47.5 ps, 234.7 ps at SS | `p8c_slice_tree_routed`, 775b4e0 |
| static IR drop, slice share | at most 0.5% | 0.513% on VSS (miss) | `p8c_slice_tree_routed`, 775b4e0 |
| core_clk setup at SS, top, flow (extracted) | 941 ps | slack -0.1 ps | `p8d_top_route`, fcadde6 |
| hold at FF, top, flow (extracted) | no violation | slack -1.7 ps | `p8d_top_route`, fcadde6 |
| core_clk setup at SS, flat (extracted, `make flat-timing`) | 941 ps | WNS -65.4 ps on scan port paths in functional mode; functional hops met (miss) | `p8d_top_route`, fcadde6 |
| hold at FF, flat (extracted) | no violation | WNS -143.5 ps on `scan_in[9]`; functional hops between levels +12.3 ps (miss) | `p8d_top_route`, fcadde6 |
| skew over all core_clk sinks (`make flat-clock`) | at most 100 ps | 141.7 ps at SS (miss), 96.9 ps at FF | `p8d_top_route`, fcadde6 |
| insertion delay (`make flat-clock`) | at most 595 ps (714 ps axi_clk) | 603.5 ps at SS (miss), 427.9 ps at FF; axi_clk 730.8 ps at SS (miss), 475.1 ps at FF | `p8d_top_route`, fcadde6 |
| core_clk setup at SS, top, sign-off (extracted) | 941 ps | func -3.4 ps on one input, -31.2 ps on a scan output port; shift -602.4 ps on `scan_en` (miss) | `p8d_top_route`, fcadde6 |
| hold, top, sign-off (extracted) | no violation | -235.9 ps at SS, -131.8 ps at FF on `scan_in[9]` and the `axi_clk` crossings (miss) | `p8d_top_route`, fcadde6 |
| static IR drop, top share, sign-off | at most 1.5% | 1.647% VDD, 1.95% VSS (miss) | `p8d_top_route`, fcadde6 |
| static IR drop, total | at most 2% per rail | 2.08% VDD, 2.46% VSS, top and slice added (miss) | `p8d_top_route`, `p8c_slice_tree_routed` |
| throughput per slice | at least 100 Gb/s | 103.10 Gb/s | bench `workload`, 5f17b70 |
| latency, later copy at zero skew | at most 12 cycles | 9 cycles | bench `workload`, 5f17b70 |
| hold buffers | at most 10% of cell area | slice 8.53%, top 18.97% (miss) | `p8c_slice_tree_routed`, `p8d_top_route` |
| SLVT share of cells | at most 32% | slice 7.99%, top 2.49% | `p8c_slice_tree_routed`, `p8d_top_route` |
| slice utilization | 53% | 53.8% routed | `p7_slice_halo`, 65c3930 |
| cells as placed | about 208,000 | 258,287 at six slices (6 x 40,555 + 14,957) | `p4_slice_grid`, `p5_top_route` |
| CI time | about 20 minutes | 8 min 35 s (dry run in a fresh clone, machine otherwise idle) | `ci_time`, 5e9d046 |

Figures marked sign-off come from `signoff run` and stand in
`runs/signoff.csv`; flow figures from the flow's final report on extracted
parasitics; flat figures from `make flat-timing` and `make flat-clock`
(`sta`, extracted parasitics of both levels, late derate on every clock
path). Drop figures rest on the specification's SRAM powers and are
estimates.

The routed slice:

![aps_slice routed](doc/images/aps_slice_routed.png)

## Slice count

The slice synthesized to 42,104 cells and placed at 40,441 at its first
placement (40,555 in `p4_slice_grid`), against the plan's estimate of 24,000.
`NUM_SLICES` is the value in 6 to 8 whose placed total comes nearest 208,000,
which is 6 (257,627 cells at the first placements, 258,287 now). The count is
still about 24% over the plan's figure. Nothing was padded or removed to approach
it. At six slices the engine carries 600 Gb/s, and the top keeps four slice
columns with the last two north sites empty.

## RTL freeze

The RTL is frozen at commit 11c543d. From here an RTL change needs a reason
from a report, a review finding or a failing test, and its commit names it.
The outline below follows from the measured areas and is fixed with the RTL.
Two changes have landed since, each on a flat timing report of run
`p7_top_decap`: one write-bus register set kept per slice (492aeca, -315.4 ps
on the merged set) and the core reset taken through one register per slice
column (96e86e2, -204.7 ps to the far strip).

| level | logic cells | cell area | macro area | outline |
|---|---|---|---|---|
| `aps_slice` | 37,671 (synthesis, buffers and ties aside) | 6,692 um2 routed (`p4_slice_grid`) | 6,758.5 um2 (four 256x128, two 256x32, two 32x46, one 64x64) | 187.92 x 138.24 um, core 187.92 x 133.92 um at 53.9% |
| `aps_top` at six slices | 14,957 placed (`p5_top_route`) | 2,332 um2 placed | 155,868 um2 (six slices) | 855.36 x 427.68 um |

Coverage of the frozen RTL by the bench, from sign-off's coverage check at
commit 5f17b70: 99.0% of lines and 96.4% of branches in the slice, 99.1% and
97.2% over the top and its slices. CI runs this check at both levels.

The slice core is sized for 53% utilization of cells and macros. The top is
a 2:1 rectangle: a 60 um west region, four slice columns of 187.92 um with
three 10.8 um channels and an 8.64 um east margin give the width, and two
8.64 um retiming strips, two slice rows of 138.24 um and a 133.92 um spine
give the height. The 36 x 36 um keep-out and its 4 um halo sit in the spine.

## Layout

| path | contents |
|---|---|
| `rtl/` | SystemVerilog: `slice/`, `top/`, `common/` (clock gate wrapper) |
| `models/` | simulation models of the four SRAM macros with the kit's pin names |
| `model/` | reference model (`aps_model_pkg.sv`) and the Murphi protocol models |
| `tb/` | top-level testbench (`aps_tb.sv`), unit tests in `tb/unit/` |
| `tests/` | four-state check, scan shift benches, test inputs in `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS-driven flow: per block `config.mk`, `floorplan.tcl`, `pdn.tcl`, `clock.tcl` |
| `scripts/` | own checks (floorplan, clock, hold and SLVT shares, flat timing, scan chains), bump sites, CI and sign-off steps |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification (`plan.rst`, `interface.rst`), integration notes (`integration.rst`), slice budgets (`budgets.rst`), review table, protocol models |
| `runs/` | run table and run records |

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7
platform at `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus
Verilog, OpenROAD with its `sta` (flat timing) and KLayout. `make model` also needs the Debian package
`rumur`; it runs outside CI.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command (515 s in the last dry run, run `ci_time`): lock, unit tests, four-state check, budget check, bench, coverage and mutants through `signoff`, the slice through placement, the floorplan check and `signoff --early` on both levels, in lanes side by side |
| `make signoff` | both levels from RTL to GDS, `signoff run` on each, and the own checks below (hours, outside CI) |
| `make final-slice`, `make abstract-slice` | the slice through clock tree, routing and GDS (8 threads), and its LEF and Liberty views, one corner a session |
| `make final-top` | the top through its clock trunk, routing and GDS (8 threads), on the slice's views |
| `make flat-timing`, `make flat-clock` | timing and clock insertion and skew across both levels with extracted parasitics, at SS and FF (`sta`) |
| `make clock-report` | the clock report for integration: insertion by slice placement and by macro clock pin, skew and `axi_clk` insertion at SS and FF, in `build/flat/clock_report.txt` |
| `make views` | both levels to GDS, then the hand-off views in `build/views`: GDS, the slice's LEF and Liberty, netlists, SPEF and SDC by mode at SS, TT and FF |
| `make check-budgets` | the slice budgets in `doc/budgets.rst` against the slice's sign-off configuration and constraints (in CI) |
| `make clock-report-slice`, `make hold-share-slice`, `make vt-share-slice`, `make hold-share-top`, `make vt-share-top` | the slice's own clock report, and the hold-buffer and SLVT shares of each level |
| `make scan-sim-slice`, `make scan-sim-top` | scan shift through every chain of the slice, and of the top with six slice netlists (about 48 minutes) |
| `make scan-inputs-slice`, `make scan-inputs-top` | every load of a slice `scan_in` is the SI pin of a scan flop, and every load of a top `scan_in` port an SI pin or a slice's `scan_in`, which the top's functional false paths on the scan hops and the scan ports rest on |
| `make check-floorplan` | floorplan and scan targets on the placed or routed databases (`CHECK_STAGE`) |
| `make bump-sources` | rewrites the bump sites at the end of `signoff/aps_top.toml` from the top floorplan |
| `make bench-long`, `make bench-selftest` | the 640,000-cycle hold-off run, and the bench on its own bad inputs |
| `make xcheck` | four-state Icarus run: no control output unknown after reset |
| `make model` | Murphi models of the APS protocol and the group-state pipeline |

Each own check has a `test-` target that runs it on a bad input and
requires it to fail.

CI runs `.ci/run`, which calls `make ci`.
