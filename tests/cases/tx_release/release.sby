[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 12
cover: mode cover
cover: depth 24
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top release_harness cells.sv mdm_sync.sv mdm_reset_sync.sv mdm_clock_gate.sv mdm_async_fifo.sv mdm_ddr_out.sv mdm_transmit_lane.sv mdm_transmit.sv release_harness.sv
prep -top release_harness

[files]
cells.sv
release_harness.sv
../../../rtl/mdm_sync.sv
../../../rtl/mdm_reset_sync.sv
../../../rtl/mdm_clock_gate.sv
../../../rtl/mdm_async_fifo.sv
../../../rtl/mdm_ddr_out.sv
../../../rtl/mdm_transmit_lane.sv
../../../rtl/mdm_transmit.sv
