Top of the first trunk, routed to the end
=========================================

The detailed route of :doc:`p5_top_route` had been stopped after its first
pass. It was run again to the end from the same global route, on 6 threads in
a build folder of its own, with the flow files of commit df60e0d and
``DETAILED_ROUTE_END_ITERATION=24``, then filled, extracted and streamed.

From the router's log::

  Start 0th optimization iteration.
      Completing 100% with 2746 violations.
      elapsed time = 00:28:17, memory = 14823.33 (MB).
  ...
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0198] Complete detail routing.

The route closed in nine passes and about 70 minutes, with 12,321 hold
buffers in the design. The earlier stop (5,449 violations after the first
pass on 4 threads) was slow, not stuck.

The GDS merge stopped on the slices' register files, which have no layout
(``LEF Cell 'fakeregfile_64x64' has no matching GDS/OAS cell``); with
``GDS_ALLOW_EMPTY`` as in the slice's own merge it went through. The flow's
drop analysis in its final report took 42 minutes for VDD alone on one
thread and was stopped; the top's flow now leaves it to sign-off.

``make flat-timing`` on this database and the routed slice, the first flat
run on a routed top::

  setup slow: WNS -182.8 ps, TNS -8653.1 ps
  hold slow: WNS -360.5 ps, TNS -154543.5 ps
  setup slow top to slice: -182.8 ps, g_slice[4].g_present.u_retime.slice_cfg_wdata[3]$_DFF_P_/QN to g_slice[3].g_present.u_slice/cfg_wdata_q[3]$_DFF_P_/D
  hold fast slice to top: -394.1 ps, g_slice[2].g_present.u_slice/sel_data[115]$_DFF_P_/QN to g_slice[2].g_present.u_retime.sel_data[115]$_DFF_P_/D
  hold fast top only: -368.3 ps, pt2_data[12] to g_slice[2].g_present.u_retime.slice_pt_data[12]$_DFF_P_/D

The worst setup path shows that synthesis merged the write-bus retiming
registers of all slices into one copy (here in slice 4's strip), which then
drives every slice's configuration pins across the die.

What it decided
---------------

The hold buffers crowd the strips but do not stop the router, so the top's
route time is not the reason to change the clock. The reason stays the
clock itself: 288 ps between neighbouring columns' retiming registers and
26.5% of the cell area in hold buffers. This database was kept only as a
trial input for the top's sign-off configuration (see :doc:`p6_top_groups`);
it is not the design of any later commit.
