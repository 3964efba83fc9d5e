Top routed on the new clock distribution
========================================

The top was built with ``make final-top`` from synthesis to GDS at commit
fcadde6 (8 threads), on the views of the slice of
:doc:`p8c_slice_tree_routed`: the column resets and write-bus registers in
the RTL, the denser M8/M9 grid of :doc:`p8_top_grid`, the clock distribution
of :doc:`p8b_top_clock`, the unread scan inputs given port buffers, and
timing repaired on the global routes. Synthesis to GDS took 48 minutes:
placement 4, the tree stage 4, global routing with its repair 12, detailed
routing 26 (0 violations, against 100 minutes in :doc:`p7_top_decap`).

Flow figures
------------

======================================  ================  ================
figure                                  p7_top_decap      this run
======================================  ================  ================
slice clock pins, tree stage (ps, SS)   about 550         392.8 to 392.9
setup WNS at SS, final (ps)             -208.8            -0.1
hold WNS at FF, final (ps)              -209.3            -1.7
global route overflow                   0                 0
router violations                       0                 0
cells                                   19,667            22,345
hold buffers (% of cell area)           14.23             18.97
SLVT (% of cells)                       2.46              2.49
======================================  ================  ================

Across both levels
------------------

``make flat-clock`` (extracted parasitics of both levels, late derate)::

  FAIL insertion slow: 603.5 ps (limit 595 ps)
  FAIL skew slow: 141.7 ps (limit 100 ps)
  FAIL axi insertion slow: 730.8 ps (limit 714 ps)
  PASS insertion fast: 427.9 ps (limit 595 ps)
  PASS skew fast: 96.9 ps (limit 100 ps)
  PASS axi insertion fast: 475.1 ps (limit 714 ps)

At SS the slices' own registers lie between 501.0 and 565.1 ps and every
SRAM clock pin 5 to 25 ps ahead of its slice's mean. The strips' registers
reach 601.7 and 603.5 ps in columns 0 (slices 0 and 4), and the divider
register sits at 461.9 ps. The tree stage had placed the strips 70 to 90 ps
after their targets already: with the scripted slice tree the slice's
latency is 191 ps from its pin, and a feeder, its channel and a strip's
tree take about 80 ps more, with every group chain at its shortest. A
trial that fed the groups one stage ahead of the slice pins moved the
trunk's load and made the slice pins 60 ps later at the tree stage, so it
was not run. Against :doc:`p7_top_decap` (1074.7 ps insertion, 469.0 ps skew
at SS) the extracted clock is also faster than its own tree-stage estimate
(slice pins at 393 ps there, about 320 ps extracted). The estimate's layer
values include coupling at the default spacing, which the trunk's double
spacing lowers; how much of the difference that explains was not measured.

``make flat-timing``: setup at SS misses only on scan paths that the
functional mode times at the ports (slice 5 to ``scan_out[6]`` -65.4 ps,
``scan_in[7]`` to slice 0's first SI -31.3 ps). Every functional hop meets
it: inside a slice +45.0 ps, top only +21.5 ps, no path between slices.
Hold misses on ``scan_in[9]`` into the first ``axi_clk`` scan flop (-257.9 ps
at SS, -143.5 ps at FF), on ``core_clk`` to ``axi_clk`` crossings into
``u_bridge_axi.done_rdata`` (32 endpoints, the late ``axi_clk`` tree) and on
a few copy inputs into the strips. Hold inside a slice is +9.6 ps at FF,
top to slice +12.3 ps and slice to top +20.5 ps.

Own checks: ``make check-floorplan-top CHECK_STAGE=6_final`` passes every
item (keep-out free of cells and M1 to M7 wire, pins, orientation, chains,
layers), SLVT 2.49% passes, hold buffers 18.97% miss.

Sign-off
--------

One whole ``signoff run signoff/aps_top.toml`` on this database (commit
e22cfc5's parent for the configuration, run beside the flat checks)::

  SIGNOFF FAIL aps_top (not signed off): 22 passed; failed: crossings, levels, record; open: ir, drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

- crossings failed on the shift-mode entry for the resets, which matched
  nothing once the resets became constants in shift. The entry was dropped
  (e22cfc5) and ``--only crossings`` then passed on the same database.
- levels fails because the slice's own run (:doc:`p8c_slice_tree_routed`)
  misses its IR share. record failed against the figures of the last top
  run; ``runs/signoff.csv`` now holds this run's.
- slack: setup -3.4 ps at SS in func on one copy input, -31.2 ps on a scan
  output port, -602.4 ps in shift on ``scan_en``, which reaches the far
  strips through a chain of about twenty placement buffers because the flow
  leaves ``scan_en`` out of its setup repair; removal -126.3 ps on the
  power-on reset into the ``axi_clk`` synchronizer and hold -235.9 ps on
  ``scan_in[9]`` and on the crossings into the ``axi_clk`` bridge, both from
  the ``axi_clk`` tree coming about 150 ps after the ``core_clk`` window.
- clocks: port skew now passes (155.8 ps in p7); clock slew at TT misses on
  6 of 4,223 pins (99.8 ps against 60).
- electrical: slew over on 91 pins at SS (worst 1.271 ns), against 286 pins
  and 4.469 ns before; capacitance and port buffers pass.
- ir: 1.647% on VDD and 1.95% on VSS against the top's 1.5% (2.80% and 3.34%
  before).
- drc: 1,097 markers of M4.W.3, the same count on the same windows as in
  p7, so the tree builder's rule was not their source. They lie inside slice
  1's outline near its clock pin, and their source is still to be read.
- LVS, routing, grid, power, placement, macros, equivalence, gate-level
  simulation, bench, coverage, mutants and the constraint checks pass.
  DRC took 45 minutes, IR 32, the whole run 77.

``make views`` then built every hand-off view from these two databases into
``build/views``: both GDS, both netlists, the slice's LEF and Liberty at SS,
TT and FF, SPEF of both levels at SS, TT and FF, and the SDC of each level by
mode and corner.
