r32: make signoff with the macro clock stage
============================================

``make NUM_CORES=13 SIGNOFF_CORES=14 signoff`` ran in a fresh clone with an empty build folder at commit 7d0114d,
from 19:54 to 23:00, on the RTL and crossing list of commit 826054c, unchanged since r29. It stopped at the new
macro clock stage (below). Commit f11b7b5 mended the stage, and the same command at f11b7b5, in the same clone and
build folder, ran from 23:13 to 00:12. It found every stage up to the lane stage up to date, since their inputs'
content had not changed, and ran the macro clock stage, fill, extraction, the GDS, the views, the own checks and
sign-off. No step ran by hand.

Tools: signoff 1.6d, OpenROAD 26Q2 with the installed OpenROAD-flow-scripts, Yosys 0.69+post, KLayout 0.30.8,
Verilator 5.046 and Icarus Verilog 13.0.

Macro clock stage
-----------------

In r31 the data banks of group 0 took the eight earliest core_clk pins, and the first of them,
``u_datapath/g_group[0].g_column[2]``, set the skew with the macro clock pins at every corner (105.8, 91.6 and
84.3 ps at SS, TT and FF, against 49.7, 44.7 and 44.3 ps over the registers alone). Every bank has its own BUFx24
leaf buffer at SL, and a slower flavour moves its pin alone and keeps every wire. The macros' paths had room: the
banks' worst setup slack at SS was 17.6 ps into the macros and over 500 ps out of them, and their worst hold slack
at FF was 42.8 ps.

The stage (``make macro-clocks``, ``flow/eco_macro_clocks.sh`` with ``flow/eco_macro_clocks.tcl``) runs after the
lane stage. One session a corner tables each macro's late and early clock arrival, its worst setup and hold slack
and its clock-pin slew for every flavour of its leaf buffer, together with the registers' range of arrivals. The
apply step gives a buffer whose macro lies outside the registers' 80 ps window the flavour that brings it furthest
in, where its paths keep 10 ps of slack and its pin 45 ps of slew, or their figures before where those are worse.
On r31's lane database it swapped 10 buffers and the own clock check read 90.4, 81.6 and 78.2 ps (predicted 90.1,
81.3 and 77.8 ps).

In r32 tag 0's macro shares its leaf buffer (``clkbuf_4_2__f_core_tree_4_1``) with six registers, and the stage of
7d0114d stopped on it. Commit f11b7b5 reads such a buffer at its own flavour and keeps it, since a swap would move
the registers too.

.. code-block:: text

   eco macro clocks: 6 swaps, core_clk skew with the macros 95.6/82.9/76.2 ps before and 79.9/72.5/69.7 ps after
     at SS/TT/FF, as read pin by pin
   eco macro clocks FF: worst macro setup 382.0 ps, hold 7.5 ps, clock pin slew 37.2 ps after

The 7.5 ps of hold at FF belongs to a macro that the stage did not touch. The swaps are in
``r32_release/macro_clocks.txt``.

Stages
------

.. list-table:: Stages of r32 (end times, ``r32_release/stage_lines.txt``)
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis to scan stitching
     - 20:01
     - 16 chains of 1,222 or 1,223 flops, 4 lockup latches
   * - clock trees
     - 20:11
     - tx lane tap target 153.7 ps
   * - global route
     - 20:41
     - no overflow, gate passed; core tap balance from 78.8 to 52.6 ps of register spread; route after repair -22.5
       ps, repaired once, +11.0 ps
   * - detailed route
     - 21:06
     - 0 violations
   * - ECO in both modes, ECO route
     - 21:39
     - 4,330 cells changed or moved; 0 violations
   * - hold pass, slew passes
     - 22:45
     - first pass 21 cells added and 12 resized, 0 pins over 320 ps after; second pass 4 added and 5 resized, 0 over
       320 ps
   * - threshold swaps
     - 22:51
     - no miss before, 15 swaps
   * - lane stage
     - 22:57
     - round 2's database kept
   * - macro clock stage (second ``make``)
     - 23:17
     - 6 swaps
   * - fill, extraction, GDS
     - 23:21
     - 93,533 cells
   * - own checks, views and their checks, sign-off
     - 00:12
     - SIGNOFF OPEN; again at f068629 from 00:15 to 00:57, SIGNOFF OPEN

The lane stage read -11.8 ps of setup and -0.5 ps of hold at SS before its first round, and kept round 2's database
(-5.7 and +0.3 ps at SS, +1.8 ps of setup at TT and +4.4 ps at FF as read). Round 1 had read -4.8 ps of setup but
-0.0 ps of hold at SS.

Repeatability
-------------

The flow up to the lane stage is the same at 110991c (r31) and at 7d0114d. At 13 threads both runs wrote the same
synthesis netlist and the same stitched database (equal checksums), but the tree stage's rx lane tap search chose
other cells from lane 0 on (``rx_lane0_fall`` BUFx8 SL in r32 against BUFx12f R in r31), and every later database
differs. The core tap balance then left 52.6 ps of register spread on the global route estimate, against 38.9 ps in
r31, and the register skew on the final database reads 61.4 ps at SS against 49.7 ps. The cause was not looked into.

Results
-------

.. list-table:: The listed misses against r31 and r32 (sign-off for the lanes, own clock check for the trees)
   :header-rows: 1

   * - Item
     - Listed (r27)
     - r31
     - r32
   * - tx lanes, setup at SS
     - -8.2 ps on 105 bits
     - -5.4 ps on 136 bits
     - -5.7 ps on 134 bits
   * - tx lanes, setup at TT
     - -1.3 ps on 15 bits
     - passes
     - passes
   * - tx lanes, setup at FF
     - passes
     - passes
     - passes
   * - tx lanes, hold at SS
     - -2.4 ps on 25 bits
     - +0.4 ps, passes
     - +0.3 ps, passes
   * - core_clk skew over the registers, SS
     - 92.7 ps
     - 49.7 ps
     - 61.4 ps, passes
   * - core_clk skew with the macro clock pins, SS, TT, FF
     - 121.9, 95.6, 82.0 ps
     - 105.8, 91.6, 84.3 ps
     - 80.1, 72.8, 70.0 ps
   * - core_clk insertion, SS
     - 412.4 ps
     - 408.9 ps
     - 408.9 ps
   * - rx_clk insertion, SS
     - 185.0 ps
     - 184.0 ps
     - 184.5 ps

Every row is better than its listed figure. The skew with the macro clock pins passes at TT and FF and misses by
0.1 ps at SS, where bank ``u_datapath/g_group[0].g_column[2]`` reaches its pin at 328.8 ps behind a leaf buffer
already at R, against the latest register at 408.9 ps. The own clock check's tables are in
``r32_release/clock_checks_func_*.txt``. tx_clk insertion reads 182.4 ps at SS, TX data-to-``tx_fclk`` skew at the
pins 50.4 to 51.6 ps, and the SLVT share 31.0%.

Sign-off (``r32_release/signoff_first_summary.txt``) ended in SIGNOFF OPEN: 27 checks pass, and slack is open on 1 of its
39 items, the tx lanes' setup at SS, at -5.7 ps on 134 of 351 endpoints (worst ``tx_clk`` to ``tx_lane3[7]``),
under its pending row. Setup and hold inside the block pass at SS, TT and FF in both modes, and IR drop reads
1.73% on VDD and 1.99% on VSS. It ran with the pending rows of f11b7b5, which gave r31's figures. Commit f068629
gave the rows r32's figures, and ``make NUM_CORES=13 SIGNOFF_CORES=14 signoff`` at f068629, in the same clone and
build folder, found every flow stage up to date and ran the own checks and sign-off again from 00:15 to 00:57,
with the same verdict and figures (``r32_release/signoff_summary.txt``; the first is in
``r32_release/signoff_first_summary.txt``). Each ``make`` exits 2, because the own clock check fails on the open items.

The own checks in ``make signoff``: the reset rule, the scan flush and the four-state reset check pass, and
``make check-views`` passes at SS and FF with the layout check. The scan flush simulates the netlist that
``scripts/scan_flush.tcl`` writes from the stitched database, before the clock trees. The README of r31 called it the
final netlist, which was wrong.

The README of r31 said that the global route repair found nothing to repair in r31. Its log reads -68.1 ps on the
route after the tree stage's repair and +13.7 ps after one more repair, so it did act, as it did in r32.

What stays open
---------------

- The skew with the macro clock pins at SS, 80.1 ps. A slower flavour on the buffer above group 0's leaf buffers
  would move the whole group, which the stage does not try.
- The tx lanes' setup at SS, core_clk insertion at SS and rx_clk insertion at SS, each in ``signoff/pending`` with
  r32's figure.
- The tree stage does not repeat between runs at one thread count.
- The whole command did not run in one ``make``: the first stopped at the macro clock stage.

Release 1.0 stays commit 10f3274 with run r25.
