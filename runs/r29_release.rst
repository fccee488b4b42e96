r29: make signoff on the RTL with the restart taken from the reset synchronizer's output
=====================================================================================

``make NUM_CORES=11 SIGNOFF_CORES=11 signoff`` ran in a fresh clone with an empty build folder at commit 884d97a,
from 23:12, on the RTL and crossing list of commit 826054c with r28's flow and constraints. Two flow stages missed
on the way and were mended, and each mend was run by hand on the stage's own database before ``make`` went on
(see Stages):

- The global route gate stopped the flow at 00:24 on -86.3 ps of setup. Commit 4794259 adds a setup repair on the
  route after the last round; its loop ran by hand on the stopped stage's database, and ``make`` went on from
  detailed routing at 00:34.
- The slew pass left 10 pins over 320 ps, and the first sign-off step (on that database) failed its electrical
  check on them. Commit 6b98abc adds a second slew pass on the first pass's routed extraction. It ran by hand on
  the first pass's database, and ``make`` went on from the swap stage at 04:25.

The second ``make signoff`` ran with ``SIGNOFF_CORES=14``, and its sign-off step, run again by hand as described
under Sign-off, ended at 05:49. Each by-hand flow step ran the committed script of its commit at 11 threads, on
the database that the committed flow would have given it, and the stage's content stamp was then written from the
committed files, so that ``make`` took the result as its own. The run was on 11 threads, as r26 to r28.

Commit 254f002 wrote ``signoff/pending`` from ``signoff run --only slack`` on the first slew pass's database and
from the own clock check, before either sign-off step read it. Commit a238433 gave its rows the final database's
figures after the second sign-off step, with the same items.

Tools: signoff 1.6d, OpenROAD 26Q2 with the installed OpenROAD-flow-scripts, Yosys 0.69+post, KLayout 0.30.8,
Verilator 5.046 and Icarus Verilog 13.0.

RTL change
----------

In r28's RTL (commit 8c8fc33) the first stage of ``u_clocks.u_core_emu_reset_sync`` fed ``emu_restart`` besides
the second stage, and sign-off's crossings check failed on it. Commit 826054c sets ``emu_restart`` for one cycle
from the synchronizer's output and a register of its last value, in the second cycle after ``core_emu_reset_n``
rises and before the request FIFO shows the miss unit ready. It also adds ``u_transmit.u_fifo.rd_binary[2]``,
which r28's synthesis had merged with the equal Gray bit, to the crossing list. The bench (twelve runs), coverage,
mutants (28 of 30 and 20 of 20 caught, ``mutants.rst``), ``make check-reset`` and ``make check-reset-rule`` pass
on it. Both sign-off steps of r29 pass crossings, 7 of 7 items.

Synthesis gives 79,348 cells, 73,122 of them buffers and ties aside, against the size check's 75,000; the check
passes.

Stages
------

The first pass of the global route stage ended with no overflow but with -86.3 ps of setup at SS on 26
``core_clk`` endpoints, all in the response unit's packer (``u_response/packed_flit``), against the gate's -47 ps.
The second round's repair had reached +5.6 ps on its own estimate, so the loss came with the incremental route of
the repaired nets. On the worst path, the select tree from ``read_chunk`` carries up to about 100 ps of wire delay
in single stages (``r29_release/grt_rejected_path.txt``). The gate had written ``5_grt.odb`` before it failed, so
a second ``make`` would have routed that database.

Commit 4794259 adds ``flow/grt_recover.tcl`` after the two rounds. While the route after the last repair misses
setup by more than 20 ps, it repairs setup with a 20 ps margin and hold on that route, and routes the changed nets
again, at most three times. A rejected global route is now moved to ``5_grt_rejected.odb``. By hand, one pass
resized 40 cells, added 16 buffers and one hold buffer, and its route read +20.4 ps.

Detailed routing and the ECO route ended with no violation. The slew pass found 35 pins over 320 ps on 14 nets,
buffered them on placement estimates and routed with no violation, but left 10 pins over 320 ps on two scan enable
nets that drive clock gate copies in the request unit and the TX FIFO (a 20-pin and a 49-pin net, each behind a
BUFx24 that the pass added). The flow's own report said so (``eco slew after: 10 pins over 320.0 ps``), and the
first sign-off step failed electrical on them (331.5 ps at FF). Commit 6b98abc runs the pass twice: the second pass
reads the first pass's routed extraction, so the nets that the first pass added are repaired on their real wires.
By hand, the second pass repaired 8 nets with 1 cell added and 5 resized, routed with no violation and left no pin
over 320 ps (23 over 290 ps). The swap stage then made 9 swaps on 8 cells for one hold miss of -1.6 ps at FF. The
final database has 94,219 cells, 30.9% of them SLVT, at 58.6% utilization.

The stage lines are in ``r29_release/stage_lines.txt``. Flow report on the final database (the ``tx_fclk`` rows
mix both corners' latencies in one session and are not the sign-off figure):

.. include:: r29_release/final_timing.txt
   :literal:

Clock trees
-----------

.. list-table:: Own checks on r29's final database, functional mode (``r29_release/clock_checks_func_*.txt``)
   :header-rows: 1

   * - Check
     - Limit
     - r28 at SS
     - r29 at SS
     - r29 at TT, FF
   * - rx lane capture spread, one lane
     - 20 ps
     - 2.8 to 15.6 ps
     - 2.4 to 15.3 ps (lane 0)
     - passes
   * - rx capture spread over all lanes
     - 60 ps
     - 19.2 ps
     - 18.4 ps
     - passes
   * - core_clk skew, registers
     - 80 ps
     - 79.2 ps
     - 99.2 ps
     - 79.3 ps, 68.8 ps
   * - core_clk skew, macro clock pins included
     - 80 ps
     - 120.3 ps
     - 154.8 ps
     - 121.0 ps, 103.1 ps
   * - core_clk insertion
     - 350 ps
     - 405.1 ps
     - 414.5 ps
     - 332.2 ps, 289.4 ps
   * - rx_clk insertion
     - 180 ps
     - 192.0 ps
     - 183.8 ps
     - 142.0 ps, 121.1 ps
   * - tx_clk insertion
     - 250 ps
     - 185.0 ps
     - 206.5 ps
     - passes
   * - TX data-to-tx_fclk skew at the pins
     - 60 ps
     - 44.9 to 54.6 ps
     - 46.4 to 55.9 ps
     - passes

No clock structure changed from r28, but the tree was built again on a new placement, and core_clk's registers
already spread by 109.6 ps at global route (r28: 81.0 ps; ``r29_release/grt_clocks.txt``), with the earliest
register arrival 23 ps earlier than in r28. Register skew at SS fails again, and the macro clock pins still set the
early end. No clock change was tried in this run.

Sign-off
--------

The first sign-off step read the database of the first slew pass (``r29_release/signoff_first_summary.txt``). It
passed crossings, 7 of 7 items, and 24 more checks. Electrical failed on the slew of the scan enable pins above,
at every corner in both modes (2 pins at SS, 3 at TT, 10 at FF), and slack was open on the four listed tx lane
items alone. Its routing item ended in ERROR with a missing file: the script that was to take the second slew pass
into the run waited for a line beginning with ``exit`` in the make log, found one in make's echo of its own
recipe, and moved the sign-off folder while that item was still running. The same database had passed routing, 6
of 6 items, in a run of its own before. The folder's leftovers then made the second ``make signoff`` stop its
sign-off step at once ("holds files that signoff did not write"); they were moved aside, and the sign-off step
was run again by hand with the Makefile's command (``signoff run signoff/mdm.toml -D flow=build/flow -j 14
--record --out build/signoff/mdm``) on the final database, after the own checks of that ``make`` had run.

On the final database the sign-off step ended in SIGNOFF OPEN (``r29_release/signoff_summary.txt``): 27 checks
pass, and slack is open on the four listed tx lane items alone. Crossings pass, 7 of 7 items, and electrical passes,
13 of 13. Setup and hold inside the block pass at SS, TT and FF in both modes. The tx lanes against ``tx_fclk`` read
-15.3 ps of setup at SS on 134 of 351 bits, -7.2 ps at TT on 74, -2.8 ps at FF on 21, and -4.0 ps of hold at SS on
34 (r28: -13.2, -5.3, -0.8 and -2.7 ps). The lanes' taps and output cells were placed and built again, and no lane
change was tried.

The own checks in ``make signoff``: the reset rule, the scan flush (16 chains of 1,222 or 1,223 flops, 4 lockup
latches, all clean) and the four-state reset check pass; the clock check fails on the listed items in the table
above; ``make check-views`` passes at SS and FF with the layout check.

What stays open
---------------

The tx lanes against ``tx_fclk``, core_clk skew (over the registers at SS, and with the macro clock pins), core_clk
insertion at SS and rx_clk insertion at SS, each in ``signoff/pending`` with r29's figure and its attempts. Release
1.0 stays commit 10f3274 with run r25.
