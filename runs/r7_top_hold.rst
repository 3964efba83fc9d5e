Top with the input-side strip registers clocked early: sign-off and own checks
===============================================================================

The top of trial 4 of :doc:`p10_top_hold`, routed, through the hold ECO,
its DRC repair and the SLVT stage, then both sign-off runs and the
project's own checks, in a work folder of its own. This is **not** a clean
``make signoff``: the stages ran in this order, each through the flow's
own targets or the recipe lines of ``mk/flow.mk``, eight threads.

- Slice: the build of :doc:`r6_release` (6df33f4), copied; its stage keys
  are unchanged at 892a084, so ``make final-slice abstract-slice`` finds
  nothing to do. ``signoff run signoff/aps_slice.toml --record`` was run
  again whole, with the slice's own checks.
- Top placement, tree, global route and detailed route: commit 174b9c5,
  on the placement of trial 4.
- Hold ECO: commit 7dbf927. Its route stopped once on ``[ERROR DRT-1231]
  Pin g_slice\[0\].g_present.u_retime.slice_pt_data\[60\]$_DFF_P_/SE does
  not have access point``, ran again after the neighbours' wires were
  destroyed, and ended with 24 violations (EOL and spacing, M2 and M3) at
  seven places beside new delay cells. The SLVT stage and the final stage
  of that commit followed, and the final stage stopped for a file that the
  copy of the work folder had left out (``5_route.sdc``).
- ``flow/aps_top/eco_drc.tcl`` (commit 12016a9) on that database: 14 nets
  lost their wires, and the router ended with no violation. The ECO's
  tables after it, its report, the SLVT stage and the final stage followed
  at 12016a9. In ``make``'s order the DRC step comes before the SLVT stage;
  here it came after an SLVT stage that had swapped no cell, and the SLVT
  stage ran again after it.
- The SLVT stage and the final stage again at 892a084, twice (once by
  hand, once by ``make hold-share-top``, which found the stage's key
  changed). Neither swapped a cell.
- Sign-off of the top, ``signoff run signoff/aps_top.toml --record``, and
  the own checks, at 892a084. The top's sign-off started while the second
  SLVT and final stages rewrote the same files with the same content.

Results
-------

Hold buffers (``make hold-share-top``, counting the ECO's cells):

::

    PASS hold buffers: 3007 cells, 282.2 of 2878.5 um2, 9.81% of cell area (limit 10%)

against 4,925 cells, 477.2 of 3,135.6 um2, 15.22% on :doc:`r6_release`'s
top with the ECO's cells counted (14.92% as counted then).

The ECO found 577 pins below 5 ps at some mode and corner, added 584
delay cells (521 HB1xp67 measured), and left 7 output-strip pins at +2.5
to +4.9 ps, which their setup could not pay for. Its session ended at a
fast hold WNS of +2.5 ps, the SLVT stage's tables at +2.2 ps (functional)
and +2.0 ps (shift); slow setup WNS +25.8 ps.

``make flat-clock`` (both levels, extracted):

::

    PASS insertion slow: 544.4 ps (limit 595 ps)
    PASS skew slow: 99.1 ps (limit 100 ps)
    PASS axi insertion slow: 473.8 ps (limit 714 ps)
    PASS insertion fast: 410.1 ps (limit 595 ps)
    PASS skew fast: 72.4 ps (limit 100 ps)
    PASS axi insertion fast: 363.7 ps (limit 714 ps)

The earliest sinks are the input-side strip registers, the latest the
slices' own; skew at SS is 0.9 ps inside its limit (67.7 ps on r5).

``make flat-timing`` **fails** at SS:

::

    reference core_clk slow: g_slice[2].g_present.u_slice/align.entry_index[19][2]$_DFFE_PP_/CLK (slice), 471.7 ps, 29.9 ps from the mean of the top's core_clk registers
    setup slow: WNS -8.5 ps, TNS -69.9 ps
    setup slow top only: -8.5 ps, aps4_ready to g_slice[4].g_present.u_retime.aps_data[28]$_DFFE_PP_/D
    FAIL flat_timing slow: setup
    hold fast: WNS 1.6 ps, TNS 0.0 ps
    hold fast top to slice: 4.1 ps, g_slice[1].g_present.u_retime.slice_pt_data[78]$_DFF_P_/QN to g_slice[1].g_present.u_slice/pt_in_data[78]$_DFF_P_/D
    PASS flat_timing fast

Cause: the flat check counts the port budgets from the mean clock arrival
over the registers of both levels, which the slices' registers set, and
sign-off counts the top's from the mean over the top's registers. With the
input-side strip registers 45 ps early, the top's mean stands 29.9 ps
before the flat reference at SS (3.5 ps on :doc:`r6_release`). An input port that a register outside the
input groups captures, ``aps*_ready`` into the output strip's
``aps_data`` enables, then loses those 30 ps in the flat check: -8.5 ps,
where the top's sign-off found its setup met. Not fixed in this run; it
stands in ``signoff/pending``. Flat hold meets at both corners.

The remaining figures of this run are in the README's table and in
``runs/signoff.csv``, which the two ``--record`` runs rewrote.
