Design review
=============

The plan was reviewed before any design work, from the requirements and the
plan alone, by reviewers who had no part in it. Each pass worked concrete cases
through the plan and reported only faults it could show. A second pass, also
from the plan and the requirements, added cases S1 to S5. The table keeps the
failing case, its severity, the fix now in the specification (or the reason for
none) and the test or run that covers it. Bench runs are named by their
``+test`` value in the top-level testbench.

First pass
----------

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - The copies have their own idle cycles (100G fills 73.5% of cycles).
       Aligned cycle by cycle, working carries slot 5 where protect carries
       slot 6, and every group selected on protect is garbled.
     - Alignment in pairs. Each buffer stores valid pairs only, both queues pop
       together when the later copy's pair is due.
     - bench ``skew`` (``skew_mid_*``, ``skew_200ns_*``) and ``workload`` (``workload_switching``)
   * - R2
     - serious
     - Groups of one slice with different skews. One delay leaves one group
       300 ns out and its switch drops or repeats blocks.
     - No per-group delay: the memories give each copy one read of two pairs
       per two cycles, and per-slot offsets would need about 2,600 holding
       flops per copy. All groups ride one calendar per copy, and a group whose
       own BAS matches give another offset raises an alignment defect.
     - bench ``skew`` (``group_offset_one_pair``, ``group_offset_100ns``)
   * - R3
     - serious
     - A path's OAM block in the first block on working and the second on
       protect. Pairs differ by one block, and a switch repeats or drops one.
     - A path's OAM block is always the first of its pair. One in the second
       block is counted (``LANE_ERRORS``) and is loss of OAM on that path.
     - bench ``defects`` (``oam_second_block``)
   * - R4
     - serious
     - ``aps_*`` through plain registers at the slice boundary and the top: a
       message is lost or taken twice when ``aps_ready`` changes in flight.
     - Every registered hop of the handshake is a two-entry skid buffer.
     - bench ``aps_port`` (``aps_ready_random``, ``aps_ready_held_low``, ``aps_ready_low_on_arrival``)
   * - R5
     - moderate
     - Monitor state read at one edge and written two edges later. A slot that
       returns in between reads a stale row.
     - Bypass from both in-flight stages, in the monitor and in the APS group
       pipeline.
     - bench ``bip_lock`` (same slot at gaps of 0, 1 and 2 cycles), Murphi pipeline model
   * - R6
     - serious
     - Port budgets read against the ideal clock edge: with 595 ps of
       insertion ``sel_*`` misses by 197 ps, and input hold needs about 11,000
       buffers.
     - Port delays count from the mean clock arrival at the port registers
       (``at_mean_arrival`` in the constraints).
     - slice sign-off: setup +26.9 ps at SS, port skew 22.6 ps (run
       ``p7_slice_halo``); top sign-off: port skew 155.8 ps at SS, hold
       -160.0 ps at FF into the strips (run ``p7_top_decap``, a miss);
       ``make flat-timing``: setup -315.4 ps at SS on the configuration
       write bus, -204.7 ps on the reset to the far strip, hold -222.2 ps at
       FF at the top's ports (a miss, in ``signoff/pending``)
   * - R7
     - serious
     - Hold on the 280-bit top-to-slice hops repaired at the top would use most
       of the top's hold-buffer budget.
     - The slice's input budgets assume the earliest arrival of any placement,
       so hold is repaired once inside the slice, after a local clock balance
       of 20 ps.
     - ``make hold-share-slice``: 8.78% (run ``p7_slice_halo``); slice hold at
       FF +4.8 ps at sign-off; top share 14.23% on the routed top (run
       ``p7_top_decap``, a miss, from 26.49% in ``p5_top_route``), most of
       it on the input ports; flat hold inside a slice +10.9 ps at FF
   * - R8
     - moderate
     - SRAM clocks 40 ps early plus 20 ps on the hops spend 60 of the 100 ps of
       skew. Tap padding made of cells drifts between corners.
     - SRAM offset about 20 ps, SRAM input hold by buffers in the slice, tap
       padding of wire and buffers checked at both corners.
     - ``make clock-report-slice``: skew 73.0 ps at SS with the SRAM clock
       pins (run ``p7_slice_halo``); ``make flat-clock`` on the routed top
       (run ``p7_top_decap``): 469.0 ps of skew over all sinks at SS (a
       miss), since the feeders to the strips route off the layers that the
       tree stage's estimate assumes (``p7b_top_clock_grt``)
   * - R9
     - moderate
     - A 700 x 350 um outline does not hold the rows, strips and spine, and a
       56 um spine leaves 5 um beside the keep-out.
     - Outline about 720 x 360 um, spine at least 64 um.
     - floorplan check in CI; ``make check-floorplan-top``: outline 855.36 x
       427.68 um, spine 133.92 um, no cell and no M1 to M7 wire in the
       keep-out or its halo on the routed top; routed without overflow and
       with no router violation (run ``p7_top_decap``)
   * - R10
     - moderate
     - 84 + 42 um of macros in a 138 um slice, an odd row count for MX
       placement, and short rows in channels without taps.
     - Slice height between 126 and 138 um in an even number of rows, plain
       channels under a hard placement blockage.
     - floorplan check (channels, taps, orientation); slices 4 and 5 placed
       in MX at the top, routed, and traced by sign-off's LVS, which passes
       (run ``p7_top_decap``)
   * - R11
     - serious
     - ``rst_core_n`` asserts while a write is in the core half of the bridge
       and BVALID never rises. An AXI reset during a slice read lets the stale
       completion answer the next read.
     - Each bridge half sees the other's reset through registers, an access in
       the core half at a core reset gets SLVERR, a stale completion is
       dropped by its request tag.
     - bench ``reset_core`` (``core_reset_write_in_flight``, ``core_reset_read_in_flight``) and ``reset_axi`` (``axi_reset_stale_completion``)
   * - R12
     - moderate
     - Hold-off on a shared 100 ms tick expires up to 100 ms early.
     - 1 ms tick for hold-off, 1 s tick for WTR.
     - bench ``holdoff`` (``holdoff_tick_phases``, ``holdoff_minimum``); ``holdoff_maximum`` runs outside the sign-off set because 10 s at the shortest tick is 640,000 cycles
   * - R13
     - moderate
     - Register files never cleared: X into ``sel_valid`` after power-on, and a
       group still on protect after a core-only reset.
     - A 64-cycle sweep after every core reset, ports held as in reset until
       it ends, no SRAM word read before it is written.
     - bench ``reset_core`` (``core_reset_groups_on_working``), ``make xcheck``
   * - R14
     - moderate
     - At six slices "first half south" puts slice 3 north.
     - Slices 0 to 3 south at every count, four columns kept.
     - pin-side check in the floorplan script: slices 0 to 3 on the south
       edge, 4 and 5 on the north edge (``make check-floorplan-top`` on the
       routed top, run ``p7_top_decap``)
   * - R15
     - moderate
     - A core-only reset drops ``axi_phase`` while the AXI port stays live.
     - Divider and ``axi_phase`` reset only at power-on.
     - bench ``reset_core`` (``core_reset_axi_phase``) and ``reset_axi`` (``axi_reset_handshakes_and_phase``)

Second pass
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - Working leads, is healthy and selected, and the protect link is cut.
       With the output paced by the later copy nothing pops, the working
       buffer overflows and selected traffic stops because the standby failed.
       A slice started with one copy never forwards.
     - A copy silent for ``SILENCE_LIMIT`` cycles, or a backlog over 448 pairs,
       leaves the aligned state for the survivor, which is forwarded alone
       without loss. Re-alignment needs two new agreeing BAS matches.
     - bench ``defects`` (``later_copy_silent``, ``earlier_copy_silent``, ``one_copy_start``, ``realign_after_silence``)
   * - S2
     - serious
     - Idle cycles stored with the data. The earlier copy's reads give one
       valid pair per word where the later copy needs one a cycle, and its
       queue starves.
     - Only valid pairs are stored, two to a word. The newest pair is bypassed
       from the assembly register when due.
     - bench ``skew`` (``idle_placement_differs``)
   * - S3
     - serious
     - The asynchronous assertion of ``rst_axi_n`` reaches the synchronous
       resets of the AXI half and the bridge samples half-reset registers.
     - Reset synchronizers assert and release on the clock (two
       asynchronous-assert stages and two plain stages), each bridge half sees
       the other's reset through two registers.
     - ``crossings`` at the top's sign-off (not run yet), bench ``reset_axi`` (``axi_reset_accesses``)
   * - S4
     - serious
     - The request tag restarts after an AXI-only reset, so a stale completion
       matches the first new request.
     - The tag is reset only at power-on and advances for every request.
     - bench ``reset_axi`` (``axi_reset_stale_completion``)
   * - S5
     - serious
     - A slice access in the 64 cycles of a slice's sweep gets no completion and
       the AXI port hangs.
     - Each slice has a registered ready output, and the bridge answers SLVERR
       until every slice is ready.
     - bench ``reset_core`` (``core_reset_sweep_access``) and ``registers`` (``slverr_core_reset_and_sweep``)
