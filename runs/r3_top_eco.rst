Top ECO run r3_top_eco
======================

The top's ECO and final stages run again by ``make final-top`` in the work
folder of run r2_release, pulled to commit c1b3751, then ``signoff run
signoff/aps_top.toml --record`` and the top's own checks at commit 06385b4
(which changes only ``signoff/pending``). The slice, the top's synthesis,
floorplan, placement, clock tree and routing are those of r2_release,
since none of their inputs changed. This is not a ``make signoff`` from a
clean checkout.

Causes from r2_release
----------------------

- Setup at SS missed by 1.6 ps (6.1 ps flat) on slice 2's ``aps_data``
  strip: the path from ``aps2_ready`` carried an HB4xp67 of the flow's hold
  repair, 129.8 ps at SS and 58.7 ps at FF, while the worst hold through it
  stood at +40.6 ps at FF.
- Clock slew 106.5 ps at TT and port skew 53.0 ps at SS: the tree
  builder's last leaf of a strip group collects the registers left over
  from its clusters, and two such leaves ran 155 to 158 um. Registers 66 um
  from their leaf driver saw 49 ps of slew; those 70 to 125 um away, 94 to
  106 ps, and came 25 to 35 ps after the rest of their group.

Fixes
-----

Hold ECO (commit 110c98a), in its repair session at FF:

- Every clock sink more than 60 um from its leaf driver moves to the leaf
  of the same group whose driver lies within 30 um, with at most 20 sinks.
  7 sinks moved, 9 leaf nets rerouted.
- Every endpoint below 15 ps of setup at SS in the tables gets the flow's
  delay cells on its worst path downsized while the hold through each stays
  20 ps up at FF: 56 endpoints, 16 steps on 15 cells. ``hold11333`` on
  ``aps2_ready`` went from HB4xp67 to HB2xp67, 46.0 to 28.3 ps at FF, with
  +23.0 ps of hold through it.
- Endpoints that these changes put below the hold margin join the hold
  rounds: 2 of them. 123 delay cells and 3 slew buffers were placed, and
  detailed routing took 31 minutes with no violation.

The ECO's own tables after rerouting:

::

    mode   corner      hold before     hold after   setup before    setup after
    func   slow           30.3 (0)       28.8 (0)       -1.4 (6)      -24.5 (1)
    func   fast            7.1 (0)        7.3 (0)      141.8 (0)      168.4 (0)
    shift  slow         -56.5 (15)       28.8 (0)     4300.9 (0)     4301.6 (0)
    shift  fast         -53.1 (64)        7.3 (0)     4809.1 (0)     4809.2 (0)

The one setup miss is slice 4's ``slice_pt_data[14]``, one of the moved
sinks: clocked about 30 ps earlier, it kept the delay cells that the flow
had sized for its late clock (hold +175.4 ps at SS, +59.3 ps at FF). Fast
hold fell to 7.3 ps on slice 4's ``aps_data`` registers, whose leaf took a
moved sink; the repair session had timed the changed leaves without wire.

Setup ECO by SLVT swaps (commit c1b3751), a new stage between the hold ECO
and the final stage: at SS it measured 110 swaps on the worst paths of the
32 endpoints below 15 ps; at FF it made 13 (all delay cells) whose hold
through them stays 20 ps up. Footprints are equal, so no wire changed. Its
tables on the same parasitics: setup WNS +16.6 ps at SS, hold WNS +7.3 ps
at FF and +28.8 ps at SS, in both modes; 0 electrical violations.

Flow summary of the final stage: 21,602 cells, hold buffers 467.7 of
3,135.4 um2 (14.92%), SLVT 2,350 cells (10.9%). Its timing lines, taken
with both corners in one session, read setup +32.0 ps at SS and hold
-6.6 ps at FF; sign-off, one corner a session, reads +16.6 and +7.3 ps.

Sign-off
--------

``signoff run signoff/aps_top.toml --record``, whole (1 h 37 min), with
the own checks below and three short repair-session trials of the ECO
script beside it:

::

    FAIL  clocks       11 of 13 items passed, 1999 s
            fail slew/func/TT: 74.346 ps (at most 60), g_slice[3].g_present.u_retime.slice_cfg_addr[0]$_DFF_P_/CLK; 4 of 4223 pins over
            fail slew/shift/TT: 74.346 ps (at most 60), g_slice[3].g_present.u_retime.slice_cfg_addr[0]$_DFF_P_/CLK; 4 of 4223 pins over
    PASS  drc          3 of 3 items passed, 5848 s
            note: the deck ran on 740 of the die's 3698 windows; --seed draws others
            note: 592694 markers lie in 18 rules that stock blocks break too, and are not judged
    SIGNOFF FAIL aps_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The pending rows of the top's slack, clocks, DRC and drop had been removed
ahead of the run (commit 06385b4). The clock row was removed on the
expectation that every sink lay within 60 um of its leaf driver, which
held only for leaves named ``clknet_leaf_N_ROOT``: the tree builder also
names leaves ``clknet_L_N__leaf_ROOT``, and the sink move skipped those.
The four pins over the limit are slice 3's ``slice_cfg_addr[0]`` (93 um from
the driver of ``clknet_4_10__leaf_clk_spine_2``), slice 4's ``slice_rst_n``
(105 um) and two ``slice_cfg_addr`` registers of slice 5 (64 and 66 um).
So the run fails where it would have been open. Commit c6de346 reads both
name forms and gives a far sink with no leaf of its group within 30 um a
clock repeater half-way: in the repair session on the same route it moved 9
sinks and placed 2 repeaters, with fast hold at 10.0 ps before rerouting.
That change has not been routed or signed off.

===========================================  ==================  ==================
figure                                       r2_release          this run
===========================================  ==================  ==================
setup at SS (sign-off)                       -1.6 ps (miss)      +16.6 ps
worst hold, modes and corners (sign-off)     +10.0 ps            +7.3 ps
clock slew at TT (limit 60 ps)               106.5 ps, 7 pins    74.3 ps, 4 pins
port skew at SS (limit 47.05 ps)             53.0 ps (miss)      met
drop, top share, VDD / VSS (limit 1.5%)      not reported        1.15% / 1.37%
DRC                                          not reported        passes
outline                                      365,821 um2 (DEF)   365,820 um2, goals pass
cells / cell area                            21,600 / 3,136 um2  21,602 / 3,135 um2
wire length                                  293,928 um          293,669 um
power (sign-off, TT)                         473.3 mW            473.3 mW
===========================================  ==================  ==================

Drop in total, top plus the slice's own (0.362% VDD, 0.356% VSS in
r2_release): 1.51% on VDD and 1.73% on VSS, within 2% on each rail.

Own checks
----------

- ``make flat-timing`` passes: setup +11.9 ps at SS (``pt4_data[1]`` into
  slice 4's strip; -6.1 ps in r2_release), hold +0.3 ps at FF (``aps4_ready``
  into slice 4's ``aps_data[0]``, one of the leaves that took a moved sink)
  and +21.8 ps at SS. Inside a slice: setup +30.7 ps, hold +1.6 ps.
- ``make flat-clock`` passes: insertion 523.9 ps at SS and 400.2 ps at FF
  (545.0 and 421.2 ps in r2_release), skew 67.7 and 58.0 ps (88.7 and
  79.0 ps), ``axi_clk`` 492.6 and 380.7 ps.
- ``make clock-report`` passes; its output is committed as
  ``doc/clock_report.txt``.
- ``make scan-sim-top``, ``make scan-inputs-top``,
  ``make check-floorplan-top CHECK_STAGE=6_final`` and ``make vt-share-top``
  (10.88%) pass.
- ``make hold-share-top`` fails: 14.92% of cell area. On the r2_release
  route, a survey of the 4,163 delay cells in every mode and corner found
  341 (34.8 um2) with hold to spare for their whole delay, far short of the
  about 154 um2 that 10% would need removed.

The hand-off views (``make views``) were not built on these databases.
