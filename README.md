# MDM block

The MDM block is the serial memory device of the emulator speed-bridge chip. It terminates one host link of
eight DDR lanes each way, serves tagged 64-byte reads and full-line writes from a 32 KB four-way write-back
cache, and fetches and writes back lines over a 125 MHz emulator port. It is built in ASAP7 at a 1.0625 GHz core
clock as a flat hard macro with 23 SRAM macros, and the chip holds two copies of it.

![Routed block, run r26, M2 to M5: the data banks in four columns east of centre with channels between the rows, the line buffers north of centre, the tags and the OTT on the south side](runs/r26_release/routed.png)

The specification is in [doc/](doc/index.rst): the interface seen at the ports and registers, the
specification with its floorplan and clocking, the microarchitecture, integration notes, the protocol models
and the review table. Run records are in [runs/](runs/runs.rst).

## Status

Release 1.0 is commit 10f3274, and it is not signed off. Its flow, constraints and RTL are those of commit
7ce8be1, from which run r25 built every result. The RTL was frozen at commit 384a897, with the outline
derived from it in the specification (core 301.968 um by 188.730 um, die 306.288 um by 193.050 um). After the
freeze, commit ac62eb5 rebuilt the TX output cell, with r10's tx lane misses as the reason (run r12), and the
outline stays frozen.

Run r25 (`make signoff` from an empty build folder at commit 7ce8be1, `runs/r25_release.rst`) built release 1.0
and ended in SIGNOFF OPEN: slack open on the tx lanes and electrical on 26 scan-enable slew pins, both listed.

The figures below come from run r26, the last full run of the flow as it stands: `make signoff` from an empty
build folder in a fresh clone, with the flow, constraints and RTL of commit 0254334 (the run began at 46820a3, and
0254334, which changes only the slew pass, was pulled in before any stage that reads it; `runs/r26_release.rst`).
It built synthesis, placement, scan, the clock trees, global and detailed routing, the ECO and its route, the slew
pass and its route, the threshold swaps, fill, the GDS, the own checks, the hand-off views with their checks and
the whole `signoff run`. Against r25 it routes the clock trunks on M6 and M7 and adds a slew pass on the ECO
route's extraction. Its sign-off step ended in SIGNOFF FAIL: 26 checks pass, routing fails on two router markers
at one OTT macro pin that `signoff/pending` did not list when the step read it, and slack is open on listed items.
The commits after 0254334 change `signoff/pending` and documents, and commits 568f5f3 to 20647cc add a hold pass
to the last repair stage (review row R34). No full run has taken that pass: trial t24 ran it on r26's ECO route,
and sign-off's slack check then passed hold at every corner in both modes. `signoff/pending` keeps r26's rows
until a full run replaces them.

Sign-off passes setup inside the block at every corner in both modes, hold inside the block everywhere but on
six rx lane 6 inputs at FF and one rx lane 5 scan link in shift mode, the emulator, APB and shift-mode ports,
electrical (slew now included), IR drop, drc, lvs, equivalence, gate-level simulation, crossings, clocks and power.
What fails is the tx lanes against `tx_fclk`, those two hold items, the two routing markers, and in the own checks
core_clk skew and insertion, rx_clk insertion and rx lane 5's capture spread. Sign-off's figures are in
`runs/signoff.csv`, and every failing item is in `signoff/pending`.

The flow does not repeat to the bit (review row R32). Two tree stages from one stitched database at one thread
count differ only in the orientation of two flops that `optimize_mirroring` turns either way, and without it two
runs to global routing were identical (trial t22 in r26's record); that change is not yet in the flow.

Every figure rests on the kit's typical-only SRAM views, so all timing and power figures are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| read-hit latency | 24 core cycles | 18 (bench, `test=latency`) | bench, RTL of 8bf8de2 |
| read-hit throughput | 3.0 core cycles a line | 2.83 (3,400 cycles for 1,200 lines) | bench, RTL of 8bf8de2 |
| line and branch coverage | 90% | passes (`signoff run --only coverage`, in CI and in sign-off) | r26, 0254334 |
| setup at SS, TT and FF, sign-off, func | 0 ps | passes inside the block | r26, 0254334 |
| hold at SS, TT and FF, sign-off, func and shift | 0 ps | -4.5 ps at FF on 6 rx lane 6 inputs (func), -3.2 ps at FF on 1 rx lane 5 scan link (shift), passes elsewhere (r25: passes) | r26, 0254334 |
| shift-mode port timing against the tester budgets | 0 ps | passes | r26, 0254334 |
| tx lanes against tx_fclk, sign-off | 0 ps | -9.2 ps setup on 105 bits and -1.4 ps hold on 17 at SS, -2.2 ps setup on 22 at TT, passes at FF (r25: -8.1 ps, -2.1 ps, -1.1 ps) | r26, 0254334 |
| signal slew, sign-off | 320 ps | passes (r25: 341.6 ps on 26 scan-enable pins at FF) | r26, 0254334 |
| static IR drop, sign-off | 3% | passes on both rails | r26, 0254334 |
| clock-pin slew at TT, sign-off | 60 ps | passes | r26, 0254334 |
| SLVT share | 32% of cells | 30.0% routed (own check) | r26, 0254334 |
| starting utilization | 52% | 52.0% (frozen outline); 58.5% routed | r26, 0254334 |
| placed cells (planned size corrected) | about 50,000 planned | 94,336 routed | r26, 0254334 |
| detailed routing violations | 0 | 2 end-of-line keep-out markers on M4 at one OTT pin (router and sign-off routing check; sign-off drc passes; r25: 0) | r26, 0254334 |
| rx_clk lane capture spread, one lane and all lanes | 20 ps, 60 ps | 4.5 to 23.7 ps a lane at SS (lane 5 over, 20.4 ps at TT, 20.9 ps at FF); 40.6 ps over all lanes (own check; r25: 19.9 ps on lane 5) | r26, 0254334 |
| rx_clk insertion | 180 ps | 188.5 ps at SS, 148.8 ps at TT, 129.5 ps at FF (own check; r25: 187.0 ps at SS) | r26, 0254334 |
| tx_clk insertion | 250 ps | 179.1 ps at SS (own check) | r26, 0254334 |
| core_clk skew, registers | 80 ps | 92.2 ps at SS, 72.2 ps at TT, 61.6 ps at FF (own check; r25: 134.2 ps at SS) | r26, 0254334 |
| core_clk skew, macro clock pins included | 80 ps | 127.8 ps at SS, 99.9 ps at TT, 85.4 ps at FF (own check; r25: 162.0 ps at SS) | r26, 0254334 |
| core_clk insertion | 350 ps | 406.3 ps at SS, 324.3 ps at TT, 281.8 ps at FF (own check; r25: 452.8 ps at SS) | r26, 0254334 |
| TX data-to-tx_fclk skew at the pins | 60 ps | 45.3 to 53.3 ps at SS (own check) | r26, 0254334 |
| scan chains | 16, balanced | 16 chains of 1,222 or 1,223 flops, 4 lockup latches; all shift clean in the final netlist | r26, 0254334 |
| hand-off views against the layout | model within its tolerance of the flat timing | passes at SS and FF, layout check passes (`make check-views`) | r26, 0254334 |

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
| `make cts`, `make grt`, `make route`, `make eco`, `make swap`, `make final`, `make gds` | clock trees, global routing with repair and its readiness gate, detailed routing, the ECO repair of the extracted timing on the routed database and its route from the guides, a slew and hold pass on that route's extraction in both modes with a second route where it changes the netlist, threshold swaps for the last misses with every wire kept, fill and the GDS |
| `make views` | the hand-off views from the final database into `build/flow/views/`: GDS, LEF, Liberty at SS, TT and FF with a min library of early clock-to-output delays for each (`mdm_<corner>_early.lib`), scan netlist and chain description (`mdm_scan.txt`), SPEF, and the SDC of each mode |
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
empty build folder to a routed, repaired and filled database, its GDS, the hand-off views with their checks and
the whole sign-off run (r26). Sign-off passes setup inside the block at every corner in both modes, the emulator,
APB and shift-mode port budgets, signal slew (closed in r26 by the slew pass after the ECO route), and its
structure, crossings, grid, ir, clocks, lvs, drc, equiv, gatesim and power checks. The own checks pass the TX skew
at the pins, the tx_clk insertion, the rx spread over all lanes and of seven lanes, the SLVT share, the scan flush
and the four-state reset, and core_clk register skew and insertion at TT and FF. The hand-off views (`make views`:
GDS, LEF with its supply pins, Liberty at SS, TT and FF one session each with a min library of early
clock-to-output delays for each, scan netlist and chain description, SPEF and both modes' SDC) are built by the
same run and pass their checks at SS and FF.

Open, each with its figure in `signoff/pending`:
- The tx lanes against `tx_fclk` in sign-off: -9.2 ps of setup at SS, -2.2 ps at TT, and -1.4 ps of hold at SS
  (r26). With the locked 30 ps of setup uncertainty against the 60 ps output budget and no common-path credit,
  each stage from `tx_clk` reads 10 to 35% apart between its early and late path, which leaves about 9 ps of lane
  tap spread and the late falling edge of `tx_fclk` over the window (run r20). Attempts: r12's output cell, r14's
  lane trunks, r20's balanced taps and fast output cells.
- Hold at FF on six rx lane 6 inputs (-4.5 ps, func) and one rx lane 5 scan link (-3.2 ps, shift), new in r26.
  The ECO repairs hold before two detailed routes, and the swap stage after them can only swap flavors and judges
  the functional mode alone (review row R34). The hold pass now in the last repair stage closed both on r26's
  database (trial t24); it needs a full run.
- Two end-of-line keep-out markers on M4 at one OTT macro pin in r26's three routes, which sign-off's routing check
  fails (review row R35); not yet worked.
- core_clk skew (92.2 ps at SS over the registers, 127.8 ps with the macro clock pins) and insertion (406.3 ps at
  SS). The trunk on M6 and M7 took 42 and 46 ps off r25's figures. The macros hang about 30 ps ahead of the mean
  register arrival, and the latest registers sit behind a gate copy and the buffer that a slow-net split adds after
  it. Attempts: the H-tree with a head for every cluster (r19), three other structures (r24: smaller clusters, a
  four-way H-tree, 64 taps), gate sizing with head balance (r24, and t18 in r26), and the trunk on M6 and M7 (r26).
- rx_clk insertion (188.5 ps at SS against 180 ps), set by the receive FIFO's gated branches, and rx lane 5's
  capture spread (23.7 ps at SS against 20 ps), which the routed trunk moved from r25's 19.9 ps.
- The flow does not repeat to the bit (review row R32); the cause at a fixed thread count is found (trial t22) and
  its change is not yet in the flow.
- The planned 50,000 cells are corrected to about 84,000 placed, because `MSHR_ENTRIES` is already at the end of
  its range (run r02).
