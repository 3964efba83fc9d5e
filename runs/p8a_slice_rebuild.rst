Slice rebuilt on a new machine
==============================

The machine was replaced, so the slice was built again from commit df1d3c7
(the flow of run :doc:`p7_slice_halo`, with the locked outline goals added)
through synthesis, placement, the tree builder's tree, routing, GDS and the
three views, on 8 threads. The whole sign-off run then ran once, with the
project's own slice checks beside it. This is the last slice built with the
tree builder's own upper levels; :doc:`p8_slice_tree` replaces them.

Result
------

::

  SIGNOFF PASS aps_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of :doc:`p7_slice_halo` to the last digit, so the
flow repeats at a fixed thread count.

=====================================  ================  ================
figure                                 p7_slice_halo     p8a (this run)
=====================================  ================  ================
setup at SS (ps)                       +26.9             +26.9
hold at FF (ps)                        +4.8              +4.8
cells                                  50,485            50,485
clock skew / latency, sign-off (ps)    40.0 / 256.0      40.0 / 256.0
static drop (%)                        0.400             0.400
power (mW)                             76.1              76.1
die area (um2, goal at most 26,000)    25,978            25,978
=====================================  ================  ================

Own checks on the routed slice: ``make clock-report-slice`` insertion 299.1
ps and skew 73.0 ps at SS (178.1 and 36.6 ps at FF), hold buffers 8.78%
of cell area, SLVT 6.15% of cells, ``make scan-sim-slice`` SCAN PASS.
Routing took about 35 minutes, against 82 when a top route ran beside it.
