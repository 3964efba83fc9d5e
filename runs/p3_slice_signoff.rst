First sign-off run of the slice
===============================

``signoff run signoff/aps_slice.toml`` on the routed slice of
:doc:`p2_slice_route` (commit 08e9c45), every check, with extracted
parasitics, both modes and the SS, TT and FF corners. It decided that the
slice's timing, layout and decks hold as built, and that its power grid and
its mutant score do not.

Verdict FAIL. Checks that passed include slack, clocks, electrical, sdc,
constrained, exceptions, corners, parasitics, equiv, rtl, gatesim, crossings,
coverage, placement, macros, grid, routing, drc and lvs. The figures::

  setup_slack_func_SS_ns 0.031078    hold_slack_func_FF_ns 0.002332
  clock_latency_ns 0.2737            clock_skew_ns 0.0449    port_skew_ns 0.0237
  utilisation_pct 52.76              placed_cells 46917      power_mw 75.59
  ir_drop_pct 3.092 (VSS), 2.904 (VDD)

Failing items:

==================  =====================================================
item                cause
==================  =====================================================
mutants             16 of 30 over all modules and 17 of 20 in control
                    logic, with the bench as it stood before the survivor
                    round that took the top's score to 28 of 30
structure           17 reserved bits of ``aps_data`` and 9 unused bits of
                    ``cfg_wdata``; both are now listed under ``[[allow]]``
                    with their reasons
ir                  3.09% against 0.5%, worst at the working monitor's
                    32x46 register file, where the M1 to M6 grid is thin
record              no row in ``runs/signoff.csv`` yet
==================  =====================================================

Hold at FF is 2.3 ps, short of the 10 ps that the slice keeps for flat
timing. The grid and the hold margin are the next changes to the slice flow.
