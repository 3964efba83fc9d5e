Slice with its SRAM clock buffers outside the halo
==================================================

The slice's second sign-off run (:doc:`p4_slice_grid`) missed two items:
static drop on VSS at ``sram_clock_buffer_0`` (0.514% against the slice's
0.5%) and slew on 29 ``scan_en`` pins (374 ps at SS against 320 ps). Both
were for an ECO on the routed slice. The machine had been replaced and the
slice had to be built again from the committed files, so the two fixes went
into the flow scripts instead, and the RTL stayed as frozen.

Changes
-------

- ``flow/aps_slice/clock.tcl`` places each SRAM's clock buffer just outside
  the 2 um macro halo, where the core rails are whole, instead of inside it
  where they end (commit 65c3930).
- ``flow/aps_slice/route.tcl`` sets a slew margin of 25% for the repair at
  global route, because extraction had read the ``scan_en`` tree's slews
  about 17% over the global-route estimate. The repair buffered 15 nets with
  25 buffers::

    repair_design -verbose -slew_margin 25
    [INFO RSZ-0034] Found 15 slew violations.
    [INFO RSZ-0038] Inserted 25 buffers in 15 nets.

Flow figures
------------

``make final-slice abstract-slice`` at commit 65c3930, 8 threads. Setup at
SS, hold at FF, the flow's own parasitics::

  4_cts     setup +1.6 ps    hold +9.7 ps    hold buffers 4.73% of cell area
  5_1_grt   setup +2.4 ps    hold +14.3 ps   hold buffers 8.78%, no overflow
  6_final   setup +26.9 ps   hold +5.0 ps    50,485 cells, utilization 53.8%

Detailed routing took 82 minutes (14,417 violations after the first pass,
then 2,006, 1,292, 38, 2, 2 and 0), slower than before because the top's
route shared the machine. The LEF written from the routed slice is the same,
byte for byte, as the one written after the tree.

Sign-off
--------

``signoff run signoff/aps_slice.toml --record``. The first run passed every
check but ir and electrical, which failed only because their pending rows
had nothing left to excuse. The rows were removed and the run repeated.

The second run ends ``SIGNOFF PASS aps_slice: 28 passed`` (not applicable:
frozen, antenna, rebuilt, levels, faults, record). Figures in
``runs/signoff.csv``:

==========================  ===================  ===================
figure                      p4_slice_grid        this run
==========================  ===================  ===================
setup slack, SS             +31.2 ps             +26.9 ps
hold slack, FF              +9.4 ps              +4.8 ps
clock skew / insertion      41.3 / 255.5 ps      40.0 / 256.0 ps
static drop, worst rail     0.514% (VSS)         0.400%
scan_en slew misses         29 pins              none
cells as placed             50,696               50,485
utilization                 53.9%                53.8%
power (workload, TT)        76.1 mW              76.1 mW
==========================  ===================  ===================

Power and drop rest on the SRAM and register file figures that the
specification gives, so both are estimates.

Own checks on the routed slice::

  PASS hold buffers: 8048 cells, 586.7 of 6678.9 um2, 8.78% of cell area (limit 10%)
  PASS SLVT: 3105 of 50485 cells (LVT 12650, RVT 34730), 6.15% (limit 32%)
  PASS insertion slow: 299.1 ps (limit 595 ps)
  PASS skew slow: 73.0 ps (limit 100 ps)
  PASS insertion fast: 178.1 ps (limit 595 ps)
  PASS skew fast: 36.6 ps (limit 100 ps)

``make scan-sim-slice`` flushed all eight chains with ``SCAN PASS`` (945
flops and 1,010 bits on chain 7, 0 wrong).

Skew with the SRAM clock pins rose from 64.9 to 73.0 ps at SS, because
the buffers now stand 2 um further from the pins they clock. Hold at FF in
sign-off is 4.8 ps, below the 10 ps that the slice keeps for flat timing
(it was 9.4 ps in :doc:`p4_slice_grid`).
