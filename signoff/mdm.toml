include = "signoff/mdm.limits.toml"
design = "design.json"

# the flow's output folder, which make passes as FLOW_OUT
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.sv"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

[[allow]]
what = "constant_output"
names = ["emu_req_addr[0]", "emu_req_addr[1]", "emu_req_addr[2]", "emu_req_addr[3]", "emu_req_addr[4]", "emu_req_addr[5]"]
reason = "the emulator port moves whole 64-byte lines, so the byte address bits 5:0 of every command are zero"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "every register is a 32-bit word at a word address, so apb_paddr[1:0] is ignored, and the register port ignores apb_pprot"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "tx_rst_n", "emu_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each raw reset, alone or ANDed with core_rst_n where a domain pair shares it, clears a two-flop reset synchronizer in every domain that uses it and is released through that synchronizer. The synchronizer output asserts at once, so a register that it does not clear reads it only through a second two-flop synchronizer in the same domain, or is the one register that decides on it; make check-reset-rule lists every such register"

[[crossing]]
scheme = "synchroniser"
from = ["u_receive.u_fifo.wr_gray", "u_receive.u_fifo.wr_binary[3]", "u_receive.u_fifo.rd_gray", "u_receive.u_fifo.rd_binary[3]",
        "u_transmit.u_fifo.wr_gray", "u_transmit.u_fifo.wr_binary[2]", "u_transmit.u_fifo.rd_gray", "u_transmit.u_fifo.rd_binary[2]",
        "u_emu.u_request_fifo.wr_gray", "u_emu.u_request_fifo.wr_binary[3]", "u_emu.u_request_fifo.rd_gray", "u_emu.u_request_fifo.rd_binary[3]",
        "u_emu.u_response_fifo.wr_gray", "u_emu.u_response_fifo.wr_binary[3]", "u_emu.u_response_fifo.rd_gray", "u_emu.u_response_fifo.rd_binary[3]",
        "u_transmit.taken_gray", "u_transmit.taken[2]"]
reason = "Gray-coded FIFO pointers and the transmit taken count, each through a two-flop synchronizer. Synthesis merges the top bit of each binary count with the equal Gray bit."

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_apb.request_toggle", "u_regs.u_core.acknowledge_toggle", "u_emu.u_port.writeback_toggle"]
reason = "toggle handshakes of the register port and of write-back completion, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_receive.u_fifo.g_entry[*].entry_data", "u_transmit.u_fifo.g_entry[*].entry_data",
        "u_emu.u_request_fifo.g_entry[*].entry_data", "u_emu.u_response_fifo.g_entry[*].entry_data"]
reason = "FIFO words are written before the Gray write pointer moves and are read only once the synchronized pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_apb.request_write", "u_regs.u_apb.request_index", "u_regs.u_apb.request_wdata", "u_regs.u_core.core_rdata"]
reason = "register request and read data are held stable from before their toggle changes until the other side has seen it through its synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at placement and the chains stitched after it; functional mode holds scan_en low"

[power]
# bump feed: one point a rail in every 50 um square, on the nearest M9 strap, as flow/ir_floorplan.tcl
# writes them to build/flow/reports/sources_VDD.csv and sources_VSS.csv; they follow the outline
sources.VDD = [
  ["M9", 25.160, 25.000], ["M9", 25.160, 75.000], ["M9", 25.160, 125.000], ["M9", 25.160, 171.000],
  ["M9", 73.160, 25.000], ["M9", 73.160, 75.000], ["M9", 73.160, 125.000], ["M9", 73.160, 171.000],
  ["M9", 125.160, 25.000], ["M9", 125.160, 75.000], ["M9", 125.160, 125.000], ["M9", 125.160, 171.000],
  ["M9", 173.160, 25.000], ["M9", 173.160, 75.000], ["M9", 173.160, 125.000], ["M9", 173.160, 171.000],
  ["M9", 225.160, 25.000], ["M9", 225.160, 75.000], ["M9", 225.160, 125.000], ["M9", 225.160, 171.000],
  ["M9", 273.160, 25.000], ["M9", 273.160, 75.000], ["M9", 273.160, 125.000], ["M9", 273.160, 171.000],
  ["M9", 301.160, 25.000], ["M9", 301.160, 75.000], ["M9", 301.160, 125.000], ["M9", 301.160, 171.000],
]
sources.VSS = [
  ["M9", 23.160, 25.000], ["M9", 23.160, 75.000], ["M9", 23.160, 125.000], ["M9", 23.160, 171.000],
  ["M9", 75.160, 25.000], ["M9", 75.160, 75.000], ["M9", 75.160, 125.000], ["M9", 75.160, 171.000],
  ["M9", 123.160, 25.000], ["M9", 123.160, 75.000], ["M9", 123.160, 125.000], ["M9", 123.160, 171.000],
  ["M9", 175.160, 25.000], ["M9", 175.160, 75.000], ["M9", 175.160, 125.000], ["M9", 175.160, 171.000],
  ["M9", 223.160, 25.000], ["M9", 223.160, 75.000], ["M9", 223.160, 125.000], ["M9", 223.160, 171.000],
  ["M9", 275.160, 25.000], ["M9", 275.160, 75.000], ["M9", 275.160, 125.000], ["M9", 275.160, 171.000],
  ["M9", 303.160, 25.000], ["M9", 303.160, 75.000], ["M9", 303.160, 125.000], ["M9", 303.160, 171.000],
]
