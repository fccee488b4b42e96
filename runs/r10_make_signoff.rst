r10: make signoff from an empty build folder
============================================

The frozen RTL (384a897) through ``make NUM_CORES=6 SIGNOFF_CORES=8 signoff`` in an empty build folder, with the
flow of commit d0785a5 and the sign-off step of commit cf153b5. Every stage from synthesis to the GDS, the own
checks and the whole ``signoff run`` came from that one target. The figures of the README come from this run.

Two things happened on the way. The ECO scripts changed while the stage ran, so make ran the stage again from
its content stamps, and the second pass gave the same repair counts and the same timing at 6 threads. After the
GDS the target was stopped and started again with the ``--record`` step of cf153b5, which rebuilt nothing and
ran the own checks and the sign-off run.

What changed against r08:

- Each tx port buffer and every cell of its DDR output stage are placed beside the pin after global placement
  (commit 7af6a41). The placed tx_clk setup rose from +13.9 ps to +30.3 ps.
- The ECO routes every net again from the guides of its incremental global route, in a stage of its own.
- The ECO cuts clock leaf nets whose sinks read over 45 ps of slew into groups within 20 um of their middle,
  each with a copy of the driver. It split 58 nets with 123 copies.
- The ECO frees the HB delay cells for hold repair only and lifts the case analysis of ``scan_mode`` while
  repair_design runs.
- Extraction gives the cuts the platform's resistances.

Placement held 83,743 cells. Global route, with 0 overflow, setup -5.3 ps and hold -2.6 ps:

.. include:: r10_make_signoff/grt_timing.txt
   :literal:

Detailed routing took 36.7 minutes on 6 threads and ended with no violations. The ECO's shift session found 76
hold misses at SS (-50.3 ps) and 561 at FF (-34.6 ps) and repaired all of them. Its functional session added 123
buffers for slew, resized 71 cells for setup (+5.3 ps), and added 155 hold buffers and 1 delay cell by hand, so
3,867 cells changed or moved. Its route from the guides took 37.8 minutes and ended with no violations. The
extraction after fill, with 103,750 cells:

.. include:: r10_make_signoff/eco_final_timing.txt
   :literal:

The ECO did not close timing. Setup fell from +5.3 ps, as the repair read it, to -35.7 ps on 12 endpoints, and
hold at FF to -23.9 ps on 24. On the worst setup path (``u_lookup/wdb_index[0]`` to ``u_datapath/write_data``),
two HB4xp67 hold cells add 225 ps, and the launch is clocked 78 ps after the capture. The repair read the split
clock leaves and the rerouted nets with the parasitics of the first route, so their routed arrivals differ
from the ones that it repaired against. The core_clk spread in the tree report grew from 136 ps at global route
to 161 ps.

The own checks on the routed database: all 16 chains of the final netlist shift clean, the four-state reset
check passes, and the clock and cell checks are below (slow corner, functional mode):

.. include:: r10_make_signoff/clock_checks_routed.txt
   :literal:

The whole sign-off run ended in SIGNOFF FAIL with 24 checks passed. The clock-pin slew at TT, which failed in
r08 at 99 ps on 131 pins, now passes with 43.5 ps at most. The only clocks item left was the pending row that
still named it. With that row removed, ``signoff run --only clocks`` on this database passes all 16 items. The tx lane output setup at SS improved from -165 ps to -97 ps. Every other failing item is
listed in ``signoff/pending``:

.. include:: r10_make_signoff/signoff_summary.txt
   :literal:

The emu_clk scan mux still has a clone, and it holds the electrical misses at its inputs (563 ps against
320 ps). It was not made by timing repair, as r08's record assumed, but by the tree builder. The tree stage's log
lists ``clonenet_1_emu_clock`` for the eight emu FIFO gates ahead of the registers' tree, so the builder copies
the mux to drive the gates apart from the registers. A dont_touch on the muxes before the tree does not stop it (tried at
the tree stage on this run's placement, which made the same clone). The fix belongs in the tree stage, for
example a buffer after each scan mux that takes the root, and it has not been run.

``make views`` built the hand-off views from this run's final database on 2 threads. Its LEF has 138 signal pins
west and 139 east on M4, and 303 north and 127 south on M5.

.. image:: r10_make_signoff/routed.png
   :width: 480
