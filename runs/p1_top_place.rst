First placement of the top
==========================

The first run of ``make place-top``, at eight slices, with the slices read as
the placed slice's abstract (ideal clock). The outline followed the wider slice
and kept 2:1 at 855.36 x 427.68 um, with a spine of 133.92 um.

From the flow's summary::

  cells 18311 (flops 5109, scan flops 5101, clock gates 0, buffers 5328), taps and endcaps 15514, macros 8
  slow: setup WNS -22.1 ps, TNS -22.1 ps, hold WNS 12.5 ps
  fast: setup WNS 176.0 ps, TNS 0.0 ps, hold WNS -0.0 ps

The only failing path runs from ``g_slice[0].u_retime.slice_rst_n`` to the
``rst_n`` pin of slice 7. Flat synthesis merged the per-slice reset registers
into one flop that drives all slices across the die. Before the repair after
placement it missed by 172 ps. The next paths, from the core reset
synchronizer to the retiming valid registers, had +0.5 to +20 ps.

The miss is within the 47 ps that this stage allows. The per-slice reset
registers are to be kept apart in synthesis before the top is routed.
