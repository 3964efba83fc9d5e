Slice with the denser grid, routed and signed off
=================================================

The first sign-off run (:doc:`p3_slice_signoff`) dropped 3.09% on VSS against
the slice's 0.5%, at the working monitor's 32x46 register file. A register
file is 6 to 9 um wide, and with M5 straps every 5.4 um it was fed through one
M5 pair and its own thin M4 bars. Hold at FF was 2.3 ps, short of the 10 ps
that the slice keeps for flat timing.

Fix (commit 7343469): M5 straps every 2.7 um, a macro grid of wide M5 straps
every 1.08 um over each register file, and hold repaired to 18 ps at global
route. The flow's own static analysis (``analyze_power_grid`` with default
activity) read 2.68% on the old grid and 0.33% on the new one at global route.
The run restarted at the floorplan.

Flow figures (slow corner SS for setup, fast corner FF for hold)::

  4_cts     setup +2.9 ps    hold +8.9 ps   hold buffers 4.89% of cell area
  5_1_grt   setup +1.4 ps    hold +16.9 ps  hold buffers 9.02%, no overflow
  6_final   setup +29.4 ps   hold +9.9 ps   50,696 cells, utilization 53.9%

Detailed routing took 1 h 43 min on 8 threads (14,758 violations after the
first pass, 0 after the last). ORFS then stopped on a missing log file, which
a second route started by mistake in the same folder had removed; the routed
database was complete, and the remaining steps were run by hand.

Sign-off (``signoff run signoff/aps_slice.toml --record`` on the slice of
commit 7343469, figures in ``runs/signoff.csv``):

==========================  ===================  ===================
figure                      first run (p3)       this run
==========================  ===================  ===================
setup slack, SS             +31.1 ps             +31.2 ps
hold slack, FF              +2.3 ps              +9.4 ps
clock skew / insertion      44.9 / 273.7 ps      41.3 / 255.5 ps
static drop VDD / VSS       2.90% / 3.09%        0.427% / 0.514%
cells as placed             46,917               50,696
utilization                 52.8%                53.9%
power (workload, TT)        75.6 mW              76.1 mW
==========================  ===================  ===================

Verdict FAIL: 25 checks passed, DRC and LVS among them. Misses, each in
``signoff/pending``:

- ir: 0.514% on VSS, at ``sram_clock_buffer_0``, the BUFx12 that clocks a
  payload SRAM beside its clock pin. The drop is local to that buffer.
- electrical: slew on 29 ``scan_en`` pins at SS, worst 374 ps against 320
  (392 ps at FF). The ``scan_en`` buffer tree was sized on global-route
  estimates, and no repair follows detailed routing.
- mutants: 16 of 30 over all modules, 17 of 20 in control logic.

Both of the first two are for an ECO on the routed slice: a second clock
buffer or a move for the SRAM clock buffer, and ``repair_design`` on the
``scan_en`` tree.
