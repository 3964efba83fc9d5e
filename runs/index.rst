Runs
====

Every flow run that reached a stage worth recording, newest last. WNS and TNS
are setup at the slow corner (SS, 0.63 V, 100 C, 5% OCV, 28 ps uncertainty),
hold at the fast corner. Before the clock tree the clocks are ideal and hold is
not repaired. Area is standard-cell area without taps, macros apart.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - :doc:`p1_slice_place`
     - 07bac10
     - aps_slice
     - placement
     - +2.7
     - 0
     - -10.0
     - not routed
     - not routed
     - 40,441
     - 5,759
   * - :doc:`p1_top_place`
     - 07bac10
     - aps_top (8 slices)
     - placement
     - -22.1
     - -22.1
     - -0.0
     - not routed
     - not routed
     - 18,311
     - 2,914
   * - :doc:`p2_slice_route`
     - 08e9c45
     - aps_slice
     - routed, GDS
     - +28.8
     - 0
     - +2.3
     - 0
     - 0
     - 46,661
     - 6,403
   * - :doc:`p3_slice_signoff`
     - 08e9c45
     - aps_slice
     - sign-off (extracted)
     - +31.1
     - 0
     - +2.3
     - 0
     - 0 (drc pass)
     - 46,917
     - 6,414
   * - :doc:`p1b_top6_place`
     - 347b6ce
     - aps_top (6 slices)
     - placement
     - -4.2
     - -8.1
     - -37.1 (no tree)
     - not routed
     - not routed
     - 14,981
     - 2,331
   * - :doc:`p4_slice_grid`
     - 7343469
     - aps_slice
     - sign-off (extracted)
     - +31.2
     - 0
     - +9.4
     - 0
     - 0 (drc pass)
     - 50,696
     - 6,692
   * - :doc:`p5_top_route`
     - 2a70768
     - aps_top (6 slices)
     - global route (detailed route not finished)
     - -46.1 (after tree)
     - -3,718
     - -202.9
     - 0
     - not routed
     - 28,194
     - 3,390
   * - :doc:`p5b_top_route_finished`
     - df60e0d
     - aps_top (6 slices)
     - GDS (first trunk)
     - -182.8 (flat)
     - -8,653 (flat)
     - -394.1 (flat)
     - 0
     - 0 (router)
     - 28,194
     - 3,390
   * - :doc:`p6_top_groups`
     - 1374472
     - aps_top (6 slices)
     - GDS
     - -228.8 (flat)
     - -6,237 (flat)
     - -249.1 (flat)
     - 0
     - 0 (router)
     - 19,669
     - 2,869
   * - :doc:`p7_slice_halo`
     - 65c3930
     - aps_slice
     - sign-off (extracted)
     - +26.9
     - 0
     - +4.8
     - 0
     - 0 (drc pass)
     - 50,485
     - 6,679
   * - :doc:`p7_top_decap`
     - a9857fa
     - aps_top (6 slices)
     - GDS, sign-off in parts
     - -381.8 (sign-off)
     - -23,510 (sign-off)
     - -160.0 (sign-off)
     - 0
     - 0 (router), 1,097 drc (M4.W.3)
     - 19,667
     - 2,870
   * - :doc:`p7b_top_clock_grt`
     - a9857fa
     - aps_top (6 slices)
     - global route, clock study
     - -285.5 (flow)
     - -3,901 (flow)
     - -121.3 (flow)
     - 0
     - not routed
     - 19,667
     - 2,870
   * - :doc:`p8a_slice_rebuild`
     - df1d3c7
     - aps_slice
     - sign-off (extracted), rebuilt
     - +26.9
     - 0
     - +4.8
     - 0
     - 0
     - 50,485
     - 6,679
   * - :doc:`p8_slice_tree`
     - f9ab121
     - aps_slice
     - clock tree, seven trials
     - +33.8
     - 0
     - +9.8
     - not routed
     - not routed
     - 45,466
     - 6,295
   * - :doc:`p8_top_grid`
     - bb2d401
     - aps_top (6 slices)
     - power grid study (OpenROAD drop analysis)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`p8c_slice_tree_routed`
     - 775b4e0
     - aps_slice
     - sign-off (extracted), new tree
     - +45.0
     - 0
     - +7.4
     - 0
     - 0
     - 49,293
     - 6,576
   * - :doc:`p8b_top_clock`
     - fcadde6
     - aps_top (6 slices)
     - global route, trial B
     - +0.2 (flow)
     - 0
     - +9.8 (flow)
     - 0
     - not routed
     - 21,545
     - 3,076
   * - :doc:`p8d_top_route`
     - fcadde6
     - aps_top (6 slices)
     - routed, GDS (flow, extracted)
     - -0.1
     - -0.1
     - -1.7
     - 0
     - 0 (router)
     - 22,345
     - 3,155
   * - :doc:`p9_top_trials`
     - f9f41ed
     - aps_top (6 slices)
     - global route (flow, estimate), not detail-routed
     - +0.3
     - 0
     - +10.0
     - 0
     - not routed
     - 21,595
     - 3,121
   * - :doc:`p9b_slice_ir`
     - 3557738
     - aps_slice
     - sign-off (extracted), buffers off row ends
     - +18.5
     - 0
     - +9.9
     - 0
     - 0
     - not read
     - not read
   * - :doc:`r1_release`
     - baccc3f
     - aps_slice
     - sign-off (extracted), release
     - +6.7
     - 0
     - +4.6
     - 0
     - 0
     - 50,291
     - 6,742
   * - :doc:`r1_release`
     - baccc3f
     - aps_top (6 slices)
     - sign-off (extracted), release
     - met
     - 0
     - -20.7
     - 0
     - 0 (router)
     - 21,648
     - 3,145
   * - :doc:`p9c_top_grid`
     - 0851fcc
     - aps_top (6 slices)
     - grid rebuilt on the routed p8d_top_route, ir only
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 22,345
     - 3,155
   * - :doc:`r2_release`
     - b899e42
     - aps_slice
     - sign-off (extracted), release 1.1
     - +30.7
     - 0
     - +1.6
     - 0
     - 0
     - 50,469
     - 6,758
   * - :doc:`r2_release`
     - b899e42
     - aps_top (6 slices)
     - sign-off (extracted), release 1.1, after the hold ECO
     - -1.6
     - -5.0
     - met
     - 0
     - 0 (router)
     - 21,600
     - 3,136
   * - :doc:`r3_top_eco`
     - 06385b4
     - aps_top (6 slices)
     - sign-off (extracted), ECO and final stages again on r2_release's route
     - +16.6
     - 0
     - +7.3
     - 0
     - 0 (sign-off DRC passes)
     - 21,602
     - 3,135
   * - :doc:`r4_top_eco`
     - 4f9b7d8
     - aps_top (6 slices)
     - sign-off slack, electrical and clocks only (extracted), after the hold ECO's clock fix
     - +16.0
     - 0
     - +7.3
     - 0
     - not run
     - not counted
     - not counted
   * - :doc:`r5_release`
     - 7de15c6
     - aps_slice
     - sign-off (extracted), release 1.2, SIGNOFF PASS
     - +30.7
     - 0
     - +1.6
     - 0
     - 0
     - 50,469
     - 6,758
   * - :doc:`r5_release`
     - 7de15c6
     - aps_top (6 slices)
     - sign-off (extracted), release 1.2, SIGNOFF PASS
     - +16.0
     - 0
     - +7.3
     - 0
     - 0 (sign-off DRC passes)
     - 21,604
     - 3,136
   * - :doc:`r6_release`
     - 6df33f4
     - aps_slice
     - sign-off (extracted), release 1.3, SIGNOFF PASS
     - +30.7
     - 0
     - +1.6
     - 0
     - 0
     - 50,469
     - 6,758
   * - :doc:`r6_release`
     - 6df33f4
     - aps_top (6 slices)
     - sign-off (extracted), release 1.3, SIGNOFF PASS
     - +16.0
     - 0
     - +7.3
     - 0
     - 0 (sign-off DRC passes)
     - 21,604
     - 3,136
   * - :doc:`p10_top_hold`
     - 174b9c5
     - aps_top (6 slices)
     - trials 1 to 4, tree stage and global route (estimates); best: global route of trial 4, 8.69% hold buffers
     - -0.0
     - 0
     - -16.2 (left to the ECO)
     - not judged
     - not routed
     - not counted
     - 2,843
   * - :doc:`r7_top_hold`
     - 892a084
     - aps_top (6 slices)
     - sign-off (extracted), SIGNOFF PASS; not a clean make signoff
     - +25.8
     - 0
     - +2.0
     - 0
     - 0 (sign-off DRC passes)
     - not counted
     - 2,879
   * - :doc:`r8_top_flat_budget`
     - 3c620cd (reverted)
     - aps_top (6 slices)
     - routed through the ECO and final stage, flow tables and flat checks; no sign-off run; failed
     - -4.4 (flow); -1.8 (flat)
     - -2.4 (flat)
     - -20.2 (flow); -6.7 (flat)
     - 0
     - not run
     - not counted
     - 2,878
   * - :doc:`r9_top_repeat`
     - 596fee0
     - aps_top (6 slices)
     - the committed flow again from the tree stage, finished in a second session (SLVT and final stages, flat timing); every figure as in r7_top_hold
     - +25.8 (flow); -8.5 (flat)
     - -69.9 (flat)
     - +2.2 (flow)
     - 0
     - 0 (router, after the ECO's DRC step)
     - not counted
     - 2,843 (global route)
   * - :doc:`r10_top_port_eco`
     - 7b8cf37
     - aps_top (6 slices)
     - setup ECO at the input ports on r9's routed top, final stage, flat checks, top sign-off: SIGNOFF PASS
     - +45.9 (sign-off); +11.6 (flat)
     - 0
     - +1.7 (sign-off); +1.6 (flat)
     - 0
     - 0 (router; sign-off drc passes)
     - 19,456
     - 2,878.3
   * - :doc:`r11_release`
     - 7b8cf37
     - both (6 slices)
     - release 1.4: clean make signoff, both levels to GDS, sign-off and own checks; slice SIGNOFF PASS; top SIGNOFF FAIL on its record only (stale setup figure)
     - +45.9 (sign-off); +11.6 (flat)
     - 0
     - +1.7 (sign-off); +1.6 (flat)
     - 0
     - 0 (sign-off drc passes)
     - 19,456
     - 2,878.3
   * - :doc:`r12_slice_cells`
     - b658fe5
     - aps_slice
     - three synthesis attempts at the cell count, judged at placement; the best (ABC's area script) also to global route: 39,153 placed and 48,821 routed cells against 41,632 and 50,469
     - +53.5 (placement); +3.7 (global route)
     - 0
     - +17.3 (global route)
     - 0
     - not routed
     - 48,821
     - 6,587.0
   * - :doc:`r13_release`
     - b658fe5
     - both (6 slices)
     - release 1.5: clean make signoff, both levels to GDS, sign-off and own checks, 19 of 19 steps passed; SIGNOFF PASS at both levels
     - +45.9 (sign-off); +11.6 (flat)
     - 0
     - +1.7 (sign-off); +1.6 (flat)
     - 0
     - 0 (sign-off drc passes)
     - 19,456
     - 2,878.3
   * - :doc:`r14_slice_input_hold`
     - 8803702
     - aps_slice
     - probe of the -45 ps input minimum, tree and global route: hold buffers 9.60% of cell area against 8.36% at a minimum of 0
     - +12.0 (global route)
     - 0
     - +15.6 (global route)
     - 0
     - not routed
     - 51,735
     - 6,850.2
   * - :doc:`r15_release`
     - 5dce60b
     - both (6 slices)
     - release 1.6: clean make signoff, both levels to GDS, 14 of 19 steps passed; slice SIGNOFF PASS after bench cases for its survivors; top misses clock slew, hold-buffer share, flat setup and flat skew
     - +19.2 (sign-off); -11.7 (flat)
     - -12.3 (flat)
     - +1.6 (sign-off); +1.9 (flat)
     - 0
     - 0 (sign-off drc passes)
     - 19,570
     - 2,905.6
   * - :doc:`r16_top_output_advance`
     - 6b416c1 (with ``TRUNK_OUTPUT_ADVANCE`` 20)
     - aps_top (6 slices)
     - trial to global route: output strips 20 ps early, hold buffers 9.55% against 10.30%
     - -3.2 (global route)
     - -3.2
     - -31.6 (global route, left to the ECO)
     - 0
     - not routed
     - 19,020
     - 2,860.8
   * - :doc:`r17_top_output_trial`
     - d4d5591 (with ``TRUNK_OUTPUT_ADVANCE`` 20 and the clock pass of ffb065f)
     - aps_top (6 slices)
     - trial routed through the ECOs on the former slice: hold buffers 10.30%, flat setup +2.1 ps, flat skew 100.2 ps; not signed off
     - +36.2 (ECO tables); +2.1 (flat)
     - 0
     - +1.2 (ECO tables); +1.7 (flat)
     - 0
     - 0 (router)
     - 19,370
     - 2,884.8
   * - :doc:`r18_release`
     - 2307b04 (slice at 1fcb283)
     - both (6 slices)
     - release 1.7: make signoff, both levels to GDS; slice SIGNOFF PASS; top SIGNOFF FAIL on one pin's slew and one clock pin's slew; flat setup and flat skew miss; hold buffers 9.81%
     - +1.8 (sign-off); -35.1 (flat)
     - -422.1 (flat)
     - +3.7 (sign-off); +2.6 (flat)
     - 0
     - 0 (sign-off drc passes)
     - 19,697
     - 2,870.4
   * - :doc:`r19_release`
     - c3953aa (slice and top to detailed route of r18_release, hold ECO and SLVT stage at 554da61, port ECO of 19ee896)
     - both (6 slices)
     - release 1.8: make signoff on the build of r18_release; slice and top SIGNOFF PASS; flat setup misses; flat skew 96.4 ps; hold buffers 9.88%
     - +16.6 (sign-off); -19.9 (flat)
     - -375.5 (flat)
     - +4.3 (sign-off); +2.6 (flat)
     - 0
     - 0 (sign-off drc passes)
     - 19,715
     - 2,873.2

CI time
-------

Time of the CI steps on the shared development machine, with other flow runs
beside them.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - arrangement
     - wall (s)
     - CPU (s)
     - result
   * - :doc:`ci_time`
     - df1d3c7
     - steps in order, one by one
     - 1,420
     - 4,596
     - every step passed
   * - :doc:`ci_time`
     - e0e0ccf
     - three lanes, dry run of ``.ci/run``
     - 1,118
     - 5,532
     - 15 passed, 0 failed
   * - :doc:`ci_time`
     - cf4c3bd
     - three lanes, dry run of ``.ci/run``
     - 943
     - 5,067
     - 15 passed, 0 failed
   * - :doc:`ci_time`
     - 775b4e0
     - three lanes, dry run of ``.ci/run``
     - 680
     - 5,088
     - 17 passed, 0 failed
   * - :doc:`ci_time`
     - 5e9d046
     - three lanes, dry run of ``.ci/run``, machine otherwise idle
     - 515
     - 4,541
     - 17 passed, 0 failed
   * - :doc:`ci_time`
     - 19af643
     - three lanes, dry run of ``.ci/run``, machine otherwise idle
     - 497
     - 4,359
     - 17 passed, 0 failed
   * - :doc:`ci_time`
     - ee48173
     - three lanes, dry run of ``.ci/run``, machine otherwise idle
     - 937
     - not recorded
     - 18 passed, 0 failed
   * - :doc:`ci_time`
     - ef3ccc5
     - three lanes, dry run of ``.ci/run``, a ``make signoff`` run beside it
     - 727
     - 4,343
     - 18 passed, 0 failed
   * - :doc:`ci_time`
     - a129646
     - three lanes, dry run of ``.ci/run``, machine otherwise idle
     - 490
     - 4,072
     - 18 passed, 0 failed
   * - :doc:`ci_time`
     - 91ea318
     - three lanes, dry run of ``.ci/run``, a ``make signoff`` run beside it
     - 817
     - not recorded
     - 18 passed, 0 failed
   * - :doc:`ci_time`
     - e4df91c
     - three lanes, dry run of ``.ci/run``, a ``make signoff`` run beside it
     - 921
     - not recorded
     - 18 passed, 0 failed
   * - :doc:`ci_time`
     - 86d078d
     - three lanes, dry run of ``.ci/run``, machine otherwise idle
     - 694
     - not recorded
     - 18 passed, 0 failed
   * - :doc:`ci_time`
     - 5dce60b
     - three lanes, dry run of ``.ci/run``, a ``make signoff`` run beside it
     - not recorded
     - not recorded
     - 18 passed, 0 failed
   * - :doc:`ci_time`
     - f975499
     - three lanes, dry run of ``.ci/run`` at lower priority, sign-off runs beside it
     - 1,471
     - not recorded
     - 18 passed, 0 failed
   * - :doc:`ci_time`
     - 6b416c1
     - three lanes, dry run of ``.ci/run``, one sign-off run beside it
     - 481
     - not recorded
     - 18 passed, 0 failed
   * - :doc:`ci_time`
     - 66d8b23
     - three lanes, dry run of ``.ci/run``, a top layout and a slice sign-off run beside it
     - 569
     - not recorded
     - 18 passed, 0 failed
   * - :doc:`ci_time`
     - d016eae
     - three lanes, dry run of ``.ci/run``, the release's sign-off lanes beside it
     - 540
     - not recorded
     - 18 passed, 0 failed
   * - :doc:`ci_time`
     - d95ed3f
     - three lanes, dry run of ``.ci/run`` with an empty HOME and no environment but ``PATH``, machine otherwise idle
     - 497
     - not recorded
     - 18 passed, 0 failed
   * - :doc:`ci_time`
     - 72a4e97
     - three lanes, dry run of ``.ci/run`` with an empty HOME and no environment but ``PATH``, machine otherwise idle
     - 494
     - not recorded
     - 18 passed, 0 failed
