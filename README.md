# MDM block

The MDM block is the serial memory device of the emulator speed-bridge chip. It terminates one host link of
eight DDR lanes each way, serves tagged 64-byte reads and full-line writes from a 32 KB four-way write-back
cache, and fetches and writes back lines over a 125 MHz emulator port. It is built in ASAP7 at a 1.0625 GHz core
clock as a flat hard macro with 23 SRAM macros, and the chip holds two copies of it.

![Routed block, run r34, M2 to M5: the data banks in four columns east of centre with channels between the rows, the line buffers north of centre, the tags and the OTT on the south side, the rx capture cells along the west edge beside their pins](runs/r34_release/routed.png)

The specification is in [doc/](doc/index.rst): the interface seen at the ports and registers, the
specification with its floorplan and clocking, the microarchitecture, integration notes, the protocol models
and the review table. Run records are in [runs/](runs/runs.rst).

## Status

Release 1.0 is commit 10f3274, built by run r25, and it is not signed off. The RTL was frozen at commit 384a897,
with the outline derived from it in the specification (core 301.968 um by 188.730 um, die 306.288 um by 193.050 um).
Three RTL changes followed the freeze, each with its run record: the TX output cell (ac62eb5) and the reset and
write-back mends of review rows R38 and R39 (8c8fc33, 826054c). The outline stays frozen.

The latest run is r34 (`runs/r34_release.rst`), and the figures below come from it. `make signoff` with the
default thread counts ran at commit 71fd6f4 in a copy of the build folder of run r33, which built the RTL of commit
826054c at commit ecd0a15 from an empty build folder. Every stage up to the ECO was up to date by content, and the
make ran the ECO route, both slew passes and every stage after them, with no step run by hand. The slew passes now
split a net that the resizer leaves over its threshold by a copy of its driver at the far loads, which closed r33's
two slew misses. Commit 64e7329 gave `signoff/pending` r34's figures, and `make signoff` at that commit, in the same
build folder, found every flow stage up to date and ran the own checks and sign-off again. It ended in SIGNOFF OPEN, with 27 checks passing and slack open on the tx lanes at SS alone (setup -5.4 ps on
134 bits, hold -0.3 ps on one bit). The own
clock check fails core_clk insertion (382.9 ps) and rx_clk insertion (187.9 ps) at SS. Sign-off's figures in
`runs/signoff.csv` and the rows of `signoff/pending` are r34's.

The global route repair (`flow/grt_recover.tcl`) did not act in r33, whose global route r34 keeps, because the
route after the tree stage's repair read -16.2 ps of setup, which met its gate. The second slew pass ran inside
`make` in r34 and added 4 cells. The trial patches under `runs/` apply to the commit that their run record names,
and no build or CI step reads them.

Every figure rests on the kit's typical-only SRAM views, so all timing and power figures are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| read-hit latency | 24 core cycles | 18 (bench, `test=latency`) | bench, RTL of 8c8fc33 |
| read-hit throughput | 3.0 core cycles a line | 2.83 (3,400 cycles for 1,200 lines) | bench, RTL of 8c8fc33 |
| write-back drain rate | one line per 4 `emu_clk` cycles (32 ns) | 4.00 cycles a line over 495 back-to-back write-backs (bench, `test=drain`) | bench, RTL of 8c8fc33 |
| line and branch coverage | 90% | passes, 100% of lines and 98.3% of branches (`signoff run --only coverage`, in CI and in sign-off) | r34, 71fd6f4 |
| synthesized cells, sign-off size check | 75,000, buffers and ties aside (1.5 times the 50,000 planned) | 73,122 (79,348 with buffers and ties) | r34, 71fd6f4 |
| placed cells | about 50,000 | 94,327 routed: missed | r34, 71fd6f4 |
| setup at SS, TT and FF, sign-off, func | 0 ps | passes inside the block | r34, 71fd6f4 |
| hold at SS, TT and FF, sign-off, func and shift | 0 ps | passes | r34, 71fd6f4 |
| shift-mode port timing against the tester budgets | 0 ps | passes | r34, 71fd6f4 |
| tx lanes against tx_fclk, sign-off | 0 ps | -5.4 ps setup on 134 bits and -0.3 ps hold on one bit (`tx_lane5[13]`) at SS: missed; setup and hold at TT and FF pass | r34, 71fd6f4 |
| signal slew, sign-off | 320 ps | passes at every corner in both modes, worst 297.0 ps at SS | r34, 71fd6f4 |
| static IR drop, sign-off | 3% | passes on both rails (1.73% VDD, 1.99% VSS) | r34, 71fd6f4 |
| clock-pin slew at TT, sign-off | 60 ps | passes, worst 44.7 ps | r34, 71fd6f4 |
| SLVT share | 32% of cells | 30.7% routed (own check) | r34, 71fd6f4 |
| starting utilization | 52% | 52.1% at the floorplan (floorplan log); 58.6% routed (own check) | r34, 71fd6f4 |
| detailed routing violations | 0 | 0 in every route and in sign-off's routing check | r34, 71fd6f4 |
| rx_clk lane capture spread, one lane and all lanes | 20 ps, 60 ps | 2.5 to 15.3 ps a lane and 15.4 ps over all lanes at SS, passes at TT and FF (own check) | r34, 71fd6f4 |
| rx_clk insertion | 180 ps | 187.9 ps at SS, 146.5 ps at TT, 125.7 ps at FF (own check) | r34, 71fd6f4 |
| tx_clk insertion | 250 ps | 182.8 ps at SS (own check) | r34, 71fd6f4 |
| core_clk skew, registers | 80 ps | 45.6 ps at SS, 38.0 ps at TT, 37.2 ps at FF (own check) | r34, 71fd6f4 |
| core_clk skew, macro clock pins included | 80 ps | 69.4 ps at SS, 57.4 ps at TT, 53.9 ps at FF (own check) | r34, 71fd6f4 |
| core_clk insertion | 350 ps | 382.9 ps at SS, 308.1 ps at TT, 271.9 ps at FF (own check) | r34, 71fd6f4 |
| TX data-to-tx_fclk skew at the pins | 60 ps | 49.8 to 52.1 ps at SS (own check) | r34, 71fd6f4 |
| scan chains | 16, balanced | 16 chains of 1,222 or 1,223 flops, 4 lockup latches; all shift clean in the flush simulation of the stitched netlist (before the clock trees) | r34, 71fd6f4 |
| reset read as data | every register with a written reason | passes (`make check-reset-rule`) | r34, 71fd6f4 |
| clock and reset crossings, sign-off | every crossing listed with its scheme | passes, 7 of 7 items | r34, 71fd6f4 |
| hand-off views against the layout | model within its tolerance of the flat timing | passes at SS and FF, layout check passes (`make check-views`) | r34, 71fd6f4 |

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command; only `SIGNOFF PASS` is
signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, and Rumur (Debian package `rumur`) for the protocol models.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: the bench and its mutants through `signoff run --only lock,design,bench,mutants`, line and branch coverage, the proofs, the pin lookup test, the reset rule check, the flow through placement, the floorplan and scan rule check, and `signoff run --early` on the stitched database |
| `make proofs` | the SBY proof that the tx reset release reaches no lane before the second rising edge, on which the lane multicycles rest |
| `make pin-names` | the flow's lookup of pins by the names that another session wrote (`flow/pin_names.tcl`), on a small netlist with a macro bus pin, a register named from a generate block and a name that is in no netlist |
| `make bench` | the testbench on the RTL through sign-off |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan rules |
| `make ir-floorplan` | early IR run on the floorplan with macro power alone |
| `make scan`, `make check-scan` | stitch the scan chains, and flush every chain of the netlist in simulation |
| `make cts`, `make grt`, `make route`, `make eco`, `make swap`, `make lanes`, `make macro-clocks`, `make final`, `make gds` | clock trees, global routing with repair and its readiness gate, detailed routing, the ECO repair of the extracted timing on the routed database and its route from the guides, a slew and hold pass on that route's extraction in both modes with a second route where it changes the netlist, threshold swaps for the last misses with every wire kept, threshold swaps of the tx lane taps and output cells that centre each lane bit in the `tx_fclk` window, threshold swaps of the macros' clock leaf buffers that bring the early macro clock pins into the registers' skew window, fill and the GDS |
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
with their checks and the whole sign-off run (r33 from an empty build folder, and r34 from r33's ECO route on).
Sign-off passes setup and hold inside the block at every corner in both modes, the emulator, APB and shift-mode port
budgets, the tx lanes' setup and hold at TT and FF, signal slew at every corner, clock-pin slew at TT, routing, the
size check, and its structure, crossings, grid, ir, clocks, lvs, drc, equiv, gatesim and power checks. The own checks pass the rx capture spread of every lane and over all lanes, the
TX skew at the pins, the tx_clk insertion, the SLVT share, the scan flush of the stitched netlist, the four-state reset and the reset rule,
core_clk register skew and core_clk skew with the macro clock pins at every corner, and core_clk and
rx_clk insertion at TT and FF. The hand-off views (`make
views`: GDS, LEF with its supply pins, Liberty at SS, TT and FF one session each with a min library of early
clock-to-output delays for each, scan netlist and chain description, SPEF and both modes' SDC) are built by the
same run.

Open, each with its figure in `signoff/pending` and its attempts in the run records. The listed figures are those
at which each miss was accepted (run r27, and r34 for the tx lanes' hold).
- The tx lanes' setup against `tx_fclk` at SS in sign-off: -5.4 ps on 134 bits, against -8.2 ps listed. The lanes
  get no common-path credit against `tx_fclk`, and in r31 the setup and hold slack of 84 of the 136 bits summed to
  less than zero at SS (down to -2.8 ps), so no centring of a bit in its window passes both. The lane stage centres
  each bit against the listed figures, which puts the shortfall on setup, and in r34 it left one bit short on hold.
- The tx lanes' hold against `tx_fclk` at SS in sign-off: -0.3 ps on one bit (`tx_lane5[13]`), new in r34 and
  listed at that figure, with the same cause.
- core_clk insertion: 382.9 ps at SS against 350 ps (412.4 ps listed), passing at TT and FF.
- rx_clk insertion: 187.9 ps at SS against 180 ps, set by the receive FIFO's gated entries. It is worse than the
  185.0 ps listed, as it was in r33 (188.1 ps).
- Placed cells: the requirements give about 50,000, and r34 routes 94,327, because `MSHR_ENTRIES` is already at
  the end of its range (run r02). The sign-off size check, which counts synthesized cells without buffers and ties
  against 1.5 times the 50,000, passes at 73,122.
- Repeatability: two runs of the tree stage and global routing from one stitched database at 2 threads wrote
  identical databases (r26, trial t22). Runs r31 and r32, at 13 threads and with the same flow up to the lane
  stage, wrote identical netlists and stitched databases, but their tree stages differ from the rx lane tap search
  on, so whole runs do not repeat. The cause was not looked into. r34's ECO route, from r33's database at the
  same thread count, repeated r33's in every line that its log reports.
- The scan flush simulates the netlist of the stitched database, before the clock trees and repairs. The chains
  of the final netlist are traced for the hand-off description but not simulated.
