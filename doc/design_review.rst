Design review
=============

The plan of the block was reviewed against its requirements by working concrete cases through it: area and pin
counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the
hazards of the design. Each row below is a fault found with its failing case, and the fix now in the specification.
R13 to R17 are cases found later, whose fixes changed the architecture, R18 to R21 are faults found by
the protocol models and the testbench, R22 to R37 are faults found while closing the layout, R38 and R39 are faults found in the RTL after it, and R40 and R41 are faults in the layout flow found after those. The last column names the test or run that covers each case. Bench runs are named by their ``test`` argument, and the two Murphi models are those of
*Protocol models*.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A write hit to set 5 issues two cycles before a read of set 9. In the cycle in which the write hit must set
       its dirty bit, the read needs the same single-port tag macro. Either the dirty bit or the read is lost.
       Misses and fills write the tags in the same way.
     - high
     - A tag write decided in C2 is made in C3, and nothing issues in C0 in that cycle (rule 3). Read hits write no
       tags, and the hit rate is unchanged.
     - Murphi pipeline model, ``test=mixed``
   * - R2
     - A write miss takes an MSHR that no rule frees without a fetch, and a second write to its line stalls issue
       for good. A write miss over a dirty way needs a victim read and a line write on the same bank port in one
       cycle.
     - high
     - A write miss writes the way invalid with the new tag and reads the victim in C3. It later issues as a fill
       from the write-data buffer, which writes the line dirty, returns its credits and frees the MSHR (rules 5 and
       8).
     - both Murphi models, ``test=writes``
   * - R3
     - The host writes more than 32 KB over dirty lines. Write-backs drain one line per 32 ns, the victim buffer
       fills, and a write miss waiting in the OTT for an MSHR is never woken. After four such writes no write-data
       credit is left.
     - high
     - A request that finds no free MSHR, no free victim entry or all ways held waits in the retry queue, no new
       request issues while it waits, and it retries when one is freed, and no request to its set passes it (rule
       7).
     - Murphi message model (deadlock), ``test=writes`` with a slow emulator
   * - R4
     - Read X misses, the host writes X, then sends hits to other sets. The write stalls all issue for more than 65
       cycles, past the 24-cycle hit bound, and can overtake an older read of X.
     - medium
     - Any request that finds an MSHR on its line is linked behind the earlier ones and replays in arrival order
       after the fill (rules 6 and 8).
     - both Murphi models, ``test=mixed``
   * - R5
     - A flit carrying a write's header fails its CRC, and its request and write-data credits never return. After a
       core reset alone the device advertises 64 more credits while the host still holds its old ones, and the OTT
       overflows.
     - high
     - An init flit with absolute credit counts after core reset, requests accepted only after the host's init. A
       CRC error or a reset of ``rx_rst_n`` or ``tx_rst_n`` alone takes the link down until core reset.
     - ``test=link_error`` and ``test=link_reset``
   * - R6
     - Sixteen fetches are outstanding when ``core_rst_n`` is asserted alone. After the sweep a new miss fetches
       line Y, and the first beats still owed for the old fetches are written as Y.
     - high
     - The owed fetch beats are counted in the ``emu_clk`` domain, which core reset does not clear. They are
       discarded, and no new command leaves until the count is zero.
     - ``test=core_reset``, with fetches owed, checking the next fill
   * - R7
     - ``apb_rst_n`` falls during an access phase while ``apb_pready`` is high from a flop with a synchronous
       reset. The transfer completes with the registers in reset. ``emu_req_valid`` and ``emu_rsp_ready`` have the
       same window.
     - medium
     - These outputs are gated by the asynchronously asserted reset of their domain.
     - ``test=apb_reset``, ``test=core_reset`` and ``test=emu_reset``, a reset in each cycle of a transfer
   * - R8
     - At one hit per three cycles, lines share flits. The transmitter could start a flit whose second word had not
       been written, and cannot pause inside a flit.
     - high
     - The TX FIFO holds whole flits, and the packer keeps a partial flit in its own register. A complete flit
       waits at most one ``tx_clk`` cycle for a rising edge.
     - ``test=workload``, checking the CRC of each TX flit, and ``test=latency``
   * - R9
     - The kit's simulation models of the four macro types are empty, OR each write into the old word, or have pins
       that differ from the LEF. Zeros written over ones read back as ones, and every tag lookup reads X.
     - medium
     - Behavioural models written for all four types with the LEF's pins (registered read, full-word write), and
       the kit's Liberty views for timing.
     - sign-off ``macros`` check, ``test=mixed`` with zeros written over ones
   * - R10
     - Every macro input needs hold padding in the typical-only views, about 2,000 nets at two or three buffers
       each, and scan shift and the RX data delays need buffers too. With the units as estimated, the routed block
       would reach 57,000 to 61,000 cells.
     - medium
     - The estimate includes these buffers, the macro groups are clocked ahead of their wrapper registers to cut
       the padding, and ``MSHR_ENTRIES`` is chosen from the first placement's count.
     - cell counts at synthesis, placement and routing in the run table under ``runs/``
   * - R11
     - The data banks draw 48 mW over about 87 um by 168 um, 3.3 W/mm². With one feed point per 50 um bump pitch, a
       grid that passes elsewhere drops about 5.5% over the array, against 3%.
     - medium
     - M8 and M9 straps over the array sized for its density, and IR checked on the floorplan with macro power
       alone before the outline is frozen.
     - early IR run recorded under ``runs/``, sign-off ``ir`` check
   * - R12
     - Sixteen chains of 1,100 flops hold 17,600 flops against about 17,000 estimated, more at 24 MSHRs. The TX
       output multiplexer takes the clock as data and gets no common-path credit. A lane insertion near 250 ps
       leaves about 3 ps of the 60 ps window.
     - low
     - Chains are balanced over all scan flops, whatever their number. The TX lane insertion is kept well under its
       limit.
     - scan shift simulation through every chain, lane skew report from the routed database
   * - R13
     - One CRC error takes the link down, and the only recovery, a core reset, discards all dirty lines in the
       cache.
     - high
     - On link-down the block performs the requests that fully arrived, writes all dirty lines back, then reports
       clean in ``STATUS`` and in each TX flit. The core reset waits for clean.
     - ``test=link_error``, with dirty lines checked in emulator memory after clean
   * - R14
     - Two ways share a tag macro word. A write hit sets the dirty bit of way 1 in set S, and a fill to way 0 of
       set S issued one cycle later writes back the row it read before that write, clearing the dirty bit. Rule 1
       as first planned spaced only lookups.
     - high
     - Rule 1 applies to every operation on a set, fills and replays included.
     - Murphi pipeline model, ``test=mixed``
   * - R15
     - A core reset alone in the middle of a write-back cuts it short at the emulator port, and the emulator
       receives an incomplete command.
     - high
     - All four beats are collected in ``emu_clk`` registers before the first is offered, and a command that has
       started to be offered always completes.
     - ``test=core_reset``, through a write-back held at the port
   * - R16
     - A damaged start bit makes the receiver miss a flit altogether, with no CRC failure, and the flit's requests
       and credits are lost silently.
     - high
     - The start bit rule: a beat whose start bits differ, a start bit inside a flit, or a flit starting after a
       falling edge takes the link down and is counted in ``START_ERRORS``.
     - ``test=link_error``, start bit errors
   * - R17
     - After an emulator reset alone, read data still in flight for a fetch sent before the reset could be taken as
       the answer to the same fetch sent again.
     - high
     - The emulator drops the fetches that it has not fully answered and performs the write-backs it accepted. The
       block sends the commands not completed again, in the original order, and discards a partly received line.
     - ``test=emu_reset``, with fetches and write-backs outstanding
   * - R18
     - A request decides in C2 to join an MSHR while the MSHR's last linked request replays in the same cycle and
       frees it. The join writes an entry that is already free, and the request is never replayed.
     - high
     - An MSHR is freed in the C3 of its last replay, and only if nothing joined it in the meantime.
     - Murphi pipeline model
   * - R19
     - A host init flit sent before a core reset arrives after the sweep. The block takes it as the answer to its
       new init flit, and a tag ends up owned twice.
     - medium
     - Open. The interface requires the host's flits from before a core reset to arrive within the sweep, where
       they are discarded. A flit field that tells a stale init apart would remove the requirement.
     - Murphi message model with ``STALE_RX``, which fails as expected
   * - R20
     - A reset asserts just after a TX output cell took beat 0 of a flit. The pins show a flit start with no
       valid CRC behind it.
     - high
     - The synchronized ``tx_reset_n`` enters the output multiplexer cell, so every lane and ``tx_fclk`` fall as
       soon as the reset asserts.
     - ``test=link_error``, ``test=link_reset``
   * - R21
     - A core reset cleared the emulator side of the response FIFO asynchronously, so ``emu_rsp_ready`` fell in
       the middle of an ``emu_clk`` cycle. The emulator counted a beat that the block did not, the owed count never
       reached zero and the port stalled. Separately, an APB transfer whose setup phase fell in the first cycle
       after ``apb_rst_n`` rose was never completed.
     - high
     - A core reset reaches the emulator FIFOs through a synchronizer. The APB slave starts a transfer from its
       access phase when it missed the setup phase.
     - ``test=core_reset``, ``test=resets``, ``test=apb_reset``
   * - R22
     - In shift mode a ``set_max_delay`` of 940 ps on the raw resets also bounded their paths to the outputs, so
       ``core_rst_n`` to ``emu_rsp_ready`` missed the shift output budget by 3.09 ns (r17).
     - medium
     - The tester holds the resets high while the chains shift, so the shift constraints hold them high by case
       analysis, and the scan flush ties them high.
     - sign-off sdc and slack in shift mode (r22), ``make check-scan``
   * - R23
     - Hold at FF from ``scan_in[11]`` to its first scan flop missed by 1.6 ps (r17).
     - low
     - Each ``scan_in`` passes a BUFx4 and an HB4xp67 hold buffer, placed by the scan stage.
     - sign-off hold in shift mode at FF (r22)
   * - R24
     - The false paths to the SI pins in the functional mode and to the D and ENA pins in shift mode rest on the
       case analysis of ``scan_en``, which no test checked.
     - medium
     - The testbench checks ``scan_en`` and ``scan_mode`` low at every ``core_clk`` edge (``scan_en_low``), and
       the scan flush checks ``scan_en`` high at every shift edge (``scan_en_high``).
     - sign-off bench, ``make check-scan``
   * - R25
     - core_clk gates stood beside their enable logic, up to 60 um from their registers, and the tree builder grew
       up to six stages below each, so core_clk spread over 241.4 ps with 632.1 ps of insertion at SS (r17).
     - high
     - A spine and an H-tree to sixteen taps, and a gate copy or a buffer at the centre of every cluster of at most
       24 registers (see the specification's clocking section).
     - r19, own clock check (r22)
   * - R26
     - The tx and rx tap search read each drive without its wire parasitics, which swapMaster drops, so every
       drive read about 12 ps early, and a delay buffer's slew was judged on the wrong net. rx lane 6 kept a
       BUFx2 delay buffer and spread over 23.0 ps at SS (r17).
     - medium
     - The search reads each drive with its parasitics and judges a delay buffer on its own net. The tx output
       cells and port buffers take the fast flavour, the same for the lanes and ``tx_fclk``.
     - r20, own clock check and sign-off output timing (r22)
   * - R27
     - Scan chains ran in location order across clock gates, 11,649 links between different gates, which needed
       8,666 shift-mode hold buffers after the tree stage (r16).
     - medium
     - Within each run of one clock domain and edge, the chain takes the flops of one gate after another, in
       location order.
     - shift-mode hold buffers after the tree stage (r22)
   * - R28
     - The ECO repaired new and changed nets without parasitics (EST-0027), so hold buffers it placed were judged
       without their wires.
     - medium
     - The ECO estimates parasitics from placement and then reads the route's extraction again, so only new and
       changed nets take the estimate.
     - r21, r22
   * - R29
     - A Liberty model carries one late delay per arc, so it puts the early ``tx_fclk`` edge about 13 ps late at
       SS and reads the tx lane setup 15.3 ps better than the netlist. The emulator outputs' hold read up to 120 ps
       better in the model than in the layout at SS.
     - medium
     - Each corner's views include a min library whose clock-to-output tables hold the earliest path, which the
       chip reads with ``read_liberty -min``. The view check counts an output budget from the reference register's
       late arrival for setup and its early arrival for hold, as the timer does, and stops where its datum differs
       from the worst path's.
     - ``make check-views`` on r23's final database, r25
   * - R30
     - Every routed session of the flow read the constraints before the routed parasitics, so each port budget took
       its reference register on arrivals without wires. On r23 the flow saw 94.4 ps of hold slack on the emulator
       outputs at FF where sign-off saw -36.8 ps, and the ECO repaired none of the 89 misses.
     - high
     - The shift ECO, ECO, ECO route, swap and final sessions read the parasitics, then the constraints, then the
       parasitics again.
     - r23, r25
   * - R31
     - The swap stage slowed flops that launch short paths, which raised the hold needed at their own data pins.
       Four rx lane 6 capture flops went from -2.8 ps to -3.8 ps of hold at FF (r23).
     - medium
     - A flop keeps its flavor when the swap would take hold at its own data pins below the margin.
     - r25
   * - R32
     - The flow does not repeat to the bit at a fixed thread count. r22 and r23 built the same stitched database,
       but the tree stage's databases differ and the runs part at global routing (emu_clk spread 231.0 ps against
       329.9 ps), so items within a few ps of their limit can fall either side.
     - medium
     - Two tree stage runs from r25's stitched database at 2 threads each (t21) differ only in the orientation of
       two neighbouring flops, which ``optimize_mirroring`` flips one way or the other (r22 and r23 differ in the
       same way on three). Without it in the tree sessions, two such runs (t22) wrote identical databases at both
       tree steps and at global routing. The tree sessions no longer run it (commit 4833f59). A run on another
       thread count is still a different run, and ``signoff/pending`` rows are written from the run they describe.
     - r22, r23, r26 (t21, t22), r27
   * - R33
     - The ECO repairs slew on placement estimates for the nets that it changes, and no slew pass followed the ECO
       route. r25's ECO split a ``scan_en`` net to 66 pins that it estimated at 228 ps, which read 344 ps once
       routed, and 26 SE pins of the transmit FIFO's gate copies failed sign-off's 320 ps limit.
     - high
     - A slew pass on the ECO route's extraction (``flow/eco_slew.tcl``): the nets with a pin over 290 ps are
       repaired by the resizer with every other net and the hold cells held, to a 30% margin, and the database is
       routed again. Copies of the slow net's buffer on its input net were tried first (t19) and loaded that net
       to 407 ps. In r26 the pass found 14 pins over 320 ps on 11 nets, resized 7 cells and added 4, and after its
       route no pin was over 320 ps; sign-off's electrical check passes.
     - r26 (t19, t20)
   * - R34
     - Hold is repaired in the ECO, before the ECO route and the slew pass's route, and the swap stage that judges
       the last database can only swap flavors. r26 ended with six rx lane 6 inputs at -4.5 ps of hold at FF,
       behind RVT hold cells that no swap makes slower, and one rx lane 5 scan link at -3.2 ps in shift mode,
       which no stage after the ECO judges.
     - high
     - The last repair pass (``flow/eco_slew.tcl``) also gives each endpoint within 5 ps of hold at FF a delay
       cell of its own, in func mode and, from a read-only shift-mode session (``flow/eco_hold_shift.tcl``), in
       shift mode. Its first version (t23) asked for setup slack while it walked the hold path ends, which freed
       them (signal 11 in ``sta::Path::vertex``). On r26's ECO route (t24) it added 10 delay cells, and sign-off's
       slack check then passed hold at every corner in both modes. In r27 the pass found no endpoint within 5 ps and
       added nothing, the swap stage closed one hold miss of -1.8 ps at FF, and sign-off passed hold at every corner
       in both modes.
     - r26 (t23, t24), r27
   * - R35
     - r26's three detailed routes each left the same two end-of-line keep-out markers on M4 at one pin of the OTT
       macro, between the route of ``ott_read_line[9]`` and the pins of two unused outputs beside it, and sign-off's
       routing check fails on them. The route had dropped from M5 to M4 on the track between those two pins, 0.06 um
       from the macro's edge: M4's keep-out reaches 48 nm ahead of a wire end and 24.25 nm to its sides, and a macro
       pin sits on every other M4 track, so any M4 wire that ends between two pins that close to the edge marks
       both. r25's placement routed clean there by chance.
     - medium
     - Every detailed route of the flow puts M3 and M5 obstructions over a 0.15 um strip beside each macro pin edge,
       over the pins' span, and takes them off before the database is written (``flow/macro_pin_keepout.tcl``), so
       no via can end an M4 wire there while each pin's own access still runs out on its track. r26's ECO route
       database routed again with them ended with no violation (trial t25, against r26's two markers).
     - r26, r27 (t25)
   * - R36
     - The ECO cuts each clock leaf net with a pin over 45 ps of slew at SS into groups of sinks within 20 um and
       drives each group from a copy of the net's buffer. It also cut the rx lane taps, which the tree stage's tap
       search had balanced and which its own split leaves whole. In r26 rx lane 5's three taps read 45.3 to 46.7 ps
       (41 to 43 ps at TT, against sign-off's 60 ps clock-pin limit there), and the copies left lone flops 17 ps
       ahead of the lane: 23.7 ps of capture spread at SS against 20 ps.
     - medium
     - The ECO's split keeps the rx and tx lane taps whole, as the tree stage does (commit f6660ce). In r27, with
       the capture flops at their pins (R37), no lane tap was over the threshold.
     - r26, r27
   * - R37
     - The placer drew the rx capture flops toward the receive logic, up to 90 um from their pins, and the start
       bits' flops furthest (r26: lane 5's at y = 76 um, its pins at 121 to 142 um). Each lane tap then drove 17
       flops spread over 50 to 84 um, and the lanes' latest capture flops reached 188.5 ps at SS, against the
       specification's capture budget of 152 ps, which assumes the flops beside their pins.
     - medium
     - After global placement the place stage moves each bit's input buffer, its two capture flops, the inverter
       after the falling-edge flop and the beat flop behind it beside the bit's pin (commit 7531c58). At global
       route every lane's capture clocks then spread by 1.0 to 2.0 ps, at 162.3 to 168.4 ps (trial t26 and r27),
       and on r27's final database by 3.3 to 6.1 ps at SS, 9.2 ps over all lanes.
       The receive FIFO's gated branches, which the lanes had hidden, now set rx_clk's latest arrival.
     - r27 (t26)
   * - R38
     - Each reset synchronizer's output falls as soon as its raw reset asserts, at any point of the cycle. Where
       registers that it does not clear read it as data, its fall can reach two of them on opposite sides of one
       edge. ``core_rst_n`` asserting just before the emulator port loads a write-back can load ``offer_valid``
       while the gate in front of ``offer_line`` has closed, and the four beats then go to the last command's
       line. An ``emu_rst_n`` edge can count a last beat that the port no longer showed, and the dirty line is lost.
       The APB slave, the link's down cause and its init flit, the register read data, the fill line and the TX
       flit ready had the same fault.
     - high
     - Such a register reads the reset only through a second two-flop synchronizer in its domain, or is the one
       register that decides on it while the registers beside it load either way. A last beat counts only once
       ``emu_rst_n`` has stayed off through the next edge. ``make check-reset-rule`` finds every register that
       reads a synchronized reset that does not clear it, and each allowed one has a written reason.
     - ``make check-reset-rule``
   * - R39
     - With all 512 lines dirty and ``CTRL.LINK_DOWN`` written, write-backs leave one every six ``emu_clk``
       cycles, not four. The next write-back's beats share the four slots with the one on the port, slot 3 freed
       only after the last beat was accepted, and the command loaded one cycle after its last beat arrived.
     - medium
     - A slot takes the next beat in the cycle its own beat is accepted, and a write-back loads in the cycle its
       last beat is taken from the request FIFO. All four beats are still held in ``emu_clk`` registers before
       ``emu_req_valid`` rises.
     - ``test=drain``
   * - R40
     - The tree stage split each tx lane's clock pins in two halves by height, so bit 8 of every lane hung its
       select cell on one tap and its inverter on the other and read the skew between the taps in its window. The
       lane taps were balanced on placement estimates alone, and after routing lanes 3 and 4 missed setup by 10
       to 12 ps at SS with 6 to 10 ps of hold to spare (t30).
     - high
     - A lane splits between its taps by bits. A lane stage after the threshold swaps swaps the flavours of each
       lane tap and of each bit's select cell and port buffer on the routed database, read one corner to a
       session as sign-off reads them, so that each bit is centred in its ``tx_fclk`` window.
     - r31, sign-off output timing
   * - R41
     - The tree stage hangs the macros ahead of the registers, and the data banks of group 0, nearest the root,
       took the earliest clock pins of the whole core_clk tree. In r31 the first of them,
       ``u_datapath/g_group[0].g_column[2]``, reached its pin 105.8 ps before the latest register at SS and
       84.3 ps before it at FF, against the 80 ps skew target, while the registers alone spread by 49.7 ps.
     - medium
     - A macro clock stage after the lane stage gives each macro's own leaf buffer the flavour that brings its clock
       pin inside the registers' 80 ps window at SS, TT and FF, read one corner to a session, where the macro's
       paths keep 10 ps of slack and its clock pin 45 ps of slew. Every wire is kept. A leaf buffer that also
       drives registers is left as it is.
     - r32, own clock check
   * - R42
     - The slew passes judge on the routed extraction, but the resizer judges a net that it has not changed on
       placement estimates. In r33, ``u_datapath/_2827_`` read 330 ps routed and 103 ps estimated at its far pins,
       both passes left it unchanged, and one pin failed sign-off's slew limit at 320.2 ps. Its driver sat beside
       seven near loads, and its wire ran 80 um back to three far ones. The ECO splits clock leaf nets by buffer
       copies only, so a clock gate's leaf net with five flops 27 um from the gate read 60.5 ps at TT against
       sign-off's 60 ps.
     - medium
     - Each slew pass copies the driver of a data net that still reads over 290 ps after the repair, and the
       driver of a register clock leaf net with a pin over 62 ps at SS, to the centre of the net's far loads, fed
       from the same inputs. The far loads are those beyond half the farthest load's distance and beyond 10 um.
     - r34, sign-off electrical and clocks
