Microarchitecture
=================

The block is one flat level, ``mdm``, with the parameter ``MSHR_ENTRIES`` (16 by default, 8 to 24 allowed).
Line data flows west to east: the receive unit and the request unit at the west edge, the tag store and
pipeline control in the centre, the data banks east of centre and the response and transmit units at the east
edge. The miss unit and the emulator interface sit under the emulator pins on the north edge.

Modules and files
-----------------

Each module is in ``rtl/NAME.sv``. The top instantiates the units with these instance names, and the
floorplan scripts find the macros by these names.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Contents
   * - ``u_clocks``
     - ``mdm_clocks``
     - all
     - scan clock muxes and reset synchronizers
   * - ``u_receive``
     - ``mdm_receive``
     - rx, core
     - DDR capture, word assembly, RX FIFO, start bit check, CRC check
   * - ``u_request``
     - ``mdm_request``
     - core
     - slot decode, OTT, issue queue, write-data buffer
   * - ``u_link``
     - ``mdm_link``
     - core
     - link state machine
   * - ``u_lookup``
     - ``mdm_lookup``
     - core
     - issue arbitration, tag store, hit and victim logic, LRU, hazard rules, sweep and flush sequencing
   * - ``u_datapath``
     - ``mdm_datapath``
     - core
     - data banks, read registers, line transport
   * - ``u_miss``
     - ``mdm_miss``
     - core
     - MSHRs, linked request lists, fill and victim buffers, ordered command queue
   * - ``u_emu``
     - ``mdm_emu_if``
     - emu, core
     - request and response FIFOs, beat assembly, owed beat count
   * - ``u_response``
     - ``mdm_response``
     - core
     - response line buffer, completion queue, packer, TX CRC
   * - ``u_transmit``
     - ``mdm_transmit``
     - core, tx
     - TX FIFO of whole flits, DDR output cells, ``tx_fclk`` cell
   * - ``u_regs``
     - ``mdm_regs``
     - apb, core
     - APB4 slave, configuration, counters read by handshake

Macro wrappers and cells
~~~~~~~~~~~~~~~~~~~~~~~~

Every macro, clock gate, clock multiplexer and synchronizer stands behind a wrapper. The macro inside a wrapper
is always ``u_macro``.

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Notes
   * - ``mdm_sram_256x64``
     - ``clk, ce, we, addr[7:0], wdata[63:0], rdata[63:0]``
     - wraps ``fakeram_256x64``
   * - ``mdm_sram_128x64``
     - ``clk, ce, we, addr[6:0], wdata[63:0], rdata[63:0]``
     - wraps ``fakeram7_128x64``
   * - ``mdm_sram_64x256``
     - ``clk, ce, we, addr[5:0], wdata[255:0], rdata[255:0]``
     - wraps ``fakeram7_64x256``
   * - ``mdm_regfile_64x64``
     - ``clk, read_enable, read_addr[5:0], read_data[63:0], write_enable, write_addr[5:0], write_data[63:0]``
     - wraps ``fakeregfile_64x64``, one clock on both ports, write mask all ones
   * - ``mdm_clock_gate``
     - ``clk, enable, scan_en, gated_clk``
     - ``ICGx1_ASAP7_75t_R`` style latch gate, ``scan_en`` on the test enable
   * - ``mdm_clock_mux``
     - ``func_clk, scan_clk, scan_mode, clk``
     - selects ``scan_clk`` when ``scan_mode`` is high
   * - ``mdm_sync``
     - ``#(WIDTH) clk, d[WIDTH-1:0], q[WIDTH-1:0]``
     - two flops a bit, no reset
   * - ``mdm_reset_sync``
     - ``clk, async_rst_n, scan_mode, rst_n``
     - two flops with asynchronous clear, bypassed when ``scan_mode`` is high
   * - ``mdm_async_fifo``
     - ``#(WIDTH, DEPTH_LOG2) wr_clk, wr_rst_n, wr_valid, wr_ready, wr_data, rd_clk, rd_rst_n, rd_valid,
       rd_ready, rd_data``
     - Gray pointers through ``mdm_sync``, storage in flops
   * - ``mdm_crc16``
     - ``data[495:0], crc[15:0]``
     - the link CRC over one flit, combinational
   * - ``mdm_ddr_out``
     - ``clk, rst_n, rise_data, fall_data, q``
     - rising and falling flops into one output multiplexer clocked by ``clk``, with ``rst_n`` gating both
       data inputs so that the output falls as soon as the reset asserts; used for every TX bit and for ``tx_fclk``

All macros read one cycle after the address is presented (registered read) and write the whole word. The
memory array is not reset.

Resets
------

``mdm_clocks`` gives each domain its clock (through ``mdm_clock_mux``) and these synchronized resets. A reset
that spans two domains is the AND of both raw resets, synchronized into the domain that uses it, so a FIFO is
held empty while either side is in reset.

A synchronized reset asserts as soon as its raw reset does, at any point of the cycle, and clears its registers
at the next edge. A register that it does not clear reads it only through a second two-flop synchronizer in the
same domain (the ``_late_n`` signals below), so that it changes on a clock edge. The exceptions are three
registers that each decide alone: the emulator port's ``offer_valid``, ``fill_valid`` on the core side of the
emulator interface, and the APB slave's ``ready``. The command, line and read data registers beside them load
whether or not the reset was seen. ``emu_restart`` is a register of its own, taken in the second cycle after
``core_emu_reset_n`` rises. ``make check-reset-rule`` finds every register that reads a
synchronized reset without being cleared by it, and fails on any that its allow list does not give a reason for.

.. list-table::
   :header-rows: 1

   * - Signal
     - Domain
     - Raw resets
     - Used by
   * - ``core_reset_n``
     - core
     - ``core_rst_n``
     - all core logic
   * - ``core_rx_reset_n``
     - core
     - ``core_rst_n``, ``rx_rst_n``
     - RX FIFO read side; low with ``core_reset_n`` high means an RX reset
   * - ``core_tx_reset_n``
     - core
     - ``core_rst_n``, ``tx_rst_n``
     - TX FIFO write side; low with ``core_reset_n`` high means a TX reset
   * - ``core_emu_reset_n``
     - core
     - ``core_rst_n``, ``emu_rst_n``
     - emulator FIFOs' core side; low with ``core_reset_n`` high means an emulator reset
   * - ``rx_reset_n``
     - rx
     - ``core_rst_n``, ``rx_rst_n``
     - RX capture and FIFO write side
   * - ``tx_reset_n``
     - tx
     - ``core_rst_n``, ``tx_rst_n``
     - TX FIFO read side and output cells
   * - ``emu_reset_n``
     - emu
     - ``emu_rst_n``
     - owed beat count and write-back staging
   * - ``emu_fifo_reset_n``
     - emu
     - ``core_rst_n``, ``emu_rst_n``
     - emulator FIFOs' emulator side; the core reset reaches it through ``emu_core_late_n``, so that
       ``emu_rsp_ready`` changes only on ``emu_clk`` edges
   * - ``core_rx_late_n``, ``core_tx_late_n``
     - core
     - as ``core_rx_reset_n``, ``core_tx_reset_n``
     - link cause and sweep end; ``core_tx_late_n`` also gives the TX flit ready
   * - ``core_emu_late_n``
     - core
     - as ``core_emu_reset_n``
     - request FIFO ready to the miss unit
   * - ``emu_core_late_n``
     - emu
     - ``core_rst_n``
     - emulator port's command pop, drain and response discard
   * - ``emu_core_reset_n``
     - emu
     - ``core_rst_n``
     - tells the emulator side that a core reset happened
   * - ``apb_reset_n``
     - apb
     - ``apb_rst_n``
     - APB slave
   * - ``apb_core_reset_n``
     - apb
     - ``core_rst_n``
     - APB reads of core registers return zero while low

Request pipeline
----------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - C0
     - issue an operation (fill, replay, new request, sweep or flush step); tag store address presented
   * - C1
     - tag store read data registered
   * - C2
     - hit decision over four ways, LRU read, MSHR search; data bank address and write data presented
   * - C3
     - data bank read data out, tag store write, LRU update, MSHR allocation
   * - C4
     - read data registered beside the banks, then carried to the response unit

The hazard rules are those of the plan, with rule 1 applied to every operation on a set, fills and replays
included. Two operations on one set issue at least three cycles apart, and C0 issues nothing in a cycle in
which C3 writes the tag store.

Rule 7 is decided in C2, where the MSHR, victim entry and held-way information is exact. A lookup that finds
no free MSHR, no free victim entry or every way of its set held is not lost: it enters a four-entry retry queue
in the lookup unit, which blocks new requests and reissues its entries in order once the miss unit frees a
resource. The operations already in C0 and C1 can pass it, and so can a new request that issues while it
retries. Rule 1 puts all of them on other sets, so requests to one line keep their order. The pipeline model
applies the rule at C0 instead, which is stricter.

A write hit to a way that is already dirty writes no tag row and costs no issue cycle. The victim's line
address is kept in spare rows 32 to 63 of the fill buffer pair, so the lookup issues no fetch fill in a cycle in
which C3 writes a victim. Write-backs and fetches wait in two queues, and each fetch records how many
write-backs were queued before it, so the emulator sees them in their original order, after an emulator reset
too.

Unit boundaries
---------------

All signals are on ``core_clk`` and registered at their source unless a note says otherwise. ``line`` is a line
address, byte address bits 39:6 (34 bits).

Unit ports carry the names of these tables, so that the top connects each signal under one name. Clock ports are
``core_clock``, ``rx_clock``, ``tx_clock``, ``emu_clock`` and ``apb_clock`` (after the scan multiplexers), reset
ports carry the names of the reset table, and a unit that holds clock gates takes ``scan_en``. The link state
is ``link_state`` everywhere, with the codes of ``STATUS.LINK``.

Receive to request
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Notes
   * - ``flit_valid``, ``flit[511:0]``
     - receive to request
     - a flit that passed its CRC and start bit checks; one cycle each, no back pressure
   * - ``crc_error``, ``start_error``
     - receive to link
     - one-cycle pulses

Link unit
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Notes
   * - ``sweep_done``
     - lookup to link
     - level, high from the end of the sweep until core reset
   * - ``host_init``
     - request to link
     - pulse, a flit with init set arrived
   * - ``link_state[1:0]``
     - link to all
     - the ``STATUS.LINK`` code
   * - ``send_init``
     - link to response
     - pulse, send one init flit
   * - ``soft_down``
     - regs to link
     - pulse, ``CTRL.LINK_DOWN`` written
   * - ``down_cause[4:0]``
     - link to regs
     - ``STATUS`` bits 3 to 7
   * - ``clean``
     - lookup to link, response and regs
     - level, the flush after link-down has finished

Request to lookup
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Notes
   * - ``new_valid``, ``new_tag[5:0]``, ``new_write``, ``new_line[33:0]``, ``new_wdb[1:0]``
     - request to lookup
     - head of the issue queue, after the OTT read or its bypass; a write appears only once its four chunks
       are in the write-data buffer
   * - ``new_pop``
     - lookup to request
     - combinational, the head issued in C0 this cycle; the next head may follow one cycle later
   * - ``wdb_index[1:0]``
     - lookup to request
     - write-data buffer entry to read
   * - ``wdb_data[511:0]``
     - request to lookup
     - combinational from ``wdb_index``
   * - ``wdb_free``, ``wdb_free_index[1:0]``
     - lookup to request
     - the entry's line has been written into the banks
   * - ``request_idle``
     - request to lookup
     - no request is queued or waiting for an OTT read

Lookup to response
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Notes
   * - ``rsp_free``
     - response to lookup
     - at least one response line buffer entry is not reserved
   * - ``rsp_reserve``
     - lookup to response
     - combinational, a read lookup issued in C0 and reserved an entry
   * - ``rsp_release``
     - lookup to response
     - a read lookup did not hit and gives its entry back
   * - ``cpl_valid``, ``cpl_write``, ``cpl_tag[5:0]``
     - datapath to response
     - a completion; a read completion carries its line on ``cpl_data`` and uses its reserved entry
   * - ``cpl_data[511:0]``
     - datapath to response
     - read data, after the transport register

Write completions need no reservation, because at most 64 are pending. The response unit drops completions while
the link is down and frees their entries.

Lookup and miss to the emulator interface
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Notes
   * - ``cmd_valid``, ``cmd_write``, ``cmd_line[33:0]``, ``cmd_data[127:0]``, ``cmd_beat[1:0]``
     - miss to emu
     - one command beat; a fetch is one beat (beat 0), a write-back four in order
   * - ``cmd_ready``
     - emu to miss
     - the beat entered the request FIFO
   * - ``fill_valid``, ``fill_data[511:0]``
     - emu to miss
     - one whole fetched line, in command order
   * - ``fill_ready``
     - miss to emu
     - the line was taken
   * - ``wb_done``
     - emu to miss
     - pulse, the oldest outstanding write-back's four beats were accepted by the emulator, and
       ``emu_rst_n`` did not assert before the next ``emu_clk`` edge
   * - ``emu_restart``
     - emu to miss
     - pulse, an emulator reset has ended; every command not completed is sent again in order

Events to the registers
~~~~~~~~~~~~~~~~~~~~~~~

One-cycle pulses on ``core_clk``: ``event_crc_error``, ``event_start_error`` (receive), ``event_read_hit``,
``event_read_miss``, ``event_write_hit``, ``event_write_miss`` (lookup), ``event_writeback``
(emu, with ``wb_done``), ``event_fetch`` (emu, with ``fill_valid`` and ``fill_ready``). ``clear_counters`` and
``soft_down`` come back from the registers as core pulses.
