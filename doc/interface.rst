MDM interface
=============

The MDM block is the serial memory device of the emulator speed-bridge chip. It terminates one host link,
serves 64-byte reads and full-line writes from a 32 KB four-way cache, and moves lines to and from emulator
memory over the emulator port. This chapter gives everything that can be seen at the block's ports and
registers. It is the reference for the testbench and the reference model.

Ports
-----

Every reset is active low and asynchronous. Lane buses are ``[16:0]`` with bit 16 the flit start bit.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``rx_clk``
     - in
     - 1
     - 
     - west
     - RX PHY forwarded clock, 1.0 GHz, both edges used
   * - ``rx_rst_n``
     - in
     - 1
     - 
     - west
     - receive domain reset
   * - ``rx_lane0`` to ``rx_lane7``
     - in
     - 17 each
     - ``rx_clk``
     - west
     - RX lanes, double data rate
   * - ``tx_clk``
     - in
     - 1
     - 
     - east
     - TX PHY clock, 1.0 GHz, both edges used
   * - ``tx_rst_n``
     - in
     - 1
     - 
     - east
     - transmit domain reset
   * - ``tx_fclk``
     - out
     - 1
     - 
     - east
     - forwarded TX clock
   * - ``tx_lane0`` to ``tx_lane7``
     - out
     - 17 each
     - ``tx_fclk``
     - east
     - TX lanes, double data rate
   * - ``emu_clk``
     - in
     - 1
     - 
     - north
     - emulator port clock, 125 MHz
   * - ``emu_rst_n``
     - in
     - 1
     - 
     - north
     - emulator domain reset
   * - ``emu_req_valid``
     - out
     - 1
     - ``emu_clk``
     - north
     - command beat valid
   * - ``emu_req_ready``
     - in
     - 1
     - ``emu_clk``
     - north
     - command beat accepted
   * - ``emu_req_write``
     - out
     - 1
     - ``emu_clk``
     - north
     - 1 for a write-back, 0 for a fetch
   * - ``emu_req_addr``
     - out
     - 40
     - ``emu_clk``
     - north
     - byte address of the line, bits [5:0] zero
   * - ``emu_req_data``
     - out
     - 128
     - ``emu_clk``
     - north
     - write-back beat
   * - ``emu_rsp_valid``
     - in
     - 1
     - ``emu_clk``
     - north
     - fetch data beat valid
   * - ``emu_rsp_ready``
     - out
     - 1
     - ``emu_clk``
     - north
     - fetch data beat accepted
   * - ``emu_rsp_data``
     - in
     - 128
     - ``emu_clk``
     - north
     - fetch data beat
   * - ``core_clk``
     - in
     - 1
     - 
     - south
     - core clock, 1.0625 GHz
   * - ``core_rst_n``
     - in
     - 1
     - 
     - south
     - core domain reset
   * - ``apb_clk``
     - in
     - 1
     - 
     - south
     - register port clock, 100 MHz
   * - ``apb_rst_n``
     - in
     - 1
     - 
     - south
     - register port reset
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_clk``
     - south
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - south
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - south
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - ``apb_clk``
     - south
     - write byte strobes
   * - ``apb_pprot``
     - in
     - 3
     - ``apb_clk``
     - south
     - protection type, ignored
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - south
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - south
     - transfer completes
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - south
     - transfer error
   * - ``scan_clk``
     - in
     - 1
     - 
     - south
     - test clock, 100 MHz
   * - ``scan_mode``
     - in
     - 1
     - 
     - south
     - 1 selects ``scan_clk`` for every domain and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - south
     - 1 shifts the chains
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - south
     - chain outputs

In functional operation ``scan_mode`` and ``scan_en`` are held low. ``scan_out`` is low until the chains are
stitched in the layout.

Link
----

A flit is 512 bits, sent as four 128-bit beats, one beat per clock edge. Beat *b* holds flit bits
``[128b+127:128b]``. Lane *l* carries bits ``[16l+15:16l]`` of each beat on its bits ``[15:0]``. Bit 16 of
every lane is the start bit, high on all eight lanes in beat 0 of a flit and low on all eight lanes in every
other beat. Beats with every start bit low and no flit in progress are idle beats, and their data is ignored.

A flit starts on a rising edge of its clock. Beat 0 is sent after a rising edge, beat 1 after the next falling
edge, and so on, so a flit occupies two clock cycles. Idle beats may stand between flits in any number, but a
flit that follows idle beats still starts after a rising edge.

Both directions use the same beat timing. On RX each bit changes 30 to 110 ps after each ``rx_clk`` edge at the
pins and is captured by the block on the next edge. On TX each bit changes within 60 ps of the ``tx_fclk`` edge
that it follows, and the host samples it on the next edge.

Slots and header
~~~~~~~~~~~~~~~~

Beats 0 to 2 are generic slots, each 128 bits of line data. Beat 3 is the header, and header bit *h* is flit
bit ``384+h``. A line is 512 bits, with byte *k* of the line at bits ``[8k+7:8k]``. Chunk *c* of a line is line
bits ``[128c+127:128c]``, so a line needs four slots.

A slot descriptor is 9 bits: bit 0 valid, bits 2:1 the chunk number, bits 8:3 the tag of the request that the
data belongs to.

.. list-table:: RX header, host to block
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - slot 0 descriptor
   * - 17:9
     - slot 1 descriptor
   * - 26:18
     - slot 2 descriptor
   * - 68:27
     - request 0
   * - 110:69
     - request 1
   * - 111
     - init
   * - 127:112
     - CRC

A request field is 42 bits: bit 0 valid, bit 1 write (0 for a read), bits 7:2 the tag, bits 41:8 the line
address (byte address bits 39:6). Request 0 is older than request 1. The block ignores the other bits of a
request field or slot descriptor whose valid bit is low, and the data of a slot whose descriptor is not valid.

.. list-table:: TX header, block to host
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - slot 0 descriptor
   * - 17:9
     - slot 1 descriptor
   * - 26:18
     - slot 2 descriptor
   * - 34:27
     - completion 0
   * - 42:35
     - completion 1
   * - 49:43
     - request credits
   * - 52:50
     - write-data credits
   * - 53
     - init
   * - 54
     - link down
   * - 55
     - clean
   * - 111:56
     - zero
   * - 127:112
     - CRC

A completion field is 8 bits: bit 0 valid, bit 1 write, bits 7:2 the tag. The credit fields give the number of
credits returned in this flit, or the absolute count in an init flit. Slots, completions and credit counts that
are not used are zero.

CRC
~~~

The CRC covers flit bits 0 to 495 and is carried in bits 511:496. It uses the polynomial 0x1021
(x^16 + x^12 + x^5 + 1) with the register preset to 0xFFFF and no final inversion. The bits are taken in the
order of their index, from bit 0 to bit 495. For each bit the register shifts left by one, and 0x1021 is XORed
in when the bit XOR the register's old bit 15 is 1. Register bit *k* is then flit bit ``496+k``.

Credits and ordering
~~~~~~~~~~~~~~~~~~~~

The host needs one request credit for every request and one write-data credit for every write. The block
advertises 64 request credits (one per tag) and 4 write-data credits in its init flit.

.. list-table::
   :header-rows: 1

   * - Request
     - Completion
     - Credits returned with the completion
   * - read
     - read completion, in the flit that carries chunk 3 of the line
     - one request credit
   * - write
     - write completion, once the line is written into the cache
     - one request credit and one write-data credit

A read that misses keeps its credit until the fill and its replay. A tag must not be reused until its
completion has been received. A write's four chunks travel in the generic slots of the flit that carries the
write request or of later flits, in any order and interleaved with other writes' chunks. A write is performed
only once its four chunks have arrived.

The block sends the four chunks of a read's line in four consecutive generic slots, chunk 0 first, which may
span two flits. Completions can leave in any order. Requests to one line are performed in arrival order: a read
returns the data of the latest write to its line that arrived before it, and of two writes to one line the later
one stays. Requests to different lines have no defined order.

The cache holds 128 sets of four lines, and a line's set is its line address bits 6:0. A miss replaces the least
recently used line of its set among the ways that no other pending miss holds, and a dirty line that is replaced
is written back. A read hit, a write hit and the fill of a miss each make their line the most recently used of
its set. After a core reset every set is empty.

The block sends a flit when its three generic slots are full, or earlier when the transmitter would otherwise
send idle beats. A flit whose slots and completions are all empty is sent only as an init or link-down flit.

Initialization and link-down
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Link states, as read from ``STATUS.LINK``
   :header-rows: 1

   * - Code
     - State
     - Behaviour
   * - 0
     - sweep
     - after core reset, the tag store is cleared, one set a cycle (128 ``core_clk`` cycles); RX flits are
       discarded
   * - 1
     - init
     - the block has sent one init flit (init set, 64 request credits, 4 write-data credits) and waits for a
       flit from the host with init set; other RX flits are discarded
   * - 2
     - up
     - requests are served
   * - 3
     - down
     - RX flits are discarded and every TX flit has link down set

The block leaves the sweep state only when ``rx_rst_n`` and ``tx_rst_n`` are both high. The host's init flit
carries no other fields, and the requests and slots of that flit are ignored. Every flit that the host sent before a core
reset must reach the block before the sweep ends, where it is discarded, because a stale init flit could not be
told apart from the answer to the new one.

The link goes down, and stays down until the next core reset, when any of these happens in the init or up state:
a flit fails its CRC, a beat breaks the start bit rule, ``rx_rst_n`` or ``tx_rst_n`` is asserted, or software
writes ``CTRL.LINK_DOWN``. A start bit rule error is a beat in which the eight start bits differ, a start bit in
beats 1 to 3 of a flit, or a flit that starts after a falling edge. CRC errors are counted once a flit, and start
bit rule errors once for each ``rx_clk`` cycle whose two beats break the rule.

While the link is down the block keeps the host's completed writes. Requests that had fully arrived before the
link went down are still performed, but their completions are not sent. Writes whose chunks had not all arrived
are dropped. Once no request is left, every dirty line in the cache is written back to emulator memory, after
which ``STATUS.CLEAN`` and the clean bit of every TX flit are set. In the down state the block sends link-down
flits back to back. Recovery is a core reset, which should be asserted only once clean is seen, because a core
reset clears the cache without writing dirty lines back.

Emulator port
-------------

The emulator port runs on ``emu_clk``. Each transfer is a beat with a valid and ready handshake. Once valid is
high, it stays high and the payload stays unchanged until the beat is accepted, unless the sender's reset
asserts.

A fetch is one command beat with ``emu_req_write`` low. A write-back is four command beats with
``emu_req_write`` high and the same address, carrying line bits ``[127:0]`` first and ``[511:384]`` last. The
beats of two commands never interleave. The emulator performs commands in the order of their first beats and
returns each fetch's line as four beats on ``emu_rsp_*``, in command order, bits ``[127:0]`` first.

The block sends every write-back of a victim ahead of a later fetch of the same line, so the emulator always
returns the latest data. The block starts offering a write-back only once it holds all four beats in the
``emu_clk`` domain, and it always completes a command that it has started to offer, including through a core
reset.

An emulator reset makes the emulator drop every fetch that it has not fully answered, while every write-back
whose four beats it accepted is still performed. After an emulator reset alone the block sends again, in the
original order, every fetch whose line it had not yet taken in, so a fetch answered just before the reset can be
sent again, and every write-back whose four beats had not been accepted. A write-back whose last beat was
accepted at the last ``emu_clk`` edge before ``emu_rst_n`` asserted can be sent again too. A partly received fetch
line is discarded.

After a core reset alone, the block still accepts and discards every fetch beat owed for commands sent before
the reset, and sends no new command until all of them have arrived.

Registers
---------

The register port is an APB4 slave at 32 bits. Every register is 32 bits wide at a word address, and
``apb_paddr[1:0]`` is ignored. ``apb_pprot`` is ignored. A transfer to an address not in the table, or a write
to a read-only register, completes with ``apb_pslverr`` high and changes nothing. Reads of the core-domain
registers and writes of ``CTRL`` take wait states for a handshake into ``core_clk`` and complete in at most 12
``apb_clk`` cycles. While ``core_rst_n`` is asserted they return zero. A read that overlaps an edge of
``core_rst_n`` returns zero or the register's value.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4D444D01
     - block identifier
   * - 0x004
     - ``CTRL``
     - WO
     - 0
     - bit 0 ``LINK_DOWN``: writing 1 takes the link down; bit 1 ``CLEAR``: writing 1 clears every counter;
       reads as zero
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bits 1:0 ``LINK``; bit 2 ``CLEAN``; bit 3 ``CRC_ERROR``; bit 4 ``START_ERROR``; bit 5 ``RX_RESET``;
       bit 6 ``TX_RESET``; bit 7 ``SOFT_DOWN``; bits 31:8 read as zero. Bits 3 to 7 say what took the link down and
       hold until core reset
   * - 0x00C
     - ``SCRATCH``
     - RW
     - 0
     - free for software, byte strobes apply
   * - 0x010
     - ``CRC_ERRORS``
     - RO
     - 0
     - flits that failed their CRC
   * - 0x014
     - ``START_ERRORS``
     - RO
     - 0
     - start bit rule errors
   * - 0x018
     - ``READ_HITS``
     - RO
     - 0
     - read lookups that hit, replays included
   * - 0x01C
     - ``READ_MISSES``
     - RO
     - 0
     - read lookups that took or joined a miss
   * - 0x020
     - ``WRITE_HITS``
     - RO
     - 0
     - write lookups that hit, replays included
   * - 0x024
     - ``WRITE_MISSES``
     - RO
     - 0
     - write lookups that took or joined a miss
   * - 0x028
     - ``WRITEBACKS``
     - RO
     - 0
     - write-backs accepted by the emulator; commands sent before the last core reset are not counted
   * - 0x02C
     - ``FETCHES``
     - RO
     - 0
     - fetch lines received from the emulator; commands sent before the last core reset are not counted

``CTRL`` writes are ignored while the core is in reset. The counters are 32 bits, wrap, and are cleared by core
reset and by ``CTRL.CLEAR``. ``SCRATCH`` is cleared by ``apb_rst_n`` only.

Resets
------

Every reset asserts asynchronously. No port accepts a transfer while the logic behind it is in reset:
``apb_pready``, ``emu_req_valid`` and ``emu_rsp_ready`` fall as soon as their domain's reset asserts. Each reset may
be asserted alone or with others, in any order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears, when asserted alone
   * - ``core_rst_n``
     - 40 ns
     - the cache's state (tags are swept invalid after the reset), every request and credit, the core side of
       every FIFO, the counters and link state, the RX capture, and the TX FIFO and output cells, which drive
       every lane and ``tx_fclk`` low; the link restarts with an init flit
   * - ``rx_rst_n``
     - 8 ns
     - the RX capture and the RX FIFO; the link goes down
   * - ``tx_rst_n``
     - 8 ns
     - the TX FIFO and output cells, which drive every lane and ``tx_fclk`` low; the link goes down
   * - ``emu_rst_n``
     - 40 ns
     - the emulator port and both sides of its FIFOs; unfinished commands are sent again after the reset
   * - ``apb_rst_n``
     - 40 ns
     - the APB slave and ``SCRATCH``

A transfer of any kind may start in the first cycle after a reset ends, and is then either performed or, for
the link, discarded as the link state says.

Latency and throughput
----------------------

A read hit with no contention takes at most 24 ``core_clk`` cycles from the last beat of its request flit at the
RX pins to the first beat of the flit that carries its chunk 0 at the TX pins. Read hits sustain one line per
three ``core_clk`` cycles.
