Slice routed with the scripted clock tree
=========================================

The slice of :doc:`p8_slice_tree` (commit f9ab121, merged at 6ef9035) was
built from its placement through the new tree, routing, GDS and views on 8
threads, and the whole sign-off run ran once on it, with the project's own
slice checks beside it.

Result
------

::

  FAIL  ir           1 of 2 items passed, 826 s
          fail drop/VSS: 0.513 % (at most 0.5), 3.59 mV at clkbuf_1_1__f_clk_tap_4 (56.376, 53.46)
  SIGNOFF FAIL aps_slice (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passes. The tree meets its share of the insertion
budget on the routed slice:

=====================================  ====================  ====================
figure                                 p8a_slice_rebuild     this run
=====================================  ====================  ====================
setup at SS, sign-off (ps)             +26.9                 +45.0
hold at FF, sign-off (ps)              +4.8                  +7.4
clock latency / skew, sign-off (ps)    256.0 / 40.0          196.6 / 38.8
insertion / skew with SRAM pins, SS    299.1 / 73.0          234.7 / 47.5
  (``make clock-report-slice``, ps)
same at FF (ps)                        178.1 / 36.6          160.4 / 36.2
static drop VSS (%)                    0.400                 0.513 (miss)
cells                                  50,485                49,293
hold buffers (% of cell area)          8.78                  8.53
SLVT (% of cells)                      6.15                  7.99
power (mW)                             76.1                  75.0
=====================================  ====================  ====================

``make scan-sim-slice`` gave SCAN PASS and ``make scan-inputs-slice`` found
every ``scan_in`` reaching SI pins only.

Cause of the miss
-----------------

The worst VSS drop sits at (56.4, 53.5) um, on a first-level buffer of the
tree builder below one of the 16 taps, which stand side by side in the
middle of the registers. The bank and the first level below it draw the
tree's current from a few rows, where the grid was sized for an even load.
Spreading the taps over their regions' edges, or a denser M2/M5 grid under
the bank, is the next change; neither was run in this session, because the
top was being built on this slice's views.
