r27: rx capture flops at their pins, macro pin keep-out, lane taps kept whole, hold pass in a full run
======================================================================================================

``make NUM_CORES=11 SIGNOFF_CORES=11 signoff`` ran in a fresh clone with an empty build folder at commit 7531c58,
from 06:02 to 08:57 (2 h 55 min). Commit 59ab97e, which changes only ``signoff/pending``, was pulled into the clone
before the sign-off step read the file; its rows come from ``signoff run --only slack``, ``--only
electrical,clocks`` and ``--only routing`` on the run's final database, each in a folder of its own, and from the
own clock check. The run was on 11 threads, as r26.

Tools: signoff 1.6d, OpenROAD 26Q2 with the installed OpenROAD-flow-scripts, Yosys 0.69+post, KLayout 0.30.8,
Verilator 5.046 and Icarus Verilog 13.0.

It carries five flow changes against r26 (commit 0254334):

- The hold pass in the last repair stage (commits 568f5f3 to 20647cc, review row R34), shown on r26's database in
  trial t24, now in a full run.
- No ``optimize_mirroring`` in the tree sessions (commit 4833f59, review row R32), from r26's trials t21 and t22.
- M3 and M5 obstructions beside the macros' pin edges during each detailed route (commit 66e0ed8,
  ``flow/macro_pin_keepout.tcl``, review row R35).
- The ECO's clock leaf split keeps the rx and tx lane taps whole (commit f6660ce, review row R36).
- Each rx bit's input buffer, capture flops, inverter and beat flop move beside its pin after global placement
  (commit 7531c58, review row R37).

Stages
------

Global routing passed its gate with no overflow at -42.1 ps setup and 0.0 ps hold. Detailed routing, the ECO route
and the slew pass's route each ended with no violation. The shift ECO repaired 6 hold misses at FF (-12.8 ps) with
541 hold buffers, the hold margin included. The functional ECO split 27 clock leaf nets with 24 driver copies and
kept every lane tap whole (none was over its 45 ps threshold), buffered 115 slow nets with 175 buffers and added 223
hold buffers. The hold pass found no endpoint within 5 ps of hold at FF in either mode on the ECO route's extraction
and added no cell. The slew pass found 9 pins over 320 ps on 17 nets, resized 10 cells and added 15, and after its
route no pin was over 320 ps. The swap stage closed one setup miss (-4.1 ps at SS) and one hold miss (-1.8 ps at FF)
with 22 swaps. The final database has 94,163 cells, 30.1% of them SLVT, at 58.4% utilization. The stage lines are in
``r27_release/stage_lines.txt``.

Flow report on the final database (the ``tx_fclk`` rows mix both corners' latencies in one session and are not
the sign-off figure):

.. include:: r27_release/final_timing.txt
   :literal:

Sign-off
--------

The sign-off step ended in SIGNOFF OPEN: 27 checks pass, and slack is open on the three listed tx lane items alone
(``r27_release/signoff_summary.txt``). ``make signoff`` itself exits non-zero, since the own clock check fails on
the listed core_clk and rx_clk items.

The items run on their own before the sign-off step, on the same final database:

- Slack: 36 of 41 items pass. Setup and hold inside the block pass at SS, TT and FF in both modes, so r26's hold
  items at FF (six rx lane 6 inputs in func mode, one rx lane 5 scan link in shift mode) are closed. The tx lanes
  against ``tx_fclk`` read -8.2 ps setup at SS on 105 of 351 bits, -1.3 ps at TT on 15, and -2.4 ps of hold at SS
  on 25 (r26: -9.2, -2.2 and -1.4 ps). The two other failing items were r26's hold rows, which had nothing under
  them and were removed from ``signoff/pending``.
- Electrical: 13 of 13 items pass.
- Routing: 6 of 7 items pass; the seventh was r26's pending row for the OTT pin markers, which had nothing under
  it and was removed. No marker is left.

Clock trees
-----------

.. list-table:: Own checks on r27's final database, functional mode (``r27_release/clock_checks_func_*.txt``)
   :header-rows: 1

   * - Check
     - Limit
     - r26 at SS
     - r27 at SS
     - r27 at TT, FF
   * - rx lane capture spread, one lane
     - 20 ps
     - 4.5 to 23.7 ps (lane 5)
     - 3.3 to 6.1 ps
     - passes
   * - rx capture spread over all lanes
     - 60 ps
     - 40.6 ps
     - 9.2 ps
     - 8.9 ps, 9.3 ps
   * - core_clk skew, registers
     - 80 ps
     - 92.2 ps
     - 92.7 ps
     - 73.5 ps, 63.5 ps
   * - core_clk skew, macro clock pins included
     - 80 ps
     - 127.8 ps
     - 121.9 ps
     - 95.6 ps, 82.0 ps
   * - core_clk insertion
     - 350 ps
     - 406.3 ps
     - 412.4 ps
     - 330.3 ps, 287.7 ps
   * - rx_clk insertion
     - 180 ps
     - 188.5 ps
     - 185.0 ps
     - 144.3 ps, 124.1 ps
   * - tx_clk insertion
     - 250 ps
     - 179.1 ps
     - 179.9 ps
     - passes
   * - TX data-to-tx_fclk skew at the pins
     - 60 ps
     - 45.3 to 53.3 ps
     - 45.8 to 54.2 ps
     - passes

With the capture cells beside their pins, each lane's latest capture flop reads 157.1 to 161.6 ps at SS and every
lane spreads by 6.1 ps or less; r26's lane 5 miss is closed. rx_clk's latest register is now in the receive FIFO
(``g_entry[1].entry_data[256]`` at 185.0 ps), behind its entry gate, one buffer level and a leaf buffer; the lanes
had hidden it. The core_clk figures are within a few ps of r26's: the latest register is the same
(``u_response/g_line[3].line_data[60]``), and the OTT macro's clock pin (290.5 ps) sets the early end of the skew
with the macros, as in r26.
The global route table is in ``r27_release/grt_clocks.txt``.

Views
-----

``make views`` and ``make check-views`` passed at SS and FF with the layout check. The scan flush and the four-state
reset check passed, with 16 chains of 1,222 or 1,223 flops and 4 lockup latches.

Trials
------

Each ran in a folder of its own, on copies of r26's databases or of t26's.

- t25: r26's ECO-repaired database routed again by ``flow/eco_route.tcl`` with the macro pin keep-out, 11 threads:
  no violation, against r26's two markers (``r27_release/t25_eco_route.txt``).
- t26: the place, tree and global route stages of 7531c58 from r26's synthesis and power grid, 4 threads. Every
  lane's capture clocks spread by 1.0 to 2.0 ps at global route, core_clk setup -24.1 ps (r26 -38.5 ps), no
  overflow (``r27_release/t26_grt_clocks.txt``). The floorplan and scan rule check passed on its placement.
- t27: the tree stage on t26's stitched database with the receive FIFO's gates driving their leaf buffers directly,
  the buffer level between them removed (``r27_release/t27.patch``), 7 threads. rx_clk's latest sink went from
  188.3 ps to 199.5 ps in the flow's report after the tree: each gate, beside the multiplexer, then drives eight
  leaf buffers spread over its entry. Not taken.
- t28: t27 with those eight gates as ICGx8DC (``r27_release/t28.patch``), 4 threads: 188.2 ps in the flow's report,
  and 210.3 ps in the own check at SS against t26's 199.9 ps on the same stage's estimates
  (``r27_release/t28_cts_clocks.txt``). Not taken.
- t29 and t30, after the run: t27 with each of the eight gates moved to the middle of its leaf buffers, so that the
  long wire is the driver's (``r27_release/t29.patch``; the gate cell from ``RX_GATE_MASTER``), as ICGx4 (t29, 3
  threads) and ICGx8DC (t30, 4 threads): 200.2 ps and 188.4 ps in the flow's report after the tree, against t26's
  188.3 ps (``r27_release/t29_t30_cts_clocks.txt``). Not taken: with the buffer level gone the gate drives eight
  leaf buffers, and its delay grows by what the level saved, wherever it stands.

What stays open
---------------

The tx lanes against ``tx_fclk``, core_clk skew and insertion, and rx_clk insertion, each in ``signoff/pending``
with r27's figure and its attempts. Release 1.0 stays commit 10f3274 with run r25.
