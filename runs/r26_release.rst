r26: clock trunks on M6 and M7 and a slew pass after the ECO route
==================================================================

``make NUM_CORES=11 SIGNOFF_CORES=11 signoff`` ran in a fresh clone with an empty build folder, from 00:59 to
03:47 (2 h 48 min). It began at commit 46820a3. Commit 0254334, which changes only ``flow/eco_slew.tcl``, was
pulled into the clone while the run was at global routing, before any stage that reads that file, so every stage
of the run is that of 0254334. Commit adb71cb, which changes only ``signoff/pending``, was pulled in before the
sign-off step read the file, from ``signoff run --only slack`` and ``--only electrical,clocks`` on the run's final
database in folders of their own. The run was on 11 threads, r25 on 12.

It carries two flow changes against r25 (commit 7ce8be1):

- The clock nets that drive no register (the trunk, the tap trees and the gate inputs) are routed on M6 and M7
  instead of M4 to M7, in every routing session. On r25's own tree at global route this brought the latest core_clk
  sink from 462.4 to 403.6 ps and rx_clk's from 201.8 to 190.9 ps, with no overflow (trial t17,
  ``r26_release/t17_grt_clocks.txt``), and repeated t15 of r24 on r22's tree to the tenth of a ps.
- A slew pass on the ECO route's extraction (``flow/eco_slew.tcl``, review row R33): the nets with a pin over
  290 ps are repaired by the resizer with every other net and every hold cell held, to a 30% margin, and the
  database is routed again from the guides of an incremental global route.

Stages
------

Global routing passed its gate with no overflow at -38.5 ps setup (3 core_clk endpoints, a write-data path whose
capture flop is clocked 40 ps before its launch flop) and 0.0 ps hold. Detailed routing, the ECO route and the slew
pass's route each ended with the same 2 markers (review row R35). The shift ECO repaired 13 hold misses at FF
(-10.9 ps). The functional ECO split 30 clock leaf nets with 28 driver copies, buffered 110 slow nets with 178
buffers and added 58 hold buffers. The slew pass found 14 pins over 320 ps on 11 nets, resized 7 cells and added 4,
and after its route no pin was over 320 ps (2 over 290 ps). The swap stage closed two setup misses (-11.4 ps) with
64 swaps on 24 cells and left six rx lane 6 inputs at -4.5 ps of hold at FF, which no flavor swap can slow further.
The final database has 94,336 cells, 30.0% of them SLVT, at 58.5% utilization. The stage lines are in
``r26_release/stage_lines.txt``.

Flow report on the final database (the ``tx_fclk`` rows mix both corners' latencies in one session and are not
the sign-off figure):

.. include:: r26_release/final_timing.txt
   :literal:

Sign-off
--------

The sign-off step ended in SIGNOFF FAIL: 26 checks pass, routing fails on 2 markers that ``signoff/pending`` did
not list when the step read it, and slack is open on listed items (``r26_release/signoff_summary.txt``).

- Electrical passes. The 26 slew misses of r25 on one ``scan_en`` branch are closed by the slew pass.
- Routing fails on ``rules/Lef58EolKeepOut/M4``: two end-of-line keep-out markers at one pin of the OTT macro,
  between the route of ``u_request/ott_read_line[9]`` and the pins of two unused macro outputs. Sign-off's drc
  check, on the GDS, passes. The row went into ``signoff/pending`` after the run.
- Slack: the tx lanes against ``tx_fclk`` read -9.2 ps setup at SS on 105 bits, -2.2 ps at TT on 22 and -1.4 ps
  of hold at SS on 17 (r25: -8.1, -1.1 and -2.1 ps). Two hold items are new: six rx lane 6 inputs at -4.5 ps at FF
  in func mode, and one rx lane 5 scan link at -3.2 ps at FF in shift mode (review row R34). The flow saw the first
  exactly (-4.5 ps in its final report) and had no stage that could mend it; shift mode is judged by no stage after
  the ECO.

Clock trees
-----------

.. list-table:: Own checks on r26's final database, functional mode (``r26_release/clock_checks_func_*.txt``)
   :header-rows: 1

   * - Check
     - Limit
     - r25 at SS
     - r26 at SS
     - r26 at TT, FF
   * - rx lane capture spread, one lane
     - 20 ps
     - 6.0 to 19.9 ps
     - 4.5 to 23.7 ps (lane 5)
     - lane 5 at 20.4 ps and 20.9 ps, the others within 20 ps
   * - rx capture spread over all lanes
     - 60 ps
     - 31.7 ps
     - 40.6 ps
     - 37.0 ps, 37.1 ps
   * - core_clk skew, registers
     - 80 ps
     - 134.2 ps
     - 92.2 ps
     - 72.2 ps, 61.6 ps
   * - core_clk skew, macro clock pins included
     - 80 ps
     - 162.0 ps
     - 127.8 ps
     - 99.9 ps, 85.4 ps
   * - core_clk insertion
     - 350 ps
     - 452.8 ps
     - 406.3 ps
     - 324.3 ps, 281.8 ps
   * - rx_clk insertion
     - 180 ps
     - 187.0 ps
     - 188.5 ps
     - 148.8 ps, 129.5 ps
   * - tx_clk insertion
     - 250 ps
     - 181.5 ps
     - 179.1 ps
     - passes
   * - TX data-to-tx_fclk skew at the pins
     - 60 ps
     - 46.5 to 54.0 ps
     - 45.3 to 53.3 ps
     - passes

The trunk on M6 and M7 took 46 ps off the core_clk insertion and 42 ps off its register skew against r25, and the
skew over the registers now passes at TT and FF. The macros, hung about 30 ps ahead of the mean register arrival,
still widen the skew by 35 ps at SS. rx_clk insertion did not follow the 11 ps seen at global route: its latest
register sits behind the receive FIFO's gated branches, which drive registers and so are routed with the signal
nets. rx lane 5's
capture spread went from 19.9 to 23.7 ps at SS.

Views
-----

``make views`` and ``make check-views`` passed at SS and FF with the layout check
(``r26_release/views_check_slow.txt`` and ``views_check_fast.txt``). The scan flush and the four-state reset check
passed, with 16 chains of 1,222 or 1,223 flops.

Trials
------

Each ran in a folder of its own, on copies of r25's or r26's databases.

- t17: r25's tree with the clock layers on M6 and M7, global route on 4 threads (above).
- t18: t17 with r24's gate sizing and head balance (t14), tree stage and global route on 4 threads. It repeated
  r24's t16 exactly: latest core_clk sink 387.1 ps, but emu_clk spread to 362.6 ps with -12.9 ps of hold at FF, and
  with the macros ahead of a narrower register spread, core_clk spread over 111.4 ps. Not taken.
- t19: the first slew pass, which cut each slow net's sinks into groups of 40 um and drove each group from a copy
  of the net's buffer on its input net, on r25's ECO route. After its route 21 pins were over 320 ps: seven BUFx24
  inputs had loaded the input net to 407 ps.
- t20: the slew pass as in the flow, on the same database, up to its incremental global route: 16 slow nets, 9
  cells resized and 12 buffers, and no pin over 240 ps on global-route estimates.
- t21: the tree stage twice from r25's stitched database on 2 threads each. The databases differ only in the
  orientation of two neighbouring flops, ``u_response/g_line[0].line_data[207]`` and ``[214]``, which
  ``optimize_mirroring`` turns one way or the other. r22 and r23 differ in the same way on three flops.
- t22: t21 without ``optimize_mirroring`` in the tree sessions (``r26_release/t22.patch``). Both runs wrote
  identical databases at both tree steps and at global routing (``r26_release/t22_grt_clocks.txt``, setup 0.0 ps).
  This is the cause of review row R32 at a fixed thread count; the change is not yet in the flow.
- t23: a hold pass on r26's ECO route, in both modes (``r26_release/t23.patch``): a read-only shift-mode session
  found the rx lane 5 link and one more within 5 ps, but the functional path search stopped with signal 11 in
  ``sta::Path::vertex``, twice, the second time with the tx lanes left out. Not in the flow.

- t24: the hold pass as it went into the flow after r26 (commits 568f5f3 to 20647cc), on r26's ECO route, with
  the swap, final and GDS steps run by hand in a folder of their own and ``signoff run --only slack,electrical``
  on the result. The shift-mode session listed 2 scan links, the functional search 8 endpoints, and the pass added
  10 delay cells beside r26's slew repair; its route left the same 2 markers at the OTT pin, on which ``signoff run --only routing`` failed again. Sign-off's slack check
  then passed hold at every corner in both modes (both pending hold rows reported nothing under them), electrical
  passed, and the tx lanes read as in r26 (-9.2 ps setup at SS, -1.4 ps hold at SS, -2.2 ps setup at TT).

What stays open
---------------

The tx lanes against ``tx_fclk``, the two new hold items (closed in t24 by the hold pass, which no full run has
taken yet), the routing markers at the OTT pin, core_clk skew and insertion, rx_clk insertion and rx lane 5's
spread, each in ``signoff/pending`` with r26's figure. Release 1.0 stays commit 10f3274 with run r25.
