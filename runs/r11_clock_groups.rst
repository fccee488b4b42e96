r11: balanced gate groups on the lane trunks, stopped at global route
=====================================================================

A trial of another clock tree stage on the frozen RTL, built on r09's lane trunks and SLVT tree. It was not
taken into the flow. Its two scripts are kept in ``r11_clock_groups/`` (``cts.tcl`` with ``clock_trunks.tcl``
beside it) so that the next attempt starts from them. They replace ``flow/cts.tcl`` and run the same way.

What the stage adds to r09:

- Each core_clk clock gate, and the head of the ungated register tree, moves to a tree net within 60 um whose
  arrival puts its group's mean arrival near the median of all groups. A group that no net can delay enough
  gets a buffer ahead of it, and buffers left without loads are removed.
- Tree nets whose pins read over 45 ps of slew at the slow corner are cut in two, with a copy of the driver for
  the far half (a clock gate gets a buffer beside it instead). The entry drivers and the lane trunks are left
  alone.
- The leaf buffers stay in SLVT (r09 put them in RVT, which slowed the leaf stage by about 80 ps).
- The tree builder runs without dummy loads, and a lane tap is never made weaker than a drive that leaves its
  pins slower than 40 ps.

It ran twice, on r08's stitched database and on r10's, whose tx output stages sit at their pins. Both used
the committed ``cts_shift.tcl`` and ``grt.tcl`` and 3 or 4 threads.

On r08's placement the global route passed the gate (no overflow, setup -1.1 ps, hold -1.5 ps at FF on one bank
input) with 97,402 cells, 29.1% of them SLVT, and 7,196 shift-mode hold buffers against r08's 8,674:

.. include:: r11_clock_groups/r08_scan_grt_timing.txt
   :literal:

.. include:: r11_clock_groups/r08_scan_clock_checks.txt
   :literal:

On r10's placement the same stage missed core_clk setup by 71.6 ps on 165 endpoints, so the gate stopped it:

.. include:: r11_clock_groups/r10_scan_grt_timing.txt
   :literal:

.. include:: r11_clock_groups/r10_scan_clock_checks.txt
   :literal:

The worst path is r09's again. ``u_response/read_chunk[3]`` is clocked at 496 ps and the packer flop
``u_response/packed_flit[369]`` behind ``u_packed_gate`` at 400 ps, and the 512-way select takes 874 ps. Group
balancing moves whole gate groups by their mean, and the packer group and the read registers that feed it lie
on either side of the median. In the run on r08's placement the group means still swung from -59/+37 ps to
-41/+79 ps around the median between passes, and the stage kept its last state. A rewrite that keeps the best
state and limits the moves on each net held the means within 32 ps, but read a core skew of 138.5 ps at the
tree stage and was not carried further.

Against r10's own stage at global route on the same placement (the tree reports ``r10_make_signoff/grt_clocks.txt``
and ``r11_clock_groups/r10_scan_grt_clocks.txt``), the trial cuts the latest rx_clk arrival from 308 ps to 202 ps,
the latest tx_clk arrival from 276 ps to 175 ps and the core_clk mean from 570 ps to 479 ps. Its own clock check
holds every rx lane's capture spread under 20 ps and reads core_clk skew 106 ps and TX lane skew 85 to 100 ps at
the pins. With the tx output stages at their pins, lane 7's late side fell from 187 ps (r08's placement) to 85 ps.
core_clk insertion (554 ps) and rx_clk insertion stay over their targets, and the next attempt must balance the
packer group against the registers that feed it, not against the median of all groups.
