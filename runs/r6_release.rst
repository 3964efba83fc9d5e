Release 1.3 run
===============

``make signoff`` in a fresh clone of main at 6df33f4, with an empty work
folder, started when run r5_release had ended, with one CI dry run beside
it in its first hour. Against 7de15c6 (release 1.2) the commit changes only
the step runner (a lane waits only for the lanes it started) and adds
``make views`` as the last step of ``make signoff``; no design, constraint
or flow file changed. The run took 3 h 13 min: the slice to GDS and views
in 3,853 s, the top from synthesis to GDS in 4,430 s, the top's sign-off
run in 2,493 s, the hand-off views in 332 s.

The summary line:

::

    signoff: 18 passed, 1 failed
    signoff: failed steps: hold-share-top

The lane error of r5_release did not recur. Both levels' DEF files are
byte for byte those of r5_release, and every figure equals that run's:

::

    SIGNOFF PASS aps_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aps_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

- Slice: setup +30.7 ps at SS, hold +1.6 ps at FF; clock report 237.8 ps
  and 52.8 ps at SS, 169.1 ps and 43.1 ps at FF; hold buffers 8.36%, SLVT
  8.19%; scan shift (8 chains) and scan input trace pass.
- Top: setup +16.0 ps at SS, hold +7.3 ps at FF; SLVT 10.89%; floorplan
  check, scan shift (10 chains) and scan input trace pass; hold buffers
  14.92% (fails against 10%).
- Flat: setup +11.9 ps at SS, hold +0.3 ps at FF and +21.8 ps at SS;
  insertion 523.9 ps at SS and 400.2 ps at FF, skew 67.7 and 58.0 ps,
  ``axi_clk`` 492.6 and 380.7 ps; the clock report passes.
- Views: both GDS, the slice's LEF and Liberty at SS, TT and FF, both
  netlists, SPEF at each corner and the SDC of each mode at each corner,
  written into ``build/views`` by ``make views`` inside the run.
