# MDM block

The MDM block is the serial memory device of the emulator speed-bridge chip. It terminates one host link of
eight DDR lanes each way, serves tagged 64-byte reads and full-line writes from a 32 KB four-way write-back
cache, and fetches and writes back lines over a 125 MHz emulator port. It is built in ASAP7 at a 1.0625 GHz core
clock as a flat hard macro with 23 SRAM macros, and the chip holds two copies of it.

![Routed block, run r07, M2 to M5: the data banks in four columns east of centre with channels between the rows, the line buffers north of centre, the tags and the OTT on the south side](runs/r07_frozen/routed.png)

The specification is in [doc/](doc/index.rst): the interface seen at the ports and registers, the
specification with its floorplan and clocking, the microarchitecture, integration notes, the protocol models
and the review table. Run records are in [runs/](runs/runs.rst).

## Status

Not signed off. The RTL is frozen at commit 384a897, with the outline derived from it in the specification
(core 301.968 um by 188.730 um, die 306.288 um by 193.050 um). The testbench passes all eleven runs, and the flow
of the frozen RTL runs to a routed database without router violations and a GDS (run r07). After extraction,
setup misses by 50.1 ps on one core_clk endpoint and hold by 14.3 ps at the fast corner, which an ECO stage has
yet to repair, and a whole sign-off run has not landed. Every figure rests on the kit's typical-only SRAM
views, and those before routing on estimated parasitics, so all are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| read-hit latency | 24 core cycles | 18 (bench, `test=latency`) | bench, RTL of 8bf8de2 |
| read-hit throughput | 3.0 core cycles a line | 2.83 (3,400 cycles for 1,200 lines) | bench, RTL of 8bf8de2 |
| line and branch coverage | 90% | passes (`signoff run --only coverage`, in CI) | CI, 5655263 |
| core_clk setup at the slow corner, placed | about -47 ps (5% of the period) | +11.9 ps after repair | r07, 384a897 |
| SLVT share | 32% of cells | 30.7% placed, 28.8% routed | r07, 384a897 |
| starting utilization | 52% | 52.07% (frozen outline) | r07, 384a897 |
| static IR drop, macros alone on the floorplan | 3% | 1.55% (estimate) | r06, 3bbbc14 |
| placed cells (planned size corrected) | about 50,000 planned | 83,747 | r07, 384a897 |
| core_clk setup after the clock tree, slow | 0 ps | +7.5 ps | r07, 384a897 |
| hold after the clock tree, fast | 0 ps | -29.0 ps (172 endpoints, left to global route) | r07, 384a897 |
| core_clk setup at global route, slow | 0 ps | +0.6 ps | r07, 384a897 |
| hold at global route, fast | 0 ps | -2.0 ps (5 rx_clk endpoints) | r07, 384a897 |
| global routing overflow | 0 | 0 on the route after the last repair | r07, 384a897 |
| detailed routing violations | 0 | 0 (router) | r07, 384a897 |
| core_clk setup after routing, slow (own extraction) | 0 ps | -50.1 ps, 1 endpoint; rx_clk -14.2 ps, 4 endpoints | r07, 384a897 |
| hold after routing, fast (own extraction) | 0 ps | -14.3 ps, 161 core_clk endpoints | r07, 384a897 |
| rx_clk lane capture spread, one lane and all lanes | 20 ps, 60 ps | 34.5 to 38.8 ps a lane over both edges, 42.5 ps over all lanes (own check, routed); 5.1 to 9.4 ps over the 17 falling-edge flops (tree report) | r07, 384a897 |
| rx_clk insertion | 180 ps | 269 ps mean (tree report), 292 ps max with derates (own check, routed) | r07, 384a897 |
| tx_clk insertion | 250 ps | 265 ps max (tree report), 261 ps with derates (own check, routed) | r07, 384a897 |
| core_clk skew and insertion | 80 ps, 350 ps | 146 ps, 529 ps mean (tree report); 127 ps, 574 ps max with derates (own check, routed) | r07, 384a897 |
| TX data-to-tx_fclk skew at the pins | 60 ps | 113 to 193 ps at the slow corner, routed and extracted (own check) | r07, 384a897 |
| scan chains | 16, balanced | 16 chains of 1,222 or 1,223 flops, 4 lockup latches | r07, 384a897 |

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command; only `SIGNOFF PASS` is
signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, and Rumur (Debian package `rumur`) for the protocol models.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: the bench and its mutants through `signoff run --only lock,design,bench,mutants`, line and branch coverage, the flow through placement, the floorplan and scan rule check, and `signoff run --early` on the stitched database |
| `make bench` | the testbench on the RTL through sign-off |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan rules |
| `make ir-floorplan` | early IR run on the floorplan with macro power alone |
| `make scan`, `make check-scan` | stitch the scan chains, and flush every chain of the netlist in simulation |
| `make cts`, `make grt`, `make route`, `make final`, `make gds` | clock trees, global routing with repair and its readiness gate, detailed routing, fill and the GDS |
| `make signoff` | every result from the committed files, the own checks on the routed layout and the whole `signoff run`; output in `build/signoff/` |
| `make check-clocks` | lane spread and skew, insertion, core skew, SLVT share and utilization on the routed database, at every corner in both modes |
| `make check-reset` | four-state reset simulation of the RTL in Icarus |
| `make model` | the two Murphi protocol models (not in CI) |

`build/` may be a link to a folder outside the checkout. Every result is rebuilt from the committed files.

## Closed and open

Closed: the RTL at full size and its freeze, the testbench with its figures, mutants and coverage in CI, the
protocol models, constraints for both modes on the stitched database (the early run fails only on the shift-mode
port budgets that the limits lack), the flow through placement with placed core_clk timing met, scan stitching
with a passing flush, clock trees with setup met at the slow corner, and the own clock and cell checks at every
corner and mode, global routing of the frozen RTL without overflow and with setup met, and its detailed routing
without router violations and the GDS (run r07).

Open: timing after routing (setup -50.1 ps, hold -14.3 ps, for an ECO stage), every clock insertion, core_clk skew
and the TX skew at the pins (the trees need own trunks, and part of the TX skew is in the output cell's inverted
path), the hand-off views and a whole sign-off run. The shift-mode port budgets are
missing from the locked limits, which `signoff/pending` lists with its reason. The planned 50,000 cells are
corrected to about 84,000 placed, because `MSHR_ENTRIES` is already at the end of its range (run r02).
