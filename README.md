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

The top routed at six slices (run `r1_release`): slices 0 to 3 along the
south edge, 4 and 5 mirrored along the north edge with the last two north
sites empty, the keep-out in the spine, the retiming strips along both long
edges and the west logic beside the pin.

## Status

**Release 1.0** is commit baccc3f, run once through `make signoff` in a
fresh clone (run `r1_release`). The design is **not signed off**: neither
level ends in SIGNOFF PASS. The slice was built from RTL to GDS at 1de9de1,
whose slice inputs equal baccc3f's, and the top from its global routing on
at baccc3f, in the same work folder (the record gives the three starts).
Commits after baccc3f change no layout: they add the crossing entry and
open items below, the run records and this text, and on main the slice's
outline cap (f631d59), which is not built yet.

`make signoff` ended with 13 of its 19 steps passed. The failed steps are
the two sign-off runs, the top's hold-buffer share, flat timing and flat
clock, and the lane that carries the slice's run; the scan simulations of
both levels, the scan input traces, the floorplan check, the SLVT shares and
the clock report passed.

The slice passes 27 sign-off checks and fails two. Its outline grew to
190.51 um (26,336 um2 against the goal of 26,000) when the path ID fix added
about 1,000 cells, because the floorplan holds 53% utilization, and the
record check compared it with the figures of the run before. Setup is +6.7 ps
at SS, hold +4.6 ps at FF, the static drop 0.362%, and its scan, clock,
hold-buffer and SLVT checks pass.

The top routes with no router violation. Its own sign-off run passes 21
checks, among them lock,
design, bench, coverage, mutants, equivalence, gate-level simulation, LVS,
routing, the grid, power, macros, placement, parasitics and every
constraint check. Setup now meets in every mode and corner, `scan_en`
included, and `axi_clk` comes from a clock gate at the `core_clk` window's
mean, which took its insertion from 730.8 to 454.8 ps and cleared every
crossing's hold and removal miss. What stays open is small and listed in
`signoff/pending` with its cause: hold on `aps3_ready` (-20.7 ps at FF) and
`scan_in[9]` in shift (-25.0 ps), slew on three repeaters, clock slew and
port skew on two strip registers, the VSS drop (1.79% against 1.5%, where the
wider slices moved their pins off the new M7 straps), the outline goal,
which follows the slice's width, and DRC. The crossings check failed on
eight functional scan inputs, which main now lists as static scan data
(passing on the release layout). Across both levels insertion meets 595 ps
and `axi_clk` 714 ps, while skew (131.3 ps at SS) and the hold-buffer share
(15.05%) miss.

| target | limit | measured | run, commit |
|---|---|---|---|
| core_clk setup at SS, slice, sign-off (extracted) | 941 ps | slack +6.7 ps | `r1_release`, baccc3f |
| hold at FF, slice, sign-off (extracted) | no violation, 10 ps kept | slack +4.6 ps (margin short) | `r1_release`, baccc3f |
| slice clock latency and skew, sign-off | 595 ps, 100 ps | 194.5 ps, 36.6 ps | `r1_release`, baccc3f |
| static IR drop, slice share | at most 0.5% | 0.362% | `r1_release`, baccc3f |
| slice outline | at most 26,000 um2 | 26,336 um2 (miss) | `r1_release`, baccc3f |
| core_clk setup at SS, top, sign-off (extracted) | 941 ps | met in func and shift | `r1_release`, baccc3f |
| hold, top, sign-off (extracted) | no violation | -20.7 ps at FF (`aps3_ready`), -25.0 ps in shift (`scan_in[9]`) (miss) | `r1_release`, baccc3f |
| core_clk setup at SS, flat (`make flat-timing`) | 941 ps | WNS -5.7 ps on `aps3_ready` (miss) | `r1_release`, baccc3f |
| hold at FF, flat | no violation | WNS -22.8 ps on `aps3_ready` (miss); +11.1 ps at SS | `r1_release`, baccc3f |
| insertion delay (`make flat-clock`) | at most 595 ps (714 ps axi_clk) | 539.3 ps at SS, 416.7 ps at FF; axi_clk 454.8 ps at SS | `r1_release`, baccc3f |
| skew over all core_clk sinks | at most 100 ps | 131.3 ps at SS, 103.8 ps at FF (miss) | `r1_release`, baccc3f |
| static IR drop, top share, sign-off | at most 1.5% | VDD within, VSS 1.79% (miss) | `r1_release`, baccc3f |
| static IR drop, total | at most 2% per rail | VSS 2.15% (1.79% + 0.362%) (miss) | `r1_release`, baccc3f |
| top outline | at most 366,000 um2 | 373,248 um2 (miss, follows the slice) | `r1_release`, baccc3f |
| throughput per slice | at least 100 Gb/s | 103.06 Gb/s | bench `workload`, `r1_release` |
| latency, later copy at zero skew | at most 12 cycles | 9 cycles | bench `workload`, `r1_release` |
| hold buffers | at most 10% of cell area | slice 8.25%, top 15.05% (miss) | `r1_release`, baccc3f |
| SLVT share of cells | at most 32% | slice 8.2%, top 10.8% | `r1_release`, baccc3f |
| slice utilization | 53% | 53.3% | `r1_release`, baccc3f |
| cells routed, hold buffers included | about 208,000 | 323,394 at six slices (6 x 50,291 + 21,648); 258,287 as placed in `p4_slice_grid` | `r1_release`, baccc3f |
| CI time | about 20 minutes | 8 min 17 s, 17 steps passed (dry run in a fresh clone, empty HOME, machine otherwise idle) | `ci_time`, 19af643 |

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
column (96e86e2, -204.7 ps to the far strip). Two more landed for this
release: the path ID verdict kept per slot and compared in every cycle
(e0650ec, for the failing bench case `sf_path_id_slot_cfg`, review row P1),
and `axi_clk` made by a clock gate in place of the divider register
(9ec8725, for the removal and crossing hold misses and `axi_clk` insertion of
p8d_top_route and the simulation race of review row P2).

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
| `make ci` | the test command (497 s in the last dry run, run `ci_time`): lock, unit tests, four-state check, budget check, bench, coverage and mutants through `signoff`, the slice through placement, the floorplan check and `signoff --early` on both levels, in lanes side by side |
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
