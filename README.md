# MDM block

The MDM block is the serial memory device of the emulator speed-bridge chip. It terminates one host link of
eight DDR lanes each way, serves tagged 64-byte reads and full-line writes from a 32 KB four-way write-back
cache, and fetches and writes back lines over a 125 MHz emulator port. It is built in ASAP7 at a 1.0625 GHz core
clock as a flat hard macro with 23 SRAM macros, and the chip holds two copies of it.

![Routed block, run r28, M2 to M5: the data banks in four columns east of centre with channels between the rows, the line buffers north of centre, the tags and the OTT on the south side, the rx capture cells along the west edge beside their pins](runs/r28_release/routed.png)

The specification is in [doc/](doc/index.rst): the interface seen at the ports and registers, the
specification with its floorplan and clocking, the microarchitecture, integration notes, the protocol models
and the review table. Run records are in [runs/](runs/runs.rst).

## Status

Release 1.0 is commit 10f3274, and it is not signed off. Its flow, constraints and RTL are those of commit
7ce8be1, from which run r25 built every result. The RTL was frozen at commit 384a897, with the outline
derived from it in the specification (core 301.968 um by 188.730 um, die 306.288 um by 193.050 um). After the
freeze, commit ac62eb5 rebuilt the TX output cell, with r10's tx lane misses as the reason (run r12), and commit
8c8fc33 mended two RTL faults (review rows R38 and R39). The outline stays frozen.

Commit 8c8fc33 takes every synchronized reset that registers read as data, where the reset does not clear them,
through a second two-flop synchronizer in their domain, or leaves one register to decide on it
(*Microarchitecture*, Resets). `make check-reset-rule` lists each such register and fails on any without a reason
in its allow list; on the RTL before the mend it failed. The same commit lets back-to-back write-backs leave one
line every four `emu_clk` cycles (`test=drain`: 4.00, against 6.00 before).

The figures below come from run r28 (`runs/r28_release.rst`): `make signoff` from an empty build folder in a
fresh clone at commit 65715cd, with the RTL of 8c8fc33 and r27's flow. The slew pass stopped on a hold cell that it
held while the resizer had to buffer in front of it. Commit 0c016b7 fixed that, the pass was run again by hand on
the same ECO route, and `make signoff` went on from the swap stage. Commit ad3f2b8 wrote `signoff/pending` from
the run's final database before its sign-off step read the file. The sign-off step ended in SIGNOFF FAIL: slack is
open on the listed tx lane items alone, and crossings failed on two items that no row lists. In 8c8fc33 the first
stage of the core-emulator reset synchronizer fed `emu_restart` besides its second stage, a metastability hazard
that the mend had brought in, and one TX FIFO pointer bit that r28's synthesis merged differently was not in the
crossing list. Commit 826054c takes `emu_restart` from the synchronizer's output and lists the bit. No layout run
has the RTL of 826054c yet, so the layout figures are those of 8c8fc33.

Sign-off passes setup and hold inside the block at every corner in both modes, the emulator, APB and shift-mode
ports, electrical, routing, IR drop, drc, lvs, equivalence, gate-level simulation, clocks and power. What fails is
the two crossings items above, the tx lanes against `tx_fclk`, and in the own checks core_clk skew with the macro
clock pins, core_clk insertion and rx_clk insertion. Sign-off's figures are in `runs/signoff.csv`, and every
failing item but the two crossings items is in `signoff/pending`.

The tree sessions no longer run `optimize_mirroring`, the cause found for two runs at one thread count that
differed (review row R32): without it, two runs of the tree stage and global routing from one stitched database at
2 threads wrote identical databases (trial t22 in r26's record). No whole run has been repeated to check it, and
a run on another thread count is a different run.

Every figure rests on the kit's typical-only SRAM views, so all timing and power figures are estimates. The trial
patches under `runs/` apply to the commit that their run record names, and no build or CI step reads them.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| read-hit latency | 24 core cycles | 18 (bench, `test=latency`) | bench, RTL of 8c8fc33 |
| read-hit throughput | 3.0 core cycles a line | 2.83 (3,400 cycles for 1,200 lines) | bench, RTL of 8c8fc33 |
| write-back drain rate | one line per 4 `emu_clk` cycles (32 ns) | 4.00 cycles a line over 495 back-to-back write-backs (bench, `test=drain`; 6.00 before 8c8fc33) | bench, RTL of 8c8fc33 |
| line and branch coverage | 90% | passes (`signoff run --only coverage`, in CI and in sign-off) | r28, 65715cd |
| synthesized cells, sign-off size check | 75,000, buffers and ties aside (1.5 times the 50,000 planned) | 73,141 (79,367 with buffers and ties) | r28, 65715cd |
| placed cells | about 50,000 | 94,074 routed: missed | r28, 65715cd |
| setup at SS, TT and FF, sign-off, func | 0 ps | passes inside the block | r28, 65715cd |
| hold at SS, TT and FF, sign-off, func and shift | 0 ps | passes | r28, 65715cd |
| shift-mode port timing against the tester budgets | 0 ps | passes | r28, 65715cd |
| tx lanes against tx_fclk, sign-off | 0 ps | -13.2 ps setup on 116 bits and -2.7 ps hold on 26 at SS, -5.3 ps setup on 60 at TT, -0.8 ps setup on 2 at FF (r27: -8.2 ps, -2.4 ps, -1.3 ps, FF passed) | r28, 65715cd |
| signal slew, sign-off | 320 ps | passes | r28, 65715cd |
| static IR drop, sign-off | 3% | passes on both rails | r28, 65715cd |
| clock-pin slew at TT, sign-off | 60 ps | passes | r28, 65715cd |
| SLVT share | 32% of cells | 31.0% routed (own check) | r28, 65715cd |
| starting utilization | 52% | 52.0% (frozen outline); 58.6% routed | r28, 65715cd |
| detailed routing violations | 0 | 0 in every route and in sign-off's routing check | r28, 65715cd |
| rx_clk lane capture spread, one lane and all lanes | 20 ps, 60 ps | 2.8 to 15.6 ps a lane and 19.2 ps over all lanes at SS, passes at TT and FF (own check) | r28, 65715cd |
| rx_clk insertion | 180 ps | 192.0 ps at SS, 148.9 ps at TT, 127.0 ps at FF (own check; r27: 185.0 ps at SS) | r28, 65715cd |
| tx_clk insertion | 250 ps | 185.0 ps at SS (own check) | r28, 65715cd |
| core_clk skew, registers | 80 ps | 79.2 ps at SS, 59.9 ps at TT, 52.3 ps at FF (own check; r27: 92.7 ps at SS) | r28, 65715cd |
| core_clk skew, macro clock pins included | 80 ps | 120.3 ps at SS, 92.6 ps at TT, 80.5 ps at FF (own check; r27: 121.9 ps at SS) | r28, 65715cd |
| core_clk insertion | 350 ps | 405.1 ps at SS, 322.0 ps at TT, 281.2 ps at FF (own check; r27: 412.4 ps at SS) | r28, 65715cd |
| TX data-to-tx_fclk skew at the pins | 60 ps | 44.9 to 54.6 ps at SS (own check) | r28, 65715cd |
| scan chains | 16, balanced | 16 chains of 1,222 or 1,223 flops, 4 lockup latches; all shift clean in the final netlist | r28, 65715cd |
| reset read as data | every register with a written reason | passes (`make check-reset-rule`; fails on the RTL before 8c8fc33) | RTL of 826054c |
| clock and reset crossings, sign-off | every crossing listed with its scheme | 2 items fail: stage 1 of `u_core_emu_reset_sync` feeds `emu_restart`, and `u_transmit.u_fifo.rd_binary[2]` is unlisted (both mended in 826054c, not laid out) | r28, 65715cd |
| hand-off views against the layout | model within its tolerance of the flat timing | passes at SS and FF, layout check passes (`make check-views`) | r28, 65715cd |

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
with their checks and the whole sign-off run (r28). Sign-off passes setup and hold inside the block at every corner
in both modes, the emulator, APB and shift-mode port budgets, signal slew, routing, the size check, and its
structure, grid, ir, clocks, lvs, drc, equiv, gatesim and power checks. The own checks pass the rx
capture spread of every lane and over all lanes, the TX skew at the pins, the tx_clk insertion, the SLVT share, the
scan flush, the four-state reset and the reset rule, core_clk register skew at every corner, and core_clk and
rx_clk insertion at TT and FF. The hand-off views (`make views`: GDS, LEF with its supply pins, Liberty at SS, TT
and FF one session each with a min library of early clock-to-output delays for each, scan netlist and chain
description, SPEF and both modes' SDC) are built by the same run.

Open without a pending row: sign-off's crossings check on r28 (two items, described under Status). The RTL
of 826054c mends both, and the next step is a `make signoff` from an empty build folder at that commit.

Open, each with its figure in `signoff/pending`, after at least three well-founded attempts:
- The tx lanes against `tx_fclk` in sign-off: -13.2 ps of setup at SS, -5.3 ps at TT, -0.8 ps at FF, and -2.7 ps
  of hold at SS (r28; the best figures are -8.1 ps and -1.1 ps in r25, -1.4 ps in r26, and FF passed in r25 to
  r27). With the locked 30 ps of setup uncertainty against the 60 ps output budget and no common-path credit, each
  stage from `tx_clk` reads 10 to 35% apart between its early and late path, which leaves about 9 ps of lane tap
  spread and the late falling edge of `tx_fclk` over the window (run r20). Attempts: r12's output cell, r14's lane
  trunks, r20's balanced taps and fast output cells.
- core_clk skew with the macro clock pins (120.3 ps at SS, 92.6 ps at TT, 80.5 ps at FF) and insertion (405.1 ps
  at SS; the best figure is r28's); over the registers alone the skew passes at every corner in r28 (79.2 ps at SS),
  and the insertion passes at TT and FF. The macros' clock pins sit at the early end, and the latest registers sit
  behind a gate copy and the buffer that a slow-net split adds after it. Attempts: the H-tree with a head for every
  cluster (r19), three other structures (r24: smaller clusters, a four-way H-tree, 64 taps), gate sizing with head
  balance (r24, and t18 in r26), and the trunk on M6 and M7 (r26).
- rx_clk insertion (192.0 ps at SS against 180 ps; the best figure is 185.0 ps in r27), set by the receive FIFO's
  gated entries with the capture flops beside their pins. Attempts: r20's lane tap search, r26's trunk on M6 and
  M7, r27's capture flops at the pins, and r27's trials t27 to t30, in which each FIFO gate drove its leaf buffers
  directly, from beside the multiplexer or from their middle, as ICGx4 or ICGx8DC (no faster: the gate's delay
  grows by what the buffer level saved).
- Placed cells: the requirements give about 50,000, and r28 routes 94,074, because `MSHR_ENTRIES` is already at
  the end of its range (run r02). The sign-off size check, which counts synthesized cells without buffers and ties
  against 1.5 times the 50,000, passes at 73,141.
