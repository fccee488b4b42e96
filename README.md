# MDM block

The MDM block is the serial memory device of the emulator speed-bridge chip. It terminates one host link of
eight DDR lanes each way, serves tagged 64-byte reads and full-line writes from a 32 KB four-way write-back
cache, and fetches and writes back lines over a 125 MHz emulator port. It is built in ASAP7 at a 1.0625 GHz core
clock as a flat hard macro with 23 SRAM macros, and the chip holds two copies of it.

![Routed block, run r27, M2 to M5: the data banks in four columns east of centre with channels between the rows, the line buffers north of centre, the tags and the OTT on the south side, the rx capture cells along the west edge beside their pins](runs/r27_release/routed.png)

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

The figures below come from run r27, the last full run of the flow as it stands: `make signoff` from an empty
build folder in a fresh clone at commit 7531c58 (`runs/r27_release.rst`). It built synthesis, placement, scan, the
clock trees, global and detailed routing, the ECO and its route, the slew and hold pass and its route, the
threshold swaps, fill, the GDS, the own checks, the hand-off views with their checks and the whole `signoff run`.
Against r26 it moves the rx capture cells beside their pins, keeps the lane taps whole in the ECO, keeps vias away
from the macros' pin edges in every detailed route, leaves `optimize_mirroring` out of the tree sessions, and runs
the hold pass of the last repair stage. Commit 59ab97e wrote `signoff/pending` from the run's final database before
its sign-off step read the file. Its sign-off step ended in SIGNOFF OPEN: 27 checks pass, and slack is open on
the three listed tx lane items alone. `make signoff` exits non-zero, since the own clock check fails on the listed
core_clk and rx_clk items.

Sign-off passes setup and hold inside the block at every corner in both modes, the emulator, APB and shift-mode
ports, electrical, routing, IR drop, drc, lvs, equivalence, gate-level simulation, crossings, clocks and power.
What fails is the tx lanes against `tx_fclk`, and in the own checks core_clk skew and insertion and rx_clk
insertion. Sign-off's figures are in `runs/signoff.csv`, and every failing item is in `signoff/pending`.

The tree sessions no longer run `optimize_mirroring`, the cause found for two runs at one thread count that
differed (review row R32): without it, two runs of the tree stage and global routing from one stitched database at
2 threads wrote identical databases (trial t22 in r26's record). No whole run has been repeated to check it, and
a run on another thread count is a different run.

Every figure rests on the kit's typical-only SRAM views, so all timing and power figures are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| read-hit latency | 24 core cycles | 18 (bench, `test=latency`) | bench, RTL of 8bf8de2 |
| read-hit throughput | 3.0 core cycles a line | 2.83 (3,400 cycles for 1,200 lines) | bench, RTL of 8bf8de2 |
| line and branch coverage | 90% | passes (`signoff run --only coverage`, in CI and in sign-off) | r27, 7531c58 |
| setup at SS, TT and FF, sign-off, func | 0 ps | passes inside the block | r27, 7531c58 |
| hold at SS, TT and FF, sign-off, func and shift | 0 ps | passes (r26: -4.5 ps at FF on 6 rx lane 6 inputs, -3.2 ps at FF on 1 rx lane 5 scan link) | r27, 7531c58 |
| shift-mode port timing against the tester budgets | 0 ps | passes | r27, 7531c58 |
| tx lanes against tx_fclk, sign-off | 0 ps | -8.2 ps setup on 105 bits and -2.4 ps hold on 25 at SS, -1.3 ps setup on 15 at TT, passes at FF (r26: -9.2 ps, -1.4 ps, -2.2 ps) | r27, 7531c58 |
| signal slew, sign-off | 320 ps | passes | r27, 7531c58 |
| static IR drop, sign-off | 3% | passes on both rails | r27, 7531c58 |
| clock-pin slew at TT, sign-off | 60 ps | passes | r27, 7531c58 |
| SLVT share | 32% of cells | 30.1% routed (own check) | r27, 7531c58 |
| starting utilization | 52% | 52.0% (frozen outline); 58.4% routed | r27, 7531c58 |
| placed cells (planned size corrected) | about 50,000 planned | 94,163 routed | r27, 7531c58 |
| detailed routing violations | 0 | 0 in every route and in sign-off's routing check (r26: 2 end-of-line keep-out markers at one OTT pin) | r27, 7531c58 |
| rx_clk lane capture spread, one lane and all lanes | 20 ps, 60 ps | 3.3 to 6.1 ps a lane and 9.2 ps over all lanes at SS, passes at TT and FF (own check; r26: 23.7 ps on lane 5, 40.6 ps over all lanes) | r27, 7531c58 |
| rx_clk insertion | 180 ps | 185.0 ps at SS, 144.3 ps at TT, 124.1 ps at FF (own check; r26: 188.5 ps at SS) | r27, 7531c58 |
| tx_clk insertion | 250 ps | 179.9 ps at SS (own check) | r27, 7531c58 |
| core_clk skew, registers | 80 ps | 92.7 ps at SS, 73.5 ps at TT, 63.5 ps at FF (own check; r26: 92.2 ps at SS) | r27, 7531c58 |
| core_clk skew, macro clock pins included | 80 ps | 121.9 ps at SS, 95.6 ps at TT, 82.0 ps at FF (own check; r26: 127.8 ps at SS) | r27, 7531c58 |
| core_clk insertion | 350 ps | 412.4 ps at SS, 330.3 ps at TT, 287.7 ps at FF (own check; r26: 406.3 ps at SS) | r27, 7531c58 |
| TX data-to-tx_fclk skew at the pins | 60 ps | 45.8 to 54.2 ps at SS (own check) | r27, 7531c58 |
| scan chains | 16, balanced | 16 chains of 1,222 or 1,223 flops, 4 lockup latches; all shift clean in the final netlist | r27, 7531c58 |
| hand-off views against the layout | model within its tolerance of the flat timing | passes at SS and FF, layout check passes (`make check-views`) | r27, 7531c58 |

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
tx reset release and the assertions on `scan_en` that the scan exceptions rest on, and `make signoff` from an
empty build folder to a routed, repaired and filled database, its GDS, the hand-off views with their checks and
the whole sign-off run (r27). Sign-off passes setup and hold inside the block at every corner in both modes (r26's
two hold items closed by the hold pass), the emulator, APB and shift-mode port budgets, signal slew, routing (r26's
two markers at the OTT pin closed by the macro pin keep-out, review row R35), and its structure, crossings, grid,
ir, clocks, lvs, drc, equiv, gatesim and power checks. The own checks pass the rx capture spread of every lane and
over all lanes (r26's lane 5 miss closed, review rows R36 and R37), the TX skew at the pins, the tx_clk insertion,
the SLVT share, the scan flush and the four-state reset, and core_clk register skew and insertion and rx_clk
insertion at TT and FF. The hand-off views (`make views`: GDS, LEF with its supply pins, Liberty at SS, TT and FF
one session each with a min library of early clock-to-output delays for each, scan netlist and chain description,
SPEF and both modes' SDC) are built by the same run. The cause found for runs at one thread count that differed,
`optimize_mirroring` in the tree sessions, is out of the flow (review row R32).

Open, each with its figure in `signoff/pending`, after at least three well-founded attempts:
- The tx lanes against `tx_fclk` in sign-off: -8.2 ps of setup at SS, -1.3 ps at TT, and -2.4 ps of hold at SS
  (r27; the best figures are -8.1 ps and -1.1 ps in r25 and -1.4 ps in r26). With the locked 30 ps of setup uncertainty against the 60 ps output budget and no common-path credit,
  each stage from `tx_clk` reads 10 to 35% apart between its early and late path, which leaves about 9 ps of lane
  tap spread and the late falling edge of `tx_fclk` over the window (run r20). Attempts: r12's output cell, r14's
  lane trunks, r20's balanced taps and fast output cells.
- core_clk skew (92.7 ps at SS over the registers, 121.9 ps with the macro clock pins) and insertion (412.4 ps at
  SS; the best figures are 92.2 ps and 406.3 ps in r26, and 121.9 ps with the macros in r27); at TT and FF the
  register skew and the insertion pass. The macros hung about 30 ps ahead of the mean
  register arrival in r26, and the latest registers sit behind a gate copy and the buffer that a slow-net split adds after
  it. Attempts: the H-tree with a head for every cluster (r19), three other structures (r24: smaller clusters, a
  four-way H-tree, 64 taps), gate sizing with head balance (r24, and t18 in r26), and the trunk on M6 and M7 (r26).
- rx_clk insertion (185.0 ps at SS against 180 ps, the best figure so far), set by the receive FIFO's gated entries now that the capture
  flops sit beside their pins (161.6 ps at most). Attempts: r20's lane tap search, r26's trunk on M6 and M7, r27's
  capture flops at the pins, and r27's trials t27 to t30, in which each FIFO gate drove its leaf buffers directly,
  from beside the multiplexer or from their middle, as ICGx4 or ICGx8DC (no faster: the gate's delay grows by what
  the buffer level saved).
- The planned 50,000 cells are corrected to about 84,000 placed, because `MSHR_ENTRIES` is already at the end of
  its range (run r02).
