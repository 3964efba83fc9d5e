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
     - slice sign-off: setup +30.7 ps at SS, port skew 26.5 ps; top
       sign-off: setup +16.0 ps at SS, hold +7.3 ps at FF, port skew
       32.1 ps at SS against 47.05 ps; ``make flat-timing``: setup
       +11.9 ps at SS, hold +0.3 ps at FF (all run ``r5_release``). Run
       ``r7_top_hold`` missed flat setup by 8.5 ps on ``aps*_ready``;
       with the setup ECO at the input ports, run ``r10_top_port_eco``:
       top sign-off setup +45.9 ps, hold +1.7 ps, flat setup +11.6 ps at
       SS, hold +1.6 ps at FF. Earlier, run ``p7_top_decap`` missed port
       skew (155.8 ps) and flat setup (-315.4 ps on the configuration
       write bus)
   * - R7
     - serious
     - Hold on the 280-bit top-to-slice hops repaired at the top would use most
       of the top's hold-buffer budget.
     - The slice's input budgets assume the earliest arrival of any placement,
       so hold is repaired once inside the slice, after a local clock balance
       of 20 ps.
     - ``make hold-share-slice``: 8.36%; slice hold at FF +1.6 ps at
       sign-off (run ``r5_release``); top share 9.81% with the input-side
       strip registers clocked 45 ps early, flat hold top to slice +4.1 ps
       at FF (run ``r7_top_hold``; 15.22% and +36.1 ps in ``r6_release``)
   * - R8
     - moderate
     - SRAM clocks 40 ps early plus 20 ps on the hops spend 60 of the 100 ps of
       skew. Tap padding made of cells drifts between corners.
     - SRAM offset about 20 ps, SRAM input hold by buffers in the slice, tap
       padding of wire and buffers checked at both corners.
     - ``make clock-report-slice``: skew 52.8 ps at SS and 43.1 ps at FF
       with the SRAM clock pins, which come 5 to 19 ps ahead of the
       registers' mean; ``make flat-clock``: 99.1 ps of skew over all sinks
       at SS and 72.4 ps at FF (run ``r7_top_hold``, with the input-side
       strip registers 45 ps early; 67.7 ps in ``r5_release``, 469.0 ps in
       ``p7_top_decap``)
   * - R9
     - moderate
     - A 700 x 350 um outline does not hold the rows, strips and spine, and a
       56 um spine leaves 5 um beside the keep-out.
     - Outline about 720 x 360 um, spine at least 64 um.
     - floorplan check in CI; ``make check-floorplan-top``: outline 855.36 x
       427.68 um, spine 133.92 um, no cell and no M1 to M7 wire in the
       keep-out or its halo on the routed top; sign-off's routing check
       finds no open, short or rule violation (run ``r5_release``)
   * - R10
     - moderate
     - 84 + 42 um of macros in a 138 um slice, an odd row count for MX
       placement, and short rows in channels without taps.
     - Slice height between 126 and 138 um in an even number of rows, plain
       channels under a hard placement blockage.
     - floorplan check (channels, taps, orientation); slices 4 and 5 placed
       in MX at the top, routed, and traced by sign-off's LVS, which passes
       (run ``r5_release``)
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
       routed top, run ``r5_release``)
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
     - ``crossings`` at the top's sign-off, 7 of 7 items (run ``r5_release``), bench ``reset_axi`` (``axi_reset_accesses``)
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

Third review: clock distribution and top grid
---------------------------------------------

A third pass read the Clocking and Power sections of the plan against the
requirements. Cell delays are taken from the ASAP7 RVT libraries at SS
(0.63 V, 100 C) and FF, and wire RC from the platform's layer table. The
figures are hand calculations from the plan's numbers, and nothing was run.

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - serious
     - Insertion at SS with the late derate is 415 ps from the port to the
       farthest slice pin plus 251 ps inside the slice, 666 ps against
       595 ps. Neither remedy in the plan can be built. Wider trunk wire is
       excluded by the plan's width and extraction rules, the M7 column of
       the stage table does not apply because the trunk runs east along the
       spine on M6, and no design is given for a 180 ps slice tree.
     - Open at review. Proposed: a slice tree budget of 180 ps at SS with
       derate (595 ps less the 415 ps trunk). Not taken: routed and
       extracted, the slice tree takes 237.8 ps at SS and insertion meets
       595 ps without it.
     - ``make flat-clock`` insertion at SS on the routed top,
       ``make clock-report-slice`` on the slice tree; run p8d_top_route:
       603.5 ps at SS (miss), 427.9 ps at FF; run ``r5_release``: 523.9 ps
       at SS, 400.2 ps at FF
   * - C2
     - serious
     - The skew budget has no OCV term, and measuring with the late derate
       on every path cancels it. A register in column 0 and one in column 3
       share only the port and the first trunk stage (about 72 ps). Their
       non-common delay is about 560 ps at SS (634 ps before derate, less
       72), and 5% early on one with 5% late on the other adds 56 ps, so the
       budget, already full at 100 ps, becomes about 156 ps. Skew is also
       checked at SS only.
     - Open. Proposed: budgeting OCV as 10% of the non-common delay after
       common-path pessimism removal, at SS and FF. A common trunk to the die
       centre with the columns branched from there brings it to about 35 to
       40 ps, and the other four terms must then fit in about 60 ps.
     - ``make flat-clock`` skew over all ``core_clk`` sinks at SS and FF,
       late derate only: run p8d_top_route 141.7 ps at SS (miss), 96.9 ps
       at FF; run ``r5_release`` 67.7 ps at SS, 58.0 ps at FF. Skew with
       early and late derate after common-path pessimism removal was not
       measured; the proposal stays open
   * - C3
     - serious
     - ``axi_clk`` insertion has no budget and misses 714 ps on the plan's
       figures. The divider is clocked 10 ps before the slice's earliest
       registers, at about 596 ps (666 ps less the slice's 60 ps window and
       10 ps). DFFHQNx1
       clock-to-Q is 89 ps at SS (40 ps slew, 1.44 fF), and two levels of
       the small tree take about 50 ps each (BUFx4f at 11.5 fF). With the
       derate that is 794 ps before the ``test_mode`` mux. With ``core_clk``
       at 595 ps the same sum is still 723 ps.
     - Done as proposed, with the gate enabled by ``run & ~divided`` so that
       it passes the pulses at which the divider rises. The gate's chain is
       tuned on the ``axi_clk`` registers' mean, which came at the window's
       mean (533.1 ps) at the tree stage of run p9_top_trials. The divider
       stays as a plain ``core_clk`` register for ``axi_phase``.
     - ``make flat-clock`` ``axi_clk`` insertion at SS, ``make flat-timing``
       setup and hold between ``axi_clk`` and ``core_clk`` registers at SS
       and FF; run p8d_top_route with the divider: 730.8 ps at SS (miss),
       475.1 ps at FF; with the gate, run r1_release: 454.8 ps at SS,
       339.9 ps at FF, and no hold or removal miss between the clocks; run
       ``r5_release``: 492.6 ps at SS, 380.7 ps at FF
   * - C4
     - moderate
     - Hold on the slice-to-strip hops at FF under OCV leaves room for 1 to
       12 ps of adverse skew, while the top groups are allowed 20 ps against
       their slice. From the column tap each side of a hop takes 150 to
       200 ps at FF (278 ps at SS, scaled by 0.53 for cells and by 0.72 for
       the plan's 140 um stages). OCV of 5% on both sides adds 15 to 20 ps,
       then hold uncertainty 8 ps and DFFHQNx1 hold up to 12 ps, against a
       clock-to-Q of 41 to 45 ps. The groups are balanced at SS only, and a
       feeder made mostly of wire keeps more of its delay at FF than the
       slice tree, which is mostly cells, so the group moves later. About
       1,500 output bits at eight slices (``sel_*`` and outgoing ``aps_*``)
       would each need a hold buffer in the top.
     - Set the group offset at FF with OCV instead of at SS. Proposed:
       clocking each strip group about 15 ps ahead of its slice's port
       registers at FF, so that slice-to-strip hops need no buffer in the
       top, and counting the extra input hold in the slice's share, where
       the plan already repairs it.
     - ``make flat-timing`` hold on the hop bits at FF and SS with OCV,
       ``make hold-share-top`` and ``make hold-share-slice``; run
       ``r5_release``: slice to top hold +6.6 ps at FF and +67.4 ps at SS,
       top to slice +36.1 and +84.4 ps; hold buffers 8.36% of the slice's
       area. Run ``r7_top_hold``: the input-side strip registers clocked
       45 ps early, flat hold top to slice +4.1 ps at FF, slice to top
       +5.1 ps, hold buffers 9.81% of the top's cell area
   * - C5
     - moderate
     - The plan sets spacing on M6 and M7 but no routing layers for trunk,
       feeder and chain nets, while its estimate assumes M6 and M7. The
       wire delay of a 145 um channel crossing (half of RCL², platform layer
       RC) is 19.4 ps on M7, 34.8 ps on M5 and 58.8 ps on M3. Two columns
       whose crossings land on different vertical layers differ by 15 to
       39 ps against the 20 ps group budget. The platform has one RC set for
       every corner, so the difference stays at FF while cell delays halve.
     - Taken in part. Every clock net routes on M6 and M7 (the global
       router's clock layer range, now stated in the plan), so a channel
       crossing is on M7. The layers of the crossings are to be read after
       global routing of the next top run.
     - ``make flat-clock`` at SS and FF on the routed top, run
       ``r5_release``: skew 67.7 ps at SS and 58.0 ps at FF. No project
       check reads the clock nets' layers: ``make check-floorplan-top``
       checks only that signals route up to M7
   * - C6
     - moderate
     - With no wire over a slice, the feeder to the far end of a strip runs
       166 um from the tap to the channel, 143 um down it and 193 um back
       along the strip. That is 502 um, about 206 ps at SS at the stage
       table's best rate, before the strip's last level. The slice side from
       the same tap is 67 um of wire and the slice tree. With the 180 ps
       tree that insertion needs (C1), each strip group lands about 50 ps
       after its slice's registers. The Power section meanwhile keeps 90% of
       M7 over each slice for the clock feeders and strip signals.
     - Not taken. Global routing takes no wire over a slice in this flow
       (seen at global route on a trial top, run p8b_top_clock), so a feeder
       drawn over a slice is routed through a channel anyway. The feeder
       follows the channel with a buffer at each end and its chain shrinks
       to meet the slice latency. With the present 251 ps slice tree the
       strip groups met their targets at the tree stage and came 13 to 19 ps
       later at global route. The Power section now says that M7 over a
       slice serves the top's grid and signals only.
     - ``make flat-clock`` and ``make flat-timing`` hold at FF; with the
       237.8 ps slice tree (no 180 ps tree was built), run ``r5_release``:
       flat hold +0.3 ps at FF, skew 58.0 ps at FF
   * - C7
     - moderate
     - The width table (60 + 4 x 187.92 + 3 x 10.8 + 8.64) sums to
       852.72 um, not 855.36 um. With column 0 starting at 60 um, column 2's
       clock pins and its tap, on the spine's middle between them, lie at
       x = 551.40 um, inside the halo (508.32 to 552.32 um around 0.62 of
       855.36 um). The tap cell and both pin nets then sit in the halo. The
       spine also leaves 44.96 um beside the halo, not about 49 um.
     - No fault in the layout. The keep-out and its halo span y 191.84 to
       235.84 um, in the spine's middle. The clock pins lie on the slices'
       spine edges at y 146.88 and 280.80 um, and column 2's tap at y
       149.8 um, outside it. The west region is 62.64 um wide, since the
       outline's width is twice its height (855.36 um).
     - ``make check-floorplan-top`` on the clocked and routed top (no cell
       and no M1 to M7 wire in the keep-out or its halo), run ``r5_release``
   * - C8
     - serious
     - The per-layer derivation gives 14 mV (2.0%) for the former grid, but
       sign-off measured 19.6 mV (2.80%) on VDD and 23.4 mV (3.34%) on VSS.
       It covers only the area over a slice and is the same for both rails,
       so it explains neither the extra 5.6 and 9.4 mV nor VSS at about 1.2
       times VDD, which OpenROAD also shows on both grids. If that part does
       not scale with the M8 and M9 mesh, the new grid reads 1.30% on VDD
       and 1.84% on VSS, over the 1.5% share, as do OpenROAD's 1.62% and
       1.92%. The plan also does not say at which supply the percentage is
       taken. At the SS corner's 0.63 V the same power draws 11% more
       current against a share of 9.45 mV.
     - Open. Proposed: locating the former grid's worst drop and deriving
       the drop there (strips, spine and west logic on M5 and M6, and the V6
       to V8 stacks at 8.2, 8.2 and 6.3 ohm per cut), finding the cause of
       the rail asymmetry and stating the analysis supply before the grid
       is frozen.
     - IR drop at the top's sign-off on the rebuilt grid, per rail, and the
       total with the slice's share; run ``r5_release``: 1.15% on VDD and
       1.37% on VSS against 1.5%, 1.51% and 1.73% in total against 2%. VSS
       still reads about 1.2 times VDD, and that cause was not located

Findings after RTL freeze
-------------------------

Faults found after the RTL freeze are kept here in the same form. P1 showed
in the bench's waveforms: the bring-up writes the slot table before the first
BAS blocks arrive, which is why no earlier run showed it. P3 to P9 came from
cases worked through the interface at a pair every cycle, large skew and
overlapping resets, which no earlier bench run drove. P10 came from groups
with offsets of their own beside a group in signal fail.

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - serious
     - ``SLOT_CFG`` changes a slot's expected path ID, or enables the slot,
       after the slot's last BAS block. The path ID was compared only as the
       BAS block arrived and the verdict held until the next one, so SF on
       that copy stayed wrong for up to one OAM period (16 pairs of the slot,
       about 435 cycles at 100G fill) against the 48 cycles that the
       interface allows. A group enabled or given a new slot within that
       time made a false switch, and a revertive group with hold-off 0 then
       stayed on protect through wait-to-restore.
     - ``aps_defect`` keeps the path ID of each slot's last BAS block and
       compares it with the expected ID in every cycle. The compare in
       ``aps_oam_mon`` is removed.
     - bench ``defects`` (``sf_path_id_slot_cfg``), which fails on the
       former RTL
   * - P2
     - moderate
     - ``axi_clk`` came from the divider register, so in RTL and zero-delay
       gate simulation it rose a delta after the ``core_clk`` registers took
       their new values, and every ``axi_clk`` register sampled a
       ``core_clk`` transfer one edge later than the hardware does, where
       hold is met. Completions reached the AXI side one ``axi_clk`` cycle
       earlier in simulation than in the layout.
     - ``axi_clk`` comes from a clock gate on ``core_clk`` that passes every
       other pulse, so simulation and hardware sample alike. The layout gains
       too: the gate is clocked ahead of the window and its registers come
       at the window's mean (run ``p9_top_trials``).
     - top bench, all 14 runs, with the gate (P1 showed there first)
   * - P3
     - serious
     - Both resets low together (power-on, or the two overlapping in either
       order). The gate held ``axi_clk`` while the divider was reset, so no
       AXI register was reset: BVALID and RVALID held from before stayed high
       through the reset and were taken after it as responses to no request.
     - ``axi_clk`` passes every ``core_clk`` pulse while the divider is held,
       so the AXI synchronizers and resets act during the reset.
       ``u_por_axi`` keeps the AXI side in reset until two divided edges
       after power-on.
     - bench ``reset_core`` (``both_resets_together`` and four overlaps);
       unit ``test_phase``
   * - P4
     - serious
     - A copy back from more than ``SILENCE_LIMIT`` cycles of silence at a
       pair every cycle. Re-alignment loaded its reader below its first pair
       since the return, so pairs forwarded before the silence went out again
       and later ones were skipped.
     - Each copy has a start index (its write index while silent). The join
       waits until the loaded index reaches it.
     - bench ``defects`` (``realign_full_rate_working_later``,
       ``realign_full_rate_protect_later``)
   * - P5
     - serious
     - Later copy silent at a pair every cycle with 200 to 213 cycles of
       skew. The earlier copy's backlog passed 448 pairs before the silence
       was declared, and the guard forwarded the silent copy alone and
       flushed the other, losing about 460 pairs.
     - A backlog over 448 pairs forwards the copy that holds it, from its
       head.
     - bench ``defects`` (``later_silent_working_213``, ``_200``,
       ``later_silent_protect_213``, ``_206``)
   * - P6
     - serious
     - One copy loses a whole calendar round (20 pairs). Slot tags stay in
       step, so the slice stayed aligned at the old offset with every group
       in alignment defect, and a group moved back to working took pairs one
       round off.
     - Matches from slots of different groups that agree on a new offset
       are a slip, under the rule of P10. The copy that kept its pairs is
       forwarded alone until the next join.
     - bench ``skew`` (``round_slip_working``, ``round_slip_protect``,
       ``slip_one_pair_protect``)
   * - P7
     - moderate
     - Zero skew at a pair every cycle. Entering the aligned state held the
       pops a cycle and emptied the loaded queue, and the output never caught
       up, so the later copy's latency stayed 13 cycles.
     - The joining reader is loaded four pairs ahead while the forwarded copy
       goes on alone, and the aligned state starts with both heads on the
       same pair. The latency is 9 cycles at full rate.
     - bench ``skew`` (``zero_skew_full_rate_3`` to ``_5``), ``workload``
       (``workload_full_rate``, figure ``latency_cycles``)
   * - P8
     - moderate
     - ``OAM_TIMEOUT`` written after a slot's last BAS block acted only from
       the next BAS block, and ``SD_THRESHOLD`` written inside a window was
       not the one the window end used.
     - Each slot counts cycles since its last BAS block and the signal fail
       scan compares the count with ``OAM_TIMEOUT`` as it stands. A window's
       counts are compared after its end with the threshold in force there.
     - bench ``defects`` (``sf_oam_timeout_written``), ``bip_lock``
       (``sd_threshold_raised_in_window``, ``sd_threshold_lowered_in_window``)
   * - P9
     - moderate
     - The slice's copy inputs were constrained with a minimum delay of 0,
       but the top clocks the registers that launch into a slice up to 71.6 ps
       ahead of the slice's mean, so slice hold was signed off against an
       arrival the top does not keep.
     - Every slice input has a minimum of -45 ps, derived in the budgets.
     - slice sign-off timing; flat timing
   * - P10
     - serious
     - Two groups whose BAS blocks come one round late on the later copy,
       while every other group agrees with the offset in force. Their two
       matches were taken for a calendar slip, so the slice left the aligned
       state about every 600 cycles and forwarded one copy alone, and a group
       in signal fail on that copy got its pairs from it.
     - A slip needs a run of matches on one new offset, from slots of two
       groups or more, with no match on the offset in force, until a slot of
       the run matches again (interface, Alignment).
     - bench ``skew`` (``own_offset_two_groups_0`` to ``_4``,
       ``round_slip_working_random_fill``,
       ``round_slip_protect_groups_on_protect`` and its ``_random_fill``,
       ``round_slip_working_groups_on_working``)
