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

The top routed at six slices (run `r19_release`): slices 0 to 3 along the
south edge, 4 and 5 mirrored along the north edge with the last two north
sites empty, the keep-out in the spine, the retiming strips along both long
edges and the west logic beside the pin.

## Status

**Release 1.8** is run `r19_release`: `make signoff` at c3953aa. The RTL,
the slice and the top up to its detailed route are those of release 1.7
(run `r18_release`, the slice at 1fcb283). The top's hold ECO and SLVT
stage are the ones that run made at 554da61, with the hold ECO's slew
repair at SS, on a copy of its build before stopping it; on that build
the top's port and final stages were run again with the port ECO of
19ee896. That ECO keeps a moved chain of delay cells off a gate pin whose
own setup is short, clocks the earliest top registers later where they
would start the skew over both levels within 3 ps of its limit (26 leaf
drivers from SLVT to RVT, in place), and gives the clock pins that slew
above 56 ps at SS a repeater.

Both levels give **SIGNOFF PASS** in that run: the slice with 29 checks
and the top with 30, each with its record compared. The block is still
**not signed off as a whole**, because one of the project's own checks
misses and one figure is off the plan, each in `signoff/pending` with its
figure and cause:

- flat setup at SS is -19.9 ps (TNS -375.5 ps), from `aps0_ready` into
  slice 0's output strip; the top's own sign-off meets the same path with
  +16.6 ps against the mean of the top's registers, and flat timing's
  reference lies 31.7 ps later;
- the design routes 349,841 cells at six slices against the planned
  208,000 at eight, which no check of `make signoff` measures (run
  `r12_slice_cells`).

Rows below name their run.

| target | limit | measured | run |
|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 29 checks, the record compared | `r19_release` |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks, the record compared | `r19_release` |
| core_clk setup at SS, slice, sign-off (extracted) | 941 ps | slack +9.2 ps | `r19_release` |
| hold at FF, slice, sign-off (extracted) | no violation | +0.2 ps, on `cfg_wdata[13]` against the -45 ps input minimum; +7.4 ps inside a slice in flat timing | `r19_release` |
| slice clock insertion and skew (`make clock-report-slice`) | 595 ps, 100 ps | 237.2 ps and 63.3 ps at SS, 168.9 ps and 46.1 ps at FF | `r19_release` |
| static IR drop, slice share, sign-off | at most 0.5% | 0.361% VDD, 0.397% VSS | `r19_release` |
| slice outline | at most 26,000 um2 | 25,978 um2 | `r19_release` |
| core_clk setup at SS, top, sign-off (extracted) | 941 ps | slack +16.6 ps (`aps0_ready` into slice 0's strip `aps_data[36]`); met in shift | `r19_release` |
| hold, top, sign-off (extracted) | no violation | +4.3 ps, worst over both modes and all corners (`axi_wdata[9]` in shift at FF); +5.2 ps in func | `r19_release` |
| core_clk setup at SS, flat (`make flat-timing`) | 941 ps | **WNS -19.9 ps**, TNS -375.5 ps (`aps0_ready` into slice 0's strip `aps_data[36]`, top only); inside a slice +9.2 ps | `r19_release` |
| hold, flat | no violation | +2.6 ps at FF (slice 4 into its strip); top to slice +43.9 ps; +20.7 ps at SS | `r19_release` |
| insertion delay (`make flat-clock`) | at most 595 ps (714 ps axi_clk) | 534.6 ps at SS, 403.9 ps at FF; axi_clk 472.7 ps at SS, 359.1 ps at FF | `r19_release` |
| skew over all core_clk sinks | at most 100 ps | 96.4 ps at SS, 76.5 ps at FF | `r19_release` |
| top port skew, sign-off | 47.05 ps | 29.8 ps | `r19_release` |
| top clock slew, sign-off | 60 ps at TT | 47.6 ps, the worst of 4,223 clock pins | `r19_release` |
| static IR drop, top share, sign-off | at most 1.5% | 1.18% VDD, 1.41% VSS | `r19_release` |
| static IR drop, total | at most 2% per rail | 1.54% VDD, 1.81% VSS (top plus slice) | `r19_release` |
| top outline | at most 366,000 um2 | 365,820 um2 (855.36 x 427.68 um), goals check passes | `r19_release` |
| DRC, top | no class beyond a stock block's | the sign-off DRC check passes (3 of 3 items) | `r19_release` |
| throughput per slice | at least 100 Gb/s | 103.06 Gb/s | bench `workload`, `r19_release` |
| latency, later copy at zero skew | at most 12 cycles | 9 cycles, the worst of the 73.5% fill phase and the full-rate phase | bench `workload`, `r19_release` |
| hold buffers | at most 10% of cell area | slice 9.50%; top 9.88% (3,407 cells, 283.9 of 2,873.2 um2, the ECOs' cells counted) | `r19_release` |
| SLVT share of cells | at most 32% | slice 8.06%; top 11.53% | `r19_release` |
| slice utilization | 53% | 55.7% (cells and macros over the core, sign-off placement) | `r19_release` |
| cells routed, hold buffers included | about 208,000 | 349,841 at six slices (6 x 55,021 + 19,715) | `r19_release` |
| CI time | about 20 minutes | 8 min 17 s, 18 steps passed (dry run of `.ci/run` in a fresh clone, empty HOME and no environment but `PATH`, machine otherwise idle) | dry run at d95ed3f |

Figures marked sign-off come from `signoff run`. `runs/signoff.csv` holds
the figures that its record check compares: the slice's of release 1.7,
whose slice this release keeps, and the top's of release 1.6, which the
release run's top figures match within the check's 2%. Flat figures come from `make flat-timing` and `make
flat-clock` (`sta`, extracted parasitics of both levels, late derate on
every clock path). Drop figures rest on the specification's SRAM powers and
are estimates, as are timing figures on paths through the SRAMs, whose
views are typical only. The slice's flow repairs hold to 10 ps and the top's
to 5 ps. The slice's worst hold at sign-off, +0.2 ps, is an input path timed
against the -45 ps minimum of its budgets; flat timing, where a top register
drives that input, gives it +43.9 ps.

The slice's bench catches 27 of 30 mutants and 19 of 20 in control logic
(sign-off's mutant check in the release run), and the top's 30 of 30 and 20
of 20. No bench run reaches these survivors:

- The clock of one payload SRAM is inverted. In zero-delay simulation
  its reads then complete half a cycle earlier, and because it reads only
  every other cycle, its output still holds the same word when the next
  register samples it.
- Group 6's command register resets to 4 (EXER) instead of 0. The engine
  takes and clears it within a few cycles of the reset sweep's end, before
  any bus access can reach the slice. A trial bench that polled that
  register as its first access after a core reset did not catch it.
- Bit 2 of the working copy's start index is inverted where its distance to
  the write index is taken. That moves the point at which the start index
  is dragged behind the write index from 512 to 508 or 516 pairs, which
  never decides a join, because a join also needs its pair within 440
  pairs. After a return from silence it can hold a join back by up to four
  pairs, and the interface bounds neither that delay nor the pair at which
  the aligned state begins.
- A join may start in the cycle in which a newer offset is taken (control
  logic). That needs two different accepted offsets within one cycle while
  one copy is forwarded alone; the join then starts a cycle early or late,
  which the interface does not fix.

The routed slice:

![aps_slice routed](doc/images/aps_slice_routed.png)

## Slice count

The slice synthesized to 42,104 cells and placed at 40,441 at its first
placement (40,555 in `p4_slice_grid`), against the plan's estimate of 24,000.
`NUM_SLICES` is the value in 6 to 8 whose placed total comes nearest 208,000,
which is 6 (257,627 cells at the first placements). The RTL of release 1.7
synthesizes to 46,454 cells a slice and places at 44,629 (run `r18_release`),
283,094 in all with the top's 15,320, about 36% over the plan's figure.
Nothing was padded or removed to approach
it. At six slices the engine carries 600 Gb/s, and the top keeps four slice
columns with the last two north sites empty.

## RTL freeze

The RTL is frozen at commit 11c543d. From here an RTL change needs a reason
from a report, a review finding or a failing test, and its commit names it.
The outline below follows from the measured areas and is fixed with the RTL.
Two changes have landed since, each on a flat timing report of run
`p7_top_decap`: one write-bus register set kept per slice (492aeca, -315.4 ps
on the merged set) and the core reset taken through one register per slice
column (96e86e2, -204.7 ps to the far strip). Two more landed for release
1.5: the path ID verdict kept per slot and compared in every cycle
(e0650ec, for the failing bench case `sf_path_id_slot_cfg`, review row P1),
and `axi_clk` made by a clock gate in place of the divider register
(9ec8725, for the removal and crossing hold misses and `axi_clk` insertion of
p8d_top_route and the simulation race of review row P2). Release 1.6 adds
the mends of review rows P3 to P8, each for bench cases that fail on the
former RTL: `axi_clk` running through a power-on reset (6269ce0, P3), the
alignment join, stream start, backlog guard and slip rules (2360a74, P4 to
P7), and `OAM_TIMEOUT` and `SD_THRESHOLD` acting as in force (d8d5031, P8).
Row P9 changes the slice's constraints only (8803702). Release 1.7 adds the
calendar-slip rule of review row P10 (1fcb283), for the bench cases
`own_offset_two_groups_0` to `_4`, which fail on the former RTL. Release
1.8 changes no RTL.

| level | logic cells | cell area | macro area | outline |
|---|---|---|---|---|
| `aps_slice` | 37,671 (synthesis, buffers and ties aside) | 6,692 um2 routed (`p4_slice_grid`) | 6,758.5 um2 (four 256x128, two 256x32, two 32x46, one 64x64) | 187.92 x 138.24 um, core 187.92 x 133.92 um at 53.9% |
| `aps_top` at six slices | 14,957 placed (`p5_top_route`) | 2,332 um2 placed | 155,868 um2 (six slices) | 855.36 x 427.68 um |

Coverage of the RTL by the bench, from sign-off's coverage check in run
`r19_release`: 99.5% of lines and 96.8% of branches in the slice, 99.5% and 97.4%
over the top and its slices. CI runs this check at both levels.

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
| `make ci` | the test command (497 s in the last dry run, run `ci_time`): lock, unit tests, four-state check, budget check, bench, coverage and mutants through `signoff`, the slice through placement, the floorplan check and `signoff --early` on both levels, in lanes side by side |
| `make signoff` | both levels from RTL to GDS, `signoff run` on each, the own checks below and the hand-off views (4 h 36 min on 15 cores in run `r15_release`; outside CI) |
| `make final-slice`, `make abstract-slice` | the slice through clock tree, routing and GDS (8 threads), and its LEF and Liberty views, one corner a session |
| `make final-top` | the top through its clock trunk, routing, hold ECO, setup ECO by SLVT swaps, setup ECO at the input ports with the removal of hold delay cells and their step-down in size and threshold voltage, the clock trims that keep the flat skew and the clock repeaters that keep the clock slew, and GDS (8 threads), on the slice's views |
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
