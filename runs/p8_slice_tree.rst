Slice clock tree with scripted upper levels
===========================================

The slice's share of the 595 ps insertion limit is about 250 ps at SS with
the late derate, SRAM clock pins included, since the top's trunk takes about
300 ps to the farthest slice pin. The tree builder's tree did not meet it:
its latest register came at 315.6 ps. Seven trials of the tree stage ran
alone (``do-4_1_cts``, 4 threads) on a copy of the placed slice from the
current build of main, each judged with ``scripts/clock_report.tcl`` at
both corners and with the flow's stage report. Trial 0 is the flow as it
was, and it repeated the main build's tree figures exactly.

Cause
-----

The latest path of trial 0 passes seven buffers, 36 to 54 ps from one
buffer input to the next over at most 40 um, at the slow corner::

  clkbuf_regs_0_core_clk/A                        BUFx8     24.8 ps  at  90.0   68.3
  clkbuf_0_core_clk_regs/A                        BUFx8     60.7 ps  at  92.3   68.0
  clkbuf_1_0_0_core_clk_regs/A                    BUFx12    97.2 ps  at  75.8   49.4
  clkbuf_3_2_0_core_clk_regs/A                    BUFx12   139.0 ps  at  77.9   79.9
  clkbuf_5_10_0_core_clk_regs/A                   BUFx12   192.5 ps  at  54.2   95.6
  clkbuf_6_21__f_core_clk_regs/A                  BUFx8    233.1 ps  at  44.7   99.6
  clkbuf_leaf_132_core_clk_regs/A                 BUFx8    277.2 ps  at  23.1  102.3
  wk_defect.group_count[7][12]$_SDFFCE_PP0P_/CLK           315.6 ps

The levels make the delay. At its smallest tabled load (5.76 fF) a BUFx8
takes 25 to 35 ps at SS, a BUFx12f 17 to 25 and its SLVT flavour 14 to 20.

Fix
---

``flow/aps_slice/clock_prepare.tcl`` now builds the upper levels. A BUFx24
root stands beside the clock pin and drives the M5 trunk down to the
middle of the registers (91.5, 52.1 um). The trunk ends in two buffers
only: a centre buffer, which drives 16 locked BUFx16f taps beside it, and
a gate buffer, which drives the 12 clock gates. Each tap drives the net of
one region of equal register count (352 or 353), and the tree builder
works below the taps and the gates with BUFx12f cells. The clock cells and
the clock gates take the SLVT flavour. ``flow/aps_slice/clock.tcl`` then
sizes each tap, and the gate buffer, from BUFx24 down to BUFx2 so that the
groups meet the latest one, hangs the SRAM buffers (now BUFx16f) below the
taps' first tree buffers, and sizes the taps again. The trials on the way:

1. The tree builder moved every tap, and every gate, to the middle of its
   region, so the root net spread over the die and the taps switched 152
   to 294 ps after the pin.
2. Locked taps: the 88 um trunk (about 1.5 kohm) ended in 16 tap inputs and
   the gates' branches, and the taps came 124 ps after the root. Hold repair
   stopped at -68.9 ps (RSZ-0064).
3. A centre buffer at the trunk's end and BUFx12f tree cells. The centre
   took 53 ps and its net reached the gates 54 ps later, so the gated
   registers came 40 ps after the rest.
4. A gate buffer of its own on the trunk's end, SLVT cells and tap sizing.
   Six SRAM buffers chose the gate net as their feed and made the gated
   registers about 30 ps late.
5. SRAM feeds kept below the taps. Five SRAM buffers hung on one tap net,
   a long wire from the bank, and the second sizing chased that region.
6. Feeds only below the taps' first tree buffers, and a BUFx16f for the
   SRAMs, because a BUFx12 took 50 to 70 ps where a tree level takes 25
   to 30 and no pin of the tree was early enough for it.
7. Sizing in up to eight rounds, each driver changing size only for a gain
   of 2 ps, and the second sizing aimed at the first one's target.

The latest path of trial 7 (slow corner, late derate)::

  clk_root_buf/A                     BUFx24_SL      5.8 ps
  clk_centre_buf/A                   BUFx24_SL     46.8 ps
  clk_tap_buf_13/A                   BUFx3_R       79.0 ps
  clkbuf_0_clk_tap_13/A              BUFx12f_SL   136.2 ps
  clkbuf_1_0__f_clk_tap_13/A         BUFx12f_SL   170.3 ps
  clkbuf_leaf_8_clk_tap_13/A         BUFx12f_SL   221.4 ps
  select.out_data[95]$_DFF_P_/CLK                 250.9 ps

From its logs::

  Clock root at 85.7 134.1, centre, gate buffer and 16 taps at 91.5 52.1, 12 clock gates
  Clock groups sized to 227.3 ps in 8 rounds: 201.7 to 243.0 ps
  [INFO RSZ-0032] Inserted 3887 hold buffers.
  PASS insertion slow: 250.9 ps (limit 595 ps)
  PASS skew slow: 51.1 ps (limit 100 ps)

Figures
-------

Clock figures from ``scripts/clock_report.tcl`` (placement parasitics,
clock wires on M5, late derate): latest and mean register arrival and skew
over registers and SRAM pins at SS, the SRAM pins' offsets from the register
mean (negative is early) and the skew at FF. Timing from
``flow/common/report.tcl`` after the tree stage's repair. Hold buffers as
the repair reported them.

.. list-table::
   :header-rows: 1

   * - trial
     - latest, mean (ps)
     - skew SS (ps)
     - SRAM offset (ps)
     - skew FF (ps)
     - setup SS (ps)
     - hold SS, FF (ps)
     - hold buffers
   * - 0 (flow before)
     - 315.6, 295.3
     - 57.0
     - -36.7 to -19.5
     - 38.1
     - +1.6
     - +16.6, +9.7
     - 4,144
   * - 1
     - 418.0, 369.8
     - 158.9
     - -25.0 to -11.0
     - 140.8
     - -0.1
     - +23.2, +8.3
     - 8,012
   * - 2
     - 398.7, 354.8
     - 75.2
     - -31.3 to 0.0
     - 59.7
     - +0.1
     - -68.9, -56.7
     - repair stopped
   * - 3
     - 323.6, 271.7
     - 106.4
     - -54.5 to -24.6
     - 79.8
     - +3.4
     - +25.5, +9.8
     - 4,315
   * - 4
     - 252.7, 226.8
     - 56.1
     - -18.7 to +4.7
     - 57.9
     - +31.3
     - +13.8, +9.8
     - 4,016
   * - 5
     - 281.7, 251.4
     - 81.6
     - -44.9 to +18.4
     - 70.7
     - +32.7
     - +11.0, +9.6
     - 5,057
   * - 6
     - 251.9, 232.4
     - 55.7
     - -36.1 to -2.7
     - 39.7
     - +31.1
     - +13.0, +9.6
     - 3,585
   * - 7 (committed)
     - 250.9, 226.0
     - 51.1
     - -24.0 to +2.1
     - 42.3
     - +33.8
     - +22.1, +9.8
     - 3,887

Trial 7 is kept (commit f9ab121). Against the flow before, the latest
register comes 64.7 ps earlier, skew falls by 5.9 ps, setup gains 32.2 ps,
hold is no worse at either corner and the repair adds 257 fewer hold
buffers. SLVT cells rise from 6.7% to 8.7% of cells at this stage.

What is left and what was not run
---------------------------------

- The tap sizing does not settle. A tap's input loads the centre, so a
  size change moves every other group too, and after eight rounds the
  groups still spread from 201.7 to 243.0 ps. Two regions next to the bank
  (taps 5 and 12) stay about 20 ps early even at BUFx2. Sizing the tree
  builder's first buffer below each tap and each gate instead, which loads
  only its own tap's wire, should remove the coupling. It was not tried.
- Six SRAMs are 12 to 24 ps early. The working copy's monitor register
  file is only 0.6 ps early, and the protect copy's two payload SRAMs come
  0.7 and 2.1 ps after the register mean.
- Only the tree stage ran. There was no global or detailed route, no
  extraction, no sign-off run and no flat clock or flat timing run, so the
  figures rest on placement estimates. The SRAM views are typical only,
  so the SRAM figures are estimates. The drop near the SRAM clock
  buffers, now BUFx16f, is not checked, nor is the flat-timing check on its
  new bad input (``tests/cases/flat_timing/late_clock.sed`` now matches the
  new leaf buffer names).
