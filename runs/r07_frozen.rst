r07: the frozen RTL routed
==========================

The frozen RTL (commit 384a897) run through the flow of commits 34bde5c to 0add98c, from synthesis to the GDS, with placement and the clock trees on the constraints of 34bde5c. Later constraint changes (5655263)
touch only the func-mode scan ports and scan links.

.. image:: r07_frozen/placed.png
   :width: 480

Synthesis gives 79,951 cells, placement 83,747 with 30.7% SLVT, and placed core_clk setup is +11.9 ps after
repair. The outline is the one derived in the specification (core 301.968 um by 188.730 um, 52.07% of the core
taken by cells and macros). Scan stitching gives 16 chains of 1,222 or 1,223 flops with 4 lockup latches.

After the clock trees and repair (89,477 cells, 29.1% SLVT, 2,325 hold buffers):

.. include:: r07_frozen/cts_timing.txt
   :literal:

Setup is met at the slow corner on every clock but ``tx_fclk``, which is not judged with both corners loaded.
Hold repair after the tree now keeps 50 ps of setup slack clear, because setup read about 50 ps worse at global
route than after the tree in r06, and 172 core_clk endpoints are left 29 ps short at the fast corner for the
repair at global route. In shift mode only the port paths fail, against the placeholder budgets that
``signoff/pending`` lists.

Clock arrivals at the slow corner, from the tree report:

.. include:: r07_frozen/cts_clocks.txt
   :literal:

The insertion is over every target, as in r06. Reading the clock paths of r06 and of trial trees on this
database gave three causes. The scan clock muxes, placed beside their pins before the tree, end up near the
middle of the core after it, so each clock port drives 16 to 19 fF of wire and the mux takes 45 to 79 ps. The
tree builder delays the ungated core_clk registers by six or seven balancing buffers (130 to 180 ps) to match
the 272 gated branches. And a BUFx24 LVT stage costs about 25 ps even lightly loaded, over five levels. A trial
with SLVT muxes, gates and tree buffers and own lane trunks for rx_clk and tx_clk cut rx_clk to 234 ps mean and
tx_clk to 144 ps, but left core_clk at 425 ps mean with 189 ps spread and failed hold at the fast corner, so it
was not taken into the flow.

Global routing stopped twice on tool errors during repair. repair_design could not buffer the input net of a
dont_touch scan mux (RSZ-3006), and buffer removal under incremental routing wrapped an edge's usage to 65535
(GRT-0229). The stage now lifts the dont_touch, skips gate cloning and leaves buffer removal out (commit 1a0056f).

The third attempt repairs in two rounds, each on a fresh global route. The first fresh route overflowed by 17
tracks, the second by none, and the route after the last repair, which detailed routing follows, wrote no
congestion report. Repair inserted 814 and then 105 buffers for slew and 21 for hold, and the database has 91,193 cells with
28.8% SLVT. Timing on that route:

.. include:: r07_frozen/grt_timing.txt
   :literal:

core_clk setup is met at +0.6 ps, and the worst hold is -2.0 ps on five rx_clk endpoints at the fast corner.
The gate in the stage counted 6 markers from the report file of the second fresh route, whose own summary reads
no overflow, and so refused detailed routing. It now reads the route after the last repair (commit 5bf5345).

Detailed routing on M2 to M7 took 20.5 minutes on 14 threads and ended with no violations. After fill, the
flow's own extraction gives the timing below. Setup misses by 50.1 ps on one core_clk endpoint and by 14.2 ps on
four rx_clk endpoints at the slow corner, and hold by 14.3 ps on 161 core_clk endpoints at the fast corner. These
are for an ECO stage on the routed database. The GDS streams with the kit's cell layouts, and the macros, which
have no layout in the kit, stay abstracts.

.. image:: r07_frozen/routed.png
   :width: 480

.. include:: r07_frozen/final_timing.txt
   :literal:

The own clock and cell checks (``make check-clocks``) on the database after global routing, with
global-route parasitics and the derated late arrivals, at the slow corner in func mode. Each RX lane counts its 17 rising and
17 falling capture flops together, and the falling-edge flops are clocked about 30 ps after the rising ones,
which is most of each lane's spread. Part of the TX skew is in the output cell, where a bit that changes against
the clock's edge goes through the inverted select path while ``tx_fclk`` always takes the direct one.

.. include:: r07_frozen/clock_checks.txt
   :literal:

The same checks on the routed database with the extracted SPEF. Each session also failed on ``emu_clk
parasitics`` because the SPEF holds no net for ``clkbuf_1_1__f_emu_clk/Y``, which is not yet explained.

.. include:: r07_frozen/clock_checks_routed.txt
   :literal:

A whole ``signoff run`` on this database was started and had not finished when the work stopped. The items
it had judged by then, with every failed one, are in ``r07_frozen/signoff_partial.txt``. DRC, LVS, equivalence,
gate simulation, coverage and mutants passed there. Structure, crossings, electrical, slack and IR failed, and
the drop reads 3.31% on VDD and 4.01% on VSS against 3%.
