Slice clock buffers off the row ends
===================================

The slice of :doc:`p8c_slice_tree_routed` dropped 0.513% on VSS against its
0.5% share. Sign-off's drop map of that run was read and the worst
point traced; the slice was then routed again with the fix (commit 3557738) and ran
its whole sign-off once, in a separate work folder.

Cause
-----

The worst point, (56.4, 53.5) um, is not in the bank of tap buffers, which
dropped only 1.3 to 1.5 mV. It is the east end of rows cut by the 2 um halo
of the working copy's register file (``wk_mon.state_rf``). The M5 strap at
x = 57.0 um stops there, so those rail ends are fed from one side only, by
the via stack 2.6 um back. Two clock buffers stood on them:
``clkbuf_1_1__f_clk_tap_4`` (BUFx12f, 31 uW) and ``sram_clock_buffer_0``
(BUFx16f, 37 uW). The slice with the tree builder's own tree
(:doc:`p8a_slice_rebuild`, 0.400%) had its worst point at the same corner,
on the SRAM buffer.

Fix
---

``flow/aps_slice/clock.tcl`` moves every clock buffer at least one strap
pitch (2.7 um) in from the end of its row: 59 of 648 tree and tap buffers
and the SRAM buffers moved, with no change of size or structure. After
detailed placement 6 of 657 clock buffers stood 2.48 to 2.65 um from a row
end.

Figures
-------

=============================================  ================  ================
figure                                         p8c               this run
=============================================  ================  ================
static drop VSS / VDD (sign-off)               0.513% / 0.43%    0.356% / 0.362%
setup at SS (sign-off)                         +45.0 ps          +18.5 ps
hold at FF (sign-off)                          +7.4 ps           +9.9 ps
clock latency / skew (sign-off)                196.6 / 38.8 ps   194.4 / 39.7 ps
insertion / skew with SRAM pins, SS            234.7 / 47.5 ps   225.5 / 44.0 ps
insertion / skew with SRAM pins, FF            160.4 / 36.2 ps   157.4 / 32.5 ps
=============================================  ================  ================

The setup loss is on the same path as before (``wk_buf.queue_head[0]`` to
``select.out_data``), with the data 20 ps later and the capture clock 5.8 ps
earlier; it was not traced further. The worst drop now sits at the register
file's own pin.

The whole sign-off run passed 25 checks. ``ir`` failed only because the
open-items row for the slice's drop no longer covered a failure, and
``record`` because setup moved from the recorded +45.0 ps. ``electrical``
failed on one net, ``net5981``, a placement BUFx24 with 128 loads, at
331.7 ps against 320 ps at SS (16 pins); the same net reached 285 ps in
p8c, with 5.6% less extracted capacitance.

Not run
-------

The scan simulation, the scan input trace, the hold and Vt shares, the
abstracts and anything at the top level. The first detailed route was
killed by the kernel for memory beside other runs; the second took 55
minutes with no violation.
