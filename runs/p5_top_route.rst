Top with its clock trunk, routed
================================

The first pass of the top through its clock tree, routing and GDS, at six
slices, on the views of the routed slice of :doc:`p4_slice_grid`. Commits
757030a (trunk), 2a70768 (constraints), run with ``make final-top`` apart from
the steps named below.

Clock tree
----------

``flow/aps_top/clock_trunk.tcl`` builds the trunk along the spine and the
taps, the stock tree builder then works below the taps' register roots and on
``axi_clk``. From the flow log::

  Moved 28 port registers into their strips
  Clock trunk 795.0 um in 5 stages of BUFx16f_ASAP7_75t_L, taps reach up to 814.5 um
  Trunk stage 87.6 ps at the slow corner
  Balance round 8: worst error 0.2 ps
  Clock tap 0    at  156.5  213.8: tap 447.9 ps, slice pins 530.9 ps, registers' root input 449.0 ps
  Clock tap 1    at  355.3  213.8: tap 447.9 ps, slice pins 567.0 ps, registers' root input 450.0 ps
  Clock tap 2    at  554.0  149.9: tap 447.9 ps, slice pins 479.8 ps, registers' root input 518.9 ps
  Clock tap 3    at  752.7  149.9: tap 447.9 ps, slice pins 480.0 ps, registers' root input 531.0 ps
  Clock tap west at  128.4  172.1: tap 447.9 ps, registers' root input 581.5 ps

After the tree and its repair (placement parasitics, ``4_report``)::

  cells 28194 (flops 3998, scan flops 3990, buffers 17283, hold buffers 12321)
  hold buffers: 898.2 um2, 26.49% of cell area
  slow: setup WNS -46.1 ps, TNS -3718.0 ps, hold WNS -226.6 ps, TNS -51699.2 ps
  fast: setup WNS 114.3 ps, TNS 0.0 ps, hold WNS -202.9 ps, TNS -103747.0 ps

The taps match, but the trees below them do not. Two retiming registers in
neighbouring columns are clocked 288 ps apart at FF: the worst hold path is a
scan hop from ``g_slice[3]...cfg_rdata[2]`` (clock 390.7 ps) to
``g_slice[2]...cfg_rdata[18]/SI`` (clock 679.1 ps), which no shift period
helps. Hold repair ended with RSZ-0064 (unable to repair all hold checks
within margin), and the database then held 12,321 hold buffers, most of them
in the retiming strips.

Two constraint faults showed on the way, both fixed in the flow's reading of
the constraints only:

- ``read_sdc`` after the tree found 37 drivers for ``*axi_clk``, because the
  tree builder names its nets after the clock. The net is now named exactly.
- In the two-corner session the divided clock took the slow latency up to
  its divider at the fast corner as well, and the repair padded core_clk to
  axi_clk paths for a -452 ps miss. The flow now leaves that hold to
  sign-off, which loads one corner at a time.

Global route
------------

No overflow (M2 3.5%, M3 1.7%, M4 2.3%, M5 0.6%, M6 0.5% of the tracks). The
repair after global route started at setup WNS -148 ps and TNS -821 ns (worst
endpoint ``sel2_data[126]``) and was still at that WNS after 1,200 rounds,
so the stage was run again with ``SKIP_INCREMENTAL_REPAIR=1``.

Detailed route
--------------

On 4 threads the first pass took 63 minutes and left 5,449 violations, most
of them on M2 and M3 in the strips, where the hold buffers crowd the
retiming registers. The second pass did 10% in 9 minutes, so the route was
started again from global route on 14 threads with
``DETAILED_ROUTE_END_ITERATION=4``.

That route had not finished when the pass was closed. It was run to the end
later (:doc:`p5b_top_route_finished`).

Own checks on the globally routed top (``5_1_grt``)::

  FAIL hold buffers: 12321 cells, 898.2 of 3390.4 um2, 26.49% of cell area (limit 10%)
  PASS SLVT: 584 of 28194 cells (LVT 9174, RVT 18436), 2.07% (limit 32%)
  PASS outline: 855.36 x 427.68 um, spine 133.92 um
  PASS keepout: no instance inside the keep-out or its halo
  PASS orientation: 6 slices in order, R0 south and MX north
  PASS channels: 4 channels of at most 12 um checked
  PASS scan: chain 8: 3728 scan flops, 0 slices
  PASS scan: chain 9: 262 scan flops, 0 slices

and every pin group on its edge and span. The keep-out wire check is empty
here, since global routing leaves no wires.

What it decided
---------------

The trunk reaches every column at the same time, but the plan's insertion
and skew do not follow from that. Next, in this order:

- One root per column for the retiming registers only, fenced in the strip,
  so that a column's registers sit within a few tens of ps of one another,
  and the column roots balanced against each other as well as against their
  slice. The fences tried so far stopped placement (GPL-0304, then DPL-0036
  on the repair buffers).
- A faster trunk and a shorter slice tree: the slice takes 205 to 271 ps at
  SS and the farthest tap is 815 um from the pin.
- Hold repaired after that, with the top's own share measured again, and
  only then detailed routing, which the hold buffers in the strips made slow.

.. image:: ../doc/images/aps_top_clocked.png
   :alt: aps_top after its clock tree and global route
