Top hold-buffer share: clock groups, input advance and repair on global routes
==============================================================================

The routed top of :doc:`r5_release` and :doc:`r6_release` missed the hold
buffer share, 14.92% as ``make hold-share-top`` then counted it (15.22%
with the hold ECO's own delay cells, which that script left out until
this work). ``make hold-survey-top`` put 79.1% of the hold area between the
copy-input ports and their strip registers, and ``make input-hold-study``
read a median of 49.9 ps of added delay a bit at FF, two delay cells.

All trials start from the top placement of :doc:`r6_release` (the
slice's views of that run), in the work folder, through ``make`` and the
flow's own stage targets, eight threads.

Causes found
------------

- The copy inputs' budgets count from the mean clock arrival over all
  registers, and the hold check takes the early (0.95) arrival of that mean
  against the late (1.05) arrival of the capturing register. A register at
  the mean is then a tenth of the insertion, about 50 ps at FF on the
  routed top, short of hold before its hold time and the uncertainty. The
  ports' sign-off output hold, by contrast, compares early with early and
  had 35 ps to spare (probe on the r6 database, one corner a session).
- The strip groups could not come early: with their feeders after the
  column's padding chain and their chains at no stage, they stood 14 to
  35 ps after their targets at the tree stage in r6 (columns 0 and 1),
  and the hold repair on the placement's estimate was topped up on the
  global routes, where column 0 came later still.
- The hops from an input-side strip register into its slice had 57 to
  77 ps of hold at FF in r6 (probe), room to clock those registers earlier.
- The top's scan chain 8 was stitched by location and changed between the
  input-side and output-side strip registers at 332 of its 4,215 hops,
  which carried 351 hold buffers.

Trials
------

Hold cells counted by ``scripts/hold_share.tcl`` with the ECO's cells
included, at the tree stage (4_cts) and after global routing (5_1_grt).
Cells a bit: hold cells between each copy-input port and its register,
slices 0 to 5.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - 1
     - strip groups fed from the branch point, ahead of the padding;
       input-side registers 30 ps early; hold margin 5 ps at the top
     - tree stage: every group on target but slice 3's input (45.8 ps
       late) and output (21.7 ps) groups; 3,413 hold cells (11.87%);
       global route 3,623 cells, 360.1 of 3,030.0 um2, 11.88%; cells a bit
       1.99, 1.22, 1.66, 2.04, 1.99, 1.11
   * - 2
     - as 1, and the farthest column's group tap bypasses one trunk stage
     - tree stage: every group on target but slice 2's input group
       (7.6 ps late); global route 3,712 cells, 12.12%; cells a bit 1.99,
       1.30, 1.94, 1.88, 1.99, 1.20. On global-route parasitics at FF the
       input groups stood 5.2 to 16.4 ps before the mean, and column 0's
       were the latest of them
   * - 3a to 3e
     - as 2, with the chains tuned once more on a global route of the tree
       stage's own, hold repaired on its parasitics
     - 3a stopped: ``can't read "::env(MAX_ROUTING_LAYER)": no such
       variable`` (the tree stage has no routing stage variables). 3b: the
       tuning jumped from 6.6 to 168.6 ps worst error and again to
       171.4 ps, then ``[ERROR EST-0104] inconsistent parasitics state`` in
       ``repair_timing``. 3c, with the slice crossing buffers in first:
       jumps to 177.0 and 244.8 ps after chains changed stage counts,
       stopped 73.5 ps off. 3d, stage counts held: a jump to 238.5 ps
       (spine group of column 0) after the router dropped a non-default
       rule, stopped 57.9 ps off. 3e, the whole top routed again each
       round: 111.2 ps off in the last round. Left out
   * - 4
     - as 2 without 3's tuning; input-side registers 45 ps early; hold
       repaired only on the routing stage's global routes, with the delay
       cells; chain 8 by clock group
     - global route: 2,423 hold cells, 247.0 of 2,843.0 um2, **8.69%**;
       cells a bit 1.60, 0.99, 0.99, 1.00, 1.41, 0.99; register-to-SI hold
       cells 23 (335 in trial 1); chain 8's group changes 382 to 12. Fast
       hold -16.2 ps at global route, left to the ECO

Trial 4's placement, tree and global route are what commit 174b9c5
builds. Its routed top, through the hold ECO of that commit:

- the ECO found 577 pins below 5 ps in some mode or corner on the
  extracted parasitics: 415 copy-input registers, 262 of them in column 0
  and 76 in slice 5, between -6 and +4 ps, and 87 output-strip registers.
  It added 557 delay cells (33.7 um2, nearly all HB1xp67): 2,980 hold
  cells, 280.7 of 2,876.9 um2, **9.76%** (placed ECO database);
- it left 30 output-strip pins short, 17 of them in slice 2 at -3.1 to
  -9.1 ps with 29 to 42 ps of slow setup slack, which its setup guard
  refused. Commit 965a7d0 gives such pins the delay for 3 ps under a 15 ps
  guard: the ECO then added 569 cells and still left 21 pins at -7.9 to
  +4.9 ps, because the smallest delay cell measured 12.4 ps at FF. Commit
  7dbf927 keeps no guard beyond the doubled delay for the partial margin,
  and leaves setup below 15 ps to the SLVT stage: 584 delay cells, 7 pins
  left at +2.5 to +4.9 ps, fast hold WNS +2.5 ps in the ECO's session,
  3,007 hold cells, 282.2 of 2,878.5 um2, **9.81%** (placed ECO database).
  Its route stopped once on ``[ERROR DRT-1231] Pin
  g_slice\[0\].g_present.u_retime.slice_pt_data\[60\]$_DFF_P_/SE does not
  have access point``, and ran again, as the script provides, after the
  neighbours' wires were destroyed.

``make flat-clock`` on the routed top before the ECO (5_3_fillcell, its
netlist written for the probe): insertion 544.4 ps at SS and 410.1 ps at
FF, skew 98.8 ps at SS and 72.3 ps at FF against 100 ps, ``axi_clk``
insertion 473.5 and 363.5 ps. The earliest sinks are the input-side strip
registers (445.6 ps at SS, slice 2), the latest the slices' own.

On global-route parasitics (own probe, SS, before the ECO) the input groups stood 18.0
to 26.6 ps before the mean of all registers and the output groups 9.6 to
14.0 ps after it. The estimate of the skew over all ``core_clk`` sinks,
top sinks with the slice pins plus the slice's own window from its clock
report, was 99.8 ps at SS and 89.0 ps at FF, against 100 ps; its latest
sinks were one spine register of slice 3 (621.4 ps) and the west logic
(603.8 ps).
