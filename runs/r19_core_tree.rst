r19: core_clk as an H-tree with a head for every cluster of registers
======================================================================

r17's routed tree spread core_clk over 241.4 ps with 632.1 ps of insertion at SS, against 80 ps and 350 ps. The
earlier attempts (r09, r11, r14) were the stock tree with balancing moves on top. This run reads the routed tree
first, then replaces the tree builder's core_clk tree by a structure drawn from the floorplan, and judges six
trials of it at the tree stage on r17's stitched database (the committed ``cts_shift.tcl`` after each, SS, func,
placement parasitics with clock wires at M5).

The tree as routed
------------------

``scripts/clock_tree_table.tcl`` gives each sink group (the ungated registers, each clock gate's registers and each
macro group) with its latency and stage count, and the whole clock path of the earliest and latest register.
r17's table (``r19_core_tree/r17_core_slow.txt``, routed with its SPEF) shows where the spread came from:

.. code-block:: text

   register u_lookup/g_order[22].u_order_gate/u_icg                   6    390.7    390.9    391.1      14      14
   register (ungated)                                              3747    446.0    479.6    551.3      15      15
   register u_request/g_present[1].g_data[1].u_clock_gate/u_icg     128    566.0    600.7    632.1      17      17

   latest register u_request/g_present\[1\].g_data\[1\].chunk_data\[46\]$_DFF_P_/CLK at 632.1 ps
     ...
     u_request/g_present\[1\].g_data\[1\].u_clock_gate/u_icg/GCLK ICGx4_ASAP7_75t_SL        396.5 ps  (54.3, 75.6)
     clkbuf_gate_396/Y                                            BUFx24_ASAP7_75t_SL       420.3 ps  (54.3, 75.3)
     clkbuf_split_388/Y                                           BUFx24_ASAP7_75t_SL       472.3 ps  (109.1, 109.3)
     ...
     clkbuf_4_12__f_u_request\/g_present\[1\].g_data\[1\].chunk_clock/Y BUFx24_ASAP7_75t_SL       618.8 ps  (70.0, 96.9)

Every group passed 11 to 17 stages. The small gates of the lookup and miss units sat at 390 to 440 ps. The gates
of the request buffers were placed beside their enable logic, up to 60 um from their registers, and the builder
then grew a tree of up to six stages below each gate, out and back across the core. The ungated registers alone
spread over 105 ps.

The structure
-------------

``flow/core_tree.tcl`` builds, before the tree builder runs:

- a spine from the driver beside the south pin to the core centre, and an H-tree of four levels to sixteen taps
  at the centres of a 4 by 4 grid of regions, every node a BUFx24 in SLVT;
- for each clock gate, its registers split by region (pieces under 8 join the nearest larger one) and then into
  compact clusters of at most 24, with a copy of the gate (ICGx4) at the centre of each cluster on its region's
  tap;
- for the ungated registers, the same clusters, each behind a BUFx12f that stands in for a gate;
- the gates with macros behind them, left whole and hung by arrival as before.

The tree builder then builds only the tree from each tap to its heads (``-clk_nets``), and the other clocks as
before. The split of slow nets after the tree now also covers the taps. The insertion and skew budgets are in the
specification's clocking section.

Trials
------

.. list-table:: core_clk after the tree stage, SS, placement parasitics
   :header-rows: 1

   * - Trial
     - What changed
     - Min, mean, max (ps)
     - Spread (ps)
     - Setup (ps)
     - Cells, SLVT
     - Shift hold buffers
   * - r17's stage
     - stock tree with macro hanging
     - 353.1, 453.8, 589.8
     - 236.7
     - +5.4
     - 89,663, 32.3%
     - 8,666
   * - t1
     - H-tree, gates copied by region, builder tree under every gate and ungated group
     - 308.9, 397.5, 488.6
     - 179.6
     - -0.4
     - 88,777, 32.6%
     - 6,708
   * - t2
     - t1, every gate ICGx4, gates with at most 16 registers drive them directly, no spine buffer
     - 298.2, 383.1, 445.8
     - 147.6
     - +1.9
     - 88,240, 31.9%
     - 6,671
   * - t4
     - t2, tap nets split for slew, BUFx24 for ungated groups
     - 301.9, 377.8, 470.6
     - 168.8
     - -7.3
     - 88,263, 32.0%
     - 4,309
   * - t5
     - t4, the builder builds each tap's tree to its heads
     - 340.3, 408.2, 492.5
     - 152.2
     - +5.4
     - 88,558, 31.9%
     - 3,773
   * - t6
     - t5, a head for every cluster of at most 24 registers (496 gate copies, 200 buffers)
     - 336.4, 372.4, 416.7
     - 80.2
     - +6.8
     - 88,398, 31.6%
     - 3,446
   * - t7
     - t6, clusters of 16 and the builder's root buffer at each tap removed
     - 300.6, 348.2, 405.4
     - 104.8
     - -42.9
     - 88,710, 31.8%
     - 3,135

In t1 to t5 the registers behind one head still had trees of one to three levels, so the spread followed the size
of each group. t6 puts every register one head below a tap. t7's removal of the root buffer left the taps whose
builder tree had one level driving their heads directly, a stage ahead of the others, and its setup fell to
-42.9 ps. t6 went into the flow.

t6 at global route (``r19_core_tree/t6_grt_clocks.txt`` and ``t6_grt_timing.txt``):

.. code-block:: text

   global route: 0 overflow markers, worst setup -2.3 ps, worst hold -12.3 ps
   clock         sinks     min_ps    mean_ps     max_ps  spread_ps
   core_clk      14815      336.0      373.2      416.0       80.0

r17 at the same stage read 380.1 to 647.2 ps (267.1 ps). Cells at global route are 93,355 with 29.9% SLVT. The hold
misses are 21 emu_clk endpoints at FF, which the ECO stage repairs.

What stays open
---------------

The insertion is 416 ps at SS against 350 ps. The trunk reaches the taps at 263 to 267 ps against the budget's
266 ps, and the tap trees and heads add 70 to 90 ps against 79 ps, but a head whose 24 registers load it past the
slew limit gets a buffer beside it from the slow-net split, and those registers are the latest (t6's latest path
ends on ``clkbuf_gate_323`` and ``clkbuf_split_316``). Routed figures come from the next ``make signoff`` (r22).
The table script was not run on the routed t6 database, which was not routed.
