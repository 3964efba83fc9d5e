The committed top flow again from the tree stage, in make's order
=================================================================

After :doc:`r8_top_flat_budget` was reverted, the top flow of commit
596fee0 (the scripts of :doc:`r7_top_hold`, whose hold ECO and SLVT stage
had run in steps across three commits) ran again from the tree stage, in
one ``make final-top``, to show whether it repeats that run. It was stopped
at the session's end, in the ECO's tables after its DRC step; no database
of it was finished, and neither sign-off nor a flat check ran on it.

What ran
--------

In a work folder of its own, eight threads: the synthesis, floorplan and
placement databases of :doc:`r7_top_hold` (the stage inputs equal that
run's), then ``make clock-top``, ``make grt-top`` and ``make final-top``.

Results
-------

Every figure reached is that of the run it repeats:

.. list-table::
   :header-rows: 1

   * - stage
     - this run
     - before
   * - tree stage (placement parasitics)
     - setup +43.7 ps at SS; hold not yet repaired
     - \-
   * - global route, hold repaired
     - 2,423 hold cells, 247.0 um2, 8.69%; setup -0.0 ps at SS; hold
       -16.2 ps at FF, left to the ECO
     - the same (trial 4 of :doc:`p10_top_hold`)
   * - detailed route, the ECO's tables (func)
     - hold -13.6 ps at FF (178 endpoints below 0), setup +25.4 ps at SS
     - \-
   * - hold ECO
     - 577 pins below 5 ps; 584 delay cells, 7 pins left for setup, fast
       hold WNS +2.5 ps
     - the same (:doc:`r7_top_hold`)
   * - hold ECO, detailed route
     - ``[ERROR DRT-1231] Pin g_slice\[0\].g_present.u_retime.slice_pt_data\[60\]$_DFF_P_/SE
       does not have access point``; the step then took the wires off
       5,521 neighbouring nets and routed again in 21 min 36 s, ending
       with 24 violations
     - the same error on the same pin, routed again by hand then; 24
       violations
   * - hold ECO, DRC step
     - 24 violations on 14 nets; one pass took the wires off those 14
       nets and the router ended with none
     - the same

The route's stop on DRT-1231 thus comes with the flow as committed, not
with the order of r7_top_hold's steps, and ``flow/aps_top/eco_route.tcl``
takes the path that the error calls for. The ECO's tables after the DRC
step were being taken when the run was stopped; the SLVT stage and the
final stage were not reached.

Finished in the next session
----------------------------

The stopped stage was taken up where it stood: the ECO's extraction and
tables after its DRC step and its report, then ``make final-top`` (SLVT
stage and final stage) and ``make flat-timing``, at 596fee0. The SLVT
stage swapped the same 6 cells as in :doc:`r7_top_hold`, and the figures
are that run's: flow tables setup +25.8 ps at SS and hold +2.2 ps at FF
(func), +2.0 ps at FF (shift); ``make flat-timing`` setup -8.5 ps at SS,
TNS -69.9 ps, ``aps4_ready`` into slice 4's ``aps_data[28]``, hold +1.6 ps
at FF. This routed top is the starting point of :doc:`r10_top_port_eco`.
