Release 1.4 run
===============

``make signoff`` in a fresh clone of main at 7b8cf37, with an empty work
folder, on fifteen cores. Against 6df33f4 (release 1.3) the commit brings
the top's hold ECO and SLVT stage of :doc:`r7_top_hold` and the setup ECO
at the input ports of :doc:`r10_top_port_eco`; the slice's inputs are
unchanged. A CI dry run and the whole top sign-off of r10_top_port_eco ran
beside it in its first hours. The run started at 17:58:40 and ended at
22:35 (4 h 36 min, slowed by the runs beside it): the slice to GDS and views by 19:17, the top from synthesis
to GDS by 21:50, then the top's sign-off beside the own checks and the
hand-off views.

The summary line:

::

    signoff: 18 passed, 1 failed
    signoff: failed steps: signoff-top

Both levels' DEF files are byte for byte those of the runs they repeat:
the slice's that of :doc:`r6_release`, the top's that of
:doc:`r10_top_port_eco`. The top flow gave the figures of
:doc:`r9_top_repeat` and :doc:`r10_top_port_eco` at every stage (hold ECO
584 delay cells, 7 pins left for setup; SLVT stage 6 swaps; port stage 16
chains moved, 12 steps down; ECO route 0 violations after the DRC step).

::

    SIGNOFF PASS aps_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  record       17 of 18 items passed, 0 s
            fail setup_slack_ns: 0.045904, recorded as 0.025768 (within 0.0188)
    SIGNOFF FAIL aps_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The top failed on its record alone: ``runs/signoff.csv`` at 7b8cf37 still
held the setup slack of :doc:`r7_top_hold` (+25.8 ps), and the new stage
gave +45.9 ps, outside the record's tolerance. The row of
:doc:`r10_top_port_eco`, which carries +45.9 ps, landed in 91ea318, after
the release commit. Every other check of the top passed, among them slack,
clocks, electrical, ir, drc, routing and lvs. The release is thus not a
clean SIGNOFF PASS of the top; at 91ea318 and later the record holds the
figures that this run measured

- Slice: setup +30.7 ps at SS, hold +1.6 ps at FF (sign-off); clock
  report, hold buffers 8.36%, SLVT 8.19%, scan shift and scan input trace
  pass.
- Top: setup +45.9 ps at SS and hold +1.8 ps at FF in the flow's tables
  (func; +1.7 ps in shift); sign-off setup +45.9 ps, hold +1.7 ps
  (the figures of its record line); hold buffers 9.80%, SLVT 12.18%;
  floorplan check, scan shift (10 chains) and scan input trace pass.
- Flat: setup +11.6 ps at SS, hold +1.6 ps at FF and +20.9 ps at SS;
  insertion 544.4 ps at SS and 410.1 ps at FF, skew 99.1 and 72.4 ps,
  ``axi_clk`` 473.8 and 363.7 ps; the clock report passes.
- Views: both GDS, the slice's LEF and Liberty at SS, TT and FF, both
  netlists, SPEF and SDC, written into ``build/views`` inside the run.
