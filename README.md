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

The top routed at six slices (run `r10_top_port_eco`): slices 0 to 3 along the
south edge, 4 and 5 mirrored along the north edge with the last two north
sites empty, the keep-out in the spine, the retiming strips along both long
edges and the west logic beside the pin.

## Status

**Release 1.5** is commit b658fe5, run `r13_release`: one clean `make
signoff` in a fresh clone, which ended `19 passed, 0 failed`. Both levels
give **SIGNOFF PASS** in one whole run each (the slice 29 checks, the top
30 with its record), and every own check passes: flat timing and flat
clock at SS and FF, the clock report, the hold-buffer and SLVT shares, the
floorplan check, the scan shift and scan input traces of both levels, the
four-state check and the hand-off views. Both levels' layouts are byte for
byte those of release 1.4 (`r11_release`), whose top failed only its
record check on a stale figure.

Flat timing meets setup at SS by +11.6 ps (`aps5_ready` into slice 5) and
hold at FF by +1.6 ps, and flat skew at SS is 99.1 ps against 100 ps. The
setup ECO at the input ports of run `r10_top_port_eco` moved the hold
delay cells of the `aps*_ready` paths off the output strips' `aps_data`
enables onto the gate pins whose hold needs them.

The design is still **not signed off against every figure of the
specification**: it routes about 324,000 cells at six slices against the
planned 208,000 at eight. No check of `make signoff` measures this. It
stays in `signoff/pending` with its cause, after three synthesis attempts
that missed (run `r12_slice_cells`). Rows below name their run.

| target | limit | measured | run, commit |
|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (release runs `r6_release`, `r11_release` and `r13_release`) | `r13_release`, b658fe5 |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed with the record check (release run); 29 with the record written in `r10_top_port_eco` | `r13_release`, b658fe5 |
| core_clk setup at SS, slice, sign-off (extracted) | 941 ps | slack +30.7 ps | `r13_release`, b658fe5 |
| hold at FF, slice, sign-off (extracted) | no violation, 10 ps kept | slack +1.6 ps (margin short) | `r13_release`, b658fe5 |
| slice clock insertion and skew (`make clock-report-slice`) | 595 ps, 100 ps | 237.8 ps and 52.8 ps at SS, 169.1 ps and 43.1 ps at FF | `r5_release`, 7de15c6 |
| static IR drop, slice share | at most 0.5% | 0.362% VDD, 0.356% VSS | `r5_release`, 7de15c6 |
| slice outline | at most 26,000 um2 | 25,978 um2 | `r5_release`, 7de15c6 |
| core_clk setup at SS, top, sign-off (extracted) | 941 ps | slack +45.9 ps; met in shift | `r13_release`, b658fe5 |
| hold, top, sign-off (extracted) | no violation | +1.7 ps, worst over both modes and all corners | `r13_release`, b658fe5 |
| core_clk setup at SS, flat (`make flat-timing`) | 941 ps | WNS +11.6 ps, TNS 0 (`aps5_ready` into slice 5's `skid_valid`); -8.5 ps in `r7_top_hold` | `r13_release`, b658fe5 |
| hold at FF, flat | no violation | +1.6 ps (inside slice 0); top to slice +4.1 ps; +20.9 ps at SS | `r13_release`, b658fe5 |
| insertion delay (`make flat-clock`) | at most 595 ps (714 ps axi_clk) | 544.4 ps at SS, 410.1 ps at FF; axi_clk 473.8 ps at SS, 363.7 ps at FF | `r13_release`, b658fe5 |
| skew over all core_clk sinks | at most 100 ps | 99.1 ps at SS, 72.4 ps at FF | `r13_release`, b658fe5 |
| top clock slew, sign-off | 60 ps at TT | 57.2 ps | `r7_top_hold`, 892a084 |
| top port skew, sign-off | 47.05 ps | 26.7 ps at SS (core_clk) | `r7_top_hold`, 892a084 |
| static IR drop, top share, sign-off | at most 1.5% | 1.15% VDD, 1.37% VSS | `r7_top_hold`, 892a084 |
| static IR drop, total | at most 2% per rail | 1.51% VDD, 1.73% VSS (top plus slice) | `r5_release`, 7de15c6 |
| top outline | at most 366,000 um2 | 365,820 um2 (855.36 x 427.68 um), goals check passes | `r5_release`, 7de15c6 |
| DRC, top | no class beyond a stock block's | the sign-off DRC check passes (3 of 3 items, 258 rules run) | `r7_top_hold`, 892a084 |
| throughput per slice | at least 100 Gb/s | 103.06 Gb/s | bench `workload`, `r5_release` |
| latency, later copy at zero skew | at most 12 cycles | 9 cycles | bench `workload`, `r5_release` |
| hold buffers | at most 10% of cell area | slice 8.36%; top 9.80% (3,007 cells, 282.1 of 2,878.3 um2, the ECOs' cells counted) | `r13_release`, b658fe5 |
| SLVT share of cells | at most 32% | slice 8.19%; top 12.18% | `r13_release`, b658fe5 |
| slice utilization | 53% | 54.1% | `r5_release`, 7de15c6 |
| cells routed, hold buffers included | about 208,000 | 324,418 at six slices (6 x 50,469 + 21,604) | `r5_release`, 7de15c6 |
| CI time | about 20 minutes | 11 min 34 s, 18 steps passed (dry run of `.ci/run` in a fresh clone, empty HOME, machine otherwise idle); 15 min 21 s with a `make signoff` run beside it at e4df91c | dry run at 86d078d |

Figures marked sign-off come from `signoff run` and stand in
`runs/signoff.csv`; flat figures from `make flat-timing` and `make
flat-clock` (`sta`, extracted parasitics of both levels, late derate on
every clock path). Drop figures rest on the specification's SRAM powers and
are estimates, as are timing figures on paths through the SRAMs, whose
views are typical only. The slice keeps +1.6 ps of hold at FF where its
flow repairs to 10 ps; the top repairs to 5 ps and keeps +1.7 ps.

The mutant check passes at both levels. The top's bench catches all 30
mutants of its draw and all 20 in control logic. The slice's catches 28
of 30 and 19 of 20 (runs `r11_release` and `r13_release`), and no short bench run reaches
the three survivors:

- The clock of one payload SRAM is inverted. In zero-delay simulation
  its reads then complete half a cycle earlier, and because it reads only
  every other cycle, its output still holds the same word when the next
  register samples it.
- Group 6's command register resets to 4 (EXER) instead of 0. The engine
  takes and clears it within a few cycles of the reset sweep's end, before
  any bus access can reach the slice. A trial bench that polled that
  register as its first access after a core reset did not catch it.
- `ALIGN_ERRORS` loses its saturation, which needs 65,535 exits from the
  aligned state.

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
| `tests/` | four-state check, scan shift benches, the step runner's self-test, test inputs in `tests/cases/` |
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
| `make ci` | the test command (490 s in the last dry run, run `ci_time`): lock, unit tests, four-state check, budget check, bench, coverage and mutants through `signoff`, the slice through placement, the floorplan check and `signoff --early` on both levels, in lanes side by side |
| `make signoff` | both levels from RTL to GDS, `signoff run` on each, the own checks below and the hand-off views (4 h 47 min on 15 cores in run `r13_release`, with probe runs beside it in its first two hours; outside CI) |
| `make final-slice`, `make abstract-slice` | the slice through clock tree, routing and GDS (8 threads), and its LEF and Liberty views, one corner a session |
| `make final-top` | the top through its clock trunk, routing, hold ECO, setup ECO by SLVT swaps, setup ECO at the input ports and GDS (8 threads), on the slice's views |
| `make flat-timing`, `make flat-clock` | timing and clock insertion and skew across both levels with extracted parasitics, at SS and FF (`sta`) |
| `make clock-report` | the clock report for integration: insertion by slice placement and by macro clock pin, skew and `axi_clk` insertion at SS and FF, in `build/flat/clock_report.txt` |
| `make views` | both levels to GDS, then the hand-off views in `build/views`: GDS, the slice's LEF and Liberty, netlists, SPEF and SDC by mode at SS, TT and FF |
| `make check-budgets` | the slice budgets in `doc/budgets.rst` against the slice's sign-off configuration and constraints (in CI) |
| `make clock-report-slice`, `make hold-share-slice`, `make vt-share-slice`, `make hold-share-top`, `make vt-share-top` | the slice's own clock report, and the hold-buffer and SLVT shares of each level |
| `make hold-survey-top`, `make input-hold-study` | reports on the top's hold buffers: where each sits between its start and end, and what the copy-input paths need at FF and SS |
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
