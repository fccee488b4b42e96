r08: denser straps on the small macros, shift repair behind the gates, and the ECO stage
========================================================================================

The frozen RTL (384a897) through the flow of commit b8f001b, from synthesis to the final stage and the GDS, and
then through the ECO stage of commit c630b57. The placement is the same as r07's (83,747 cells), since the
changes start at the grid and at scan stitching. The figures of the README come from this run before the ECO.

Sign-off of r07 failed ir, and the cause was local. Sign-off takes each macro's power from its Liberty model and
the workload, which gives the outstanding-tag table 7.9 mW and each tag macro 5.0 mW, against 2.0 mW planned,
and feeds it at the macro's centre. Around that point the macro grid had 0.16 um M6 straps on a 10.8 um pitch.
A probe with the same feed points, the same layer resistances and the macros' Liberty power read 4.13% on VSS on
r07's grid (sign-off: 4.01%). With the core's M6 straps (0.288 um on 5.4 um) over the three small macros alone
it read 1.95%, so ``flow/pdn.tcl`` now gives them a macro grid of their own. Sign-off of r08 passes ir.

Shift-mode hold repair held ``scan_en`` at 1, and OpenSTA passes no clock edge through a clock gate whose test
enable is held at 1. The registers behind the gates were therefore untimed in the flow's shift session while
sign-off timed them, and r07 failed shift hold at SS on 2,006 endpoints by up to 145 ps. The clock tree stage
now holds the scan flops' SE pins at 1 in place of the port. Its repair found 8,681 endpoints and added 8,674
buffers, against 118 in r07, so the database grew from 91,193 to 99,940 cells at global route. Ordering each
chain by clock gate as well as by place cut the gate changes along the chains from 11,707 to 718, but left the
count of hold misses unchanged (8,683) while the scan wire grew from 33 mm to 56 mm, so it was not kept. The
misses come from the skew between leaf clusters of one tree (131 ps on core_clk), which the functional false
path to SI hid before.

Each scan input now meets a buffer placed beside its pin (sign-off's port_buffers item failed on four of them).

Global route (no overflow after the last repair, 99,940 cells), slow and fast corners:

.. include:: r08_grid_eco/grt_timing.txt
   :literal:

Detailed routing on M2 to M7 took 39.5 minutes on 6 threads and ended with no violations. The flow's
extraction after fill, before the ECO:

.. include:: r08_grid_eco/route_timing.txt
   :literal:

The ``tx_fclk`` rows here come from the lane constraints of b8f001b, which took the reset tree and the
inverted select of the ``tx_fclk`` cell into its latency. The corrected constraints of 736781e, which sign-off
reads, give -165 ps of setup and -20 ps of hold at SS on the lanes, all of it skew between the lane cells and
the ``tx_fclk`` cell.

A whole sign-off run on this database before the ECO (``signoff run signoff/mdm.toml -D flow=build/pd8``)
passed structure, crossings and ir, which failed on r07, and failed slack, clocks, electrical and record:

.. include:: r08_grid_eco/signoff_before_eco.txt
   :literal:

The own checks ran on the routed database. The scan flush (``scripts/scan_flush.tcl`` with
``SCAN_DESIGN=build/pd8/6_final.odb``) shifts all 16 chains of the final netlist clean, the four-state reset
check passes, and the clock and cell checks at every corner and mode are in ``r08_grid_eco/clock_checks_routed.txt``.

``make views`` built the hand-off views from this run's final database in 7 minutes on 2 threads: the LEF
(signal pins 138 west and 139 east on M4, 303 north and 127 south on M5), the slow and fast Liberty models with
136 rx lane setup and hold arcs against both edges of ``rx_clk`` and 136 tx lane arcs from ``tx_clk``, the scan
netlist, the SPEF, the GDS and both modes' SDC.

Sign-off counted the 21 shift-mode hold misses at SS and the 543 at FF between emu_clk branches, where one of
them is clocked through a clone of the emu_clk scan mux. Timing repair after the tree made that clone before the
muxes were dont_touch, and it also holds the electrical slew misses at the mux inputs. The tree stage now skips
gate cloning (commit 80b81fb).

.. image:: r08_grid_eco/routed.png
   :width: 480

The ECO stage ran on the routed database with 4 threads. The shift session, which times the registers behind
the clock gates as sign-off does, found 20 misses at SS (-26.1 ps) and 537 at FF (-36.0 ps) and left 2 at FF
(-1.5 ps). The functional session added 112 buffers and resized 11 cells for slew, brought setup to +5.5 ps,
added 182 hold buffers and 2 delay cells by hand, and left hold at -0.2 ps (estimates, with the changed nets
unrouted). It changed or moved 3,774 cells and unrouted 7,460 nets.

The route of the ECO did not finish. Its first attempt went from 4,599 markers to 230 in two iterations and
then stopped on a pin without access point (DRT-1231) on the SE pin of
``u_response/g_line[1].line_data[338]``, which the ECO had not touched. The stage unrouted that scan-enable net
and routed again, which took 40 minutes and ended after 64 iterations with 213 markers, and then stopped on a
quoting fault in its own command that wrote the marker file, so no ``6_eco.odb`` was written. The quoting is
fixed. The 213 markers are not yet read, so the ECO stage stays open, and this run's sign-off figures are those
before it.

A second ECO route on the same repaired database destroyed every signal wire and routed from the guides of the
incremental global route, as the stage of commit d0785a5 does. It ended with no violations after 31 minutes on 8
threads. Its extraction read core_clk setup -219.7 ps on 80 ``u_datapath/write_data`` endpoints, because the
ECO's repair_design had buffered long wires with the HB1xp67 delay cell, which was free for hold repair from the
start of the session (430 ps of slew on one such wire). The stage now frees the delay cells only for hold
repair, so this database was not taken further.
