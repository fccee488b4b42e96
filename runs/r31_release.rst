r31: make signoff with the tx lanes split by bits and the lane stage
====================================================================

``make NUM_CORES=13 SIGNOFF_CORES=14 signoff`` ran in a fresh clone with an empty build folder at commit 110991c,
from 13:30 to 17:24, on the RTL and crossing list of commit 826054c, unchanged since r29. No step ran by hand, and
the run was not stopped. The layout and the hand-off views in this record come from that one command, and the
sign-off verdict from a second ``make signoff`` at commit 38ef0ba, in which every stage was up to date (see
Sign-off). An earlier start of the same command at commit f330636 was stopped in its global route stage, when the
split lane bits below were found, and none of its results are used.

Tools: signoff 1.6d, OpenROAD 26Q2 with the installed OpenROAD-flow-scripts, Yosys 0.69+post, KLayout 0.30.8,
Verilator 5.046 and Icarus Verilog 13.0.

Flow changes
------------

The flow of 110991c holds the three mends of r30 (the ``tx_clk`` scan multiplexer beside its pin, a copy of a
clock gate with a slow net in place of a buffer after it, and the core_clk tap balance on the global route) and two
changes for the tx lanes, both in commit 110991c.

Split lane bits. The tree stage split each tx lane's clock pins in two halves by height, and each lane bit has two
clock pins, the select cell's and the inverter's. In t30 bit 8 of every lane hung its select cell on one tap and
its inverter on the other, so its rising and falling edges left through different taps and the bit read the skew
between them in its window. In t30, at the slow corner, ``tx_lane7[8]`` read -8.4 ps of setup and -0.4 ps of hold,
so its setup and hold slack summed to -8.8 ps, while that sum lay between -2.9 and +1.4 ps for every bit other than
bit 8. ``lane_groups`` now splits a lane by bits. r31's tree stage database has no bit whose two clock pins hang on
different taps.

Lane stage. The tree stage balances the lane taps on placement estimates, and the routed wires then move each tap
by a few ps against ``tx_fclk``. On t30's ECO route database the lanes read, bit by bit at SS, between -11.7 and
+2.2 ps of setup, and lanes 3 and 4 missed setup by up to 10.6 and 11.7 ps with at least 6.3 ps of hold to spare. A
new stage between the threshold swaps and fill (``make lanes``, ``flow/eco_lanes.sh`` with ``flow/eco_lanes.tcl``)
swaps the flavour of each lane tap and of each bit's select cell and port buffer, which keeps every wire. It reads
the lanes as sign-off reads them, one corner's libraries to a session, and judges each bit by its worst item at the
three corners against the lane items' listed misses (setup -8.2 ps at SS and -1.3 ps at TT, hold -2.4 ps at SS, and
0 ps elsewhere). It runs three rounds and keeps the database whose own reading is best, since each round's swaps
change the loads on the taps. ``tx_fclk``'s cells stay as the tree stage left them: in a trial a swap of
``tx_fclk``'s tap left every lane slack where it was until the timing was read again from the start, so the stage
does not trust those readings.

On t30's first slew pass database, with the split bits still in place, the stage went from -11.8 ps of setup and -0.9 ps of hold at
SS, -3.9 ps of setup at TT and +0.4 ps at FF to -5.9 and -0.1 ps at SS, +2.0 ps at TT and +4.4 ps at FF, as its
third round read them.

Stages
------

The stages ran as follows (``r31_release/stage_lines.txt``):

.. list-table:: Stages of r31 (end times)
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis to scan stitching
     - 13:41
     - 16 chains of 1,222 or 1,223 flops, 4 lockup latches
   * - clock trees
     - 13:55
     - no lane bit on two taps, tx lane tap target 153.7 ps
   * - global route
     - 14:34
     - no overflow, gate passed; core tap balance from 79.6 to 38.9 ps of register spread
   * - detailed route
     - 14:57
     - 0 violations
   * - ECO in both modes, ECO route
     - 15:32
     - 4,546 cells changed or moved; 0 violations
   * - hold pass, slew passes
     - 16:27
     - first pass 12 cells added and 11 resized, 0 pins over 320 ps after; second pass 6 added and 3 resized, 0 over
       320 ps
   * - threshold swaps
     - 16:32
     - no miss before, 6 swaps
   * - lane stage
     - 16:38
     - round 2's database kept
   * - fill, extraction, GDS
     - 16:42
     - 93,849 cells
   * - own checks, views and their checks
     - 16:58
     - see below
   * - sign-off
     - 17:24
     - SIGNOFF FAIL on three stale pending rows (see Sign-off)

The global route's own estimate of the clock trees (own clock check on ``5_grt.odb``) read 47.3 ps of core_clk
register skew at SS, 69.3 ps with the macro clock pins, 403.6 ps of core_clk insertion and 191.0 ps of rx_clk
insertion.

The lane stage's three rounds, each read one corner to a session on the database that the round started from:

.. list-table:: Lane stage, worst tx lane slack as read (ps)
   :header-rows: 1

   * - Database
     - Setup SS
     - Hold SS
     - Setup TT
     - Setup FF
     - Swaps made after
   * - after the threshold swaps
     - -11.3
     - -0.7
     - -3.9
     - 0.0
     - 170
   * - round 1
     - -5.3
     - +0.1
     - +2.1
     - +4.7
     - 55
   * - round 2, kept
     - -5.4
     - +0.4
     - +1.9
     - +4.4
     - (16, dropped)

Round 2 read 0.1 ps less at SS setup than round 1, but its worst item against the allowances was 2.77 ps against
2.51 ps, so the stage kept it. Each round's prediction and the next round's reading agree within 0.4 ps, against
5 ps and more on t30, where the split bits moved with the other tap.

Clock trees
-----------

.. list-table:: Own checks on r31's final database, functional mode (``r31_release/clock_checks_func_*.txt``)
   :header-rows: 1

   * - Check
     - Limit
     - Listed (r27)
     - r29 at SS
     - r31 at SS
     - r31 at TT, FF
   * - rx lane capture spread, one lane
     - 20 ps
     - -
     - 2.4 to 15.3 ps
     - 2.4 to 4.8 ps
     - passes
   * - rx capture spread over all lanes
     - 60 ps
     - -
     - 18.4 ps
     - 9.0 ps
     - passes
   * - core_clk skew, registers
     - 80 ps
     - 92.7 ps
     - 99.2 ps
     - 49.7 ps
     - 44.7 ps, 44.3 ps
   * - core_clk skew, macro clock pins included
     - 80 ps
     - 121.9, 95.6, 82.0 ps
     - 154.8 ps
     - 105.8 ps
     - 91.6 ps, 84.3 ps
   * - core_clk insertion
     - 350 ps
     - 412.4 ps
     - 414.5 ps
     - 408.9 ps
     - 330.9 ps, 290.1 ps
   * - rx_clk insertion
     - 180 ps
     - 185.0 ps
     - 183.8 ps
     - 184.0 ps
     - 141.9 ps, 121.4 ps
   * - tx_clk insertion
     - 250 ps
     - -
     - 206.5 ps
     - 181.7 ps
     - passes
   * - TX data-to-tx_fclk skew at the pins
     - 60 ps
     - -
     - 46.4 to 55.9 ps
     - 48.6 to 51.5 ps
     - passes
   * - SLVT share
     - 32%
     - -
     - 30.9%
     - 30.9%
     - -

core_clk register skew passes at every corner. With the macro clock pins, SS and TT are better than their listed
figures, but FF reads 84.3 ps against the 82.0 ps listed, 2.3 ps worse. The early end at every corner is the clock
pin of bank ``u_datapath/g_group[0].g_column[2]`` (303.1 ps at SS, 205.8 ps at FF), and the banks of group 0 take
the eight earliest macro pins (205.8 to 225.8 ps at FF). Each bank macro has its own BUFx24 driver, at SL. The next
macro pin at FF is 209.7 ps, so the first bank alone sets 3.9 ps of the FF figure. The macro figure rose from
69.3 ps at SS on the global route's estimate to 105.8 ps on the extracted final database, and this was not looked
into.

Sign-off
--------

The sign-off step of the first ``make`` read the final database (``r31_release/signoff_first_summary.txt``). 27
checks passed, and slack failed on 4 of its 42 items. The tx lanes' setup at SS read -5.4 ps on 136 of 351
endpoints (worst ``tx_clk`` to ``tx_lane7[7]``), under its pending row. The other three failures were the pending
rows of the lanes' setup at TT and FF and their hold at SS, under which nothing failed any more, and sign-off fails
such a row until it is removed. The lanes read +1.9 ps of setup at TT, +4.4 ps at FF and +0.4 ps of hold at SS.
Crossings pass, 7 of 7 items, and electrical 13 of 13. Setup and hold inside the block pass at SS, TT and FF in
both modes.

Commit 38ef0ba removed the three rows and gave the others r31's figures. ``make NUM_CORES=13 SIGNOFF_CORES=14
signoff`` then ran at 38ef0ba in the same clone and build folder. Every flow stage's stamp was unchanged, so no
stage ran again, and the own checks and the sign-off step ran on the same final database. The second ``make`` ran from 17:28 to 18:00, and its sign-off step ended in SIGNOFF OPEN
(``r31_release/signoff_summary.txt``): 27 checks pass, and slack is open on 1 of its 39 items, the tx lanes' setup
at SS, at -5.4 ps on 136 bits under its row. Both ``make`` runs exit non-zero, because the own clock check fails on
the open items below.

The own checks in ``make signoff``: the reset rule, the scan flush (16 chains of 1,222 or 1,223 flops, 4 lockup
latches, all clean) and the four-state reset check pass. The clock check fails on the open items below, and
``make check-views`` passes at SS and FF with the layout check.

.. list-table:: The listed misses against r29 and r31 (sign-off for the lanes, own clock check for the trees)
   :header-rows: 1

   * - Item
     - Listed (r27)
     - r29
     - r31
   * - tx lanes, setup at SS
     - -8.2 ps on 105 bits
     - -15.3 ps on 134 bits
     - -5.4 ps on 136 bits
   * - tx lanes, setup at TT
     - -1.3 ps on 15 bits
     - -7.2 ps on 74 bits
     - +1.9 ps, passes
   * - tx lanes, setup at FF
     - passes
     - -2.8 ps on 21 bits
     - +4.4 ps, passes
   * - tx lanes, hold at SS
     - -2.4 ps on 25 bits
     - -4.0 ps on 34 bits
     - +0.4 ps, passes
   * - core_clk skew over the registers, SS
     - 92.7 ps
     - 99.2 ps
     - 49.7 ps, passes
   * - core_clk skew with the macro clock pins, SS, TT, FF
     - 121.9, 95.6, 82.0 ps
     - 154.8, 121.0, 103.1 ps
     - 105.8, 91.6, 84.3 ps
   * - core_clk insertion, SS
     - 412.4 ps
     - 414.5 ps
     - 408.9 ps

Every row is better than its listed figure except the skew with the macro clock pins at FF, which is 2.3 ps worse.
At SS the setup and hold slack of 84 of the 136 lane bits sum to less than zero, down to -2.8 ps on
``tx_lane3[12]`` (read in OpenSTA with the SS libraries alone, as sign-off reads them), so no flavour choice passes
both. The lane stage judged the bits against the listed figures, which kept hold passing and left setup at -5.4 ps.
Judged against 0 ps, the worst item would lie near -1.4 ps on both setup and hold, an estimate from the bits'
sums that was not run.

What stays open
---------------

- The skew with the macro clock pins at FF, 84.3 ps against the 82.0 ps listed. A slower flavour on the driver of
  bank ``u_datapath/g_group[0].g_column[2]`` alone would move the early end to the next macro pin (209.7 ps at
  FF, 80.4 ps of skew), if the bank's read paths keep their setup. This was not tried.
- The tx lanes' setup at SS, core_clk insertion at SS and rx_clk insertion at SS, each in ``signoff/pending``
  with r31's figure.
- The rise of the macro skew from the global route's estimate to the extracted database, not looked into.

Release 1.0 stays commit 10f3274 with run r25.
