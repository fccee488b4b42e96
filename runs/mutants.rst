Mutants
=======

``signoff run signoff/mdm.toml --only mutants`` draws 30 mutants over all modules and 20 more in control logic.
Its first run, on the ten bench runs and the RTL of commit eaab78c, passed both bars in
4 minutes with three survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Outcome
   * - 90 (control), ``rtl/mdm_lookup.sv``: the LRU gate enable of set 111 inverted
     - set 111's LRU state is overwritten by every other set's update and never by its own
     - caught by ``test=replacement``, added for it: every set's least recently used line must be the one
       written back, and the other three must stay
   * - 24, ``rtl/mdm_regfile_64x64.sv``: the OTT read clock inverted
     - the OTT is read half a cycle early
     - survives. A read happens only in a cycle where nothing waits on the previous read, and the address and
       contents change only on rising edges, so the early read returns the same word, used from the same edge on.
       Tag reuse straight after a completion, one and two requests a flit, in-order and shuffled chunks and slow
       and fast emulators were tried in a scratch test, and all passed with the mutant on.
   * - 9, ``rtl/mdm_reset_sync.sv``: the first stage of the synchronizer of ``core_rst_n`` and ``emu_rst_n``
       into ``core_clk`` stuck at 1
     - the core side of the emulator FIFOs leaves reset one ``core_clk`` cycle early
     - survives. The emulator side leaves reset about 16 ns later and the tag sweep takes 128 cycles, so nothing
       that the interface specifies moves. The same mutant in the ``emu_clk`` synchronizer also passes every run,
       for the same reason.

A second run with ``test=replacement`` (commit 2c7590c) passed both bars with survivors 9 and 24 alone. The two
survivors change only timing inside a synchronizer or a macro read that no port shows. They stay listed
here as weaknesses of the bench.

On the RTL with the new TX output cell (run r12), the draw shifted by one number and the same two mutants survived,
as 10 (the same synchronizer stage) and 24. Coverage and every other mutant passed.

On the RTL of commit 8c8fc33 (the reset read as data mended, write-backs every four ``emu_clk`` cycles, twelve bench
runs with ``test=drain``), 28 of 30 mutants over all modules and 20 of 20 in control logic were caught. The two
survivors are 10, the same synchronizer stage, and 25, the OTT read clock. Read from the RTL (no test was
written for it): with the first stage stuck at 1,
``emu_restart`` is now also high in every cycle of an emulator reset, since it is taken from that synchronizer.
It rewinds the miss unit's send registers in each of those cycles, while the request FIFO takes no beat, and the
last rewind is the one that the restart makes without the mutant, so no port shows it either. Commit 826054c takes
``emu_restart`` from the synchronizer's output, so on its RTL the mutant no longer reaches the restart.

On the RTL of commit 826054c (checked out at 884d97a, twelve bench runs), 28 of 30 mutants over all modules and 20 of
20 in control logic were caught in 443 s, with 10 and 25 the survivors again. No test was added for either, because
neither shows at the ports and the bench cannot see inside the design.

Mutant 10 releases ``core_emu_reset_n`` at the first ``core_clk`` edge after the raw reset rises instead of the
second. Its readers are the core sides of the emulator FIFOs, the line assembly, ``emu_restart`` and, through the
second synchronizer, the request FIFO's ready. What they do one cycle early reaches the emulator port only through the
``emu_clk`` side, which leaves reset at the second ``emu_clk`` edge after the same release, at least 6 ns later.
After a core reset no command is made before the 128-cycle tag sweep ends, and the early release drops the
``emu_restart`` pulse, which would find nothing to rewind. A testbench assertion that every ``mdm_reset_sync`` output
stays low until the second rising edge of its clock after its raw reset rises, with ``scan_mode`` low, was bound to
all ten instances. It passed all twelve runs on the RTL, and failed each of them with the first stage of
``u_core_emu_reset_sync`` stuck at 1 in a copy of the RTL. It was not committed. The sign-off command does not let the
bench reach inside the design (no hierarchical name under ``dut``, no ``bind``), and its mutants check simulates the
design flattened with its nets renamed, so the assertion would find no synchronizer there and could not catch the
mutant.

Mutant 25 moves the OTT read to the falling edge before the rising edge that should make it. The read enable and
address come from registers and hold through the cycle, and the table is written only on rising edges, so both edges
read the same word. A write to that entry at the read's own edge is seen by neither. The word only appears half a
cycle sooner. A read is made only while no staged entry waits (``issue`` needs ``staging_valid`` low), and the read data is taken only
when a staged entry loads, so no register samples the outputs in the cycle in which they change early. Every
register holds the same value at every rising edge with and without the mutant, so no stimulus or check at the ports
can tell them apart. This covers tag reuse right after a completion and a write and read of one entry back to back.
