# MDM block

The MDM block is the serial memory device of the emulator speed-bridge chip. It terminates one host link of
eight DDR lanes each way, serves tagged 64-byte reads and full-line writes from a 32 KB four-way write-back
cache, and fetches and writes back lines over a 125 MHz emulator port. It is built in ASAP7 at a 1.0625 GHz core
clock as a flat hard macro with 23 SRAM macros, and the chip holds two copies of it.

![Routed block, run r22, M2 to M5: the data banks in four columns east of centre with channels between the rows, the line buffers north of centre, the tags and the OTT on the south side](runs/r22_release/routed.png)

The specification is in [doc/](doc/index.rst): the interface seen at the ports and registers, the
specification with its floorplan and clocking, the microarchitecture, integration notes, the protocol models
and the review table. Run records are in [runs/](runs/runs.rst).

## Status

Release 1.0 is commit 8e0806a, and it is not signed off. Its flow, constraints and RTL are those of commit
5039d10, from which run r22 built every result. The RTL was frozen at commit 384a897, with the outline
derived from it in the specification (core 301.968 um by 188.730 um, die 306.288 um by 193.050 um). After the
freeze, commit ac62eb5 rebuilt the TX output cell, with r10's tx lane misses as the reason (run r12), and the
outline stays frozen.

The figures below come from run r22: `make signoff` from an empty build folder at commit 5039d10, which built
synthesis, placement, scan, the clock trees, global and detailed routing, the ECO and its route, the threshold
swaps, fill, the GDS, the own checks, the hand-off views with their checks and the whole `signoff run`. The
router reports no violations after detailed routing and after the ECO route.

`make signoff` itself ended in SIGNOFF FAIL on two items that no pending row covered: a shift-mode crossing
entry for the raw resets that matched nothing once the shift constraints held them constant, and -0.3 ps of tx
lane setup at FF. Commit 8e0806a removed the entry and listed the FF row, and `signoff run` was then run again on
the same build folder. It ended in SIGNOFF OPEN: 27 checks pass, and slack fails only on the tx lane items that
`signoff/pending` lists. `signoff run --release` on the same build ends in SIGNOFF FAIL on those items. Setup and hold inside the block pass at every corner in both modes, and so do
the shift-mode ports against the locked tester budgets, the clock-pin and signal slew, IR drop, drc, lvs, routing,
equivalence, gate-level simulation, crossings and power. What fails is the tx lanes against `tx_fclk`, and in the
own checks core_clk skew and insertion, rx_clk insertion, one rx lane and the SS Liberty model against the flat
timing. Sign-off's figures are in `runs/signoff.csv`, and every failing item is in `signoff/pending`.

Every figure rests on the kit's typical-only SRAM views, so all timing and power figures are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| read-hit latency | 24 core cycles | 18 (bench, `test=latency`) | bench, RTL of 8bf8de2 |
| read-hit throughput | 3.0 core cycles a line | 2.83 (3,400 cycles for 1,200 lines) | bench, RTL of 8bf8de2 |
| line and branch coverage | 90% | passes (`signoff run --only coverage`, in CI and in sign-off) | r22, 5039d10 |
| setup at SS, TT and FF, sign-off, func | 0 ps | passes inside the block | r22, 5039d10 |
| hold at SS, TT and FF, sign-off, func and shift | 0 ps | passes (r17: -1.6 ps at FF from `scan_in[11]`) | r22, 5039d10 |
| shift-mode port timing against the tester budgets | 0 ps | passes | r22, 5039d10 |
| tx lanes against tx_fclk, sign-off | 0 ps | -12.8 ps setup on 111 bits and -2.1 ps hold on 22 at SS, -4.9 ps setup at TT, -0.3 ps at FF on one bit (r17: -23.7 ps, -4.1 ps) | r22, 5039d10 |
| static IR drop, sign-off | 3% | passes on both rails | r22, 5039d10 |
| clock-pin slew at TT, signal slew, sign-off | 60 ps, 320 ps | passes | r22, 5039d10 |
| SLVT share | 32% of cells | 30.0% routed (own check) | r22, 5039d10 |
| starting utilization | 52% | 52.0% (frozen outline); 58.5% routed | r22, 5039d10 |
| placed cells (planned size corrected) | about 50,000 planned | 94,563 routed | r22, 5039d10 |
| detailed routing violations | 0 | 0 (router, after the route and after the ECO route) | r22, 5039d10 |
| rx_clk lane capture spread, one lane and all lanes | 20 ps, 60 ps | 5.5 to 21.5 ps a lane at SS (lane 5 over), within 20 ps at TT and FF; 24.5 ps over all lanes (own check) | r22, 5039d10 |
| rx_clk insertion | 180 ps | 187.9 ps at SS, 146.9 ps at TT, 126.4 ps at FF (own check) | r22, 5039d10 |
| tx_clk insertion | 250 ps | 181.5 ps at SS (own check) | r22, 5039d10 |
| core_clk skew | 80 ps | 102.5 ps at SS, 81.2 ps at TT, 70.5 ps at FF (own check; r17: 241.4 ps at SS) | r22, 5039d10 |
| core_clk insertion | 350 ps | 422.9 ps at SS, 338.3 ps at TT, 295.2 ps at FF (own check; r17: 632.1 ps at SS) | r22, 5039d10 |
| TX data-to-tx_fclk skew at the pins | 60 ps | 44.8 to 54.0 ps at SS, 32.1 to 39.3 ps at TT, 26.5 to 32.4 ps at FF (own check) | r22, 5039d10 |
| scan chains | 16, balanced | 16 chains of 1,222 or 1,223 flops, 4 lockup latches; all shift clean in the final netlist | r22, 5039d10 |
| hand-off views against the layout | model within its tolerance of the flat timing | layout check passes; timing passes at FF, and at SS fails on the tx lanes (10.2 ps against 10 ps) and the emulator outputs (`make check-views`) | r22, 5039d10 |

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command; only `SIGNOFF PASS` is
signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, and Rumur (Debian package `rumur`) for the protocol models.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: the bench and its mutants through `signoff run --only lock,design,bench,mutants`, line and branch coverage, the proofs, the flow through placement, the floorplan and scan rule check, and `signoff run --early` on the stitched database |
| `make proofs` | the SBY proof that the tx reset release reaches no lane before the second rising edge, on which the lane multicycles rest |
| `make bench` | the testbench on the RTL through sign-off |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan rules |
| `make ir-floorplan` | early IR run on the floorplan with macro power alone |
| `make scan`, `make check-scan` | stitch the scan chains, and flush every chain of the netlist in simulation |
| `make cts`, `make grt`, `make route`, `make eco`, `make swap`, `make final`, `make gds` | clock trees, global routing with repair and its readiness gate, detailed routing, the ECO repair of the extracted timing on the routed database and its route from the guides, threshold swaps for the last misses with every wire kept, fill and the GDS |
| `make views` | the hand-off views from the final database into `build/flow/views/`: GDS, LEF, Liberty at SS, TT and FF, scan netlist and chain description (`mdm_scan.txt`), SPEF, and the SDC of each mode |
| `make check-views` | the Liberty models against the flat timing of the routed database by port group at SS and FF, and the LEF against the GDS and the pin placement |
| `make signoff` | every result from the committed files, the own checks on the routed layout, the views and their checks, and the whole `signoff run`; output in `build/signoff/`, figures in `runs/signoff.csv` |
| `make check-clocks` | lane spread and skew, insertion, core skew, SLVT share and utilization on the routed database, at every corner in both modes |
| `make check-reset` | four-state reset simulation of the RTL in Icarus |
| `make model` | the two Murphi protocol models (not in CI) |

`build/` may be a link to a folder outside the checkout. Every result is rebuilt from the committed files.

## Closed and open

Closed: the RTL at full size and its freeze, the testbench with its figures, mutants and coverage in CI, the
protocol models, constraints for both modes on the locked budgets with every exception's reason, the proof of the
tx reset release and the assertions on `scan_en` that the scan exceptions rest on, and `make signoff` from an
empty build folder to a routed, repaired and filled database with no router violations, its GDS, the hand-off
views and the whole sign-off run (r22). Sign-off passes setup and hold inside the block at every corner in both
modes, the shift-mode port budgets, and its structure, crossings, grid, ir, electrical, clocks, routing, lvs, drc,
equiv, gatesim and power checks. The own checks pass the TX skew at the pins, the tx_clk insertion, the rx spread over all lanes, the SLVT share, the scan flush and the four-state reset. The hand-off
views (`make views`: GDS, LEF with its supply pins, Liberty at SS, TT and FF one session each, scan netlist and
chain description, SPEF and both modes' SDC) are built by the same run.

Open, each with its figure in `signoff/pending`:
- The tx lanes against `tx_fclk` in sign-off: -12.8 ps of setup at SS (r17: -23.7 ps). With the locked 30 ps of
  setup uncertainty against the 60 ps output budget and no common-path credit, each stage from `tx_clk` reads 10
  to 35% apart between its early and late path, which leaves about 9 ps of lane tap spread and the late falling
  edge of `tx_fclk` over the window (run r20). Attempts: r12's output cell, r14's lane trunks, r20's balanced taps
  and fast output cells.
- core_clk skew (102.5 ps at SS) and insertion (422.9 ps at SS). The H-tree brings the taps in on budget (243 to
  265 ps against 266 ps); the tail is the gate copies and buffers that the slow-net splits give an extra stage
  (run r22). Attempts: r09, r11 and r14 on the stock tree, and the six trials of r19 on the H-tree.
- rx_clk insertion (187.9 ps at SS) and rx lane 5's capture spread (21.5 ps at SS), where lane 6 (23.0 ps in
  r17) now passes (run r20).
- The Liberty models carry late delays only, so the tx lanes against `tx_fclk` and the emulator outputs at SS are
  timed on the netlist with `mdm_func.sdc`.
- The planned 50,000 cells are corrected to about 84,000 placed, because `MSHR_ENTRIES` is already at the end of
  its range (run r02).
