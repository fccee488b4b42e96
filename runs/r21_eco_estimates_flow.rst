r21: placement estimates for the ECO's new nets, in the flow
=============================================================

The ECO stage repairs timing on the extraction of the first route. Until now every net made since that route
(the shift session's hold buffers, the split copies of slow clock leaves, the slew and hold buffers of the
functional session) had no parasitics in the functional repair. r16's functional log warns three times, once before each repair, with
``[WARNING EST-0027] no estimated parasitics. Using wire load models.``, and the kit has no wire load model, so
those nets were timed without wire. r18 showed that placement estimates under the extraction give hold buffers
that hold after the ECO route, but it also left out the clock leaf split.

Change
------

``flow/eco.tcl`` now runs ``estimate_parasitics -placement`` after the clock leaf split and reads the route's
extraction again over it. Every net that the extraction names keeps its extracted parasitics, and every net made
since the route or changed by the repair gets a Steiner estimate from then on. The first attempt placed the
estimate ahead of the first read, as r18 did, and stopped at ``repair_design`` with
``[ERROR EST-0104] inconsistent parasitics state``, since the split edits nets between the estimate and the
repair. The nets of the split drivers themselves keep the extraction of their whole former tree until the ECO
route, as in r16.

The shift session was run once with the same estimate. Its database came out byte for byte equal to r16's
``6_1_eco.odb`` (956 hold buffers), so ``flow/eco_shift.tcl`` is left as it was.

The clock leaf split stays. On r16's route database and extraction, read in one session with the SS and one with
the TT libraries, 98 register and macro clock pins on 31 leaf nets are over 45 ps of slew at SS (the 31 nets that
the split takes), and 23 pins are over 60 ps at TT, up to 118.6 ps. Sign-off holds ASAP7 clock pins to 60 ps at
TT, and r17 passed with 45.9 ps after the split. r18 did not read the clock-pin slew.

Run
---

The trial ran on a copy of r16's build folder up to the route (``/var/cache/mdm-build/eco/flow``), on 3 threads:
extraction, the shift session, the functional session, the ECO route and the swap stage. After the first attempt
stopped, the functional session was rerun by hand on the same extraction and shift database, with the stage's
stamp brought up to date, and ``make swap`` went on from there.

The functional session buffered 82 nets for slew with 133 buffers (r16: 129), resized 15 cells for setup (r16:
16) and added 94 hold buffers (r16: 95). Its hold repair started from -17.4 ps on 838 endpoints (r16: -17.3 ps on
821), since the slew buffers' nets now carry a wire. 5,753 cells changed or moved. No EST-0027 warning was
printed. The ECO route took 69 minutes on 3 threads with a peak of 20.1 GB, and ended with no violations. The swap
stage made 70 swaps on 67 cells and left no setup or hold endpoint below 0 at SS or FF and no pin over 320 ps:

.. include:: r21_eco_estimates_flow/swap_log.txt
   :literal:

.. list-table::
   :header-rows: 1

   * - Flow report, core_clk unless named
     - r16 after the ECO route
     - r21 after the ECO route
     - r17 after fill and extraction
     - r21 after fill and extraction
   * - setup at SS
     - -4.5 ps on 2 endpoints
     - -1.7 ps on 1 endpoint
     - +5.8 ps
     - +8.2 ps
   * - hold at SS
     - -1.7 ps on 4 endpoints
     - -1.3 ps on 3 endpoints
     - +5.4 ps
     - +5.1 ps
   * - hold at FF
     - -3.5 ps on 1 endpoint
     - +11.9 ps (rx_clk +4.7 ps)
     - +6.7 ps (rx_clk +2.8 ps)
     - +11.9 ps (rx_clk +3.7 ps)
   * - pins over 320 ps of slew
     - 6, up to 339.6 ps
     - 3, up to 338.9 ps
     - none
     - none
   * - threshold swaps
     - none
     - none
     - 67 on 63 cells
     - 70 on 67 cells
   * - cells
     - 106,092
     - 106,097
     - 106,092
     - 106,097

The flow report after the ECO route:

.. include:: r21_eco_estimates_flow/eco_timing.txt
   :literal:

``make final`` then added fill, extracted again and wrote the final database. Its flow report:

.. include:: r21_eco_estimates_flow/final_timing.txt
   :literal:

The one setup miss after the route is ``u_response/read_chunk[3]`` to ``packed_flit[64]`` on the packer (-1.66 ps),
where r18 missed too. r16 missed on ``u_receive/crc_error`` and ``u_miss/search_held[2]`` instead. The next four
``packed_flit`` endpoints have 0.3 to 3.9 ps. Two of the
three slew misses (``u_datapath/_4922_/B1`` and ``hold23190/Y``) are r16's, at a hold buffer and the gate it drives.
FF hold on core_clk reads +11.9 ps, as in r18, while SS hold is about where r16 left it. One run on one route
cannot separate the estimate's share from the route's own spread. The tx lane rows against ``tx_fclk`` are left out
of the ECO and the swap stage alike.

Not checked
-----------

Sign-off was not run on this database, so the table holds flow figures only. The tx lane rows against
``tx_fclk`` (-106.0 ps setup and -4.0 ps hold at SS in the flow report, which mixes both corners) are not the
sign-off figures. The flow reports time only the functional mode, so shift-mode hold was read in a
session of its own on the final database and its extraction, with the shift SDC and the shift session's register
libraries. With the outputs left out, no path is within 20 ps of hold at SS, and the worst at FF is +1.6 ps at
``u_response/g_line[1].line_data[142]``'s scan input (the same session on r17's final database: -0.2 ps there,
on 1 endpoint). The outputs against the placeholder shift budgets read -207.7 ps at SS (r17: -205.4 ps), the
pending row of sign-off. This reading is not sign-off's, which times one corner a session. TT was not read. The clock-pin slew after the
route was not read on this run. Every figure rests on the typical-only SRAM views and is an estimate.
