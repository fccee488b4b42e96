Runs
====

Each row is one run of the flow on the RTL of the commit named. Timing is at the slow corner with 5% OCV,
10% on the macros and the locked uncertainty. Before the clock tree the clocks are ideal, so ``tx_fclk`` is
not judged there. Macro timing rests on the kit's typical-only views, so every slack is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Cells
     - core_clk WNS (ps)
     - core_clk TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Core area (um2)
   * - r01
     - 6a6b24a
     - placement
     - 128,847 at synthesis
     - -407.7
     - -59,970
     - not run
     - not run
     - not run
     - not recorded
   * - r02
     - 8bf8de2
     - placement
     - 79,556 at synthesis, 83,169 placed
     - -232.8
     - -518.7
     - -15.8 (fast)
     - not run
     - not run
     - 56,990

   * - r03
     - 3bbbc14
     - placement, timing repair
     - 79,118 at synthesis, 82,806 placed
     - +14.2
     - 0
     - not repaired
     - not run
     - not run
     - 56,990
   * - r04
     - 3bbbc14
     - clock trees, global route
     - 103,092 after the tree
     - -56.3
     - -1,475
     - -91.9 (fast)
     - 901
     - not run
     - 56,990
   * - r05
     - 384a897
     - placement, timing repair
     - 83,835 placed
     - +10.6
     - 0
     - not repaired
     - not run
     - not run
     - 56,990
   * - r06
     - 3bbbc14
     - global route
     - 90,051 after global route
     - -101.8
     - -2,213
     - -22.3 (fast)
     - 0 (2 markers on a fresh route)
     - not run
     - 56,835

   * - r07
     - 384a897 (frozen)
     - detailed route, GDS
     - 83,747 placed, 91,193 routed
     - -50.1 (+0.6 at global route)
     - -50.1
     - -14.3 (fast)
     - 0
     - 0 (router)
     - 56,990
   * - r08
     - 384a897 (frozen)
     - detailed route, GDS, sign-off; ECO route unfinished
     - 83,747 placed, 99,940 routed
     - -20.4 (-2.2 at global route)
     - -23.4
     - -15.5 (fast)
     - 0
     - 0 (router)
     - 56,990
   * - r09
     - 384a897 (frozen)
     - global route, stopped at the gate
     - 83,747 placed, 99,031 after the tree
     - -61.4 at global route
     - -6,103
     - +4.9 (fast)
     - 0
     - not run
     - 56,990

   * - r10
     - 384a897 (frozen)
     - make signoff: detailed route, ECO, GDS, sign-off
     - 83,743 placed, 103,750 routed
     - -35.7 (-5.3 at global route)
     - -116
     - -23.9 (fast)
     - 0
     - 0 (router, sign-off drc and routing)
     - 56,990
   * - r11
     - 384a897 (frozen)
     - global route; passed the gate on r08's placement, stopped at it on r10's
     - 97,866 after global route on r10's placement
     - -71.6 at global route (-1.1 on r08's placement)
     - -6,194
     - 0.0 (fast)
     - 0
     - not run
     - 56,990

   * - r12
     - ac62eb5
     - the TX output cell alone in OpenSTA, no layout
     - one cell
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run

   * - r13
     - ac62eb5
     - ECO route, then lost with its build folder
     - not recorded
     - -55.0 (slow, incomplete clock parasitics)
     - not recorded
     - +10.4 (fast)
     - 0
     - 0 (router)
     - 56,990
   * - r14
     - ac62eb5
     - global route, tree stage trials on r13's stitched database
     - 100,615 after global route (trial H)
     - -23.9 at global route (trial H)
     - -201.5
     - -18.1 (fast)
     - 0
     - not run
     - 56,990

   * - r15
     - 384a897 (frozen)
     - two ECO passes, each routed, on r10's routed database
     - not recorded
     - -67.7 (slow)
     - -103.2
     - -0.9 (fast)
     - 0
     - 0 (router)
     - 56,990
   * - r16
     - ac62eb5
     - make signoff from an empty build folder: GDS and the whole sign-off run
     - 100,409 after global route, 106,092 final
     - -4.5 (sign-off, SS)
     - -6.9
     - -3.5 (fast)
     - 0
     - 0 (router, sign-off drc and routing)
     - 56,990
   * - r17
     - ac62eb5
     - make signoff on r16's build folder with the threshold swap stage: GDS and the whole sign-off run
     - 106,092 final
     - +5.8 (flow report, SS); sign-off setup passes
     - 0
     - +2.8 (fast, rx_clk); sign-off hold passes in mode func
     - 0
     - 0 (router, sign-off drc and routing)
     - 56,990
   * - r18
     - ac62eb5
     - ECO trial on r16's routed database, routed
     - not recorded
     - -11.9 (slow)
     - -18.2
     - +5.6 (fast, rx_clk)
     - 0
     - 0 (router)
     - 56,990
   * - r19
     - ac62eb5
     - global route (trial t6 of the core_clk H-tree, on r17's placement)
     - 93,355
     - -2.3
     - -2.3
     - -12.3 (fast, emu_clk)
     - 0
     - not run
     - 56,990
   * - r20
     - ac62eb5
     - tree stage trials on r17's stitched database
     - 89,726 after the tree (T3)
     - +5.4 (tree stage, SS)
     - 0
     - -22.9 (fast, core_clk, as r17's stage)
     - not run
     - not run
     - 56,990
   * - r21
     - ac62eb5
     - ECO with placement estimates for its new nets on r16's routed database, up to the final database
     - 106,097 final
     - +8.2 (flow report, SS); -1.7 after the ECO route
     - 0
     - +3.7 (fast, rx_clk); -1.3 (slow) after the ECO route
     - 0
     - 0 (router)
     - 56,990
   * - r22
     - ac62eb5
     - make signoff from an empty build folder at 5039d10, routed, sign-off (release 1.0 until r25)
     - 94,563 final
     - +11.4 (flow report, SS)
     - 0
     - +7.3 (fast, rx_clk)
     - 0
     - 0 (router and sign-off drc)
     - 56,990
   * - r23
     - ac62eb5
     - make signoff from an empty build folder at 4e6a1c8, routed, sign-off
     - 94,658 final
     - +7.7 (flow report, SS)
     - 0
     - -29.8 (sign-off, FF, emulator outputs)
     - 0
     - 0 (router and sign-off drc)
     - 56,990
   * - r24
     - ac62eb5
     - core_clk tree trials on r22's stitched database, tree stage and global route
     - 90,029 to 91,000 at global route
     - -6.6 to -28.1 (global route)
     - not recorded
     - -12.9 to 0.0 (fast)
     - 0
     - not run
     - 56,990
   * - r25
     - ac62eb5
     - make signoff from an empty build folder at 7ce8be1, routed, sign-off (release 1.0)
     - 94,849 final
     - +8.4 (flow report, SS)
     - 0
     - +2.8 (fast, rx_clk)
     - 0
     - 0 (router and sign-off drc)
     - 56,990
   * - r26
     - ac62eb5
     - make signoff from an empty build folder, flow of 0254334 (begun at 46820a3, see its record), routed, sign-off
     - 94,336 final
     - +9.0 (flow report, SS)
     - 0
     - -4.5 (fast, rx_clk)
     - 0
     - 2 (router and sign-off routing check, M4 end-of-line keep-out); sign-off drc passes
     - 56,990
   * - r27
     - ac62eb5
     - make signoff from an empty build folder at 7531c58, routed, sign-off
     - 94,163 final
     - +6.6 (flow report, SS)
     - 0
     - +6.2 (fast, emu_clk)
     - 0
     - 0 (router and sign-off routing check)
     - 56,990
   * - r28
     - 8c8fc33
     - make signoff from an empty build folder at 65715cd, the slew pass again by hand at 0c016b7, routed, sign-off
     - 94,074 final
     - +15.7 (flow report, SS)
     - 0
     - +5.2 (fast, core_clk)
     - 0
     - 0 (router and sign-off routing check)
     - 56,990
   * - r29
     - 826054c
     - make signoff from an empty build folder at 884d97a, the global route repair of 4794259 and the second slew
       pass of 6b98abc by hand, routed, sign-off
     - 94,219 final
     - +5.9 (flow report, SS)
     - 0
     - +7.8 (fast, emu_clk)
     - 0
     - 0 (router and sign-off routing check)
     - 56,990
   * - t30 (trial)
     - 826054c
     - from r29's synthesis, floorplan and grid, flow of fd916e2 to 0987132 at 11 threads, to the ECO route
     - 89,612 at global route
     - -1.3 (global route gate, SS)
     - -1.3
     - 0.0 (global route gate)
     - 0
     - 0 (router, ECO route)
     - 56,990
   * - t31 (trial)
     - 826054c
     - from r29's synthesis, floorplan and grid, flow of 8a85682 at 4 threads, to global route
     - 89,352 at global route
     - -8.3 (global route gate, SS)
     - not read
     - -8.6 (global route gate)
     - 0
     - not routed
     - 56,990
   * - r31
     - 826054c
     - make signoff from an empty build folder at 110991c, routed, sign-off; make signoff again at 38ef0ba for the
       pending rows, with every stage up to date
     - 93,849 final
     - +9.9 (flow report, SS)
     - 0
     - +5.0 (fast, emu_clk)
     - 0
     - 0 (router and sign-off routing check)
     - 56,990
   * - r32
     - 826054c
     - make signoff from an empty build folder at 7d0114d, stopped at the macro clock stage; make signoff again at
       f11b7b5 from that stage on, routed, sign-off
     - 93,533 final
     - +7.8 (flow report, SS)
     - 0
     - +6.8 (fast, emu_clk)
     - 0
     - 0 (router and sign-off routing check)
     - 56,990
   * - r33
     - 826054c
     - make signoff from an empty build folder at ecd0a15, default thread counts, routed, sign-off
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 0 (sign-off routing check)
     - 56,990
   * - r34
     - 826054c
     - make signoff at 71fd6f4 in a copy of r33's build folder, from the ECO route on, routed, sign-off; make
       signoff again at 64e7329
     - 94,327 final
     - +7.1 (sign-off, SS)
     - 0
     - -0.3 (SS, tx lane hold against tx_fclk)
     - 0
     - 0 (router and sign-off routing check)
     - 56,990

Records
-------

- `r01: first synthesis <r01_synthesis.rst>`_
- `r02: clock-gated buffers and eight MSHRs <r02_placement.rst>`_
- `r03: timing repair at placement <r03_timing_repair.rst>`_
- `r04: clock trees and a first global route <r04_cts.rst>`_
- `r05: bank gate enables from flops and a new slot selection <r05_rtl_timing.rst>`_
- `r06: channels across the macro arrays, hold repaired by mode <r06_channels.rst>`_
- `r07: the frozen RTL routed <r07_frozen.rst>`_
- `r08: denser straps on the small macros, shift repair behind the gates, and the ECO stage <r08_grid_eco.rst>`_
- `r09: lane trunks and an SLVT tree, stopped at global route <r09_trunks.rst>`_
- `r10: make signoff from an empty build folder <r10_make_signoff.rst>`_
- `r11: balanced gate groups on the lane trunks, stopped at global route <r11_clock_groups.rst>`_
- `r12: TX output cell against tx_fclk <r12_tx_cell.rst>`_
- `r13: the new TX output cell routed, with the tree stage of r14 <r13_new_tx_cell.rst>`_
- `r14: lane trunks and a buffer after each scan mux, up to global route <r14_lane_trunks.rst>`_
- `r15: an ECO in two passes, each with its own route, on r10 <r15_eco_passes.rst>`_
- `r16: make signoff on the new TX output cell and the lane trunks <r16_make_signoff.rst>`_
- `r17: threshold swaps after the ECO route <r17_swap_stage.rst>`_
- `r18: the ECO without leaf splits and with estimates for changed nets <r18_eco_estimates.rst>`_
- `r19: core_clk as an H-tree with a head for every cluster of registers <r19_core_tree.rst>`_
- `r20: tx lanes against tx_fclk, and the rx lane taps <r20_tx_lanes.rst>`_
- `r21: placement estimates for the ECO's new nets, in the flow <r21_eco_estimates_flow.rst>`_
- `r22: make signoff from an empty build folder for release 1.0 <r22_release.rst>`_
- `r23: make signoff from an empty build folder at the release commit <r23_rebuild.rst>`_
- `r24: core_clk tree attempts on r22's stitched database <r24_core_tree_attempts.rst>`_
- `r25: make signoff from an empty build folder for release 1.0 <r25_release.rst>`_
- `r26: clock trunks on M6 and M7 and a slew pass after the ECO route <r26_release.rst>`_
- `r27: rx capture flops at their pins, macro pin keep-out, lane taps kept whole, hold pass in a full run <r27_release.rst>`_
- `r28: make signoff on the RTL with the reset read as data mended and write-backs every four cycles <r28_release.rst>`_
- `r29: make signoff on the RTL with the restart taken from the reset synchronizer's output <r29_release.rst>`_
- `r30: the tx_clk scan mux at its pin, gate copies and tap balance, trials t30 and t31 <r30_tree_mends.rst>`_
- `r31: make signoff with the tx lanes split by bits and the lane stage <r31_release.rst>`_
- `r32: make signoff with the macro clock stage <r32_release.rst>`_
- `r33: make signoff at the default thread counts with the pin lookup by name <r33_release.rst>`_
- `r34: slew passes that split a net by a copy of its driver <r34_release.rst>`_
- `mutants and their survivors <mutants.rst>`_
