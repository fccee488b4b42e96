r28: make signoff on the RTL with the reset read as data mended and write-backs every four cycles
=================================================================================================

``make NUM_CORES=11 SIGNOFF_CORES=11 signoff`` ran in a fresh clone with an empty build folder at commit 65715cd,
from 17:57. Its flow, constraints and scripts are r27's (commit 7531c58) apart from the RTL of commit 8c8fc33, the
limits copied again with ``cells = 50000``, and the slew pass's fix of commit 0c016b7, which the run needed on the
way (see Stages). The sign-off step ended at 22:20 (the whole run took 4 h 23 min, with the stop and the slew pass run by hand). Commit ad3f2b8, which changes only ``signoff/pending``, was
pulled into the clone before the sign-off step read the file; its rows come from ``signoff run --only slack`` and
``--only electrical,clocks`` on the run's final database, each in a folder of its own, and from the own clock
check. The run was on 11 threads, as r26 and r27.

Tools: signoff 1.6d, OpenROAD 26Q2 with the installed OpenROAD-flow-scripts, Yosys 0.69+post, KLayout 0.30.8,
Verilator 5.046 and Icarus Verilog 13.0.

RTL changes
-----------

Each reset synchronizer's output falls as soon as its raw reset asserts. Registers that it did not clear read it as
data in the emulator port, the APB slave, the link, the register read data, the fill line, the miss unit's send
registers and the response unit's packer, so one fall could reach two of them on opposite sides of an edge (review
row R38). ``make check-reset-rule`` lists every register that reads a synchronized reset without being cleared by
it. On the RTL of e06e843, with the allow list of 8c8fc33, it failed with 2,826 such bits outside the list
(``r28_release/reset_rule_e06e843.txt``); on 8c8fc33 every one left has a reason in the list
(``r28_release/reset_rule_8c8fc33.txt``). Commit 8c8fc33 takes the resets that such registers read through a second
two-flop synchronizer in their domain, and leaves four registers that decide alone (``offer_valid``,
``fill_valid``, ``emu_restart`` and the APB slave's ``ready``) with the registers beside them loading either way.
A write-back's last beat counts once ``emu_rst_n`` has stayed off through the next edge.

Back-to-back write-backs left one line every six ``emu_clk`` cycles (review row R39). In 8c8fc33 a slot takes the
next beat in the cycle that its own beat leaves, and a write-back loads as its last beat leaves the request FIFO.
``test=drain`` writes all 512 lines dirty and then ``CTRL.LINK_DOWN`` with ``emu_req_ready`` high: 6.00 cycles a
line over 495 intervals on e06e843, 4.00 on 8c8fc33.

Synthesis gives 79,367 cells, 73,141 of them buffers and ties aside, against the size check's 75,000 (1.5 times
the 50,000 planned); the check passes.

Checks on 8c8fc33 before the run: the bench (twelve runs), coverage, mutants (28 of 30 and 20 of 20 caught;
``mutants.rst``), ``make check-reset``, ``make proofs`` and ``make check-reset-rule`` pass. ``.ci/run`` passed on
65715cd in a clean clone with ``env -i`` and an empty HOME.

Stages
------

Global routing passed its gate with no overflow at -3.7 ps setup and 0.0 ps hold (r27: -42.1 ps). Detailed routing,
the ECO route and the slew pass's route each ended with no violation. The shift ECO repaired 15 hold misses at FF
(-18.8 ps). The functional ECO split 29 clock leaf nets with 18 driver copies, kept every lane tap whole, and changed
or moved 4,425 cells. The slew pass found 27 pins over 320 ps on 18 nets and one endpoint within 5 ps of hold at FF.

The first pass stopped there, at 20:21, with RSZ-3006: the resizer could not buffer in front of
``u_emu/u_port/hold7918``, an HB4 hold cell on one of the nets to repair, because the pass holds every hold cell's
master with dont_touch. In r27 no net to repair had a hold cell on it, so the case had not come up. Commit 0c016b7
leaves such a hold cell free. It was pulled into the clone, and the two commands of that make target that follow
the ECO route (``flow/eco_hold_shift.tcl`` and ``flow/eco_slew.tcl``) were run by hand on the ECO route's
database, with 11 threads, because the target would otherwise have routed the ECO again from the same database.
``make NUM_CORES=11 SIGNOFF_CORES=11 signoff`` then went on from the swap stage, since the stage's content stamp
already held the new script. The second slew pass added 18 cells and one hold cell, resized 8, routed with no
violation and left no pin over 320 ps (6 over 290 ps). The swap stage found nothing to swap. The final database
has 94,074 cells, 31.0% of them SLVT, at 58.6% utilization. The stage lines are in ``r28_release/stage_lines.txt``.

Flow report on the final database (the ``tx_fclk`` rows mix both corners' latencies in one session and are not
the sign-off figure):

.. include:: r28_release/final_timing.txt
   :literal:

Clock trees
-----------

.. list-table:: Own checks on r28's final database, functional mode (``r28_release/clock_checks_func_*.txt``)
   :header-rows: 1

   * - Check
     - Limit
     - r27 at SS
     - r28 at SS
     - r28 at TT, FF
   * - rx lane capture spread, one lane
     - 20 ps
     - 3.3 to 6.1 ps
     - 2.8 to 15.6 ps (lanes 0 and 4)
     - passes
   * - rx capture spread over all lanes
     - 60 ps
     - 9.2 ps
     - 19.2 ps
     - 12.5 ps, 9.3 ps
   * - core_clk skew, registers
     - 80 ps
     - 92.7 ps
     - 79.2 ps
     - 59.9 ps, 52.3 ps
   * - core_clk skew, macro clock pins included
     - 80 ps
     - 121.9 ps
     - 120.3 ps
     - 92.6 ps, 80.5 ps
   * - core_clk insertion
     - 350 ps
     - 412.4 ps
     - 405.1 ps
     - 322.0 ps, 281.2 ps
   * - rx_clk insertion
     - 180 ps
     - 185.0 ps
     - 192.0 ps
     - 148.9 ps, 127.0 ps
   * - tx_clk insertion
     - 250 ps
     - 179.9 ps
     - 185.0 ps
     - passes
   * - TX data-to-tx_fclk skew at the pins
     - 60 ps
     - 45.8 to 54.2 ps
     - 44.9 to 54.6 ps
     - passes

The RTL change moved no clock structure, but placement and the trees differ from r27's: core_clk's register skew
now passes at SS (79.2 ps), while the macro clock pins still set the early end. The rx lane taps of lanes 0 and 4
spread by 15.6 ps at SS, within the lane limit. The global route table is in ``r28_release/grt_clocks.txt``.

Sign-off
--------

The sign-off step ended in SIGNOFF FAIL: 26 checks pass, slack is open on the four listed tx lane items alone, and
crossings failed on two items that no row lists (``r28_release/signoff_summary.txt``):

- ``reset/core_rst_n``: the first stage of ``u_clocks.u_core_emu_reset_sync`` fed ``u_emu.u_core.emu_restart``
  besides the second stage. 8c8fc33 had taken the restart from that stage, to give it in the first cycle after the
  reset, and the stage samples the raw reset's release, so the restart could take a metastable value. This is a
  fault of the mend itself, which the reset rule does not look for (it judges what reads a synchronizer's output,
  not the stages inside it).
- ``unlisted/func``: ``u_transmit.u_fifo.rd_binary[2]`` to its synchronizer. r28's synthesis merged that bit with
  the equal Gray bit, where r27's had kept the Gray bit, and the crossing list named only the Gray bit.

Commit 826054c takes ``emu_restart`` from the synchronizer's output (a register set in the second cycle after
``core_emu_reset_n`` rises, before the request FIFO shows the miss unit ready), removes the stage's extra output,
and adds the bit to the crossing list. The bench, ``make check-reset`` and ``make check-reset-rule`` pass on it.
``signoff run --only crossings`` with 826054c's configuration on r28's database: 6 of 7 items pass, and only the stage 1 item of r28's RTL is left. No layout run has the
RTL of 826054c.

The items run on their own before the sign-off step, on the same final database:

- Slack: 35 of 39 items pass. Setup and hold inside the block pass at SS, TT and FF in both modes. The tx lanes
  against ``tx_fclk`` read -13.2 ps setup at SS on 116 of 351 bits, -5.3 ps at TT on 60, -0.8 ps at FF on 2, and
  -2.7 ps of hold at SS on 26 (r27: -8.2, -1.3 and -2.4 ps, FF passed). The RTL change touched no tx lane path;
  the lanes' taps and output cells were placed and built again.
- Electrical: 13 of 13 items pass. Routing: 6 of 6 items pass.

The own checks in ``make signoff``: the reset rule, the scan flush (16 chains of 1,222 or 1,223 flops, 4 lockup
latches, all clean) and the four-state reset check pass; the clock check fails on the listed items in the table above;
``make check-views`` passes at SS and FF with the layout check.

What stays open
---------------

The crossings items above until a run at 826054c, and the tx lanes against ``tx_fclk``, core_clk skew with the
macro clock pins, core_clk insertion and rx_clk insertion, each in ``signoff/pending`` with r28's figure and its
attempts. Release 1.0 stays commit 10f3274 with run r25.
