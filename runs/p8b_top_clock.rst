Top clock distribution rebuilt, judged on trial tops
====================================================

The clock of :doc:`p7_top_decap` reached the slice pins at about 550 ps at
SS and its feeders to the strips took the channels on M4 and M5, 49 to 84 ps
later than the tree stage had balanced them for (:doc:`p7b_top_clock_grt`).
The distribution was rebuilt (commits bf61a48, 92f37ee, fcadde6) and judged
on two trial tops run with the flow's own steps in scratch work folders, not
through ``make``: trial A on the slice's tree-stage views and the RTL of
df1d3c7, trial B on the routed slice's views of :doc:`p8a_slice_rebuild`,
with the RTL of the column resets and write-bus registers and the denser
M8/M9 grid of :doc:`p8_top_grid`. Neither was detail-routed.

Causes found
------------

- A padding chain of no stages shares its input net with the trunk, and
  ``rebuild_chain`` took every other load of that net for a clone of the
  tree builder's. When the chain grew a stage it moved the next trunk
  buffer behind itself, so the farthest column was fed through column 2's
  padding (119 ps for one 177 um stage). Only buffers not named ``clk_*``
  count as clones now.
- The padding chains' first buffer stood one leg from the trunk, so each
  trunk net carried a 180 um branch; it now stands on the anchor.
- Global routing takes no wire over a slice. On trial A every feeder to a
  strip left the spine on M6, ran 132 to 191 um along to a channel and
  crossed there on M7, and routed alone, a spine-to-strip signal net took
  the channel 88 um away::

    net6484: M2 179 um, M3 145 um (guides at x 459.4 to 460.6 um, the channel)

  With every net routed, three such nets, made by the placement's repair,
  found no channel track and overflowed over the slice (242 on M3). The
  slice's abstract blocks M1 to M6 only, so the cause lies in how the global
  router counts M7 over a hard block; it was not found. The feeders are now
  drawn down the nearest channel, with a buffer at each end.
- The tree builder's own rule doubles the width of the clock nets on every
  layer, including M4, where the deck's width table refuses it (the 1,097
  M4.W.3 markers of p7). It adds no rule now, and the trunk's nets keep
  double spacing on M6 and M7 only.

Figures
-------

Arrivals at SS without derate, tree-stage estimate, slice pins and groups
after the post-tree balance:

==================================  ==================  ==================
figure                              p7_top_decap        trial B
==================================  ==================  ==================
slice clock pins (ps)               about 550           396.8 to 397.0
same, at global route (ps)          n/a                 396.5 to 402.5
input strips, mean (ps)             n/a                 651 to 668
same, at global route (ps)          n/a                 665 to 687
output strips, mean (ps)            n/a                 636 to 654
same, at global route (ps)          n/a                 652 to 672
divider register (ps)               early branch        581.5 (592.3 grt)
axi_clk registers (ps)              873.3 (flat, max)   891 to 911 (911 to
                                                        934 grt)
global route overflow               0                   0
setup / hold at global route (ps)   -285.5 / -121.3     -203.5 / -41.2
same, with repair on the routes     not run             +0.2 / +9.8
hold buffers (% of cell area)       14.23               14.18, 16.88 after
                                                        repair
==================================  ==================  ==================

The setup miss of trial B at global route was the column reset of column 0
reaching slice 4's strip through a BUFx2 of 461 ps: the wire goes round
through a channel, which the placement's estimate drew straight across, so
no earlier repair saw it. Repair on the global routes met it in 13 minutes
and added 1,322 hold buffers, mostly for slice-to-strip hops whose strips
came 13 to 19 ps later at global route than at the tree stage. The output
strips are now balanced 10 ps early, and the flow repairs on its global
routes.

Still open: insertion (slice pins at about 397 ps plus the slice's tree, see
the plan's budget), ``axi_clk`` insertion (the divider at the window's edge
leaves no room for its clock-to-output, mux and tree), and the hold-buffer
share at the top. The scan clock mux was an AO21x1 of RVT and now gets the
LVT cell of twice the drive (commit 92f37ee), not yet run.
