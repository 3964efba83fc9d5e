Top with its rows filled before routing
=======================================

The top of :doc:`p6_top_groups` could not be signed off as a whole: sign-off's
main process ran out of the machine's 47 GB on its 6.4 million filler cells.
The machine had also been replaced, so both levels were built again from the
committed files.

Changes
-------

- ``flow/aps_top/decap.tcl`` (commit a9857fa), run before detailed routing,
  fills every row gap with decap cells of 4 to 22 sites and closes the rest
  with one- and two-site fillers, in the threshold flavour of each gap's
  neighbours. The first try offered only the LVT flavour and stopped on
  ``[ERROR DPL-0050] No fillers found for RVTN``; the second offered only
  decap cells and could not close a gap of 209 sites (``DPL-0002``)::

    [INFO DPL-0001] Placed 626368 filler instances.

- The slice under the top is that of :doc:`p7_slice_halo`.

Early start on the slice's tree views
-------------------------------------

To save an hour, the top was synthesized, placed, clocked and routed on the
slice's views written after its tree (``make grt-top final-top
ABSTRACT_STAGE=4_cts``), while the slice was routed beside it. The slice's
LEF from the routed slice is identical to the one the top was placed with,
and the final GDS merges the routed slice. The Liberty views are not: at SS
the routed slice's clock to output is about 80 ps shorter (``sel_data[0]``:
424 ps from the tree view, 345 ps routed), and 55 ps shorter at FF. The top's
hold repair therefore counted on slice outputs that arrive later than they
do, and sign-off and flat timing, which read the routed slice's views, see
the difference as lost hold margin on the slices' outputs.

Route
-----

Global routing left no overflow. Detailed routing on 8 threads was killed
once by the kernel's out-of-memory handler after 91 minutes, when the
slice's sign-off run and the top's bench checks ran beside it, and was
started again from the global route with nothing else heavy beside it::

  [ERROR] Command terminated by signal 9
  [INFO DRT-0199]   Number of violations = 5106.   (first pass, both tries)

The second try closed in ten passes and 100 minutes with no violation
(5,106, 803, 362, 58, 54, 1, 1, 1, 1 and 0), at 20 GB; :doc:`p6_top_groups`
had needed 77 minutes with fillers added after routing. Setup at SS came out
77 ps better than at global route, hold about 80 ps worse.

Flow figures (``flow/common/report.tcl``; setup at SS, hold at FF)::

  4_cts    setup -73.1 ps    hold -96.7 ps    hold buffers 4,004, 14.23% of cell area
  5_1_grt  setup -285.5 ps   hold -121.3 ps   no overflow
  6_final  setup -208.8 ps   hold -209.3 ps   19,667 cells, 626,368 fill instances

Sign-off in parts
-----------------

With the rows filled by decap cells, sign-off ran in six parts side by side
(``--only`` groups, each with its own ``--out``); the largest process seen
used 9.1 GB.
Every check has run. The misses stand in ``signoff/pending``:

==========================  ==========================================
check                       result
==========================  ==========================================
lock, design, bench         pass
coverage, mutants           pass (survivors 29 and 30, as before)
size, structure, equiv      pass
rtl, gatesim                pass
crossings                   pass, with the slices' reserved APS bits
                            listed as static (commit cccfc7e)
placement, macros, grid     pass
power                       pass (each slice at its own run's 76.1 mW)
lvs                         pass
levels                      pass, on the slice's whole run of
                            :doc:`p7_slice_halo`
corners, parasitics, sdc    pass
constrained, exceptions     pass
slack                       setup -381.8 ps at SS (scan hop from slice 3
                            to slice 4), hold -160.0 ps at FF (slice
                            outputs into the strips)
clocks                      port skew 155.8 ps at SS against 47 ps
electrical                  slew on 286 pins, one net never buffered
                            (307.6 fF), scan_in[9] without a port buffer
ir                          2.80% VDD, 3.34% VSS against the top's 1.5%
routing                     pass
drc                         1,097 markers of M4.W.3 on 740 of 3,698
                            windows, which stock blocks do not break
==========================  ==========================================

Own checks on the routed top:

- ``scripts/check_floorplan.tcl``: every check passes, the keep-out wire
  check (now read shape by shape) and the scan chain trace included.
- ``scripts/hold_share.tcl``: 14.23% of cell area (4,004 hold buffers), a miss.
- ``scripts/vt_share.tcl``: SLVT 2.46% of cells.
- ``make flat-clock``: insertion 1074.7 ps at SS and 819.2 ps at FF, skew
  469.0 and 355.8 ps, axi_clk 873.3 ps at SS and 604.4 ps at FF. The causes
  are studied in :doc:`p7b_top_clock_grt`.
- ``make flat-timing``: setup -886.6 ps at SS, on a scan hop between slices
  that the functional check still times at 941 ps; apart from scan paths,
  -315.4 ps on the configuration write bus into a slice of another column
  and -204.7 ps on the core reset to the far strip. Hold -222.2 ps at FF on
  ``aps4_ready`` into its retiming register, -160.1 ps from slice outputs.
- ``make scan-sim-top``: SCAN PASS through all ten chains and six slice
  netlists.

Next: keep the feeders on M6 and M7 or buffer their vertical runs in the
tree stage, balance again after global routing, reorder the slices' chains so
that no scan hop crosses the die, and repair the unbuffered net.
