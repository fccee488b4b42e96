r20: tx lanes against tx_fclk, and the rx lane taps
===================================================

r17's sign-off misses the tx lanes against ``tx_fclk`` by -23.7 ps of setup and -4.1 ps of hold at SS. With the
locked 30 ps of setup and 8 ps of hold uncertainty against the ±60 ps output budget, a bit taken late must reach its
pin at most 30 ps after the edge of ``tx_fclk`` taken early, and a bit taken early at most 52 ps before the edge
taken late. The same run missed rx_clk insertion (219.5 ps against 180 ps) and rx lane 6's capture spread (23.0 ps
against 20 ps) in the own clock check.

Decomposition on r17
--------------------

``r20_tx_lanes/tx_window.tcl`` reads a database at one corner with the functional constraints and either an
extraction or placement estimates, and for every bit times the four cases (a rising or falling ``tx_clk`` edge, the
bit rising or falling) as late data against early ``tx_fclk`` (setup) and early data against late ``tx_fclk``
(hold). Each path is split into the tree (port, scan mux, trunk, branch, delay buffer and tap), the output cell
(inverter and select), the port buffer and the pin wire. It was run on r17's final database with its extraction
at SS::

  TX_DB=.../6_final.odb TX_SPEF=.../6_final.spef TX_CORNER=SS TX_OUT=... openroad -no_init -exit -threads 1 \
    runs/r20_tx_lanes/tx_window.tcl

Its worst offsets agree with sign-off (+53.7 ps on ``tx_lane6[8]``, -56.1 ps on ``tx_lane5[12]``). The rows of
those two bits (ps, ``fc_`` columns are ``tx_fclk``, offset is the bit less ``tx_fclk``):

.. include:: r20_tx_lanes/r17_final_ss.txt
   :literal:

A bit that follows ``tx_fclk``'s own path exactly still reads about 38 ps late in setup and 38 ps early in hold,
because no common path is credited and every stage reads 10% to about 35% apart between its early and late
path: the ±5% derates, and the pin capacitance ranges of the kit's Liberty (a BUFx24 input is 1.77 fF to 2.35 fF),
which move the load of every net. The part of the tree that both share (port to branch buffer) alone gives 16.8 ps
on the rising edge.
Setup and hold together leave 82 ps, and r17 used 109.8 ps. The largest parts of the rest:

- the AO22x1 select reads 7 to 13 ps apart between early and late, on about 1 fF of load, and the port buffer 5
  to 6 ps
- the late falling edge of ``tx_fclk`` reaches its pin 21 ps after its late rising edge (14 ps in the tree, where
  its tap is a BUFx2 delay buffer and a BUFx24 driving two pins, and 6 ps in the select), and sets the hold miss
- a bit that leaves through the clock inverter trails one that leaves directly by 2 to 16 ps
- the lane taps spread by about 9 ps at the tree stage

Two faults in the tap balancing were found on the way. ``swapMaster`` drops the parasitics of the nets on the
swapped cell, so every drive was judged about 12 ps early, and the search chose slower taps than it meant to. The
slew check of a delay buffer was made on the tap net, which on rx lane 6 was over the limit at every drive, so its
delay buffer kept its first master (a BUFx2 at 51.6 ps) and lane 6's rising-edge flops came 12 ps after the rest.
That is r17's lane 6 capture spread of 23.0 ps.

Changes
-------

The flow changes are in the tree stage only, and T3 below is the committed stage:

- ``pick_master`` reads every drive without the dropped parasitics and corrects it by the difference measured at
  the present drive, and judges a delay buffer on its own net
- the tx selects become AO22x2 in the SL flavour, the clock inverters INVx2 SL and the port buffers BUFx4f SL, for
  the lanes and ``tx_fclk`` alike
- the tx taps are balanced on the mean of both edges instead of the rising edge
- the tx taps get no delay buffer, and ``tx_fclk``'s tap is placed ``fclk_offset`` after the lanes by its drive

Trials
------

Each trial reran the tree stage on r17's stitched database (``make cts``), and its database after the hold repair
was read with ``tx_window.tcl`` at SS with placement estimates and the clock wires at M5, as the stage estimates
them. Read this way, r17's stage gave +55.6 ps and -57.1 ps, and its routed database with the extraction +53.7 ps
and -56.1 ps, so for the tx lanes the stage has foretold the route within 2 ps.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change on top of r17's stage
     - Latest bit after tx_fclk, earliest before (ps)
     - Sign-off setup and hold equivalent (ps)
     - Lane taps, tx_fclk's tap (ps, mean of both edges)
   * - r17
     - none (its tree stage, as routed in r16 and r17)
     - +55.6, -57.1
     - -25.6, -5.1
     - 156.3 to 165.7, 165.7 (rising edge)
   * - T1
     - tap search corrected, SL output cells and port buffers with AO22x2 selects, taps on both edges,
       ``fclk_offset`` 15 ps with a delay buffer on tx_fclk's tap
     - +27.8, -64.4
     - +2.2, -12.4
     - 150.3 to 159.9, 174.4
   * - T2
     - T1 with AO22x1 selects and no delay buffer (and an rx trunk without its first buffer, dropped)
     - +31.3, -60.3
     - -1.3, -8.3
     - 152.7 to 159.7, 171.9
   * - T3
     - T1 without any tx delay buffer, ``fclk_offset`` 10 ps, tap slew limit 30 ps
     - +39.6, -53.7
     - -9.6, -1.7
     - 158.7 to 168.1, 170.6

A fourth trial (T4) changed at most four taps in a pass, those furthest from their target first, to keep the taps
of a branch from moving together. Its search had not settled after twelve passes, every rx tap then took a delay
buffer, and the rx taps read 156.8 ps to 168.1 ps (T3 155.7 ps to 167.1 ps), so it was stopped before the tx taps
and dropped.

A fifth trial (T5) raised ``fclk_offset`` to 14 ps to centre T3's window, but no drive of tx_fclk's tap came
nearer its target than T3's (a BUFx4 R at 170.6 ps), so its taps were the same as T3's and it was stopped.

The window that setup and hold use together fell from 112.7 ps to 91.6 to 93.3 ps, against 82 ps. Setup and hold
cannot both pass at any offset of ``tx_fclk`` in these trials, but centred they would miss by about 5 ps each,
from r17's -25.6 ps of setup. The rest is mostly the spread of the lane taps (about 9 ps in T1 to T3, where the
search moved every tap of a branch at once and the branch load moved with them) and the falling edge of ``tx_fclk``,
whose early and late paths still read 41 ps apart against 33 ps for its rising edge. The rows of T3's worst bits:

.. include:: r20_tx_lanes/t3_cts_ss.txt
   :literal:

The own clock check on the trial databases (placement estimates, slow corner, functional mode) reads the clock
wires at the platform's mean layer rather than at M5, so its arrivals are later than the stage's own:

.. list-table::
   :header-rows: 1

   * - Check
     - r17's stage
     - T1
     - T3
   * - rx lane capture spread, worst lane
     - 20.9 ps (lane 6)
     - 17.6 ps (lane 6)
     - 17.6 ps (lane 6)
   * - rx capture spread over lanes
     - 28.6 ps
     - 25.9 ps
     - 25.9 ps
   * - latest rx capture flop
     - 192.2 ps
     - 179.5 ps
     - 179.5 ps
   * - rx_clk insertion
     - 273.1 ps
     - 273.1 ps
     - 273.1 ps
   * - TX skew to tx_fclk at the pins
     - 54.7 to 69.2 ps
     - 59.9 to 77.8 ps
     - 52.2 to 67.5 ps
   * - tx_clk insertion
     - 197.4 ps
     - 199.7 ps
     - 197.4 ps

Routed, r17 read lane 6 at 23.0 ps, the latest capture flop at 191.6 ps and rx_clk insertion at 219.5 ps. The rx_clk
insertion is set by the receive FIFO, whose entries are clocked through their gate (an ICGx4 at about 49 ps on
17 fF) and two buffer levels, not by the capture trunk, and no trial changed it. Driving the FIFO gates and the two
branch buffers straight from the scan mux (T2) put the capture flops at 220 to 230 ps at the stage, and taking the
buffer level under each FIFO gate away made the entries 24 ps later, so neither was kept.

The rx capture trunk starts at the scan mux, which the stage puts back beside the rx_clk pin, and its first buffer
hangs on the mux output beside the driver of the rest of the rx tree, so the driver is not on the capture path. Its
stages on rx lane 6 in T3 (SS, placement estimates with the clock wires at M5), with the share of the 180 ps
insertion limit that each is given:

.. list-table::
   :header-rows: 1

   * - Stage
     - Rising edge (ps)
     - Falling edge (ps)
     - Budget (ps)
   * - pin and scan mux (AO22x2)
     - 37.9
     - 41.3
     - 42
   * - trunk buffer (BUFx24)
     - 30.1
     - 32.5
     - 33
   * - branch buffer (BUFx24, 16 taps)
     - 33.8
     - 36.3
     - 37
   * - delay buffer (lanes 5 and 6 only)
     - 26.1
     - 28.2
     - 0
   * - lane tap and its wire to the furthest flop
     - 37.4
     - 34.2
     - 40
   * - total
     - 165.3
     - 172.3
     - 152, leaving 28 for the route

On r17 the own check at the stage (clock wires at the mean layer) read the latest capture flop at 192.2 ps and the
routed database at 191.6 ps. In T3 that check reads 179.5 ps, 7.2 ps over the M5 reading above, so the route is
expected near the limit and the budget leaves its margin for that. Lanes 5 and 6 still take a delay buffer, because their taps stay early at
every drive within the tap slew limit, and the delay buffer then sets them 5 to 8 ps after the other lanes.

Capture hold at FF
------------------

Capture hold at FF was read with ``r20_tx_lanes/rx_hold.tcl`` (placement estimates, clock wires at M5) on the
stage's database after its hold repair:

.. list-table::
   :header-rows: 1

   * - Database
     - rx capture clock at FF, earliest to latest
     - Worst capture hold slack at FF
   * - r17's stage
     - 81.5 to 102.7 ps
     - 9.9 ps
   * - T1 (and T3, whose rx part is the same)
     - 78.5 to 95.2 ps
     - 9.1 ps

The capture clock came 3 to 8 ps earlier, which leaves the 30 ps minimum input delay more room. Hold stays met
because the stage's hold repair pads the lane inputs to its 10 ps margin either way, so the margin after repair
barely moves. The padding itself was not counted beyond the first buffer on each of the 136 inputs.

Not done
--------

- Nothing was routed. Every trial figure is from the tree stage with placement estimates. On r17 the stage's tx
  offsets came within 3 ps of the routed ones and its latest capture flop within 1 ps, but the clock wires may
  route lower than M5.
- Sign-off was not run, and the tx window was read at SS alone (r17 also missed setup at TT by 7.9 ps).
- The tx window is still about 10 ps wider than the 82 ps that setup and hold leave, so both checks cannot yet
  pass together at SS. T3 leaves ``tx_fclk`` about 4 ps early of the centre (-9.6 ps setup, -1.7 ps hold), and its
  tap has no finer step without a delay buffer.
- The lane taps still spread by about 9 ps, because the search moves the taps of a branch together.
- rx_clk insertion is set by the receive FIFO's gated branches, which were not rebuilt, and the own check fails
  on it as before.
- The own clock check at the stage reads clock wires at the platform's mean layer, so its TX skew at the stage
  (up to 67.5 ps in T3, 69.2 ps in r17's stage) is not comparable with the routed figure (56.0 ps in r17).
- The SL output cells and port buffers add 411 SLVT cells. The own check reads 29.8% at the stage, while the
  stage's own cell report, which counts without the physical cells, reads 32.7% (r17's stage 32.3%).
