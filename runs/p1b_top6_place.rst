Placement of the top at six slices
==================================

The top synthesized and placed at ``NUM_SLICES`` = 6 (commit 347b6ce), with the
slices read as the routed slice's views of :doc:`p2_slice_route`. The flow's
stage targets were called directly into a work folder of its own
(``build/aps_top6``), so that the slice's stage keys, which had moved with a
change to the common flow settings, did not rebuild the routed slice.

From the flow's summary (``3_place_summary.txt``)::

  cells 14981 (flops 3993, scan flops 3985, clock gates 0, buffers 4182, hold buffers 0), taps 19660, macros 6
  threshold: LVT 8481, RVT 4413, SLVT 2087 (13.9% SLVT)
  slow: setup WNS -4.2 ps, TNS -8.1 ps, hold WNS 12.6 ps, TNS 0.0 ps
  fast: setup WNS 110.5 ps, TNS 0.0 ps, hold WNS -37.1 ps, TNS -26785.3 ps

The worst setup path runs from slice 5's ``scan_out[5]`` pin, through four
wire buffers across the spine, to the top's ``scan_out[5]`` port, timed in
the flow against the functional 420 ps output budget. Sign-off's functional
mode holds ``scan_en`` at 0, and the shift mode gives scan ports 4 ns. The
fast-corner hold misses are those of an unbuilt clock tree and are repaired
after it.

===========================  ===============  ===============
figure                       eight slices     six slices
===========================  ===============  ===============
cells (no taps)              18,311           14,981
setup WNS at SS              -22.1 ps         -4.2 ps
SLVT share                   3.0%             13.9%
===========================  ===============  ===============
