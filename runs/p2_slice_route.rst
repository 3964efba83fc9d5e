First routed slice
==================

The first run of the slice through clock tree, global and detailed routing,
fill and GDS (``make final-slice``), from the placed slice of
:doc:`p1_slice_place` with its port register on ``rst_n``. It decided that
the slice closes at 941 ps as floorplanned, so the top can be built on its
views.

The SRAM clock pins are taken off the tree builder's macro tree before the
tree and hung on the register tree after it. Timing repair after the tree
re-reads the constraints with the clock built, at both corners with a hold
margin of 10 ps.

From the flow's own reports (``4_cts_summary.txt``, ``5_1_grt_summary.txt``,
``6_final_summary.txt``)::

  stage 4_cts    slow: setup WNS 4.9 ps   fast: hold WNS 8.0 ps    hold buffers 5.01% of cell area
  stage 5_1_grt  slow: setup WNS 1.4 ps   fast: hold WNS 10.0 ps   overflow 0 on M1 to M6
  stage 6_final  slow: setup WNS 28.8 ps  fast: hold WNS 2.3 ps    hold buffers 5.19% of cell area
  threshold: LVT 12314, RVT 31236, SLVT 3111 (6.7% SLVT)

Detailed routing began its optimization with 13,092 violations and ended with
none after the fourth iteration. Global routing used 30% of M2 and 35% of M3
and left no overflow. Routing took about 40 minutes on 8 threads and 18 GB.

==========================  ==============  ==============
figure                      placement       routed
==========================  ==============  ==============
cells (no taps or fill)     40,441          46,661
setup WNS at SS             +2.7 ps         +28.8 ps
hold WNS at FF              -10.0 ps        +2.3 ps
hold buffers                none            5.19% of area
SLVT share                  9.2%            6.7%
==========================  ==============  ==============

These are the flow's figures with its own parasitics. The slice's sign-off
run (extracted parasitics, every mode and corner) is recorded separately. Hold
at FF is 2.3 ps, below the 10 ps margin that the plan keeps for flat timing.
