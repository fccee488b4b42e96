r33: make signoff at the default thread counts with the pin lookup by name
==========================================================================

``make signoff`` ran with the default thread counts (``NUM_CORES=8``, ``SIGNOFF_CORES=8``) in a fresh clone with an
empty build folder at commit ecd0a15, from 08:33 to 14:00, on the RTL of commit 826054c. No step ran by hand. The
make exited 2, since sign-off and the own clock check fail (below).

Tools: signoff 1.6d, OpenROAD 26Q2 with the installed OpenROAD-flow-scripts, Yosys 0.69+post, KLayout 0.30.8,
Verilator 5.046 and Icarus Verilog 13.0.

Pin lookup in the slew pass
---------------------------

The first slew pass pads the scan data pins that the shift-mode session lists within 5 ps of hold. It now finds
them by exact full name (``flow/pin_names.tcl``), so that a macro bus pin such as
``u_miss/u_fill_1/u_macro/wd_in[139]`` is found as well as a register named from a generate block. ``make
pin-names`` tries the lookup on a small netlist. In r33 the shift-mode list held five register pins
(``r33_release/shift_hold_pins.txt``) and no macro pin, and every one was found and padded.

.. code-block:: text

   eco hold shift: 5 scan data pins under 5.0 ps of hold at FF
   eco slew before: 5 endpoints under 5.0 ps of hold at FF in either mode
   eco slew: 5 hold cells added
   eco slew after: 1 pins over 320.0 ps, 42 over 290.0 ps

Results
-------

Sign-off ended in SIGNOFF FAIL, with 25 checks passing (``r33_release/signoff_summary.txt``).

.. list-table:: Misses of r33 against r32
   :header-rows: 1

   * - Item
     - r32
     - r33
   * - tx lanes, setup at SS (sign-off)
     - -5.7 ps on 134 bits
     - -5.4 ps on 136 bits
   * - signal slew at SS (sign-off)
     - passes
     - 320.2 ps on one pin (``u_datapath/_5377_/A``) against 320 ps
   * - clock-pin slew at TT (sign-off)
     - passes
     - 60.5 ps on 3 pins against 60 ps
   * - core_clk skew with the macro clock pins at SS (own check)
     - 80.1 ps
     - 70.5 ps, passes
   * - core_clk insertion at SS (own check)
     - 408.9 ps
     - 382.9 ps
   * - rx_clk insertion at SS (own check)
     - 184.5 ps
     - 188.1 ps

The slew miss is the one pin that the first slew pass left over the limit, which its second pass did not repair.
The clock-pin slew and the two slew rows were new in r33 and are listed in ``signoff/pending``. Neither cause was
looked into. The scan flush, the reset checks and the view checks pass. The layout picture and the integration
notes were not brought to r33, and they keep r32's figures.
