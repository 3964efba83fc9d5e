Top grid for the 1.5% drop share
================================

The routed top of ``p7_top_decap`` dropped 2.80% on VDD and 3.34% on VSS in
sign-off's ir check, against the top's share of 1.5%. Its M8 and M9 straps
were 1.6 um wide on a 25 um pitch per rail, so only every second VDD strap
had a bump, and the current from each bump spread over a mesh of 6.25 ohm/sq
per direction before it reached the M7 straps over the slices. The hand
estimate in the plan (Power) puts about 8 mV of the drop in that spreading,
2 mV in M8 between M9 crossings and 2.6 mV in M7 between M8 straps.

Change
------

M8 and M9 straps are now 1.8 um wide on an 8 um pitch per rail
(``flow/aps_top/pdn.tcl``). Both layers carry no signal, and the deck allows
no M8 or M9 wider than 2 um, so the grid was made denser rather than wider.
M7 and all cut pitches are unchanged, and M7 still covers 10% of the tracks
over a slice.

Measurement
-----------

The grid was rebuilt by ``pdngen`` on a copy of the top's ``3_place.odb``,
with the former supply wires and supply pins removed first, and the bump
sites were written again by ``scripts/bump_sources.tcl`` (18 VDD and 17 VSS
columns by 9 rows, against 17 by 9 for both before). Each rail was analysed by
``analyze_power_grid`` with the bump points as sources, M8 and M9 at 8.4e-3
and 8.9e-3 kohm/um, each slice at 76.13 mW by ``set_pdnsim_inst_power`` and
the top's 17.38 mW spread over its cells by area, 4 threads. The figures are
the drop at each slice's node::

  former grid  VDD  Worstcase IR drop: 2.25e-01 V   slices 19.4 to 25.1 mV
  former grid  VSS  Worstcase IR drop: 2.27e-01 V   slices 23.8 to 31.8 mV
  new grid     VDD  Worstcase IR drop: 1.04e-01 V   slices  6.5 to 11.3 mV
  new grid     VSS  Worstcase IR drop: 1.17e-01 V   slices  8.9 to 13.5 mV

========  ========================  ========================  ========
rail      former grid (worst)       new grid (worst)          share
========  ========================  ========================  ========
VDD       3.59% (slice 4)           1.62% (slice 4)           1.5%
VSS       4.55% (slice 4)           1.92% (slice 0)           1.5%
========  ========================  ========================  ========

The analysis misses the 1.5% share on both rails, and its model differs from
sign-off's in a way that makes it read high. Its via currents show that it
attaches a hard block's current to the nearest standard-cell rails, so the
slices' 109 mA each was drawn through the strips along both long edges (0.54 A down the M6 to M7 vias
of the south strip, 0.27 A in the north strip, in the former grid). That is
why its worst figures (the 104 mV and 117 mV above) lie on strip and west-logic
cells, which draw a few milliamperes in total. Sign-off feeds the slices
at their M6 pins. On the former grid the analysis read 0.8 points more than
sign-off on VDD and 1.2 points more on VSS at the slices.

Not checked
-----------

- No sign-off ir run on the new grid, which needs the top rebuilt from its
  floorplan.
- The drop per layer comes from the hand estimate in the plan. The analysis's
  current file was read for the via currents, not for a drop per layer.
- Signal routing on M7 and the deck's rules for the new V7 and V8 arrays are
  unchanged in kind but were not run.
