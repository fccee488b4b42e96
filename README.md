# MDM block

The MDM block is the serial memory device of the emulator speed-bridge chip. It terminates one host link of
eight DDR lanes each way, serves tagged 64-byte reads and full-line writes from a 32 KB four-way write-back
cache, and fetches and writes back lines over a 125 MHz emulator port. It is built in ASAP7 at a 1.0625 GHz core
clock as a flat hard macro with 23 SRAM macros, and the chip holds two copies of it.

![Routed block, run r08, M2 to M5: the data banks in four columns east of centre with channels between the rows, the line buffers north of centre, the tags and the OTT on the south side](runs/r08_grid_eco/routed.png)

The specification is in [doc/](doc/index.rst): the interface seen at the ports and registers, the
specification with its floorplan and clocking, the microarchitecture, integration notes, the protocol models
and the review table. Run records are in [runs/](runs/runs.rst).

## Status

Not signed off. The RTL is frozen at commit 384a897, with the outline derived from it in the specification
(core 301.968 um by 188.730 um, die 306.288 um by 193.050 um). The best routed database is run r08 (the flow of
commit b8f001b, no router violations, GDS). A whole `signoff run` on it, with the sign-off configuration
and constraints of commit c630b57 and its figures recorded in `runs/signoff.csv`, ends in SIGNOFF FAIL: 24
checks pass, and slack, clocks and electrical fail, with every failing item listed in `signoff/pending`. The ECO
stage repairs timing on the routed database, but its route has not yet ended clean, so `make signoff` from a
clean checkout stops there for now. Every figure rests on the kit's typical-only SRAM
views, so all timing and power figures are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| read-hit latency | 24 core cycles | 18 (bench, `test=latency`) | bench, RTL of 8bf8de2 |
| read-hit throughput | 3.0 core cycles a line | 2.83 (3,400 cycles for 1,200 lines) | bench, RTL of 8bf8de2 |
| line and branch coverage | 90% | passes (`signoff run --only coverage`, in CI) | CI, 5655263 |
| setup at SS, sign-off, func | 0 ps | -20.4 ps on 4 endpoints | r08, b8f001b |
| hold at FF, sign-off, func | 0 ps | -15.5 ps on 169 endpoints | r08, b8f001b |
| hold at SS and FF, sign-off, shift | 0 ps | -78 ps on 21 and -86 ps on 543 scan links | r08, b8f001b |
| tx lanes against tx_fclk, sign-off | 0 ps | -165 ps setup, -20 ps hold at SS | r08, constraints of 736781e |
| static IR drop, sign-off | 3% | passes on both rails (was 4.01% on VSS in r07) | r08, b8f001b |
| clock-pin slew at TT, sign-off | 60 ps | 99 ps at 131 of 19,585 pins | r08, b8f001b |
| SLVT share | 32% of cells | 26.1% routed (own check) | r08, b8f001b |
| starting utilization | 52% | 52.07% (frozen outline); 59.9% routed | r08, b8f001b |
| placed cells (planned size corrected) | about 50,000 planned | 83,747 | r08, b8f001b |
| detailed routing violations | 0 | 0 (router, and sign-off's routing check) | r08, b8f001b |
| rx_clk lane capture spread, one lane and all lanes | 20 ps, 60 ps | 34.5 to 37.7 ps a lane over both edges, 42.2 ps over all lanes (own check, routed); under 12 ps a lane in r09 at global route | r08, b8f001b |
| rx_clk insertion | 180 ps | 292 ps max with derates (own check, routed); 196 ps in r09 at global route (tree report) | r08, b8f001b |
| tx_clk insertion | 250 ps | 259 ps (own check, routed); 170 ps in r09 at global route (tree report) | r08, b8f001b |
| core_clk skew and insertion | 80 ps, 350 ps | 131 ps, 584 ps (own check, routed) | r08, b8f001b |
| TX data-to-tx_fclk skew at the pins | 60 ps | 114 to 195 ps at SS (own check, routed) | r08, b8f001b |
| scan chains | 16, balanced | 16 chains of 1,222 or 1,223 flops, 4 lockup latches; all shift clean in the final netlist | r08, b8f001b |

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
| `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | clock trees, global routing with repair and its readiness gate, detailed routing, the ECO repair of the extracted timing on the routed database, fill and the GDS |
| `make views` | the hand-off views from the final database into `build/flow/views/` |
| `make signoff` | every result from the committed files, the own checks on the routed layout and the whole `signoff run`; output in `build/signoff/` |
| `make check-clocks` | lane spread and skew, insertion, core skew, SLVT share and utilization on the routed database, at every corner in both modes |
| `make check-reset` | four-state reset simulation of the RTL in Icarus |
| `make model` | the two Murphi protocol models (not in CI) |

`build/` may be a link to a folder outside the checkout. Every result is rebuilt from the committed files.

## Closed and open

Closed: the RTL at full size and its freeze, the testbench with its figures, mutants and coverage in CI, the
protocol models, constraints for both modes with every exception's reason and the proof of the tx reset release
(`make proofs`, in CI), the flow of the frozen RTL to a routed database without router violations and a GDS
(run r08), sign-off's structure, crossings, ir, routing, lvs, equiv and power checks on it (drc passes on the 124 of 620
windows that it samples), the own clock
and cell checks at every corner and mode, and the hand-off views (`make views`: LEF, Liberty at the slow and
fast corners one session each, scan netlist, SPEF, GDS and both modes' SDC).

Open: setup and hold after routing (for the ECO stage, whose route stopped once on a pin without access point
and ended with 213 markers on the retry); the skew between the tx lane cells and the `tx_fclk` cell; clock-pin
slew at TT on gated leaf nets; the slew at the inputs of the emu_clk scan mux and its clone (repair no longer
clones gates); every clock insertion and core_clk skew. A trial tree with own lane trunks (r09) met the rx lane
spread and the tx_clk insertion at global route but missed core_clk setup by 61 ps, because the ungated
registers arrive 121 ps after the gated packer branch. Shift-mode hold repair adds about 8,700 buffers since it
times the registers behind the clock gates. The shift-mode port budgets are missing from the locked limits,
which `signoff/pending` lists with its reason. The planned 50,000 cells are corrected to about 84,000 placed,
because `MSHR_ENTRIES` is already at the end of its range (run r02).
