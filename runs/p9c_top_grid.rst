Top grid beside the slice pins
==============================

The top of :doc:`p8d_top_route` dropped 1.647% on VDD (slice 4) and 1.95% on
VSS (slice 0) against the top's 1.5% share. Each slice pin's
current was traced back to its bump from sign-off's own current files of that run,
and the grid rebuilt with ``pdngen`` on a copy of the routed database and
sign-off's ``ir`` check run on it. The new grid was not routed in this
trial.

Where the drop is taken
-----------------------

The segment sums reproduce sign-off's 11.5 mV at slice 4:

======================================  =================  =================
part of the path                        VDD, slice 4       VSS, slice 0
======================================  =================  =================
M9 around the bumps                     1.6 mV             1.3 mV
V8 and V7                               below 0.1 mV       below 0.1 mV
M8, sideways                            2.6 mV             4.0 mV
M7                                      1.3 mV             1.6 mV
V6 onto the slice pins                  0.75 mV            0.5 mV
slice M6 pins, nearest via to middle    4.5 to 5.5 mV      5.7 to 6.8 mV
======================================  =================  =================

Sign-off draws each slice's current at the middle of its M6 pins, and in
column 0 the nearest M7 straps stood 1.6 um (VDD) and 2.7 um (VSS) from it,
so 40 to 45% of the drop lay on the last stretch of the 0.288 um pins.

Fix
---

- M7 straps on an 11.04 um pitch, which divides the 198.72 um column
  spacing, so that a VSS and VDD pair stands 0.544 um either side of every
  column's centre. Each slice keeps 34 M7 straps over it, so no signal
  track is lost (commit 3e436f4).
- M8 straps every 6 um in place of 8 um, still 1.8 um wide, with 1.2 um
  between them against the 1 um that wide M8 needs (commit 0851fcc). M9 and
  the bumps are unchanged.

Figures
-------

===========================  ===================  ====================
grid                         VDD                  VSS
===========================  ===================  ====================
p8d_top_route                1.647% (11.5 mV)     1.95% (13.65 mV)
M7 change only               not measured         1.59% (11.1 mV)
M7 and M8                    1.14% (7.99 mV)      1.36% (9.5 mV)
===========================  ===================  ====================

Sign-off's ``ir`` check gives no figure before routing (the placed and
tree-stage databases stop with "extraction found no routed net"), which is
why the grid was rebuilt on the routed database. The old grid rebuilt the
same way gave the same count of M6 to M7 vias (6,128 on VDD), but its drop
was not run to the end. The new via arrays and the M8 spacing were not
checked against the deck here; the release run (:doc:`r1_release`) routes
and checks them.
