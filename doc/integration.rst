Chip integration
================

The MDM block is a hard macro placed twice on the chip, once per host link. Each instance sits between the RX PHY
of its link, which abuts its west edge, and the TX PHY, which abuts its east edge. The emulator port leaves from
the north edge, and the core clock, the register port and scan enter from the south. Each reset enters on the edge
of its clock.

Views
-----

``make views`` builds the hand-off views from the final database of the block and writes them to ``views/`` in
the flow's output folder (``build/flow/views`` by default).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``mdm.gds``
     - the full layout, in which the SRAM macros are empty cells because the kit has no layout for them
   * - ``mdm.lef``
     - outline, signal pins, supply pins and obstructions
   * - ``mdm_slow.lib``, ``mdm_fast.lib``
     - timing model of the block at the slow (SS) and fast (FF) corners
   * - ``mdm.v``
     - the flat scan netlist with the 16 chains stitched, without fill and tap cells
   * - ``mdm.spef``
     - parasitics extracted from the final layout, used at every corner because the kit has one set of RC rules
   * - ``mdm_func.sdc``, ``mdm_shift.sdc``
     - the constraints of each mode as the timer holds them

The LEF obstructs the whole outline on M1 to M9, so chip wiring must not cross the block on any layer. Signal pins
are on M4 at the west and east edges and on M5 at the north and south edges. The VDD and VSS pins are the block's
M9 straps, 1.6 um wide on a 4.0 um pitch for each net, and they run north to south over the core. The flow checks
that every signal pin lies on its edge and layer and that the supply pins match the straps of the power grid.

The timing models are written by OpenSTA from the scan netlist and the SPEF, one corner at a time, so that the fast
model never takes a delay from the slow corner. The kit provides a typical corner as well, and
``VIEW_CORNERS="slow typical fast"`` adds its model. Input checks are single values and hold the largest
requirement at the corner. Output delays are tables over the load and hold the latest arrival at the corner, which
the chip also uses for hold. Each clock pin carries its minimum and maximum insertion delay as clock tree path
arcs. The models are written without driving cells, port delays or
derates, because the chip applies its own. Timing through the SRAM macros rests on their typical views and is an
estimate.

.. list-table:: Arcs of the timing models
   :header-rows: 1

   * - Ports
     - Related pin
     - Arcs
   * - ``rx_lane0`` to ``rx_lane7``
     - ``rx_clk``
     - setup and hold against the rising edge and against the falling edge
   * - ``tx_lane0`` to ``tx_lane7``, ``tx_fclk``
     - ``tx_clk``
     - delay from the rising edge and from the falling edge
   * - emulator port inputs, outputs
     - ``emu_clk``
     - setup and hold, delay from the rising edge
   * - APB inputs, outputs
     - ``apb_clk``
     - setup and hold, delay from the rising edge
   * - resets
     - the clocks of the domains they reach
     - setup, from the bound on the reset tree

The RX arcs are measured at the pins and include the ``rx_clk`` insertion delay to the capture registers. The chip
checks the launch timing of the RX PHY against them on both edges. In the model, ``tx_fclk`` is an output with
the same kind of arcs as the lanes, not a clock. The chip creates it as a clock generated from ``tx_clk`` on the
block's pin and checks each TX lane against it, so the skew of a lane to ``tx_fclk`` is the difference between
their arcs from the same ``tx_clk`` edge. Each TX output leaves through a multiplexer that ``tx_clk`` selects, and
it changes only on a clock edge. The model times these outputs through the select input alone, because the phase
registers change only while the multiplexer passes the other input, and the reset is released without an output
edge. The scan ports carry only the
functional mode's bounds in the models, and shift timing is checked on the netlist with ``mdm_shift.sdc``.

The SDC files are the sign-off constraints of each mode, written back by the timer with both corners and the SPEF
loaded. They contain the driving cells, loads, derates and exceptions. Each port budget names the register clock
pin nearest the mean clock arrival at both corners as its reference pin, so the files stand alone and serve every
corner. They time the block's netlist flat in the chip, and they name its instances as the netlist does. The
timing models use a copy of the functional constraints without driving cells, given in
``constraints/views/func.sdc``.

Placement and pins
------------------

Each instance is placed with its RX PHY abutting the west edge and its TX PHY abutting the east edge. Each PHY has
its lane pins opposite those of the block, and a lane connects by a short straight wire. The LEF gives the exact
pin positions.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Order
   * - west
     - 138
     - ``rx_lane0`` to ``rx_lane3`` from the south, ``rx_clk`` and ``rx_rst_n``, ``rx_lane4`` to ``rx_lane7``, each
       lane's 17 pins together
   * - east
     - 139
     - ``tx_lane0`` to ``tx_lane3`` from the south, ``tx_clk``, ``tx_rst_n`` and ``tx_fclk``, ``tx_lane4`` to
       ``tx_lane7``, each lane's 17 pins together
   * - north
     - 303
     - emulator port
   * - south
     - 127
     - scan port in the west, APB port, ``core_clk`` and ``core_rst_n`` at the middle

The block uses M1 to M7 for signals and M8 and M9 for power, and chip signals must not be routed over it. The lane
timing that the PHYs must meet is given in *MDM interface*, Link. The block is constrained with 3.6 ns of input and
output delay outside it on the emulator port and 4.0 ns on the APB port, and the chip must keep its paths to these
ports within those figures.

Clocks
------

The functional clocks are asynchronous to one another. The block contains the clock trees and the scan
multiplexers, and the chip delivers each clock to its pin only.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source on the chip
     - Frequency
     - Notes
   * - ``core_clk``
     - chip PLL
     - 1.0625 GHz
     - must stay 6% above the link word rate, or the RX FIFO does not drain
   * - ``rx_clk``
     - RX PHY, forwarded
     - 1.0 GHz
     - both edges used, with a 50% duty cycle assumed in the constraints
   * - ``tx_clk``
     - TX PHY
     - 1.0 GHz
     - both edges used, with a 50% duty cycle assumed in the constraints
   * - ``emu_clk``
     - emulator port clock
     - 125 MHz
     -
   * - ``apb_clk``
     - register bus clock
     - 100 MHz
     -
   * - ``scan_clk``
     - test controller
     - 100 MHz
     - used only when ``scan_mode`` is high

The block drives ``tx_fclk`` to the TX PHY, which samples each TX bit on the ``tx_fclk`` edge after the one that
launched it.

Resets
------

The five resets are active low. They may be asserted asynchronously, alone or together, in any order, and must each
last at least the minimum length in *MDM interface*, Resets (40 ns for ``core_rst_n``, ``emu_rst_n`` and
``apb_rst_n``, 8 ns for ``rx_rst_n`` and ``tx_rst_n``). Release may also be asynchronous, because the block
synchronizes it in each domain. The clocks of all domains that a reset reaches must run while it is asserted.
``core_rst_n`` reaches all functional domains, and all five functional clocks must therefore run during a core
reset.

At power-up all resets are asserted with the clocks running and then released. The block sweeps its tag store,
waits for ``rx_rst_n`` and ``tx_rst_n`` to be high, sends its init flit and serves requests once the host's init
flit has arrived.

A link that goes down stays down until a core reset. The chip recovers it in this order:

#. Wait until ``STATUS.CLEAN`` reads 1, or a TX flit arrives with the clean bit set. The block has then written all
   dirty lines back to emulator memory.
#. Assert ``core_rst_n`` for at least 40 ns, with the clocks running.
#. Release it. The link restarts with the sweep and a new init flit, and the host starts again from the credit
   counts that this flit carries.

A core reset asserted before clean loses the dirty lines not yet written back. Retraining a PHY by asserting
``rx_rst_n`` or ``tx_rst_n`` takes the link down in the same way and is followed by the same recovery. An emulator
reset alone needs no action from the chip, because the block sends its unfinished commands again. An APB reset
alone clears only the register port and ``SCRATCH``.

Scan
----

The block has 16 scan chains, balanced over all its scan flops.

.. list-table::
   :header-rows: 1

   * - Port
     - Connection
   * - ``scan_mode``
     - held high for the whole test, selects ``scan_clk`` for all domains and bypasses the reset synchronizers
   * - ``scan_en``
     - high to shift, also enables the clock gates
   * - ``scan_clk``
     - 100 MHz test clock
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - chain inputs and outputs, one bit per chain

In scan mode the raw resets bypass the synchronizers, and the test controller holds them high unless a pattern
needs them. Shift timing assumes the tester window below, counted from the mean ``scan_clk`` arrival at the
registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Tester timing in shift mode
   * - inputs, ``scan_in`` included
     - change 0 to 3 ns after the rising ``scan_clk`` edge
   * - raw resets
     - held high while the chains shift
   * - outputs, ``scan_out`` included
     - strobed 3 ns before the next rising edge, strobe held for 2 ns

In functional operation ``scan_mode`` and ``scan_en`` must be tied or driven low. The scan netlist and
the ``shift`` constraints give the chain order and the shift timing. Only the two modes ``func`` and ``shift`` are
constrained.

Power
-----

The block has one VDD and one VSS net. M8 and M9 carry power only, and the chip connects its supply to the M9
straps. The block's IR analysis assumes one VDD and one VSS feed point in each 50 um square on those straps, and
the chip grid must provide at least that. The straps over the data banks are sized for about 3.3 W/mm² of macro
power.

The block's static IR drop is limited to 3% on each rail, measured from the feed points. The drop in the chip grid
from the bumps to those points adds to it. The chip's IR budget is therefore split between the two levels and must
leave the block its 3%. For IR analysis the block assumes 3.0 mW for each ``fakeram_256x64`` and 2.0 mW for each
other macro, 62 mW for the macros in all. The power of the standard cells is measured on the sustained read-hit
workload.

Status
------

The layout views are produced by the project's flow from its routed database and are not yet signed off. All timing
through the SRAM macros rests on the kit's typical-only Liberty views with a 10% derate, and the macro timing in
the Liberty model of the block is an estimate. The outline is fixed from the first synthesis and frozen at RTL
freeze, and until then the size and the pin positions given here can still change.
