r30: the tx_clk scan mux at its pin, gate copies and tap balance, trials to the ECO route
=========================================================================================

r29 laid out the RTL of 826054c with r28's clock structure and lane taps, and came out worse than the figures at
which the tx lanes and the core_clk tree are listed: the tx lanes at -15.3 ps of setup at SS against -8.2 ps, the
core_clk registers spread over 99.2 ps at SS against 92.7 ps, and core_clk insertion at 414.5 ps against 412.4 ps.
This record gives the causes found on r28's and r29's databases, the three flow changes made for them, and a trial
of those changes on r29's synthesis, floorplan and power grid.

Tools: signoff 1.6d, OpenROAD 26Q2 with the installed OpenROAD-flow-scripts, Yosys 0.69+post.

Causes
------

The tx lanes. Each scan clock multiplexer was placed by global placement. r29's placer drew the ``tx_clk``
multiplexer 45 um inside its pin, r28's 13 um, so both the wire from the pin and the trunk from the multiplexer to
the lane branches grew. At the tree stage every tx lane tap arrived 35 ps later than in r28 before the taps were
balanced (tap search target 195.6 ps against 161.0 ps), and ``tx_clk`` insertion reached 206.5 ps in the final
database against 185.0 ps. A lane is checked against ``tx_fclk`` with no common-path credit, so the longer common
path reads as derated latency.

.. list-table:: Scan clock multiplexer of ``tx_clk`` and the tx trunk, tree stage, SS, placement estimate
   :header-rows: 1

   * - Run
     - Multiplexer at (um)
     - ``tx_clk`` pin at (um)
     - Multiplexer output (ps)
     - Trunk branch output, south (ps)
     - Lane tap search target (ps)
   * - r28
     - (293.4, 95.0)
     - (306.2, 95.2)
     - 38.2
     - 109.8
     - 161.0
   * - r29
     - (261.3, 95.3)
     - (306.2, 95.2)
     - 56.4
     - 143.3
     - 195.6

The core_clk H-tree. The tree stage balances the H-tree on placement estimates, with its legs on M6 and M7. The
global router took r29's leg from ``core_tree_2_2`` to ``core_tree_3_2`` round congestion, 144.3 um against 77.7 um
in r28 (a detour to y = 15 um and back), and the detailed route kept it. The four taps below that branch came 20 ps
behind the rest, and the taps' outputs spread over 40.8 ps at SS in the final database against 23.6 ps in r28.
r28 had detours of its own on other legs (``core_tree_1_2``, 144.0 um against 99.5 um in r29), so which taps run
late changes from run to run, and nothing after the tree stage corrected it.

.. list-table:: Arrival at the H-tree buffers below ``core_tree_2_2``, final database, SS (ps, input and output)
   :header-rows: 1

   * - Buffer
     - r28
     - r29
   * - ``core_tree_2_2``
     - 158.6, 189.7
     - 156.1, 188.2
   * - ``core_tree_3_2`` (at the end of the detoured leg in r29)
     - 196.2, 223.8
     - 205.6, 238.4
   * - ``core_tree_3_3``
     - 194.1, 220.1
     - 194.7, 222.5
   * - ``core_tree_4_2``
     - 231.3, 258.6
     - 245.8, 273.3
   * - ``core_tree_4_6``
     - 231.7, 257.5
     - 246.2, 272.0
   * - ``core_tree_4_12`` (earliest tap in r29)
     - 222.3, 245.1
     - 209.7, 232.5

The gate buffers. After the trees are built, a clock gate whose net was slow got a BUFx24 after it. In both runs
5,500 to 5,700 core_clk registers sat behind such a buffer, one stage deeper than the rest and 20 ps later on the
mean (357.8 ps against 337.5 ps in r29's final database), and the latest register of both runs was among them
(``u_response/g_line[0].line_data``, 405.1 ps in r28 and 414.5 ps in r29).

Changes
-------

- Commit fd916e2: placement moves each scan clock multiplexer beside the pin of its clock before legalization, and
  the tree stage keeps it there. A clock gate with a slow net is copied, on its enable and scan enable nets, as a
  buffer with a slow net is, instead of taking a buffer after it.
- Commit 8a85682: only the ``tx_clk`` multiplexer moves (see Trial).
- Commit 9cca429: a gate with macros behind it keeps the buffer after it, because the tree stage hangs such a gate by
  its own arrival. Copying it in the first trial left the copy's macros on the original tap, and four bank macros
  reached 500 to 517 ps.
- Commits 5d28375 and 0987132: ``flow/tap_balance.tcl``, run in the second round of global routing, reads the
  register range below each of the 16 taps on that round's route and puts a delay cell ahead of each early tap, so
  that the middles of the ranges meet while the latest register stays where it is. The repair after it stopped with
  EST-0104 until a placement estimate preceded the route estimate at its end.
- Commit a928153: a tap takes a delay cell only for a change of 16 ps or more, because the fastest delay cell adds
  about 15 ps and a smaller change overshot.

Trial
-----

Both trials started from r29's synthesized netlist, floorplan and power grid, copied into an empty build folder,
and ran ``make grt`` and then ``make eco`` from placement on. They are trials of the flow, not runs of the release:
neither started from an empty build folder, and each stage stamp that a later commit changed only in comments was
written again by hand, so that make went on without redoing the stage.

- t30, 11 threads, commits fd916e2 to 0987132: every scan clock multiplexer beside its pin, gate copies, and the tap
  balance with a smallest change of 10 ps. The first tree stage of t30, before commit 9cca429, is the one with the
  bank macros at 500 to 517 ps. Its first global route stopped with EST-0104 after the balance, before 0987132.
- t31, 4 threads, commit 8a85682: as t30 with the ``tx_clk`` multiplexer alone at its pin, to global route.

At the tree stage (placement estimate, SS, every sink), t30 put the core_clk sinks between 339.3 and 394.2 ps (54.9
ps), against 340.4 to 429.4 ps (89.1 ps) in r29 and 345.3 to 425.2 ps (79.9 ps) in r28, and its tx lane tap search
target came to 153.4 ps against r29's 195.6 ps. No core_clk register sat behind a buffer after a gate, and 14,539
of the 14,798 registers sat three cells below their tap.

The own clock check on the global route database of each run (``scripts/clock_report.sh``, functional mode,
parasitics estimated from the global route) reads:

.. list-table:: Own clock check at global route, SS (ps)
   :header-rows: 1

   * - Item
     - r28
     - r29
     - t30
     - t31
   * - core_clk skew, registers (limit 80)
     - 74.4
     - 92.2
     - 52.7
     - 53.5
   * - core_clk skew with the macro clock pins (limit 80)
     - 81.0
     - 141.0
     - 70.1
     - 72.7
   * - core_clk insertion (limit 350)
     - 407.8
     - 411.5
     - 409.0
     - 393.5
   * - rx_clk insertion (limit 180)
     - 195.9
     - 191.0
     - 193.1
     - 191.0
   * - tx_clk insertion (limit 250)
     - 191.7
     - 219.0
     - 190.5
     - 190.2

At TT and FF t30 reads 42.5 and 38.8 ps of register skew and 331.3 and 291.9 ps of core_clk insertion. The flow
report's ``tx_fclk`` rows at global route, which load both corners but track sign-off's lane items at FF and for
hold at SS, read +0.3 ps of setup at FF and +1.1 ps of hold at SS in t30 and +0.4 and +0.5 ps in t31, against -3.4
and -2.9 ps in r29 and -1.5 and -1.2 ps in r28.

The balance in t30 read 80.7 ps of register spread on the second round's route, with the latest register at 408.3
ps under ``core_tree_4_6``. Three passes brought the spread to 45.5 ps with the latest at 409.0 ps. In t31 it read
64.3 ps and left 44.4 ps, but a tap that needed 10.2 ps took about 16 ps and moved the latest register from 389.0
to 393.5 ps, which commit a928153 stops. Run again on r29's global route database with the new limit, the balance
kept the latest register at 407.2 ps and left 67.5 ps of spread, against 58.1 ps with the old limit.

The ``rx_clk`` multiplexer at its pin read 193.1 ps of rx_clk insertion at global route in t30 against 191.0 ps in
r29 and in t31, with the same latest register (``u_receive/u_fifo/g_entry[5].entry_data[156]``). At the tree stage
t30 read 188.2 ps against 189.6 ps in t31, and the two trials ran at different thread counts, so the few ps between
them are within what one run differs from the next. Commit 8a85682 keeps the placer's place for every multiplexer
but ``tx_clk``'s, since only the tx lane taps sit at their clock pin.

t30 went on through detailed routing (0 violations), the shift and functional ECO (26 clock leaf nets split with
12 driver copies, 4,770 cells changed or moved) and the ECO route (0 violations). The own clock check on the ECO
route database, with its extraction, and the tx lanes against ``tx_fclk``, read in OpenSTA with one corner loaded
as sign-off loads it, compare with the listed figures and with r29. That lane reading, which is not committed and
is not sign-off, gives sign-off's own figures on r29's final database.

.. list-table:: t30 at the ECO route against the listed figures and r29 (ps; own check and lane reading, extracted)
   :header-rows: 1

   * - Item
     - Listed (r27)
     - r29, final database
     - t30, ECO route
   * - core_clk skew, registers, SS
     - 92.7
     - 99.2
     - 57.8
   * - core_clk skew with the macro clock pins, SS, TT, FF
     - 121.9, 95.6, 82.0
     - 154.8, 121.0, 103.1
     - 92.3, 79.6, 73.2
   * - core_clk insertion, SS
     - 412.4
     - 414.5
     - 400.2
   * - rx_clk insertion, SS
     - 183.8 (r29)
     - 183.8
     - 186.6
   * - tx lanes, setup at SS
     - -8.2 on 105 bits
     - -15.3 on 134 bits
     - -11.7 on 128 bits
   * - tx lanes, setup at TT
     - -1.3 on 15 bits
     - -7.2 on 74 bits
     - -3.9 on 35 bits
   * - tx lanes, setup at FF
     - passes
     - -2.8 on 21 bits
     - +0.4, passes
   * - tx lanes, hold at SS
     - -2.4 on 25 bits
     - -4.0 on 34 bits
     - -1.0 on 7 bits

On r29's own ECO route database the same lane reading gives -15.7, -7.5 and -3.0 ps of setup and -4.1 ps of hold,
so the ECO route stage reads within half a ps of the final database there. The core_clk register skew passes the
80 ps target at every corner (48.1 ps at TT, 42.7 ps at FF), and every core_clk row is better than its listed figure.
The tx lanes' setup at SS and TT is better than r29's but still worse than the listed figures, by 3.5 and 2.6 ps.
rx_clk insertion read 186.6 ps with t30's ``rx_clk`` multiplexer at its pin, which 8a85682 no longer moves.

The worst lane bit at SS (``r30_tree_mends/t30_worst_lane_path_ss.txt``, ``tx_lane4[0]``, -11.7 ps) shares the
multiplexer, ``tx_trunk`` and ``tx_trunk_north`` with ``tx_fclk``'s path, and those three cells and their wires read
101.8 ps on the late path against 84.7 ps on the early one, 17.1 ps that no common-path credit takes back. The lane
tap then takes 49.3 ps against 44.1 ps for ``tx_fclk``'s tap. Shortening that common path further is what the lanes
need next.

The first slew pass of t30 found 5 pins over 320 ps and 21 nets with a pin over 290 ps on the ECO route's
extraction (r29: 35 pins and 14 nets), added 23 cells and resized 7, routed with no violation and left 4 pins over
320 ps (r29: 10) for the second pass, which did not run.

The own clock tables of both trials and the balance lines of each run of it are in ``r30_tree_mends/``.

Not run
-------

Neither trial reached the swap, the final stage, the views or sign-off, and neither is a release run. The figures
above are the flow's and the own check's, not sign-off's. The flow as committed at a928153 (the ``tx_clk``
multiplexer alone at its pin, and the 16 ps limit of the balance) has run the tree stage and global routing only
in parts: t31 had the old limit, and the new limit ran on r29's global route database alone. The gate copies add
load to the enable and scan enable nets. Global routing repaired them in both trials (t30 -1.3 ps of setup and 0.0
ps of hold at its gate, t31 -8.3 and -8.6 ps), and the second slew pass was not run. Every figure
rests on the typical-only SRAM views and is an estimate.
