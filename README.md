# MDM block

The MDM block is the serial memory device of the emulator speed-bridge chip. It terminates one host link of
eight DDR lanes each way, serves tagged 64-byte reads and full-line writes from a 32 KB four-way write-back
cache, and fetches and writes back lines over a 125 MHz emulator port. It is built in ASAP7 at a 1.0625 GHz core
clock as a flat hard macro with 23 SRAM macros, and the chip holds two copies of it.

![Routed block, run r29, M2 to M5: the data banks in four columns east of centre with channels between the rows, the line buffers north of centre, the tags and the OTT on the south side, the rx capture cells along the west edge beside their pins](runs/r29_release/routed.png)

The specification is in [doc/](doc/index.rst): the interface seen at the ports and registers, the
specification with its floorplan and clocking, the microarchitecture, integration notes, the protocol models
and the review table. Run records are in [runs/](runs/runs.rst).

## Status

Release 1.0 is commit 10f3274, built by run r25, and it is not signed off. The RTL was frozen at commit 384a897,
with the outline derived from it in the specification (core 301.968 um by 188.730 um, die 306.288 um by 193.050 um).
Three RTL changes followed the freeze, each with its run record: the TX output cell (ac62eb5) and the reset and
write-back mends of review rows R38 and R39 (8c8fc33, 826054c). The outline stays frozen.

The figures below come from run r29 (`runs/r29_release.rst`), which built the RTL of commit 826054c with the flow
of commit 6b98abc. Its sign-off step ended in SIGNOFF OPEN: 27 checks pass, and slack is open on the listed tx lane
items alone. Sign-off's figures are in `runs/signoff.csv`, and every failing item is in `signoff/pending`.

The flow at this commit places the `tx_clk` scan multiplexer beside its pin, copies a clock gate with a slow net
instead of adding a buffer stage after it, and balances the core_clk taps on the global route. No full run has
used these stages yet, so no figure below comes from them. Trials t30 and t31 ran them from r29's synthesis to the
ECO route and to global route (`runs/r30_tree_mends.rst`).

Every figure rests on the kit's typical-only SRAM views, so all timing and power figures are estimates. The trial
patches under `runs/` apply to the commit that their run record names, and no build or CI step reads them.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| read-hit latency | 24 core cycles | 18 (bench, `test=latency`) | bench, RTL of 8c8fc33 |
| read-hit throughput | 3.0 core cycles a line | 2.83 (3,400 cycles for 1,200 lines) | bench, RTL of 8c8fc33 |
| write-back drain rate | one line per 4 `emu_clk` cycles (32 ns) | 4.00 cycles a line over 495 back-to-back write-backs (bench, `test=drain`) | bench, RTL of 8c8fc33 |
| line and branch coverage | 90% | passes (`signoff run --only coverage`, in CI and in sign-off) | r29, 6b98abc |
| synthesized cells, sign-off size check | 75,000, buffers and ties aside (1.5 times the 50,000 planned) | 73,122 (79,348 with buffers and ties) | r29, 6b98abc |
| placed cells | about 50,000 | 94,219 routed: missed | r29, 6b98abc |
| setup at SS, TT and FF, sign-off, func | 0 ps | passes inside the block | r29, 6b98abc |
| hold at SS, TT and FF, sign-off, func and shift | 0 ps | passes | r29, 6b98abc |
| shift-mode port timing against the tester budgets | 0 ps | passes | r29, 6b98abc |
| tx lanes against tx_fclk, sign-off | 0 ps | -15.3 ps setup on 134 bits and -4.0 ps hold on 34 at SS, -7.2 ps setup on 74 at TT, -2.8 ps setup on 21 at FF | r29, 6b98abc |
| signal slew, sign-off | 320 ps | passes | r29, 6b98abc |
| static IR drop, sign-off | 3% | passes on both rails | r29, 6b98abc |
| clock-pin slew at TT, sign-off | 60 ps | passes | r29, 6b98abc |
| SLVT share | 32% of cells | 30.9% routed (own check) | r29, 6b98abc |
| starting utilization | 52% | 52.06% at the floorplan (floorplan check); 58.6% routed (own check) | r29, 6b98abc |
| detailed routing violations | 0 | 0 in every route and in sign-off's routing check | r29, 6b98abc |
| rx_clk lane capture spread, one lane and all lanes | 20 ps, 60 ps | 2.4 to 15.3 ps a lane and 18.4 ps over all lanes at SS, passes at TT and FF (own check) | r29, 6b98abc |
| rx_clk insertion | 180 ps | 183.8 ps at SS, 142.0 ps at TT, 121.1 ps at FF (own check) | r29, 6b98abc |
| tx_clk insertion | 250 ps | 206.5 ps at SS (own check) | r29, 6b98abc |
| core_clk skew, registers | 80 ps | 99.2 ps at SS, 79.3 ps at TT, 68.8 ps at FF (own check) | r29, 6b98abc |
| core_clk skew, macro clock pins included | 80 ps | 154.8 ps at SS, 121.0 ps at TT, 103.1 ps at FF (own check) | r29, 6b98abc |
| core_clk insertion | 350 ps | 414.5 ps at SS, 332.2 ps at TT, 289.4 ps at FF (own check) | r29, 6b98abc |
| TX data-to-tx_fclk skew at the pins | 60 ps | 46.4 to 55.9 ps at SS (own check) | r29, 6b98abc |
| scan chains | 16, balanced | 16 chains of 1,222 or 1,223 flops, 4 lockup latches; all shift clean in the final netlist | r29, 6b98abc |
| reset read as data | every register with a written reason | passes (`make check-reset-rule`) | r29, 6b98abc |
| clock and reset crossings, sign-off | every crossing listed with its scheme | passes, 7 of 7 items | r29, 6b98abc |
| hand-off views against the layout | model within its tolerance of the flat timing | passes at SS and FF, layout check passes (`make check-views`) | r29, 6b98abc |

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command; only `SIGNOFF PASS` is
signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, and Rumur (Debian package `rumur`) for the protocol models.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: the bench and its mutants through `signoff run --only lock,design,bench,mutants`, line and branch coverage, the proofs, the reset rule check, the flow through placement, the floorplan and scan rule check, and `signoff run --early` on the stitched database |
| `make proofs` | the SBY proof that the tx reset release reaches no lane before the second rising edge, on which the lane multicycles rest |
| `make bench` | the testbench on the RTL through sign-off |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan rules |
| `make ir-floorplan` | early IR run on the floorplan with macro power alone |
| `make scan`, `make check-scan` | stitch the scan chains, and flush every chain of the netlist in simulation |
| `make cts`, `make grt`, `make route`, `make eco`, `make swap`, `make final`, `make gds` | clock trees, global routing with repair and its readiness gate, detailed routing, the ECO repair of the extracted timing on the routed database and its route from the guides, a slew and hold pass on that route's extraction in both modes with a second route where it changes the netlist, threshold swaps for the last misses with every wire kept, fill and the GDS |
| `make views` | the hand-off views from the final database into `build/flow/views/`: GDS, LEF, Liberty at SS, TT and FF with a min library of early clock-to-output delays for each (`mdm_<corner>_early.lib`), scan netlist and chain description (`mdm_scan.txt`), SPEF, and the SDC of each mode |
| `make check-views` | the Liberty models against the flat timing of the routed database by port group at SS and FF, and the LEF against the GDS and the pin placement |
| `make signoff` | every result from the committed files, the own checks on the routed layout, the views and their checks, and the whole `signoff run`; output in `build/signoff/`, figures in `runs/signoff.csv` |
| `make check-clocks` | lane spread and skew, insertion, core skew, SLVT share and utilization on the routed database, at every corner in both modes |
| `make check-reset` | four-state reset simulation of the RTL in Icarus |
| `make check-reset-rule` | finds every register that reads a synchronized reset as data without being cleared by it, and fails on any that `scripts/reset_rule_allow.txt` gives no reason for |
| `make model` | the two Murphi protocol models (not in CI) |

`build/` may be a link to a folder outside the checkout. Every result is rebuilt from the committed files.

## Closed and open

Closed: the RTL at full size and its freeze, the testbench with its figures, mutants and coverage in CI, the
protocol models, constraints for both modes on the locked budgets with every exception's reason, the proof of the
tx reset release and the assertions on `scan_en` that the scan exceptions rest on, the reset rule check, and
`make signoff` from an empty build folder to a routed, repaired and filled database, its GDS, the hand-off views
with their checks and the whole sign-off run (r29). Sign-off passes setup and hold inside the block at every corner
in both modes, the emulator, APB and shift-mode port budgets, signal slew, routing, the size check, and its
structure, crossings, grid, ir, clocks, lvs, drc, equiv, gatesim and power checks. The own checks pass the rx
capture spread of every lane and over all lanes, the TX skew at the pins, the tx_clk insertion, the SLVT share, the
scan flush, the four-state reset and the reset rule, core_clk register skew at TT and FF, and core_clk and rx_clk
insertion at TT and FF. The hand-off views (`make views`: GDS, LEF with its supply pins, Liberty at SS, TT
and FF one session each with a min library of early clock-to-output delays for each, scan netlist and chain
description, SPEF and both modes' SDC) are built by the same run.

Open, each with its figure in `signoff/pending` and its attempts in the run records:
- The tx lanes against `tx_fclk` in sign-off: -15.3 ps of setup at SS, -7.2 ps at TT, -2.8 ps at FF, and -4.0 ps
  of hold at SS. With the locked 30 ps of setup uncertainty against the 60 ps output budget and no common-path
  credit, each stage from `tx_clk` reads 10 to 35% apart between its early and late path, which leaves about 9 ps
  of lane tap spread and the late falling edge of `tx_fclk` over the window (r20). The listed figures are r27's
  (-8.2 ps at SS, -1.3 ps at TT, FF passing, -2.4 ps of hold), and r29 is worse than each of them.
- core_clk skew over the registers at SS (99.2 ps), with the macro clock pins (154.8 ps at SS, 121.0 ps at TT,
  103.1 ps at FF), and insertion (414.5 ps at SS, passing at TT and FF). The macros' clock pins sit at the early
  end. The listed figures are r27's (92.7 ps, 121.9, 95.6 and 82.0 ps, and 412.4 ps), and r29 is worse than each.
- rx_clk insertion (183.8 ps at SS against 180 ps), set by the receive FIFO's gated entries.
- Placed cells: the requirements give about 50,000, and r29 routes 94,219, because `MSHR_ENTRIES` is already at
  the end of its range (run r02). The sign-off size check, which counts synthesized cells without buffers and ties
  against 1.5 times the 50,000, passes at 73,122.
- Repeatability: two runs of the tree stage and global routing from one stitched database at 2 threads wrote
  identical databases (r26, trial t22). No whole run has been repeated, and a run on another thread count is a
  different run.
