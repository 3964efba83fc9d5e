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
