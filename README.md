# MDM block

The MDM block is the serial memory device of the emulator speed-bridge chip. It terminates one host link of
eight DDR lanes each way, serves tagged 64-byte reads and full-line writes from a 32 KB four-way write-back
cache, and fetches and writes back lines over a 125 MHz emulator port. It is built in ASAP7 at a 1.0625 GHz core
clock as a flat hard macro with 23 SRAM macros, and the chip holds two copies of it.

![Routed block, run r32, M2 to M5: the data banks in four columns east of centre with channels between the rows, the line buffers north of centre, the tags and the OTT on the south side, the rx capture cells along the west edge beside their pins](runs/r32_release/routed.png)

The specification is in [doc/](doc/index.rst): the interface seen at the ports and registers, the
specification with its floorplan and clocking, the microarchitecture, integration notes, the protocol models
and the review table. Run records are in [runs/](runs/runs.rst).

## Status

Release 1.0 is commit 10f3274, built by run r25, and it is not signed off. The RTL was frozen at commit 384a897,
with the outline derived from it in the specification (core 301.968 um by 188.730 um, die 306.288 um by 193.050 um).
Three RTL changes followed the freeze, each with its run record: the TX output cell (ac62eb5) and the reset and
write-back mends of review rows R38 and R39 (8c8fc33, 826054c). The outline stays frozen.

The latest run is r33 (`runs/r33_release.rst`): `make signoff` with the default thread counts in a fresh clone with an empty build folder at commit ecd0a15, with no step run by hand. It ended in SIGNOFF FAIL, with 25 checks passing. The tx lanes' setup at SS stays open (-5.4 ps on 136 bits), and two misses were new in r33: signal slew of 320.2 ps on one pin at SS, and clock-pin slew of 60.5 ps on 3 pins at TT. Both are in `signoff/pending`, and their causes were not looked into. The own clock check reads 70.5 ps of core_clk skew with the macro clock pins at SS (passes), 382.9 ps of core_clk insertion and 188.1 ps of rx_clk insertion at SS (both fail). The table, the picture and the integration notes were not brought to r33.

The figures below come from run r32 (`runs/r32_release.rst`). `make NUM_CORES=13 SIGNOFF_CORES=14 signoff` ran
in a fresh clone with an empty build folder at commit 7d0114d, which built the RTL of commit 826054c. It stopped at
the new macro clock stage, which refused a leaf buffer that drives registers beside its macro. Commit f11b7b5 keeps
such a buffer as it is, and the same command at that commit, in the same clone and build folder, found every stage
up to the lane stage up to date and ran the macro clock stage and everything after it, with no step run by hand.
Its sign-off step ended in SIGNOFF OPEN, with 27 checks passing and slack open on the tx lanes' setup at SS alone.
Commit f068629 gave the pending rows r32's figures, and `make signoff` at that commit, in the same build folder,
found every flow stage up to date and ran the own checks and sign-off again, with the same verdict. Sign-off's
figures in `runs/signoff.csv` and the rows of `signoff/pending` are now r33's.

The global route repair (`flow/grt_recover.tcl`) acted in r32. The route after the tree stage's repair read
-22.5 ps of setup, and the route after one more repair read +11.0 ps, which met its gate. The second slew pass ran
inside `make` and added 4 cells. The trial patches under `runs/` apply to the commit that their run record names,
and no build or CI step reads them.

Every figure rests on the kit's typical-only SRAM views, so all timing and power figures are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| read-hit latency | 24 core cycles | 18 (bench, `test=latency`) | bench, RTL of 8c8fc33 |
| read-hit throughput | 3.0 core cycles a line | 2.83 (3,400 cycles for 1,200 lines) | bench, RTL of 8c8fc33 |
| write-back drain rate | one line per 4 `emu_clk` cycles (32 ns) | 4.00 cycles a line over 495 back-to-back write-backs (bench, `test=drain`) | bench, RTL of 8c8fc33 |
| line and branch coverage | 90% | passes, 100% of lines and 98.3% of branches (`signoff run --only coverage`, in CI and in sign-off) | r32, f11b7b5 |
| synthesized cells, sign-off size check | 75,000, buffers and ties aside (1.5 times the 50,000 planned) | 73,122 (79,348 with buffers and ties) | r32, f11b7b5 |
| placed cells | about 50,000 | 93,533 routed: missed | r32, f11b7b5 |
| setup at SS, TT and FF, sign-off, func | 0 ps | passes inside the block | r32, f11b7b5 |
| hold at SS, TT and FF, sign-off, func and shift | 0 ps | passes | r32, f11b7b5 |
| shift-mode port timing against the tester budgets | 0 ps | passes | r32, f11b7b5 |
| tx lanes against tx_fclk, sign-off | 0 ps | -5.7 ps setup on 134 bits at SS; setup at TT and FF and hold at SS (+0.3 ps) pass | r32, f11b7b5 |
| signal slew, sign-off | 320 ps | passes | r32, f11b7b5 |
| static IR drop, sign-off | 3% | passes on both rails (1.73% VDD, 1.99% VSS) | r32, f11b7b5 |
| clock-pin slew at TT, sign-off | 60 ps | passes | r32, f11b7b5 |
| SLVT share | 32% of cells | 31.0% routed (own check) | r32, f11b7b5 |
| starting utilization | 52% | 52.1% at the floorplan (floorplan log); 58.4% routed (own check) | r32, f11b7b5 |
| detailed routing violations | 0 | 0 in every route and in sign-off's routing check | r32, f11b7b5 |
| rx_clk lane capture spread, one lane and all lanes | 20 ps, 60 ps | 2.4 to 4.7 ps a lane and 8.5 ps over all lanes at SS, passes at TT and FF (own check) | r32, f11b7b5 |
| rx_clk insertion | 180 ps | 184.5 ps at SS, 142.6 ps at TT, 122.2 ps at FF (own check) | r32, f11b7b5 |
| tx_clk insertion | 250 ps | 182.4 ps at SS (own check) | r32, f11b7b5 |
| core_clk skew, registers | 80 ps | 61.4 ps at SS, 51.3 ps at TT, 45.7 ps at FF (own check) | r32, f11b7b5 |
| core_clk skew, macro clock pins included | 80 ps | 80.1 ps at SS, 72.8 ps at TT, 70.0 ps at FF (own check) | r32, f11b7b5 |
| core_clk insertion | 350 ps | 408.9 ps at SS, 331.4 ps at TT, 291.0 ps at FF (own check) | r32, f11b7b5 |
| TX data-to-tx_fclk skew at the pins | 60 ps | 50.4 to 51.6 ps at SS (own check) | r32, f11b7b5 |
| scan chains | 16, balanced | 16 chains of 1,222 or 1,223 flops, 4 lockup latches; all shift clean in the flush simulation of the stitched netlist (before the clock trees) | r32, f11b7b5 |
| reset read as data | every register with a written reason | passes (`make check-reset-rule`) | r32, f11b7b5 |
| clock and reset crossings, sign-off | every crossing listed with its scheme | passes, 7 of 7 items | r32, f11b7b5 |
| hand-off views against the layout | model within its tolerance of the flat timing | passes at SS and FF, layout check passes (`make check-views`) | r32, f11b7b5 |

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
with their checks and the whole sign-off run (r32, in two `make` runs as above). Sign-off passes setup and hold
inside the block at every corner in both modes, the emulator, APB and shift-mode port budgets, the tx lanes' setup at TT and FF and their hold at
every corner, signal slew, routing, the size check, and its structure, crossings, grid, ir, clocks, lvs, drc,
equiv, gatesim and power checks. The own checks pass the rx capture spread of every lane and over all lanes, the
TX skew at the pins, the tx_clk insertion, the SLVT share, the scan flush of the stitched netlist, the four-state reset and the reset rule,
core_clk register skew at every corner, core_clk skew with the macro clock pins at TT and FF, and core_clk and
rx_clk insertion at TT and FF. The hand-off views (`make
views`: GDS, LEF with its supply pins, Liberty at SS, TT and FF one session each with a min library of early
clock-to-output delays for each, scan netlist and chain description, SPEF and both modes' SDC) are built by the
same run.

Open, each with its figure in `signoff/pending` and its attempts in the run records. The listed figures are those
at which each miss was accepted (run r27).
- The tx lanes' setup against `tx_fclk` at SS in sign-off: -5.7 ps on 134 bits, against -8.2 ps listed. The lanes
  get no common-path credit against `tx_fclk`, and in r31 the setup and hold slack of 84 of the 136 bits summed to
  less than zero at SS (down to -2.8 ps), so no centring of a bit in its window passes both. The lane stage centres
  each bit against the listed figures, which puts the shortfall on setup.
- core_clk skew with the macro clock pins at SS: 80.1 ps against 80 ps (121.9 ps listed). It passes at TT
  (72.8 ps) and FF (70.0 ps), and over the registers alone at every corner. The earliest pin is bank
  `u_datapath/g_group[0].g_column[2]`, whose own leaf buffer the macro clock stage already gave the slowest
  flavour.
- core_clk insertion: 408.9 ps at SS against 350 ps (412.4 ps listed), passing at TT and FF.
- rx_clk insertion: 184.5 ps at SS against 180 ps (185.0 ps listed), set by the receive FIFO's gated entries.
- Placed cells: the requirements give about 50,000, and r32 routes 93,533, because `MSHR_ENTRIES` is already at
  the end of its range (run r02). The sign-off size check, which counts synthesized cells without buffers and ties
  against 1.5 times the 50,000, passes at 73,122.
- Repeatability: two runs of the tree stage and global routing from one stitched database at 2 threads wrote
  identical databases (r26, trial t22). Runs r31 and r32, at 13 threads and with the same flow up to the lane
  stage, wrote identical netlists and stitched databases, but their tree stages differ from the rx lane tap search
  on, so whole runs do not repeat. The cause was not looked into.
- The scan flush simulates the netlist of the stitched database, before the clock trees and repairs. The chains
  of the final netlist are traced for the hand-off description but not simulated.
