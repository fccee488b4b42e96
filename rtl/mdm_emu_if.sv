module mdm_emu_if (
  input  logic         scan_en,
  input  logic         core_clock,
  input  logic         emu_clock,
  input  logic         core_reset_n,
  input  logic         core_emu_reset_n,
  input  logic         core_emu_late_n,
  input  logic         emu_reset_n,
  input  logic         emu_fifo_reset_n,
  input  logic         emu_core_reset_n,
  input  logic         emu_core_late_n,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_write,
  input  logic [33:0]  cmd_line,
  input  logic [127:0] cmd_data,
  input  logic [1:0]   cmd_beat,
  output logic         fill_valid,
  output logic [511:0] fill_data,
  input  logic         fill_ready,
  output logic         wb_done,
  output logic         emu_restart,
  output logic         event_writeback,
  output logic         event_fetch,
  output logic         emu_req_valid,
  input  logic         emu_req_ready,
  output logic         emu_req_write,
  output logic [39:0]  emu_req_addr,
  output logic [127:0] emu_req_data,
  input  logic         emu_rsp_valid,
  output logic         emu_rsp_ready,
  input  logic [127:0] emu_rsp_data
);

  localparam int REQUEST_WIDTH = 1 + 2 + 34 + 128;

  logic                     request_valid;
  logic                     request_space;
  logic                     request_ready_unused;
  logic                     request_ready;
  logic [REQUEST_WIDTH-1:0] request_word;
  logic                     response_write_valid;
  logic                     response_write_ready;
  logic [127:0]             response_write_data;
  logic                     response_read_valid;
  logic                     response_read_waiting;
  logic                     response_read_ready;
  logic [127:0]             response_read_data;
  logic                     writeback_toggle;

  // command beats, core to emulator
  // the miss unit takes the reset through a synchronizer, since the emulator reset does not clear it.
  // the FIFO takes only beats that the miss unit sees taken.
  assign cmd_ready = core_emu_late_n && request_space;

  mdm_async_fifo #(
    .WIDTH(REQUEST_WIDTH),
    .DEPTH_LOG2(3)
  ) u_request_fifo (
    .scan_en(scan_en),
    .wr_clk(core_clock),
    .wr_rst_n(core_emu_reset_n),
    .wr_valid(cmd_valid && cmd_ready),
    .wr_ready(request_ready_unused),
    .wr_space(request_space),
    .wr_data({cmd_write, cmd_beat, cmd_line, cmd_data}),
    .rd_clk(emu_clock),
    .rd_rst_n(emu_fifo_reset_n),
    .rd_valid(request_valid),
    .rd_waiting(),
    .rd_ready(request_ready),
    .rd_data(request_word)
  );

  mdm_emu_if_port u_port (
    .emu_clock(emu_clock),
    .scan_en(scan_en),
    .emu_reset_n(emu_reset_n),
    .emu_core_reset_n(emu_core_reset_n),
    .emu_core_late_n(emu_core_late_n),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .request_write(request_word[164]),
    .request_beat(request_word[163:162]),
    .request_line(request_word[161:128]),
    .request_data(request_word[127:0]),
    .response_valid(response_write_valid),
    .response_ready(response_write_ready),
    .response_data(response_write_data),
    .writeback_toggle(writeback_toggle),
    .emu_req_valid(emu_req_valid),
    .emu_req_ready(emu_req_ready),
    .emu_req_write(emu_req_write),
    .emu_req_addr(emu_req_addr),
    .emu_req_data(emu_req_data),
    .emu_rsp_valid(emu_rsp_valid),
    .emu_rsp_ready(emu_rsp_ready),
    .emu_rsp_data(emu_rsp_data)
  );

  // fetch beats, emulator to core
  mdm_async_fifo #(
    .WIDTH(128),
    .DEPTH_LOG2(3)
  ) u_response_fifo (
    .scan_en(scan_en),
    .wr_clk(emu_clock),
    .wr_rst_n(emu_fifo_reset_n),
    .wr_valid(response_write_valid),
    .wr_ready(response_write_ready),
    .wr_space(),
    .wr_data(response_write_data),
    .rd_clk(core_clock),
    .rd_rst_n(core_emu_reset_n),
    .rd_valid(response_read_valid),
    .rd_waiting(response_read_waiting),
    .rd_ready(response_read_ready),
    .rd_data(response_read_data)
  );

  mdm_emu_if_core u_core (
    .core_clock(core_clock),
    .scan_en(scan_en),
    .core_reset_n(core_reset_n),
    .core_emu_reset_n(core_emu_reset_n),
    .response_valid(response_read_valid),
    .response_waiting(response_read_waiting),
    .response_ready(response_read_ready),
    .response_data(response_read_data),
    .writeback_toggle(writeback_toggle),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fill_ready(fill_ready),
    .wb_done(wb_done),
    .emu_restart(emu_restart),
    .event_writeback(event_writeback),
    .event_fetch(event_fetch)
  );

endmodule
