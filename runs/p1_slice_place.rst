First placement of the slice
============================

The first run of ``make place-slice`` from the full RTL, at 941 ps with scan
flops, clock gates, OCV and uncertainty in. It placed and met setup, and it
decided the slice outline and the slice count.

From the flow's summary (``3_placement_summary.txt``)::

  cells 40441 (flops 7549, scan flops 7549, clock gates 12, buffers 2553), taps and endcaps 3910, macros 9
  area: cells 5759.2 um2, taps 117.7 um2, macros 6758.5 um2, core 25166.2 um2, utilization 50.2%
  threshold: LVT 10507, RVT 26230, SLVT 3704 (9.2% SLVT)
  slow: setup WNS 2.7 ps, TNS 0.0 ps, hold WNS 4.7 ps
  fast: setup WNS 221.3 ps, TNS 0.0 ps, hold WNS -10.0 ps

Synthesis gave 42,104 cells against the plan's estimate of 24,000, so the slice
at 53% is 187.92 um wide instead of 152 um. The worst paths ran from the
``rst_n`` input to synchronous-reset pins (+2.7 to +36 ps), because the reset
entered the slice unregistered. The slice now registers ``rst_n`` at its port
like every other port.

Cell count and slice count
--------------------------

The plan sets ``NUM_SLICES`` to the value in 6 to 8 whose placed total comes
nearest 208,000 cells. With 40,441 placed cells a slice and 18,311 at the top
(at eight slices; fewer at six):

============  ==============
slices        placed cells
============  ==============
8             341,800
7             301,400
6             261,000
============  ==============

``NUM_SLICES`` is therefore 6, which is still 25% over 208,000. Nothing was
padded or removed. The engine's capacity is 600 Gb/s at six slices.
