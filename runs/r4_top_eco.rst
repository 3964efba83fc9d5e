Top ECO run r4_top_eco
======================

``make final-top`` in the work folder of runs r2_release and r3_top_eco,
pulled to commit 4f9b7d8, whose flow differs from r3_top_eco's only in the
hold ECO's clock sink move (c6de346). The ECO, setup ECO and final stages
ran again on r2_release's route; the slice and every earlier top stage are
unchanged.

The repair session moved 9 clock sinks to a near leaf of their group
(r3_top_eco: 7) and placed 2 clock repeaters, BUFx4_ASAP7_75t_SL half-way
to slice 3's ``slice_cfg_addr[0]`` (93.6 um from its leaf driver) and to
slice 4's ``slice_rst_n`` (105.0 um), which had no leaf of their group
within 30 um. 15 leaf nets were rerouted. The rest of the repair matched
r3_top_eco: 15 delay cells downsized, 123 delay cells and 3 slew buffers
placed, 0 router violations. The ECO's tables after rerouting again showed
one setup miss at SS (-25.1 ps, slice 4's ``slice_pt_data[14]``); the setup
ECO measured 113 swaps on 33 endpoints and made 13, after which the tables
read setup +16.0 ps at SS and hold +7.3 ps at FF, both modes.

``signoff run signoff/aps_top.toml --only clocks,slack,electrical --out
build/signoff/aps_top_r4`` at 4f9b7d8:

::

    PASS  slack        42 of 42 items passed, 241 s
    PASS  electrical   13 of 13 items passed, 241 s
    FAIL  clocks       13 of 14 items passed, 1096 s
            fail pending/*: nothing fails under the pending row aps_top:clocks: remove the row
    figures: period_ns=0.941 setup_slack_ns=0.016001 hold_slack_ns=0.007259

Clock slew and port skew now pass; the one failing item is the pending row
of the miss that this run closed, which was then removed. The other
sign-off checks (DRC, LVS, routing, drop, equivalence and the rest) and
the top's own checks were not run on these databases, and no whole
sign-off run of them exists.
