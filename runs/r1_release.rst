Release 1.0 run
===============

``make signoff`` in a fresh clone of main, with an empty work folder,
building both levels to GDS and running ``signoff run`` on each and the
project's own checks. It took three starts:

- At 1de9de1 the slice built from RTL to GDS and its views, and the top
  stopped at global routing on 1,081 overflow, along two straight lines over
  slices (nets from spine buffers to strip cells).
- At e4e4a90 the step that sends such nets down a channel
  (``flow/aps_top/slice_crossings.tcl``) was committed without the line that
  sources it, and the top stopped again the same way.
- At baccc3f the top built from global routing on, in the same work folder.
  The slice was not built again: ``make`` found the content of every slice
  input unchanged since 1de9de1, and the slice's sign-off and own checks ran
  again on it. The top's synthesis, floorplan, placement and tree are those
  of the second start, whose inputs equal baccc3f's.

The release commit is baccc3f. Every figure below is from its run unless
marked. Times on the 15-core machine, with other work beside the first
start: slice to GDS and views about 65 minutes, the top from global routing
to GDS 45 minutes, the top's sign-off run 80 minutes.

Slice
-----

``signoff run signoff/aps_slice.toml``: SIGNOFF FAIL, 27 checks passed,
failed ``goals`` and ``record``. The outline grew to 190.51 um (26,336 um2,
goal at most 26,000) with the path ID registers, because the floorplan keeps
53% utilization; ``record`` failed because ``runs/signoff.csv`` held the
figures of p8c (updated since from this run).

===========================================  ==================
figure                                       value
===========================================  ==================
setup at SS / hold at FF                     +6.7 ps / +4.6 ps
clock latency / skew (sign-off)              194.5 / 36.6 ps
port skew                                    20.7 ps
static drop                                  0.362%
cells placed / synthesized                   50,291 / 42,713
cell area / utilization                      6,742 um2 / 53.3%
hold buffers / SLVT (own checks)             8.25% / 8.2%
power (sign-off, TT)                         75.6 mW
===========================================  ==================

Scan shift simulation, scan input trace, clock report, hold and SLVT shares
of the slice passed.

Top
---

Flow: 0 router violations, setup +9.3 ps at SS, hold -24.7 ps at FF in the
flow's own final report, 21,648 cells, hold buffers 15.05% of cell area
(``make hold-share-top`` fails against 10%), SLVT 10.8%, floorplan check
passes. The global route buffered 102 slice-crossing loads into channels.

Flat timing and clock (``make flat-timing``, ``make flat-clock``, run in the
release work folder beside the lane that runs them):

===========================================  ==================  ==================
figure                                       SS                  FF
===========================================  ==================  ==================
core_clk insertion (limit 595 ps)            539.3 ps            416.7 ps
axi_clk insertion (limit 714 ps)             454.8 ps            339.9 ps
skew over all core_clk sinks (limit 100)     131.3 ps (miss)     103.8 ps (miss)
setup WNS                                    -5.7 ps (miss)      +149.9 ps
hold WNS                                     +11.1 ps            -22.8 ps (miss)
===========================================  ==================  ==================

Both timing misses are on ``aps3_ready`` into its strip, a top-only path.
The skew runs from the spine and west registers (408 to 463 ps), which came
40 to 80 ps before the slices' registers (471 to 528 ps), to a strip of slice
0 at 539.3 ps; the strips now come 2 to 19 ps before their slices on average.
In p8d_top_route the strips came late and the divider set the lower end.

``signoff run signoff/aps_top.toml``: SIGNOFF FAIL, 21 checks passed
(design, bench, coverage, mutants, equivalence, gate-level simulation, LVS,
routing, grid, power, macros, placement, parasitics, corners, structure,
size, rtl, sdc, constrained, exceptions, lock). Open, with a row in
``signoff/pending``: ``slack``, ``clocks``, ``electrical`` and ``drc``.
Failed: ``crossings``, ``ir``, ``levels`` (the slice's own verdict),
``goals`` and ``record``.

::

    OPEN  slack        37 of 42 items passed
      fail hold/func/FF: -0.020676 ns, aps3_ready to g_slice[3]...slice_aps_ready/D; 7 of 10363 endpoints
      fail hold/shift/SS: -0.025011 ns, scan_in[9] to u_axil.rd_addr[2]/SI; 1 of 14581 endpoints
    OPEN  clocks       9 of 13 items passed
      fail slew/func/TT: 69.178 ps (at most 60), g_slice[0]...slice_wk_data[83]/CLK; 2 of 4223 pins
      fail port_skew/func/SS/core_clk: 0.053242 ns (at most 0.04705); 2 of 2816 port registers
    OPEN  electrical   slew on 3 pins, worst wire7998/A 0.3873 ns (at most 0.32)
    FAIL  crossings    8 crossings with no [[crossing]] entry: scan_in[7] to g_slice[0]...scan_in[7]
    FAIL  ir           drop/VSS: 1.7864 % (at most 1.5), 12.5 mV at g_slice[3] (760.104, 76.113)
    OPEN  drc          969 of M4.W.3 on 766 of 3828 windows
    FAIL  goals        die_area_um2: 3.7325e+05 (at most 3.66e+05)

Setup met in every mode and corner (worst +5.5 ps), where p8d_top_route
missed by -602.4 ps on ``scan_en`` in shift. Every hold and removal miss on
the ``axi_clk`` side is gone; the worst hold is now -25.0 ps (was -235.9).
The crossings entry for the functional scan inputs was added on main after
the run (``--only crossings`` then passes on this layout). The VSS drop
misses because the M7 pitch places a strap pair beside each slice pin only
for 187.92 um slices. The top's outline follows the slice's width.

Own checks: ``scan-sim-top``, ``scan-inputs-top``, ``check-floorplan-top``
and ``vt-share-top`` pass; ``hold-share-top`` (15.05%), ``flat-timing`` and
``flat-clock`` fail with the figures above.

Not run
-------

The top's TT drop and the hand-off views (``make views``) were not run on
these databases. The capped slice outline on main (commit f631d59) is not
built.
