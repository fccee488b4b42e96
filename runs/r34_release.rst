r34: slew passes that split a net by a copy of its driver
=========================================================

``make signoff`` ran with the default thread counts at commit 71fd6f4, from 17:12 to 20:28, in a build folder
copied from r33's. The flow stages are up to date by content up to the ECO, so the make ran the ECO route, both
slew passes and every stage after them, then the own checks and sign-off. No step ran by hand. A second ``make
signoff`` at commit 64e7329, which gave ``signoff/pending`` r34's figures, found every flow stage up to date and ran
the own checks and sign-off again (below).

Tools: signoff 1.6d, OpenROAD 26Q2 with the installed OpenROAD-flow-scripts, Yosys 0.69+post, KLayout 0.30.8,
Verilator 5.046 and Icarus Verilog 13.0.

Cause
-----

r33 ended with two slew misses that neither slew pass mended. ``u_datapath/_2827_`` read 330 ps at its far pins on
the routed extraction and 103 ps on placement estimates. The resizer judges a net that it has not changed on
estimates, so both passes left it as it was, and ``u_datapath/_5377_/A`` failed sign-off at 320.2 ps. The net's
driver sat beside seven near loads, and its wire ran 80 um back to three far ones, beside the buffer that fed the
driver. The second miss was one clock gate's leaf net in ``u_response``, with five flops 27 um from the gate, which
read 60.5 ps at TT against 60 ps. The ECO splits clock leaf nets only where a buffer drives them.

Fix
---

Each slew pass now copies the driver of such a net to the centre of its far loads, fed from the same inputs
(``flow/eco_slew.tcl``). It does so for a data net that still reads over 290 ps on its routed parasitics after
the repair, and for a register clock leaf net with a pin over 62 ps at SS. On r33's final layout the five pins at
72.6 to 73.2 ps at SS read 59.7 to 60.5 ps at TT, and the next pin, at 63.5 ps at SS, read 48.5 ps. The far loads
are those beyond half the farthest load's distance and beyond 10 um.

.. code-block:: text

   eco slew: u_datapath/_2827_ split: 3 of 10 loads to u_datapath/_5310__far_1
   eco slew: u_response/g_line\[0\].u_clock_gate/u_icg_c244_s117_clock split: 5 of 11 loads to ...
   eco slew after: 11 pins over 320.0 ps, 31 over 290.0 ps, 0 register clock pins over 62.0 ps at SS
   eco slew pass 2: net13223 split: 44 of 56 loads to wire13224_far_1
   eco slew pass 2 after: 0 pins over 320.0 ps, 9 over 290.0 ps, 0 register clock pins over 62.0 ps at SS

The ECO route reproduced r33's (the same counts in every line up to the first slew pass). The first pass's route
left ten scan enable pins of the ``u_response`` clock gates over 320 ps, where r33's had left none, and the second
pass split their net. Every line of both passes is in ``r34_release/eco_slew_lines.txt``.

Results
-------

.. list-table:: r34 against r33
   :header-rows: 1

   * - Item
     - r33
     - r34
   * - signal slew at SS (sign-off)
     - 320.2 ps on one pin
     - 297.0 ps, passes
   * - clock-pin slew at TT (sign-off)
     - 60.5 ps on 3 pins
     - 44.7 ps, passes
   * - tx lanes, setup at SS (sign-off)
     - -5.4 ps on 136 bits
     - -5.4 ps on 134 bits
   * - tx lanes, hold at SS (sign-off)
     - +0.5 ps
     - -0.3 ps on one bit (``tx_lane5[13]``)
   * - core_clk skew with the macro clock pins at SS (own check)
     - 70.5 ps
     - 69.4 ps, passes
   * - core_clk insertion at SS (own check)
     - 382.9 ps
     - 382.9 ps
   * - rx_clk insertion at SS (own check)
     - 188.1 ps
     - 187.9 ps

The first sign-off ended in SIGNOFF FAIL, with 25 checks passing (``r34_release/signoff_summary_first.txt``). The
slew and clock checks failed only on r33's four pending slew rows, under which nothing failed any more. The slack
check failed on the tx lanes' hold at SS, which the lane stage had read at -0.2 ps and left. Commit 64e7329 removed
the slew rows and listed the lane hold with its figure.

The second sign-off, at commit 64e7329 from 20:32 to 21:24 with the own checks first, ended in SIGNOFF OPEN, with
27 checks passing and slack open on the tx lanes' setup and hold at SS alone (``r34_release/signoff_summary.txt``).
The make exited 2, since the own clock check fails core_clk and rx_clk insertion at SS.

The scan flush, the reset checks and the view checks pass. The copies add three cells to r33's count (94,327).
Whether a run on another machine or thread count splits the same nets was not tried.
