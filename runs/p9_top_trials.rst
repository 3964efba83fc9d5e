Top clock in SLVT, axi_clk gate and scan_en tree, judged to global route
========================================================================

The routed top of :doc:`p8d_top_route` missed insertion and skew at SS
because its strips came late, missed setup in shift on ``scan_en``, and
missed hold and removal on the ``axi_clk`` side because that tree started
behind the divider register. All three were changed and judged on trial
tops in the work folder, through ``make`` and the flow's own stage targets,
with the slice's views of :doc:`p8c_slice_tree_routed`. No trial was
detail-routed to the end: the first was killed by the kernel for memory at
the router's fifth pass (38 violations left), beside other runs. The
release run (:doc:`r1_release`) is the first routed top with these changes.

Causes found
------------

- The strips' chains stood at no stage at all and the strips still came 60
  to 92 ps after their targets at the tree stage (estimate, SS). Their
  feeders and trees are too slow in LVT, and no tuning of the chains can
  pull them in. Trunk, chains and tree buffers are now SLVT, as in the
  slice.
- ``scan_en`` reached the strips through a chain of 107 buffers that the
  timing-driven global placement had built and kept (depth 48, 6.4 ns). A
  located buffer tree now replaces it after global placement
  (``flow/aps_top/scan_enable_tree.tcl``).
- The divider register clocked ``axi_clk`` through its own clock-to-output,
  a NOR2x1 of RVT with a 168 ps slew and the scan clock mux, about 270 ps
  after its clock pin, and counted in the skew window. ``axi_clk`` now comes
  from a clock gate on ``core_clk`` (an ICGx2 of SLVT after the tree stage
  upsizes it), and its chain is tuned on the ``axi_clk`` registers' mean.
  The gate is no register and counts in no skew window.
- The same change makes simulation sample ``core_clk`` to ``axi_clk``
  transfers at the edge the hardware does. With the divider, RTL and
  zero-delay gate simulation sampled them one edge later than the hardware,
  since ``axi_clk`` rose a delta after the ``core_clk`` registers' updates.
  The top bench then failed in ``skew`` and ``reset_axi``, which traced to a
  design fault, not to the bench: the path ID verdict of a slot was kept
  from its last BAS block across a ``SLOT_CFG`` change (review row P1). The
  bench passed before only because its writes landed 18 cycles ahead of a
  BAS block.
- Slew on ``test_mode`` (1.27 ns) came from a constant net, which
  ``repair_design`` skips. The tree stage now lifts the constant for its
  design repair. The other 70 slew pins were nets that detour round the
  slices, whose extracted slew came up to 1.35 times the global route's
  estimate. The repair on the global routes now keeps a 30% slew margin.
- With that margin also at placement, repeaters stood on either side of a
  slice and global routing overflowed on three nets, each along one line
  over a slice::

    M3   7210819   132219   1.83%   0 / 1 / 727
    M6   3376135    47674   1.41%   2 / 0 / 333
    Total                           2 / 2 / 1080

  The placement's repair keeps no margin now, and the same top routed
  globally with no overflow.

Figures
-------

Tree stage and global route, estimates at SS unless marked, report of
``flow/common/report.tcl``:

=======================================  ==================  ==================
figure                                   p8d_top_route       trial, f9f41ed
=======================================  ==================  ==================
slice clock pins (tree stage)            392.8 to 392.9 ps   342.1 to 342.2 ps
strip groups after their target          60 to 92 ps         25 to 57 ps
``axi_clk`` registers against target     (divider at 548.4)  533.1 on 533.1 ps
setup WNS, tree stage                    -25.3 ps            -14.0 ps
setup WNS, global route                  +0.3 ps             +0.3 ps
hold WNS at FF, global route             +8.5 ps             +10.0 ps
hold buffers, global route               18.97%              17.22%
SLVT share, global route                 2.49% (final)       9.1%
global route overflow                    0                   0
=======================================  ==================  ==================

``scan_en`` in shift at SS on the placed top, placement parasitics (the
tree's own trial in a separate work folder):

=======================================  ==================  ==================
figure                                   chain               tree
=======================================  ==================  ==================
worst arrival at an SE pin               10,077 ps           5,081 ps
worst setup slack                        -163.2 ps           +4,835.6 ps
buffers, port buffer included            110                 383
depth                                    48                  11
=======================================  ==================  ==================

Attempts that did not land
--------------------------

- A hold ECO on the routed top, one corner a session (branch work, not
  merged). One fast-corner round repaired every hold and removal miss at
  both corners on :doc:`p8d_top_route` (FF -131.8 to +3.6 ps, SS -235.9 to
  +30.3 ps, own single-corner sessions on the flow's extraction), but its
  delay cells, placed on endpoints inside the 10 ps margin, broke setup at
  SS from -3.4 ps on one endpoint to -93.2 ps on 170. It needs a setup
  repair in the slow round before it can run.
- The kit's VIA45 pair over the slice's register files removes every
  M4.W.3 marker (``signoff/pending``, ``aps_top:drc``) but cuts the via area
  there from 5.58 to 0.62 um2, and the flow's own drop analysis of the
  routed slice rose at the register files from 0.47% to 0.61%. It was
  reverted.

Not checked
-----------

No trial was routed to the end or signed off. The ``axi_clk`` crossings'
hold, the clock slew and the electrical check rest on the release run.
