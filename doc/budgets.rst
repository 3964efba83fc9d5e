Slice budgets
=============

The slice is hardened once and placed six times in the top (up to eight), so
one set of port budgets stands for every placement. Every slice port is
registered inside the slice and one register hop from a top register, and
each budget covers that hop. Delays count from the mean clock arrival at the
slice's registers (``at_mean_arrival`` in the constraints), so the clock
insertion of the top and of the slice stays outside them.

Port budgets
------------

The slice's sign-off configuration and its constraints hold these numbers.
``make check-budgets`` compares the table below with both and fails on any
difference.

.. list-table:: Slice port budgets
   :header-rows: 1

   * - mode
     - ports
     - direction
     - minimum (ps)
     - maximum (ps)
     - driver or load
   * - func, shift
     - ``core_clk``
     - clock
     -
     -
     - BUFx8_ASAP7_75t_R
   * - func
     - ``wk_*``, ``pt_*``, ``aps_ready``
     - input
     - -45
     - 150
     - BUFx4_ASAP7_75t_R
   * - func
     - ``sel_*``, ``aps_valid``, ``aps_data*``
     - output
     - 0
     - 150
     - 10 fF
   * - func
     - ``cfg_req``, ``cfg_we``, ``cfg_addr*``, ``cfg_wdata*``, ``tick_*``,
       ``rst_n``, ``scan_in*``
     - input
     - -45
     - 400
     - BUFx4_ASAP7_75t_R
   * - func
     - ``scan_en``
     - input
     - -45
     - 350
     - BUFx4_ASAP7_75t_R
   * - func
     - ``cfg_ack``, ``cfg_err``, ``cfg_rdata*``, ``cfg_ready``,
       ``alm_status*``, ``scan_out*``
     - output
     - 0
     - 350
     - 10 fF
   * - shift
     - ``*``
     - input
     - -45
     - 4000
     - BUFx4_ASAP7_75t_R
   * - shift
     - ``*``
     - output
     - 0
     - 4000
     - 10 fF

Where the numbers come from
---------------------------

Each budget is the longest hop that the top's floorplan allows, at SS, with
margin. The top places its registers as follows (Araucaria-APS plan,
Floorplan).

- Copy, selected and APS ports face the slice's die edge. Their retiming
  registers and skid buffers stand in the 8.64 um strip just outside the
  slice's pins. Clock to output (about 55 ps), up to 25 um of wire with one
  buffer (about 25 ps) and 20 ps of local skew make about 100 ps, which is
  budgeted as 150 ps each way.
- The configuration bus, the ticks and the slice reset come from the bridge,
  timebase and reset registers at the west end of the spine. The farthest
  slice pin (column 3) is up to 600 um of buffered wire away, about 270 ps,
  so these inputs get 400 ps and the outputs back to the spine 350 ps.
- ``scan_en`` comes from the top's port over the same distance, timed from
  the clock edge in the flow, and gets 350 ps.
- Scan data follows the chains from slice to slice. Within a slice row the
  hop is one column (about 200 um). The hop from slice 3 to slice 4 crosses
  the die and misses at functional speed (below).
- The shortest hop in any placement is a strip register beside the pin,
  clocked up to 20 ps late. Every minimum is therefore 0.
- In shift mode the period is 10 ns, and every port gets 4 ns each way.
- Drivers and loads are those of the top's own ports: a BUFx4 on every
  input, a BUFx8 on the clock and 10 fF on every output.

Clock latency window
--------------------

The budgets hold only while the top clocks its registers close to the
slice's own. Every placement must meet these, at SS and at FF:

- The top registers that face a slice (its strip registers and the spine
  registers of its column) are clocked within 20 ps of the mean arrival at
  that slice's registers. ``make flat-clock`` prints this offset for each
  placement, in the rows of registers in the top.
- The slice's clock pin is reached early enough that its latest sink stays
  within the specification's 595 ps of insertion.

The slice's own tree sets the second bound. Figures are from
``make clock-report-slice`` on the routed slice of run
``p8c_slice_tree_routed``, SRAM clock pins included:

==========================================  ========  ========
figure                                      SS        FF
==========================================  ========  ========
insertion, clock pin to latest sink         234.7 ps  160.4 ps
skew over the slice's sinks                 47.5 ps   36.2 ps
latest arrival allowed at the clock pin     360.3 ps  434.6 ps
==========================================  ========  ========

The last row is 595 ps less the first. On the routed top of run
``p8d_top_route`` (``make flat-clock``) every slice's registers stay within
565.1 ps at SS, so the second bound is met. The first is missed by slices
0, 3, 4 and 5 at SS and by slices 0 and 4 at FF. The top registers that face
a slice are on average 15.0 to 39.5 ps after the slice's own mean at SS and
4.8 to 24.3 ps at FF, because a feeder, its channel and a strip's tree take
about 80 ps more than the slice's tree from its pin. Skew and insertion at
the top are listed in ``signoff/pending``.

Known misses at these budgets
-----------------------------

- The scan hop from slice 3 to slice 4 crosses the die. With ``scan_en`` at
  0 it was timed at 941 ps and missed setup by 381.8 ps at sign-off and by
  886.6 ps in flat timing (run ``p7_top_decap``). No slice takes ``scan_in``
  with ``scan_en`` at 0, so the top's constraints now leave the setup of the
  hops between slices to the shift mode, and flat timing on the routed top
  of run ``p8d_top_route`` no longer reports them.
- Hold into the strips missed at FF (-160.0 ps at sign-off, slice outputs
  into their retiming registers), because the top's hold repair saw slice
  views written after the slice's tree, whose clock to output is about 80 ps
  longer than the routed slice's (run ``p7_top_decap``). In flat timing on
  the routed top of run ``p8d_top_route`` slice to top hold is +20.5 ps at
  FF, and only a few copy inputs into the strips still miss.

The check reads the numbers in the table only. The 20 ps window and the
figures of the clock latency table are not in the constraints, and are
measured by ``make flat-clock`` and ``make clock-report-slice``.
