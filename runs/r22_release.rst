r22: make signoff from an empty build folder for release 1.0
=============================================================

``make NUM_CORES=10 SIGNOFF_CORES=12 signoff`` from an empty build folder at commit 5039d10 took 2 h 46 min from
synthesis to the sign-off verdict. It holds the core_clk H-tree of r19, the lane taps and tx output
cells of r20, the ECO estimates of r21, the shift-mode constraints on the locked tester budgets, the scan input
hold buffers and the chain order by clock gate. ``make signoff`` now also builds the views and runs
``check-views``. The commits after 5039d10 that were in the checkout when the sign-off step read it change only
documents and ``signoff/pending``, which sign-off reads at its own step.

Stages
------

Global routing passed its gate with no overflow at -8.0 ps setup and 0.0 ps hold (r16: -23.4 ps and -10.8 ps).
Detailed routing took 25.7 minutes on 10 threads and ended with no violations, and so did the ECO route. The ECO's
shift session repaired 12 hold misses at FF (worst -10.4 ps), the functional session split 30 clock leaf nets
with 26 driver copies, buffered 106 nets for slew and added 2 hold buffers. The swap stage found one setup miss
of -2.2 ps at SS and closed it with 10 swaps. Shift-mode hold buffers were 616 after the tree stage and 3,732 in
the ECO (r16: 8,666 and 956). The final database has 94,563 cells (r17: 106,092), 30.0% of them SLVT.

Flow report on the final database (the ``tx_fclk`` rows mix both corners' latencies in one session and are not
the sign-off figure):

.. include:: r22_release/final_timing.txt
   :literal:

Clock trees
-----------

core_clk at global route (``r22_release/grt_clocks.txt``) spread 78.8 ps (337.4 to 416.1 ps), against r17's
267.1 ps. On the routed database with its SPEF, the table of ``scripts/clock_tree_table.tcl``
(``r22_release/r22_core_slow.txt``) puts the taps at 243 to 265 ps at SS, against the specification's budget of
266 ps. The earliest register is clocked at 320.3 ps through a tap tree of two levels and an ungated buffer. The
latest, at 422.9 ps, sits behind a gate copy whose 24 registers load it to 53 ps of delay, and behind a buffer
that the ECO's leaf split put after it for slew:

.. code-block:: text

   latest register u_response/g_line\[2\].line_data\[54\]$_DFF_P_/CLK at 422.9 ps
     core_tree_4_6/Y                                              BUFx24_ASAP7_75t_SL       265.4 ps  (162.5, 69.4)
     clkbuf_0_core_tree_4_6/Y                                     BUFx24_ASAP7_75t_SL       291.2 ps  (162.5, 69.7)
     clkbuf_2_0__f_core_tree_4_6/Y                                BUFx24_ASAP7_75t_SL       331.4 ps  (160.2, 58.3)
     u_response/g_line\[2\].u_clock_gate/u_icg_c164/GCLK          ICGx4_ASAP7_75t_SL        384.8 ps  (163.0, 64.3)
     clock_split_15/Y                                             BUFx24_ASAP7_75t_SL       422.0 ps  (188.7, 70.2)

The tail of the skew is therefore the heads that the slow-net split of the tree stage and the ECO's leaf split
give an extra stage. Smaller clusters would remove the splits; t7 of r19 tried clusters of 16 together with the
removal of the tap root buffers and lost setup, so the cluster size alone is untried.

Own checks on the final database (``make check-clocks``, functional mode, ``r22_release/clock_checks_func_*.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - r17 at SS
     - r22 at SS
     - r22 at TT, FF
   * - rx lane capture spread, one lane
     - 20 ps
     - 4.8 to 23.0 ps (lane 6 over)
     - 5.5 to 21.5 ps (lane 5 over)
     - 5.4 to 18.4 ps, 5.0 to 17.6 ps
   * - rx capture spread over all lanes
     - 60 ps
     - 30.3 ps
     - 24.5 ps
     - 21.0 ps, 19.8 ps
   * - TX data-to-tx_fclk skew at the pins
     - 60 ps
     - 50.3 to 56.0 ps
     - 44.8 to 54.0 ps
     - 32.1 to 39.3 ps, 26.5 to 32.4 ps
   * - rx_clk insertion
     - 180 ps
     - 219.5 ps
     - 187.9 ps
     - 146.9 ps, 126.4 ps
   * - tx_clk insertion
     - 250 ps
     - 178.1 ps
     - 181.5 ps
     - 139.3 ps, 118.1 ps
   * - core_clk skew
     - 80 ps
     - 241.4 ps
     - 102.5 ps
     - 81.2 ps, 70.5 ps
   * - core_clk insertion
     - 350 ps
     - 632.1 ps
     - 422.9 ps
     - 338.3 ps, 295.2 ps
   * - SLVT share
     - 32%
     - 27.4%
     - 30.0%
     -
   * - utilization
     -
     - 61.3%
     - 58.5% (52.0% at the floorplan)
     -

The scan flush shifts all 16 chains clean with ``scan_en`` high, and the four-state reset check passes.

Views
-----

``make check-views`` passes the layout check (outline, 707 signal pins on their edges and layers, the supply
pins on the M8 and M9 straps, all 56 feed points on them, obstructions on M1 to M7) and the timing check at FF,
and fails the timing check at SS on three port groups (``r22_release/views_check_slow.txt``). The tx lane setup
differs by 10.2 ps against a 10 ps limit, for the reason given in review row R29. The emulator outputs differ by
-46.0 ps in setup and +70.6 ps in hold: the model holds one clock latency for the ``emu_clk`` registers, whose
tree now spreads over about 230 ps at SS (tree stage report), so the flat figures must be used for the emulator
outputs at SS. The emulator tree has no target, and its spread was 197 ps in r17.

Sign-off
--------

The sign-off step of ``make signoff`` ended in SIGNOFF FAIL (``r22_release/signoff_first.txt``, the reasons of
listed items shortened). Slack failed only on the tx lanes against ``tx_fclk``, where setup at FF (-0.3 ps on
``tx_lane3[10]``) had no pending row. Crossings failed on the configuration's ``other`` entry for the raw resets
in shift mode. That entry let the bypassed resets cross in shift mode, but the shift constraints now hold the
resets high by case analysis, so it matched no crossing and failed as unmatched. Commit 8e0806a removed the entry,
which makes the check stricter, and listed the FF row with r22's figures. ``signoff run signoff/mdm.toml -D
flow=build/flow -j 14 --record`` was then run again on the same build folder:

.. include:: r22_release/signoff_summary.txt
   :literal:

It ends in SIGNOFF OPEN: 27 checks pass, crossings among them, and slack fails only on the four listed tx lane
items.

Setup and hold inside the block pass at SS, TT and FF in both modes, and the shift-mode ports pass against the
locked tester budgets (r17: -3.09 ns of output setup from ``core_rst_n`` and -1.6 ps of hold at FF from
``scan_in[11]``). The tx lanes against ``tx_fclk`` improved from -23.7 ps to -12.8 ps of setup at SS and from
-4.1 ps to -2.1 ps of hold, and stay open with the attempts listed in ``signoff/pending``.

``signoff run signoff/mdm.toml -D flow=build/flow -j 10 --release`` on the same build folder, where nothing may be
open, ends in SIGNOFF FAIL: 28 checks pass and slack fails on the four tx lane items
(``r22_release/signoff_release.txt``). Release 1.0 is therefore not signed off.
