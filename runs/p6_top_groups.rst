Top clock by register groups
============================

The second pass of the top's clock, on the placement of
:doc:`p5_top_route`. In that run the taps matched, but the trees below them
did not: retiming registers of neighbouring columns were 288 ps apart at FF
and hold repair added 12,321 buffers.

Changes
-------

``flow/aps_top/clock_trunk.tcl`` now clocks the top's registers in groups:
per slice, the input-side and the output-side port registers of its strip;
per column, the spine registers nearest to it (mostly the slices'
configuration and alarm registers); the west logic; and the axi_clk
registers behind the divider. Each group has a feeder from its tap to the
middle of its registers and a chain of trunk buffers there, and the tree
builder works below the group roots only (the script sets ``CTS_ARGS``).
The slice pins of a column hang on a chain of their own, tuned to 90 ps
after the tap. ``balance_tree`` (``flow/aps_top/clock.tcl``) tunes every
chain again on the mean register arrival once the tree is built. Hold repair
at the tree may use the HB delay cells.

What went wrong on the way
--------------------------

- With every chain's first buffer one leg from the tap, tuning one chain
  loaded the tap for all the others and the balance diverged (worst error
  95, 170, 209 ps in the first rounds). Each chain now has a private feeder.
- ``clock_tree_synthesis -repair_clock_nets`` buffered the chains' long
  legs, and the tree builder cloned a chain's end buffer
  (``clone_1_clk_control_5_buf_2``); a chain rebuilt after the tree then left
  the clone without input. Long-wire repair is left out, and a rebuild moves
  any clone to the new end buffer's input.
- A group that holds the slices' configuration registers from the whole
  spine built a tree 450 ps deep (277 ps late at the shortest chain). The
  spine registers are now grouped by the nearest column.
- Clocking the input-side registers 150 ps early did not help the input
  ports' hold: their delays count from the register nearest the mean
  arrival, which moved with them. The skew was taken out again.

The input ports' hold is short by about a tenth of the insertion delay,
because the derates apply to clock paths that part near the root. The hold
repair at the tree may use the HB delay cells for it; how many cells that
saved against buffers alone was not measured.

Estimates against global routing
--------------------------------

The balance is made on estimated clock wires. With M5 allowed for clocks,
the feeders to the strips went round the slices through the channels on M4
and M5. At global route everything came later than estimated, and the port
groups 120 to 190 ps later again, counted from their slice pins (slow
corner, mean of each group)::

                 estimate (M6/M5)   global route
  s0 ports            808.1            1204.5
  s2 ports            806.2            1095.8
  s0 control          801.8            1066.7
  slice 0 pin         566.2             768.3

Clock nets now route on M6 and M7 (set again in ``route.tcl``, since the
platform fixes the layers at the floorplan), and M7 crosses the slices. The
estimate then holds for the slice pins and the spine groups, but not for the
strips, whose trees route 65 to 160 ps slower than estimated::

                 estimate (M6/M7)   global route
  slice pins       553.1 to 554.8    549.7 to 554.5
  spine groups     about 800          784.3 to 819.1
  s3 ports          about 800          855.3
  s4 ports          about 800          949.7

Figures
-------

Flow reports (``flow/common/report.tcl``), placement parasitics after the
tree, global-route parasitics after global routing; hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - hold buffers
   * - tree, :doc:`p5_top_route`
     - -46.1
     - -202.9
     - 12,321 (26.49%)
   * - tree, this run
     - -30.2
     - -62.7
     - 3,991 (14.18%)
   * - global route, this run
     - -179.8
     - -168.5
     - 3,991 (14.18%)

The setup misses are the synchronized core reset from the west logic to the
valid and handshake registers of the far strips (``u_core_rst.sync_stage[1]``
to ``g_slice[3]...sel_valid``, -328.7 ps at global route with clocks still
on M5, -228.8 ps in flat timing of the routed top), a path across the die in
one cycle. The worst hold paths run from a slice's
outputs into its output-side registers, whose tree came late.

Detailed route and GDS
----------------------

``make route-top final-top`` on 8 threads. The route closed in ten passes
and 77 minutes (5,622, 646, 312, 57, 46, 46, 5, 1, 1 and 0 violations), the
same as the first trunk's route with a third of its hold buffers. The top's
final report now skips the flow's drop analysis, and its GDS merge allows
the register files' empty cells.

From the final report (the flow's own extraction, before the renaming
below)::

  cells 19669 (flops 3998, scan flops 3990, clock gates 0, buffers 8787, hold buffers 3991), taps 19660, fillers 6356340, macros 6
  hold buffers: 406.7 um2, 14.18% of cell area
  slow: setup WNS -343.6 ps, TNS -3539.1 ps, hold WNS -125.7 ps, TNS -36655.7 ps
  fast: setup WNS -101.9 ps, TNS -402.7 ps, hold WNS -137.2 ps, TNS -99326.3 ps

The filler cells (6.4 million over the free area) make the database 1.5 GB
and the GDS 590 MB, and sign-off's main process reached 43 GB on this
machine.

Feeder names
------------

Each feeder buffer had the name of the net it drives (``clk_axi_feed_0``).
Sign-off's reading of the final netlist stopped on it (``Cannot add cell
`\clk_axi_feed_0' because a signal with the same name was already
created``), and a SPEF reader took ``clk_output_4_feed_0:74`` for a pin of
the instance and left the net without parasitics. ``clock_trunk.tcl`` now
names the buffers ``*_feed_buf_N``. The routed database of this run was
mended in place by renaming its 22 feeder buffers, writing the netlist
again and extracting the SPEF again (a one-off ``openroad`` session; no cell,
wire or net changed)::

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(clk_\w+_feed)_(\d+)$} $name -> base index] && [$block findNet $name] ne "NULL"} {
      $inst rename ${base}_buf_$index
    }
  }

Sign-off
--------

The whole run (``signoff run signoff/aps_top.toml -j 4 --record``, on the
database before the renaming) was stopped by the machine after 92 minutes::

  Out of memory: Killed process 4373 (python3) total-vm:37378236kB, anon-rss:33084536kB

Before that it gave::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 174 s
  PASS  bench        14 of 14 items passed, 335 s
  PASS  coverage     3 of 3 items passed, 626 s
  PASS  mutants      2 of 2 items passed, 1278 s
  PASS  grid         7 of 7 items passed, 2824 s
  PASS  lvs          7 of 7 items passed, 4176 s

and errors in rtl, structure, crossings, equiv, gatesim, power and ir, all on
the feeder names above. On the renamed database, ``--only
rtl,structure,crossings,equiv,gatesim``::

  PASS  structure    7 of 7 items passed, 247 s
  PASS  equiv        6 of 6 items passed, 252 s
  PASS  rtl          6 of 6 items passed, 781 s
  FAIL  crossings    4 of 6 items passed, 868 s
          fail unlisted/func: 204 crossings with no [[crossing]] entry: g_slice[5].g_present.u_slice.aps_data[9] (asynchronous) to g_slice[5].g_present.u_retime.skid_data[9] (core_clk).
  PASS  gatesim      22 of 22 items passed, 947 s

The crossings are the slices' ``aps_data`` outputs, which the slice's timing
view leaves without a clock.

Timing (``--only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``)
and drop (``--only power,ir``) were started again on their own on the
renamed database. Power passed (``PASS  power  3 of 3 items passed``, each
slice counted at the 76.14 mW of its own run); timing and drop had not
finished when this record was written.

Flat timing and clock
---------------------

``make flat-timing`` and ``make flat-clock`` on the renamed database and the
routed slice of :doc:`p4_slice_grid`::

  parasitics slow: 0 unannotated and 0 partially annotated drivers, 5496 drivers without load left out
  setup slow: WNS -228.8 ps, TNS -6237.3 ps
  hold slow: WNS -231.0 ps, TNS -122033.2 ps
  setup fast: WNS -4.6 ps, TNS -4.6 ps
  hold fast: WNS -249.1 ps, TNS -243074.0 ps
  setup slow top only: -228.8 ps, u_core_rst.sync_stage[1]$_DFF_P_/QN to g_slice[3].g_present.u_retime.sel_valid$_SDFF_PN0_/D
  setup slow top to slice: -164.0 ps, g_slice[4].g_present.u_retime.slice_cfg_wdata[8]$_DFF_P_/QN to g_slice[3].g_present.u_slice/cfg_wdata_q[8]$_DFF_P_/D
  hold slow slice to top: -149.9 ps, g_slice[4].g_present.u_slice/sel_data[11]$_DFF_P_/QN to g_slice[4].g_present.u_retime.sel_data[11]$_DFF_P_/D
  hold slow top only: -231.0 ps, aps4_ready to g_slice[4].g_present.u_retime.aps_data[23]$_DFFE_PP_/D

  core_clk insertion slow (ps)                      sinks      min     mean      max   offset
  top registers                                       363    573.1    799.9    816.3
  g_slice[0].g_present.u_slice registers             7556    884.0    902.6    929.7
  g_slice[0].g_present.* registers in the top         554    804.4    999.1   1025.3     96.5
  g_slice[2].g_present.u_slice registers             7556    760.7    779.3    806.4
  g_slice[2].g_present.* registers in the top         554    750.3    811.8    857.6     32.5
  FAIL insertion slow: 1084.3 ps (limit 595 ps)
  FAIL skew slow: 511.3 ps (limit 100 ps)
  FAIL axi insertion slow: 838.5 ps (limit 714 ps)
  FAIL insertion fast: 833.6 ps (limit 595 ps)
  FAIL skew fast: 392.4 ps (limit 100 ps)
  PASS axi insertion fast: 580.4 ps (limit 714 ps)

Extracted, the slices of columns 0 and 1 are clocked about 100 ps after
those of columns 2 and 3, and each column's strip registers up to 110 ps
after its slice. Inside a slice the SRAM clock pins stay 12 to 37 ps ahead
of the registers in every placement. The own check on the routed top gives
14.18% of cell area in hold buffers (3,991 cells) and 2.54% SLVT, and
``make scan-sim-top`` flushes every chain of the routed top with the routed
slice's netlist in all six places (43 minutes)::

  chain 0: 5664 flops, 71 bits checked, 0 wrong
  chain 8: 3728 flops, 2007 bits checked, 0 wrong
  chain 9: 262 flops, 5473 bits checked, 0 wrong
  SCAN PASS

What it decided
---------------

- The groups balance the top within a few ps on the estimate, and the
  slice pins match across columns at global route. The strips' trees need a
  balance on global-route parasitics, after global routing.
- The reset of the retiming registers must not cross the die. Resetting
  them from each slice's own reset register was tried on the bench: it
  fails ``test_mode_core_reset`` (``sel_valid`` stays high for the first
  cycle of a core reset in test mode), so the reset needs a distribution of
  equal latency that keeps the ports' behaviour in reset. That change was
  not made.
- Synthesis merges the write-bus retiming registers of all slices into one
  copy (``slice_cfg_wdata``, -164.0 ps at SS), as it had merged the reset
  registers; they need keeping apart like those.
- Next: the chains balanced again after global routing and after detailed
  routing on extracted parasitics (a scripted stage), then the hold repair,
  then the top's sign-off again.
