r09: lane trunks and an SLVT tree, stopped at global route
==========================================================

A trial of a different clock tree stage on the frozen RTL, with the placement, grid and scan stitching of r08.
It stopped at the global-route gate and was not taken into the flow. Its clock stage was not committed, so this
record keeps its method and figures for the next attempt.

What the trial stage did:

- It builds the scan muxes, the clock gates and the tree buffers in SLVT, and the leaf buffers of the core,
  emulator and APB trees in RVT, which keeps the SLVT share at 27.4% after repair.
- It moves the scan muxes back to their placed positions beside their pins after the tree builder has moved
  them into the core, and fixes them there. The core and rx muxes each drive one buffer beside the pin.
- It hangs the eight rx FIFO gates directly on that rx buffer and removes the rx balancing chain.
- It builds its own lane trunks. One buffer beside each mux feeds a south and a north branch, which feed a tap
  for each lane (rising and falling capture flops apart on rx, two taps a lane and one for the ``tx_fclk`` cell
  on tx), and the taps' drive strength is stepped down until they arrive within a few ps of each other.
- It legalizes the new clock cells before anything is measured, because legalization after repair moved hold
  from +6.8 ps to -44.8 ps in an earlier trial.

Clock arrivals at the slow corner on the global route, from the tree report:

.. include:: r09_trunks/grt_clocks.txt
   :literal:

Against r08 (``r08_grid_eco/grt_clocks.txt``), rx_clk falls from 308 ps to 196 ps at most and every lane's
capture spread stays under 12 ps, and tx_clk falls from 273 ps to 170 ps. core_clk falls from 547 ps to 467 ps on
the mean, but its spread grows from 148 ps to 263 ps, because the tag macros are hung 140 ps ahead and the
ungated registers still sit behind six balancing buffers.

Timing on the global route:

.. include:: r09_trunks/grt_timing.txt
   :literal:

Hold is met at both corners on every clock but ``tx_fclk``, and the tx lanes against ``tx_fclk`` come down from
-835 ps to -290 ps of setup at the slow corner. But core_clk misses setup by 61.4 ps on 174 endpoints, all
``u_response/packed_flit``, so the gate (setup at least -47 ps) stopped the run. The worst path shows why:

.. code-block:: text

   launch  u_response/read_chunk[3]      CLK at  486.8 ps  (ungated, six delaybuf stages ahead)
   capture u_response/packed_flit[354]   CLK at  365.8 ps  (behind u_packed_gate)
   data path, 512-way select fan-out       840.1 ps
   slack                                   -61.4 ps

The ungated register tree arrives 121 ps after the gated packer branch. The trial shortens the balancing chain
only while the ungated registers arrive later than the gated ones on the mean, and it removed one buffer.
The next attempt balances the chain against the gated branches that the ungated registers feed, or delays
``u_packed_gate`` by a buffer on its clock pin.

Shift-mode hold repair after this tree added 8,266 buffers, about as many as with the stock tree in r08 (8,674),
so the lane trunks do not change the skew that the scan links see.
