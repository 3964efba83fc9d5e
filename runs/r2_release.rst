Release 1.1 run
===============

``make signoff`` in a fresh clone of main at b899e42, with an empty work
folder, on a new machine with every earlier build gone. It builds both
levels to GDS, runs ``signoff run`` on each and the project's own checks.
The run went through in one start. Beside it ran one CI dry run (first 20
minutes) and a bench session of four threads (about an hour), so stage
times are longer than in r1_release: the slice took 2 h 23 min to GDS and
views, 64 minutes of it in detailed routing, and the top 2 h to GDS, 22
minutes of it in the ECO's detailed routing.

Against r1_release the run adds four changes: the slice outline capped at
187.92 um, the register files' M4-M5 power via with one 216 x 24 nm M4
strip per cut (read from its own LEF as a technology via), the top's trunk
balanced to the slice's mean register insertion with damped tuning, and the
top's hold ECO stage between routing and the final stage.

``make signoff`` ended with 14 of its 19 steps passed. The failed steps are
the two sign-off runs, the lane that carries the slice's run, the top's
hold-buffer share and flat timing. The slice's build, its own checks, the
four-state check, both scan simulations and scan input traces, the
floorplan check, the SLVT shares, flat clock and the clock report passed.

Slice
-----

``signoff run signoff/aps_slice.toml`` in the run: SIGNOFF FAIL, 27 checks
passed, failed ``goals`` and ``record``. The outline goal now passes
(25,978 um2), so sign-off failed the stale pending row, and ``record`` held
the setup slack of r1_release (+6.7 ps, now +30.7 ps). With the row removed
(commit b1fe806) the slice's sign-off ran again on the same databases with
``--record``:

::

    SIGNOFF PASS aps_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===========================================  ==================  ==================
figure                                       r1_release          this run
===========================================  ==================  ==================
outline                                      26,336 um2 (miss)   25,978 um2
setup at SS / hold at FF                     +6.7 / +4.6 ps      +30.7 / +1.6 ps
clock latency / skew (sign-off)              194.5 / 36.6 ps     198.2 / 45.8 ps
port skew                                    20.7 ps             26.5 ps
static drop VDD / VSS                        0.362%              0.362% / 0.356%
cells placed / synthesized                   50,291 / 42,713     50,469 / 42,713
cell area / utilization                      6,742 um2 / 53.3%   6,758 um2 / 54.1%
hold buffers / SLVT (own checks)             8.25% / 8.2%        8.36% / 8.19%
power (sign-off, TT)                         75.6 mW             75.9 mW
===========================================  ==================  ==================

The own checks passed: clock report (insertion 237.8 ps at SS and 169.1 ps
at FF, skew 52.8 and 43.1 ps), hold and SLVT shares, scan shift simulation
and the scan input trace. Hold at FF keeps +1.6 ps, short of the 10 ps
margin that the flow repairs to; the worst path is a scan data hop
(``select.out_data[60]`` to an SI pin of ``pt_buf``).

Top
---

Flow: 0 router violations after the ECO, 21,600 cells, hold buffers 14.93%
of cell area (``make hold-share-top`` fails against 10%), SLVT 10.82%,
floorplan check passes. The trunk's groups settled within 0.1 ps in 16
rounds at the tree stage, slice 3's spine group included, which swung by
70 ps a round in r1_release. The strip groups end 13 to 35 ps early, at
their chains' shortest legs.

The hold ECO read 102 pins below the 10 ps margin in some mode or corner,
placed 121 delay cells in two rounds and three slew buffers, and rerouted
in 22 minutes with no violation. Its own tables, on parasitics extracted
from the router's database:

::

    mode   corner      hold before     hold after   setup before    setup after
    func   slow           30.3 (0)       32.0 (0)       -1.4 (6)       -1.6 (6)
    func   fast            7.1 (0)       10.0 (0)      141.8 (0)      141.8 (0)
    shift  slow         -56.5 (15)       32.0 (0)     4300.9 (0)     4301.6 (0)
    shift  fast         -53.1 (64)       10.0 (0)     4809.1 (0)     4809.2 (0)

``signoff run signoff/aps_top.toml`` in the run was stopped by the kernel
for lack of memory (22 GB resident) after 26 of its checks had reported,
because a second sign-off run (below) was started beside it. Those 26 are:
passed ``lock``, ``design``, ``size``, ``structure``, ``equiv``,
``placement``, ``bench``, ``parasitics``, ``corners``, ``crossings``,
``coverage``, ``gatesim``, ``rtl``, ``mutants``, ``grid``, ``macros``,
``power``, ``exceptions``, ``constrained`` and ``sdc``; open ``slack`` and
``clocks``; failed ``electrical`` only because its pending row no longer
has anything to hold. The remaining checks ran afterwards on the same
databases with ``--only lvs,drc,routing,ir,levels,goals,record,faults``
(results below). The top therefore has no whole sign-off run in this
release.

::

    OPEN  slack   fail setup/func/SS: -0.001642 ns, aps2_ready to g_slice[2]...u_retime.aps_data[3]/D; 6 of 10327 endpoints, -5.0 ps in all
    OPEN  clocks  fail slew/func/TT: 106.49 ps (at most 60), g_slice[4]...slice_pt_valid/CLK; 7 of 4223 pins
                  fail port_skew/func/SS/core_clk: 0.053014 ns (at most 0.04705), same register; 2 of 2816

Setup misses by 1.6 ps because the flow's hold repair put an HB4xp67
(130 ps at SS) on the net from ``aps2_ready`` that also feeds the enables of
slice 2's ``aps_data`` strip registers, so the setup path carries the delay
meant for the ``slice_aps_ready`` hold path. The clock misses sit on the
``slice_pt_valid`` strip register at the east end of each input strip: the
tree builder clusters a strip's 11 to 17 registers along one row, and the
leaf net of slice 4 spans 155 um from its driver at x = 112 um to the
register at x = 236 um (slice 0 alike, 158 um).

A second run limited to the checks that give the record's figures
(``design,size,bench,slack,power,exceptions,routing,constrained,sdc``) with
``--record`` renewed the top's rows of ``runs/signoff.csv``:

===========================================  ==================  ==================
figure                                       r1_release          this run
===========================================  ==================  ==================
setup at SS (sign-off)                       +5.5 ps             -1.6 ps (miss)
worst hold at FF, both modes (sign-off)      -20.7 ps            +10.0 ps
worst hold at TT, both modes (sign-off)      -10.6 ps            +17.6 ps
worst hold at SS, both modes (sign-off)      -25.0 ps (shift)    +32.0 ps
electrical                                   slew on 3 pins      passes
cells / cell area                            21,648 / 3,145 um2  21,600 / 3,136 um2
wire length                                  295,280 um          293,928 um
power (sign-off, TT)                         472.0 mW            473.3 mW
===========================================  ==================  ==================

Flat timing and clock (``make flat-timing``, ``make flat-clock``):

===========================================  ==================  ==================
figure                                       SS                  FF
===========================================  ==================  ==================
core_clk insertion (limit 595 ps)            545.0 ps            421.2 ps
axi_clk insertion (limit 714 ps)             492.6 ps            380.7 ps
skew over all core_clk sinks (limit 100)     88.7 ps             79.0 ps
setup WNS                                    -6.1 ps (miss)      +146.5 ps
hold WNS                                     +21.8 ps            +1.6 ps
===========================================  ==================  ==================

Skew now meets at both corners (131.3 and 103.8 ps in r1_release). The
flat setup miss is the same ``aps2_ready`` path. Flat hold at FF is the
slice's own worst path (+1.6 ps); the top's worst is +5.9 ps on
``aps4_ready``.

Own checks: ``scan-sim-top``, ``scan-inputs-top``, ``check-floorplan-top``,
``vt-share-top`` and ``flat-clock`` pass; ``hold-share-top`` (14.93%) and
``flat-timing`` fail.

A CI dry run of ``.ci/run`` at b899e42, in a fresh clone with an empty
HOME beside the first hour of this run, passed its 17 steps in 19 min 44 s
(135 min of user CPU). The bench checks for two surviving mutants came
after b899e42 (1a2aecb, d5af1a7); a top draw at that point caught 30 of 30.

The committed clock report (``doc/clock_report.txt``) was written by the
run's ``make clock-report`` after the work folder had been moved to b1fe806,
which changes only ``signoff/pending``, with ``runs/signoff.csv`` renewed,
hence its header.

Not finished or not run
-----------------------

The top's second sign-off run (``--only lvs,drc,routing,ir,levels,goals,
record,faults``) had passed ``lvs`` and was still in ``drc``, ``ir`` and
``routing`` when this record was written, so the top's DRC, static drop,
routing and goals verdicts of this release are not known. In the 596 of
740 DRC windows written by then no M4.W.3 marker stood. The top's outline
in the DEF is 855.36 x 427.68 um (365,821 um2, goal 366,000 um2). The
hand-off views (``make views``) and the top's TT drop were not run.
