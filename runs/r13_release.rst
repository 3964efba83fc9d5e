Release 1.5 run
===============

``make signoff`` in a fresh clone of main at b658fe5, with an empty work
folder, on fifteen cores. Against 7b8cf37 (release 1.4) the commit brings
only records, documents and the open-items list, among them the record row
of :doc:`r10_top_port_eco` in ``runs/signoff.csv``. The inputs of both
levels' flows are unchanged. The probe runs of :doc:`r12_slice_cells` and
a CI dry run ran beside it in its first two hours. The run started at
22:46:36 and ended at 03:34 (4 h 47 min): the slice to GDS and views by
23:51, the top from synthesis to GDS by 02:35, then the top's sign-off
beside the own checks and the hand-off views.

The summary line:

::

    signoff: 19 passed, 0 failed

Both levels' DEF files are byte for byte those of :doc:`r11_release`, so
the slice's is that of :doc:`r6_release` and the top's that of
:doc:`r10_top_port_eco`. The top flow gave the figures of those runs at
every stage (hold ECO 584 delay cells, 7 pins left for setup; SLVT stage
141 swaps measured; port stage as before; ECO route 0 violations).

::

    SIGNOFF PASS aps_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS aps_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels give SIGNOFF PASS in one whole run each, and every own check
passes, in one clean ``make signoff`` from a fresh clone. The top's record
check passes, since ``runs/signoff.csv`` at b658fe5 holds the figures of
:doc:`r10_top_port_eco`, which this run measured again.

- Slice: setup +30.7 ps at SS, hold +1.6 ps at FF, drop 0.362% (sign-off);
  clock report (insertion 169.1 ps and skew 43.1 ps at FF), hold buffers
  8.36%, SLVT 8.19%, scan shift (8 chains) and scan input trace pass.
  Mutants 28 of 30 and 19 of 20, with survivors 9, 30 and 108 as in
  :doc:`r11_release`.
- Top: sign-off setup +45.9 ps at SS, hold +1.7 ps, drop 1.37%; hold
  buffers 9.80%, SLVT 12.18%; floorplan check, scan shift (10 chains) and
  scan input trace pass. Mutants 30 of 30 and 20 of 20.
- Flat: setup +11.6 ps at SS (``aps5_ready`` into slice 5's
  ``skid_valid``), hold +1.6 ps at FF (inside slice 0; +4.1 ps from top
  to slice) and +20.9 ps at SS; insertion 544.4 ps at SS and 410.1 ps at FF, skew
  99.1 and 72.4 ps, ``axi_clk`` 473.8 and 363.7 ps; the clock report
  passes.
- Views: both GDS, the slice's LEF and Liberty at SS, TT and FF, both
  netlists, SPEF and SDC, written into ``build/views`` inside the run.

Not checked by this run: the cell count against the plan's figure, which
no check of the run measures (``signoff/pending``, :doc:`r12_slice_cells`).
