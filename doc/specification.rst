MDM specification
=================

The MDM block is the serial memory device of the emulator speed-bridge chip. It terminates one host link, serves
tagged 64-byte reads and full-line writes from a 32 KB four-way write-back cache, and fetches and writes back lines
over the emulator port. The chip holds two instances, one per host link, and the block is delivered as a hard macro
in ASAP7. It runs on a 1.0625 GHz core clock and contains about 50,000 standard cells and 23 SRAM macros.

The block is one flat level, ``mdm``. Its ports, link format, registers and the effect of each reset at the ports
are specified in *MDM interface*, and its modules and unit signals in *Microarchitecture*. Figures marked as
estimates rest on unit estimates before synthesis or on the typical-only Liberty views of the kit's SRAM macros,
and are replaced by measured figures as the runs produce them.

Units and data flow
-------------------

Line data flows from west to east. A request arrives at the west edge in a flit on eight DDR lanes. The receive
unit captures the lanes on ``rx_clk``, assembles 256-bit words, passes them into ``core_clk`` through an
asynchronous FIFO and checks the flit's CRC and start bits. The request unit decodes the header and the slots,
writes each request into the outstanding-tag table (OTT) under its tag, collects write data in the write-data
buffer and queues the tags for issue. The lookup unit issues one operation a cycle into a five-stage pipeline that
reads the tag store, decides hit or miss and updates the tags and the LRU state. On a read hit the data path reads
the line from eight banks and carries it east to the response unit, which packs it into TX flits together with the
completion and the returned credit. The transmit unit passes whole flits into ``tx_clk`` and drives the eight TX
lanes and ``tx_fclk``.

A miss takes a miss-status holding register (MSHR) in the miss unit. A dirty victim is read into the victim buffer
and written back, and a read miss then fetches its line through the same ordered command queue. The emulator
interface carries commands and fetched lines between ``core_clk`` and ``emu_clk``. A fetched line waits in the fill
buffer until it issues as a fill, after which the requests linked to the MSHR replay. A write miss takes its fill
from the write-data buffer and fetches nothing.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Clocks
     - Contents
     - Cells (estimate)
   * - receive
     - rx, core
     - DDR capture flops per lane, RX data delays, word assembly, 8-entry RX FIFO, start bit and CRC checks
     - 6,000
   * - request
     - core
     - slot decode, OTT, issue queue, write-data buffer (4 lines)
     - 7,000
   * - lookup and link
     - core
     - issue arbitration, tag store, hit and victim logic, true LRU in flops, sweep, flush, link state
     - 5,000
   * - data path
     - core
     - data banks, bank address and write registers, read registers beside the banks, line transport
     - 4,000
   * - miss
     - core
     - ``MSHR_ENTRIES`` MSHRs, linked request lists, fill and victim buffers, ordered command queue
     - 5,000
   * - emulator interface
     - emu, core
     - command and response FIFOs (8 entries each), write-back staging, owed beat count
     - 6,000
   * - response
     - core
     - response line buffer (4 lines), completion queue, slot packer, TX CRC
     - 8,000
   * - transmit
     - tx, core
     - 4-entry FIFO of whole flits, DDR output cells, ``tx_fclk`` cell
     - 5,000
   * - registers
     - apb, core
     - APB4 slave, control and status, counters read by handshake
     - 2,500
   * - clocks and resets
     - all
     - scan clock multiplexers, reset synchronizers
     - about 30
   * - hold and delay buffers
     - all
     - hold padding on macro inputs, scan shift hold, RX data delay
     - 6,000 to 10,000

Memories
~~~~~~~~

Each macro stands behind a wrapper, and each macro group has a separate clock gate. The project's behavioural model
of each macro type has a registered read and a full-word write, with the pins of the kit's LEF. The kit's Liberty
views are typical only. The macro instances therefore carry a 10% derate, and timing figures on macro paths are
estimates.

.. list-table:: Memories
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Size (um)
     - Organization
   * - data
     - ``fakeram_256x64``
     - 16
     - 16.72 x 42.0
     - two groups of 8 selected by way bit 1, with a line in one word of each macro of a group at address {set, way
       bit 0}
   * - tags
     - ``fakeram7_128x64``
     - 2
     - 16.72 x 21.6
     - one row per set, each macro word holding two ways of 29 bits (27-bit tag, valid, dirty)
   * - line buffers
     - ``fakeram7_64x256``
     - 4
     - 33.25 x 46.8
     - a fill pair and a victim pair, with a line in one word of each macro of a pair
   * - OTT
     - ``fakeregfile_64x64``
     - 1
     - 8.36 x 28.0
     - one entry per tag: write flag, line address, write-data index

Floorplan
---------

Core outline
~~~~~~~~~~~~

The core is a rectangle whose width is 1.6 times its height, sized at 52% utilization with macros counted. The
estimate below gave about 289 um by 180 um before the RTL was written. The floorplan script derives the outline
from the area of the synthesized cells and macros, rounded to whole rows (0.270 um) and sites (0.054 um), and
places it with a 2.16 um margin on every side.

The RTL is frozen at commit 384a897, so the outline is frozen with it. The frozen netlist has 29,676 um² of cells
and macros, which gives the outline below.

.. list-table:: Frozen outline
   :header-rows: 1

   * - Item
     - Value
   * - cell and macro area of the frozen netlist
     - 29,676 um²
   * - core area at 52% utilization, 29,676 / 0.52
     - 57,069 um²
   * - core height, sqrt(57,069 / 1.6) to whole rows
     - 188.730 um (699 rows)
   * - core width, 1.6 x 188.730 to whole sites
     - 301.968 um
   * - core area
     - 56,990 um²
   * - die, core plus 2 x 2.16 um each way
     - 306.288 um x 193.050 um, 59,129 um²

Later RTL changes need a reason from a report, a review or a failing test, given in the commit, and a change in
cell area moves the outline only by a new freeze.

.. list-table:: Core area (estimate)
   :header-rows: 1

   * - Item
     - Area (um²)
   * - 16 ``fakeram_256x64``
     - 11,236
   * - 2 ``fakeram7_128x64``
     - 722
   * - 4 ``fakeram7_64x256``
     - 6,224
   * - 1 ``fakeregfile_64x64``
     - 234
   * - standard cells: 17,000 scan flops at 0.36 um² and 33,000 other cells at about 0.075 um²
     - 8,700
   * - core area at 52% utilization
     - 52,100
   * - outline
     - 289 x 180 um

Macro placement
~~~~~~~~~~~~~~~

All four macro types have their signal pins on the west edge in M4. Macros are placed in R0 (pins west) or MY (pins
east), with the pin edge facing a channel that holds the wrapper registers. The macros block M1 to M4, and nets
cross them on M5 to M7. Each channel width below is the width of the cell rows that the channel's registers and
hold buffers need at about 60% local density, plus a 2 um halo on each side.

The data banks form an array of four columns by four rows. Each group of eight banks occupies two columns that face
one vertical channel, the west column in MY and the east column in R0. The two groups stand side by side with their
middle columns back to back. A channel serves eight banks over 168 um and holds about 1,100 scan flops (write data,
read data, address and enables) and up to 1,500 hold buffers, about 500 um² in all. That needs about 5 um of rows
and, with the halos, a channel of about 10 um. The array is therefore 4 x 16.72 + 2 x 10 = 87 um wide and 4 x 42.0
= 168 um tall. It needs a core at least 176 um tall, which leaves 4 um at each end for the halo and a cell row. If
the outline comes out lower, the banks become two rows of eight along the south-east corner (174 um by 84 um).

The line buffers are two facing pairs, one stacked above the other, sharing one vertical channel. A pair moves
1,024 data bits through 46.8 um of pin edge. Its channel holds about 1,050 flops and is about 20 um wide. The line
buffer block is 2 x 33.25 + 20 = 86.5 um wide and 2 x 46.8 = 93.6 um tall. The two tag macros face one channel of
about 14 um, which holds the registered tag read data, the tag write data and the way comparators. The tag block is
about 47 um by 21.6 um. The OTT stands in the request region with its pins facing east, towards the tag block.

Regions
~~~~~~~

.. list-table:: Regions
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - receive
     - west strip, 30 um wide
     - capture flops of each lane beside its pins, RX data delays, word assembly, RX FIFO, CRC check
   * - request
     - centre-west, south half
     - slot decode, OTT, issue queue, write-data buffer
   * - lookup
     - centre, south half
     - tag block, hit and LRU logic, MSHR search, link state
   * - miss and emulator interface
     - north-west, under the emulator pins
     - MSHRs, command queue, emulator FIFOs and staging
   * - line buffers
     - north-centre, west of the data banks
     - fill pair and victim pair
   * - data banks
     - east-centre, 87 um by 168 um
     - 16 banks and their two channels
   * - response and transmit
     - east strip, about 45 um wide
     - response line buffer, packer, TX CRC, TX FIFO, lane output cells beside their pins
   * - registers, clock and reset entry
     - south
     - APB slave and counters, scan clock multiplexers, reset synchronizers

The receive strip, the bank array and the east strip take 162 um of the width, which leaves 127 um for the request,
lookup, miss and line buffer regions. The array sits beside the response unit because the read path has no spare
cycle. The write path from the west and the fill path from the north carry no latency bound. Long wires on the line
paths are driven by repeaters and are not cut by registers.

Pins and layers
~~~~~~~~~~~~~~~

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Pins
     - Order
   * - west
     - 138
     - lanes 0 to 3 from the south, ``rx_clk`` and ``rx_rst_n``, lanes 4 to 7, each lane's 17 pins together
   * - east
     - 139
     - lanes 0 to 3 from the south, ``tx_clk``, ``tx_rst_n`` and ``tx_fclk``, lanes 4 to 7, each lane's 17 pins
       together
   * - north
     - 303
     - emulator port, over the western three quarters, above the miss unit and the line buffers
   * - south
     - 127
     - scan in the west, then APB, then ``core_clk`` and ``core_rst_n`` at the middle

Signals use M1 to M7. M1 and M2 carry the rails, straps on M5 and M6 join them to M7, and M8 and M9 carry power
only. Macros get M5 straps over their M4 supply pins. Across the banks and line buffers, M6 is the only
horizontal routing layer, so its straps there are 0.16 um wide on a 10.8 um pitch. The tag and outstanding-tag
macros draw 5 to 8 mW in their Liberty models on a third of a bank's area, and keep the core's M6 straps
(0.288 um on 5.4 um), which holds the drop at their centres under 3% (run r08).

Clocks
------

The five input clocks of functional operation are asynchronous to one another, and ``tx_fclk`` is generated from
``tx_clk``. Each input clock enters through an ``mdm_clock_mux`` at its pin, which selects ``scan_clk`` when
``scan_mode`` is high. The setup uncertainty is 3% of each period and the hold uncertainty is 8 ps. Timing is
signed off at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Structure
     - Insertion
     - Skew
   * - ``core_clk``
     - chip PLL, south pin
     - 0.941 ns
     - scan multiplexer at the pin, spine to the core centre, H-tree to sixteen taps, a head (gate or buffer) for
       each cluster of at most 24 registers
     - at most 350 ps
     - 80 ps
   * - ``rx_clk``
     - RX PHY, west pin between lanes 3 and 4
     - 1.0 ns, both edges
     - scan multiplexer, balanced trunk to eight lane taps beside the pins, then the capture flops and the receive
       logic
     - at most 180 ps
     - 20 ps within a lane, 60 ps over all lanes
   * - ``tx_clk``
     - TX PHY, east pin between lanes 3 and 4
     - 1.0 ns, both edges
     - scan multiplexer, balanced trunk to the eight lane output cells and the ``tx_fclk`` cell, then the transmit
       logic
     - at most 250 ps, kept well below
     - TX data to ``tx_fclk`` within 60 ps at the pins
   * - ``tx_fclk``
     - generated from ``tx_clk`` on its output port
     - 1.0 ns
     - an ``mdm_ddr_out`` cell like a data bit, with fixed data
     -
     -
   * - ``emu_clk``
     - north pin
     - 8.0 ns
     - scan multiplexer, tree
     -
     -
   * - ``apb_clk``
     - south pin
     - 10.0 ns
     - scan multiplexer, tree
     -
     -
   * - ``scan_clk``
     - south pin
     - 10.0 ns
     - all domains, through the scan multiplexers, when ``scan_mode`` is high
     -
     -

core_clk tree
~~~~~~~~~~~~~

``core_clk`` enters at the south edge, where its scan multiplexer drives one BUFx24 beside the pin. A spine runs from
there to the core centre, and an H-tree of four levels halves the longer side of the core at each level, down to
sixteen taps at the centres of a 4 by 4 grid of regions. All trunk buffers are BUFx24 in SLVT. Below each tap, every
register of the region sits behind one head: a clock gate (ICGx4) or, for an ungated register, a BUFx12f that stands
in for one. A clock gate whose registers spread over several regions is copied into each, and every head drives at
most 24 registers, so that no register has a tree of its own below its head. The tree builder builds only the short
tree from each tap to its heads. The macro groups keep their gates and are hung on the tree by arrival (see Macro
clocks).

The insertion budget at SS, with the delay of each stage, sums to 350 ps.

.. list-table:: core_clk insertion budget at SS
   :header-rows: 1

   * - Stage
     - Delay
     - Arrival
   * - pin and scan multiplexer
     - 28 ps
     - 28 ps
   * - driver beside the pin
     - 25 ps
     - 53 ps
   * - spine to the centre, 86 um
     - 61 ps
     - 114 ps
   * - H-tree level 1, 83 um
     - 54 ps
     - 168 ps
   * - H-tree level 2, 47 um
     - 37 ps
     - 205 ps
   * - H-tree level 3, 41 um
     - 33 ps
     - 238 ps
   * - H-tree level 4 (tap), 23 um
     - 28 ps
     - 266 ps
   * - tap tree, two levels
     - 57 ps
     - 323 ps
   * - head (gate or buffer)
     - 22 ps
     - 345 ps
   * - wire to the clock pins
     - 5 ps
     - 350 ps

The skew budget of 80 ps is taken as 10 ps between taps, 30 ps between the branches of the tap trees, 20 ps between
heads (gate against buffer, and their loads) and 10 ps on the wires to the clock pins, with 10 ps kept in hand.

Crossings between clocks use one of three structures: an ``mdm_async_fifo`` with Gray pointers, an ``mdm_sync`` on
a level or on the request and acknowledge of a four-phase handshake, or an ``mdm_reset_sync``.

RX capture
~~~~~~~~~~

RX data is edge-aligned. At the pins a bit is stable from 110 ps after one ``rx_clk`` edge until 30 ps after the
next, and is captured on the next edge, delayed by the insertion *I* to its flop. With a pin-to-flop data delay
*d*, setup is met while *d* + 110 ps + setup + 30 ps is at most 500 ps + *I*, and hold is met while *d* + 30 ps is
at least *I* + hold + 8 ps. The data delay must therefore track the clock insertion, between *I* + hold − 22 ps and
*I* + 360 ps − setup. The delay cells of each lane are placed beside its capture flops and its tap, where both
paths scale together between corners. Hold at FF is the binding case, and the insertion is kept low to keep the
delay padding short.

The capture trunk runs from the scan multiplexer at the pin through one BUFx24 to two branch buffers, each feeding
the taps of four lanes, one tap for the rising and one for the falling capture flops of each lane. Each tap takes
the drive, and where needed a delay buffer ahead of it, that brings its flops to a common arrival. The budget to the
latest capture flop at SS is 42 ps for the pin and multiplexer, 33 ps for the trunk buffer, 37 ps for the branch
buffer and 40 ps for the tap and its wire, 152 ps in all, which leaves 28 ps of the 180 ps limit for the route.
The place stage moves each bit's input buffer, its capture flops and the beat flop behind them beside the bit's
pin, where this budget places them. In run r27 the latest capture flop reads 161.6 ps at SS, and the receive FIFO's
entries, each behind its gate, one buffer level and a leaf buffer, set rx_clk's latest arrival at 185.0 ps.

TX output
~~~~~~~~~

Each TX bit and ``tx_fclk`` leaves through an ``mdm_ddr_out`` cell placed beside its pin: a rising-edge flop and a
falling-edge flop into an output multiplexer whose select is the clock. The ``tx_fclk`` cell has its rising data
tied high and its falling data tied low, and its path matches the lanes. The synchronized ``tx_reset_n`` gates both
data inputs of the multiplexer, so the lanes and ``tx_fclk`` fall as soon as a reset asserts and a started flit never
stays at the pins. The lane ports are constrained against ``tx_fclk`` at the ports.

A bit that changes against the edge (falling after a rising edge of ``tx_clk``, rising after a falling one) leaves
through the inverted clock, while ``tx_fclk`` always leaves through the direct one. The multiplexer has
the clock on A2 and the inverted clock on B2, driven by an inverter. The RTL instantiates an AO22x1 and an INVx2,
and the tree stage makes the multiplexer an AO22x2, the inverter an INVx2 and the port buffer a BUFx4f, all SLVT,
for every lane and ``tx_fclk`` alike (run r20). The table gives the
delay of a bit through the inverted clock less that of ``tx_fclk`` on the same edge (run r12, one cell with a 4 fF
load, Liberty delays only, no wires). The three-input select with the reset, the INVx1 and the BUFx4 of the first
netlist gave 29 ps and -12 ps at SS.

.. list-table:: TX output cell, inverted against direct clock
   :header-rows: 1

   * - Corner
     - After a rising edge
     - After a falling edge
   * - SS
     - +12.1 ps
     - -1.4 ps
   * - TT
     - +6.8 ps
     - +0.1 ps
   * - FF
     - +4.0 ps
     - +0.4 ps

The limits leave each bit from 52 ps before to 30 ps after its ``tx_fclk`` edge, once the hold and setup
uncertainty are taken off. Because the clock is data at the multiplexer, no common-path credit is given on the trunk,
and the early and late delays of every stage from ``tx_clk`` to the cells (the Liberty pin capacitance ranges alone
move the root multiplexer by about 10 ps at SS) count against that window. The TX lane insertion is therefore kept
well under its 250 ps limit, and the trunk must bring the clock to every output cell within a few picoseconds.

Macro clocks
~~~~~~~~~~~~

Each macro group is clocked slightly ahead of its wrapper registers, by about 30 ps (estimate: 50 ps of macro input
hold in the typical-only views plus 8 ps of hold uncertainty, less about 29 ps of clock-to-output at FF). This cuts
the hold padding on the macro inputs. It costs the same time on the short paths into the macro and returns it on
the read path out of it.

Scan
~~~~

In shift mode all domains run from ``scan_clk`` at 100 MHz, ``scan_mode`` bypasses the reset synchronizers, and the
clock gates take ``scan_en`` on their test enable. Functional flops use synchronous resets, because ASAP7 scan
flops have no asynchronous reset. The 16 chains are stitched by location after placement, grouped by clock domain
and edge, with a lockup latch where a chain changes domain, and are balanced over all scan flops. Inside a chain,
the flops of one clock gate follow each other by location, because the tree gives each gate's flops their own
branches, clustered by location, and neighbours on one leaf buffer need little hold padding in shift.

The tester drives every data input 0 to 3 ns after the mean ``scan_clk`` arrival at the registers, strobes every
output from 3 ns to 1 ns before the next edge, and holds the raw resets high while the chains shift. Each
``scan_in`` passes a port buffer and a hold buffer before its first flop, which gives hold margin where the first
flop sits on a late branch.

Request pipeline
----------------

The pipeline has five stages, C0 to C4, given in *Microarchitecture*, Request pipeline. An operation is a new
request, a replay of a linked request, a fill, or a step of the sweep or the flush. The tag store is read in C1 and
registered, the hit is decided in C2, the banks and the tag store are written in C3, and the read data is
registered beside the banks in C4. These rules are the complete hazard policy, and the pipeline model described in
*Protocol models* checks them with rule 7 applied at issue, which is stricter.

#. New requests issue in arrival order. Any two operations on one set, fills and replays included, issue at least
   three cycles apart.
#. A new request bypasses the OTT read when the issue queue is empty.
#. An operation whose C2 decides a tag write presents it in C3, and nothing issues in C0 in that cycle, because the
   tag macros have a single port.
#. A read hit is answered with its request credit. A write hit writes its line in C3, sets the dirty bit and
   returns its request and write-data credits.
#. A read or write miss on a line that no MSHR holds takes a free MSHR and the least recently used way among those
   that no MSHR holds. In C3 it writes that way invalid with the new tag, reads a dirty victim into the victim
   buffer and queues its write-back. A read miss then queues its fetch behind the write-back. A write miss fetches
   nothing, because its fill comes from the write-data buffer.
#. A read or write that finds an MSHR on its line is linked to that MSHR behind the requests already linked, and
   waits in the OTT.
#. A request that finds no free MSHR, no free victim entry, or all four ways of its set held by MSHRs waits in the
   retry queue, and no new request issues while it waits there. It retries when an MSHR or a victim entry is freed.
   No request to its set passes it. Requests to other sets can pass it: those already in C0 and C1 when it stalls,
   and a new request that issues while it retries.
#. A fill issues as an operation. It writes the line and makes the way valid and most recently used, clean after a
   fetch and dirty after a write miss. A write miss's fill returns the write's credits. The linked requests then
   replay in arrival order, and the MSHR is freed once the last of them has issued.
#. At C0 a fill goes before a replay, and a replay before a new request.
#. Emulator commands leave from one ordered queue, and the emulator returns fetched lines in command order. A
   victim entry is freed when all four beats of its write-back have been accepted.
#. A read lookup, new or replayed, issues only while the response line buffer has an entry free, and reserves the
   entry at issue.

Rule 1 covers all operations because each tag macro word holds two ways and is written whole. An operation that
read the row before a neighbouring way's write landed would write the old value of that way back in its C3. Three
cycles apart, the later operation reads the row after the earlier one's C3 write.

The sweep after core reset writes one tag row a cycle and reads nothing, and takes 128 cycles. The flush after
link-down visits each set, and for each dirty way reads the line into the victim buffer, clears the dirty bit and
queues the write-back. Its steps are operations on a set under rules 1, 3, 7 and 10.

Link
----

The link format is specified in *MDM interface*, Link. A flit is 512 bits in four 128-bit beats over two clock
cycles, with three generic slots of line data and a header beat. The CRC is the 16-bit polynomial x^16+x^12+x^5+1
(0x1021) with the register preset to 0xFFFF, computed over flit bits 0 to 495 and carried in bits 511 to 496.

Credits
~~~~~~~

The block advertises 64 request credits, one per tag, and 4 write-data credits, one per write-data buffer entry. A
credit returns only with the completion of its request, which for a read is sent with chunk 3 of the line and for a
write once the line is in the cache. A read miss therefore holds its credit until its replay hits after the fill.
The write-data credits keep a stalled pipeline from having to absorb up to 64 lines of write data.

Initialization
~~~~~~~~~~~~~~

After core reset the link state is sweep while the tag store is cleared. The block then waits until ``rx_rst_n``
and ``tx_rst_n`` are both high, sends one init flit with absolute credit counts and enters the init state. It
accepts requests only once a flit with init set arrives from the host, and then the link is up. Because the counts
are absolute, a core reset alone cannot leave the host with more credits than the block has tags.

Link-down
~~~~~~~~~

A CRC error, a start bit rule error, ``rx_rst_n`` or ``tx_rst_n`` asserted, or a write of ``CTRL.LINK_DOWN`` takes
the link down in the init or up state. CRC and start bit errors are counted. While the link is down the receive
unit discards all flits and the transmitter sends link-down flits back to back. Without the start bit rule, a flit
with a damaged start bit would be dropped with no CRC failure and its credits lost silently.

The block then empties itself in this order:

#. Requests that fully arrived before the link went down are performed, misses and fills included. Their
   completions are dropped, and their response line buffer entries freed.
#. Writes whose four chunks had not all arrived are dropped, and their write-data buffer entries freed.
#. Once no request is left, the flush writes all dirty lines back to emulator memory.
#. When the last write-back has been accepted, ``clean`` is raised. ``STATUS.CLEAN`` and the clean bit of each TX
   flit are then set.

Recovery is a core reset, asserted after clean is seen. A core reset before clean loses the dirty lines that were
not yet written back.

Emulator port
-------------

The port protocol is specified in *MDM interface*, Emulator port. Commands leave in the order of the command queue,
a fetch as one beat and a write-back as four, and the emulator answers fetches in command order. A victim's
write-back is queued ahead of any later fetch of its line, and the emulator therefore returns the latest data.

The emulator interface collects all four beats of a write-back in ``emu_clk`` registers before it raises
``emu_req_valid`` for the first beat. A command that has started to be offered always completes, through a core
reset as well. A write-back still being collected when ``core_rst_n`` asserts is dropped, because the core reset
discards the cache anyway.

The miss unit keeps each command until it has completed, a fetch until its line has been taken and a write-back
until ``wb_done``. An emulator reset makes the emulator drop the fetches that it has not fully answered, while it
still performs the write-backs whose four beats it accepted. When the reset ends, ``emu_restart`` makes the miss
unit send the commands not completed again, in the original order. A partly received fetch line is discarded.

The emulator side counts the fetch beats owed in the ``emu_clk`` domain, and a core reset does not clear the count.
After a core reset alone, the interface accepts and discards that many beats and sends no new command until the
count is zero. ``emu_req_valid`` and ``emu_rsp_ready`` are gated by ``emu_rst_n`` alone, since the staging
registers and the owed count behind them stay active through a core reset.

Registers
---------

The register map is specified in *MDM interface*, Registers. The APB slave runs on ``apb_clk``. Control, status and
counters live in the core domain and are reached through a four-phase request and acknowledge handshake, which
completes a read in at most 12 ``apb_clk`` cycles. ``CTRL`` writes reach the core as the pulses ``clear_counters``
and ``soft_down`` through the same handshake.

Resets
------

Each raw reset is synchronized by an ``mdm_reset_sync`` in each domain it reaches, as listed in
*Microarchitecture*, Resets. The synchronized reset falls asynchronously with the raw reset and rises two edges of
its own clock after the raw reset rises. A reset that spans two domains is the AND of both raw resets, which holds
a FIFO between two domains empty while either side is in reset. ``apb_pready``, ``emu_req_valid`` and
``emu_rsp_ready`` are gated by the asynchronously asserted reset of their domain. No port therefore accepts a
transfer while the logic behind it is in reset. A register that a synchronized reset does not clear reads it only through a second
two-flop synchronizer in its domain, or is the one register that decides on it, as *Microarchitecture*, Resets
lists.

Each reset alone
~~~~~~~~~~~~~~~~

``core_rst_n`` clears the core domain and, through the combined resets, the RX and TX paths and the core sides of
the emulator FIFOs. Dirty lines are lost. After release the tag store is swept and the link restarts with an init
flit. The ``emu_clk`` staging completes a write-back already offered, and the owed fetch beats are discarded before
any new command leaves.

``rx_rst_n`` clears the RX capture and both sides of the RX FIFO, and ``tx_rst_n`` clears both sides of the TX FIFO
and the output cells, which drive all lanes and ``tx_fclk`` low. In the init or up state either reset takes the
link down, records its cause in ``STATUS`` and starts the link-down sequence. During the sweep the link waits for
both resets to end. When ``tx_rst_n`` is released, the transmitter sends link-down flits.

``emu_rst_n`` clears the emulator side of the port and both sides of the emulator FIFOs. The cache and the MSHRs
are kept, and the commands not completed are sent again after the reset.

``apb_rst_n`` clears the APB slave and ``SCRATCH``. The core-domain registers and counters are kept.

Minimum lengths
~~~~~~~~~~~~~~~

A functional flop is cleared at the first edge of its clock after its synchronized reset falls, which can take up
to two periods when the fall lands inside the setup window of an edge. Where a reset clears both sides of a
crossing, the value cleared on the near side must then pass the two-flop synchronizer on the far side, up to three
far periods, before the far side leaves reset. The far side leaves reset as early as one far period after the raw
reset rises. The raw reset must therefore last at least two periods of the near clock plus two of the far clock,
taken over the crossings that it clears. A crossing whose far side the reset does not clear is a four-phase
handshake, which returns to idle by itself: the near side waits for a stale acknowledge to fall before it raises a
new request.

.. list-table:: Reset lengths
   :header-rows: 1

   * - Reset
     - Domains reached
     - Slowest crossing cleared
     - Needed
     - Minimum length
   * - ``core_rst_n``
     - core, rx, tx, emu, apb
     - emulator FIFOs
     - 4 x 8 + 2 x 0.94 = 33.9 ns
     - 40 ns
   * - ``emu_rst_n``
     - emu, core
     - emulator FIFOs
     - 2 x 8 + 2 x 0.94 = 17.9 ns
     - 40 ns
   * - ``apb_rst_n``
     - apb
     - none
     - 2 x 10 = 20 ns
     - 40 ns
   * - ``rx_rst_n``
     - rx, core
     - RX FIFO
     - 2 x 1.0 + 2 x 0.94 = 3.9 ns
     - 8 ns
   * - ``tx_rst_n``
     - tx, core
     - TX FIFO
     - 2 x 1.0 + 2 x 0.94 = 3.9 ns
     - 8 ns

Each minimum except that of ``core_rst_n`` is about twice the need, and each is a whole number of periods of the
slowest clock reached: four ``apb_clk`` or five ``emu_clk`` periods for 40 ns, and eight ``rx_clk`` or ``tx_clk``
periods for 8 ns. The clocks of all domains that a reset reaches must run while it is asserted, because the
functional flops are cleared at clock edges.

Sizes and margins
-----------------

.. list-table:: Sizes
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - cache
     - 32 KB, 512 lines
     - 128 sets x 4 ways x 64 bytes
   * - address
     - tag 27 bits, set 7, offset 6
     - 40-bit byte address
   * - tag row
     - 116 of 128 bits
     - 4 ways x 29 bits over two 64-bit macro words
   * - LRU
     - 768 flops
     - 6 bits a set for true LRU over 4 ways
   * - tags and request credits
     - 64
     - 6-bit tag field
   * - OTT entry
     - 37 of 64 bits
     - write flag, 34-bit line address, 2-bit write-data index
   * - write-data buffer and write-data credits
     - 4 lines
     - one write-data credit per entry
   * - response line buffer
     - 4 lines
     - reserved at issue (rule 11)
   * - ``MSHR_ENTRIES``
     - 16 planned, 8 to 24 accepted
     - set from the cell count of the first placement
   * - fill and victim buffers
     - 64 lines each
     - one ``fakeram7_64x256`` pair each
   * - owed fetch beats
     - at most 4 x ``MSHR_ENTRIES`` (96 at 24)
     - one fetch per read-miss MSHR
   * - RX FIFO
     - 8 words of 256 bits
     - one word per ``rx_clk`` cycle
   * - TX FIFO
     - 4 flits of 512 bits
     - the transmitter sends whole flits only

Throughput
~~~~~~~~~~

A TX flit carries three line slots per 2 ns and a line needs four, which lets the link send one line per 2.67 ns.
One read hit per three core cycles is one line per 2.82 ns, which uses 94.4% of the link and leaves a margin of
5.6%. Rule 1 spaces hits to one set three cycles apart, which is the same rate. The RX FIFO receives one 256-bit
word per ``rx_clk`` cycle and the core reads one per ``core_clk`` cycle. The core is 6% faster, and the FIFO drains
between flits. The emulator port moves one line in four ``emu_clk`` beats, 32 ns.

Latency
~~~~~~~

A read hit must take at most 24 core cycles from the last beat of its request flit at the west pins to the first
beat of the flit carrying its chunk 0 at the east pins, both clock crossings included, with no contention. The
budget below leaves about two cycles. No stage may be added on this path.

.. list-table:: Read-hit latency budget
   :header-rows: 1

   * - Segment
     - Worst case
     - Core cycles
   * - last RX beat captured, RX FIFO write
     - 2 ``rx_clk`` cycles
     - 2.1
   * - write pointer synchronized, RX FIFO read
     - 4 ``core_clk`` cycles
     - 4
   * - CRC check and decode, C0 to C4, transport
     - 7 ``core_clk`` cycles
     - 7
   * - packer, TX FIFO write
     - 2 ``core_clk`` cycles
     - 2
   * - TX pointer synchronized, FIFO read, wait for a rising edge, DDR launch
     - 6 ``tx_clk`` cycles
     - 6.4
   * - clock insertion at the RX and TX pins
     - 0.43 ns
     - 0.4
   * - total
     -
     - 21.9

Cells and scan chains
~~~~~~~~~~~~~~~~~~~~~

The unit estimates add up to 48,500 cells at 16 MSHRs. The hold padding on about 2,000 macro input nets, the hold
buffers of scan shift and the RX data delays add 6,000 to 10,000 cells with the macro clock offset (about 2,500
more without it). The placed block is estimated at 54,500 to 58,500 cells. The first synthesis counts each unit and
the first placement counts the buffers. ``MSHR_ENTRIES`` is then set within 8 to 24 to bring the placed total
nearest 50,000 cells. If the total is still off at a limit of that range, the planned size is corrected, and
nothing is padded or removed to reach it.

About 17,000 scan flops (estimate, more at 24 MSHRs) give 16 chains of about 1,060 flops, and a chain load takes
about 10.6 us at 100 MHz. The chains have no fixed capacity, because they are balanced over whatever number of scan
flops the netlist has.

Power and IR drop
~~~~~~~~~~~~~~~~~

For IR analysis each ``fakeram_256x64`` draws 3.0 mW and each other macro 2.0 mW, 62 mW for the 23 macros. The data
banks draw 48 mW over about 87 um by 168 um, 3.3 W/mm², close to three times the macro average over the core. The
supply is taken as fed at the chip's bumps, one VDD and one VSS point in each 50 um square on the M9 straps. A grid
that meets the limit elsewhere would drop about 5.5% over the array. The M8 and M9 straps over the array are
therefore sized for its density. The static drop must stay within 3% on each rail. It is checked on the floorplan
with macro power alone before the outline is frozen, and at sign-off with the power of the sustained workload.
