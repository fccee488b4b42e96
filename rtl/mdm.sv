module mdm #(
  parameter int MSHR_ENTRIES = 8
) (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic [16:0]  rx_lane0,
  input  logic [16:0]  rx_lane1,
  input  logic [16:0]  rx_lane2,
  input  logic [16:0]  rx_lane3,
  input  logic [16:0]  rx_lane4,
  input  logic [16:0]  rx_lane5,
  input  logic [16:0]  rx_lane6,
  input  logic [16:0]  rx_lane7,
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  output logic         tx_fclk,
  output logic [16:0]  tx_lane0,
  output logic [16:0]  tx_lane1,
  output logic [16:0]  tx_lane2,
  output logic [16:0]  tx_lane3,
  output logic [16:0]  tx_lane4,
  output logic [16:0]  tx_lane5,
  output logic [16:0]  tx_lane6,
  output logic [16:0]  tx_lane7,
  input  logic         emu_clk,
  input  logic         emu_rst_n,
  output logic         emu_req_valid,
  input  logic         emu_req_ready,
  output logic         emu_req_write,
  output logic [39:0]  emu_req_addr,
  output logic [127:0] emu_req_data,
  input  logic         emu_rsp_valid,
  output logic         emu_rsp_ready,
  input  logic [127:0] emu_rsp_data,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic core_clock;
  logic rx_clock;
  logic tx_clock;
  logic emu_clock;
  logic apb_clock;
  logic core_reset_n;
  logic core_rx_reset_n;
  logic core_tx_reset_n;
  logic core_emu_reset_n;
  logic core_emu_late_n;
  logic rx_reset_n;
  logic tx_reset_n;
  logic emu_reset_n;
  logic emu_fifo_reset_n;
  logic emu_core_reset_n;
  logic emu_core_late_n;
  logic core_rx_late_n;
  logic core_tx_late_n;
  logic apb_reset_n;
  logic apb_core_reset_n;

  logic         flit_valid;
  logic [511:0] flit;
  logic         crc_error;
  logic         start_error;
  logic         event_crc_error;
  logic         event_start_error;

  logic         host_init;
  logic         new_valid;
  logic [5:0]   new_tag;
  logic         new_write;
  logic [33:0]  new_line;
  logic [1:0]   new_wdb;
  logic [511:0] wdb_data;
  logic         request_idle;

  logic [1:0] link_state;
  logic       send_init;
  logic [4:0] down_cause;

  logic        sweep_done;
  logic        clean;
  logic        new_pop;
  logic [1:0]  wdb_index;
  logic        wdb_free;
  logic [1:0]  wdb_free_index;
  logic        rsp_reserve;
  logic        rsp_release;
  logic        fill_issued;
  logic        replay_issued;
  logic [33:0] search_line;
  logic        alloc_valid;
  logic [33:0] alloc_line;
  logic [1:0]  alloc_way;
  logic        alloc_write;
  logic [5:0]  alloc_tag;
  logic [1:0]  alloc_wdb;
  logic        victim_valid;
  logic [33:0] victim_line;
  logic        link_valid;
  logic [5:0]  link_tag;
  logic        link_write;
  logic [1:0]  link_wdb;
  logic [6:0]  bank_set;
  logic        bank_fill_source;
  logic [1:0]  bank_pending;
  logic [1:0]  bank_enable;
  logic        bank_write;
  logic        bank_way_low;
  logic        complete_valid;
  logic        complete_write;
  logic [5:0]  complete_tag;
  logic        event_read_hit;
  logic        event_read_miss;
  logic        event_write_hit;
  logic        event_write_miss;

  logic [511:0] bank_read_data;
  logic         cpl_valid;
  logic         cpl_write;
  logic [5:0]   cpl_tag;
  logic [511:0] cpl_data;

  logic         search_hit;
  logic [3:0]   search_held;
  logic         mshr_none_free;
  logic         mshr_one_free;
  logic         victim_none_free;
  logic         victim_one_free;
  logic         resource_freed;
  logic         mshr_busy;
  logic         victim_idle;
  logic         fill_offer_valid;
  logic [33:0]  fill_offer_line;
  logic [1:0]   fill_offer_way;
  logic         fill_offer_write;
  logic [1:0]   fill_offer_wdb;
  logic [5:0]   fill_offer_tag;
  logic         replay_offer_valid;
  logic [33:0]  replay_offer_line;
  logic         replay_offer_write;
  logic [1:0]   replay_offer_wdb;
  logic [5:0]   replay_offer_tag;
  logic [511:0] fill_buffer_data;
  logic         cmd_valid;
  logic         cmd_write;
  logic [33:0]  cmd_line;
  logic [127:0] cmd_data;
  logic [1:0]   cmd_beat;
  logic         fill_ready;

  logic         cmd_ready;
  logic         fill_valid;
  logic [511:0] fill_data;
  logic         wb_done;
  logic         emu_restart;
  logic         event_writeback;
  logic         event_fetch;

  logic         rsp_free;
  logic         tx_flit_valid;
  logic [511:0] tx_flit;

  logic tx_flit_ready;
  logic tx_empty;

  logic soft_down;

  logic [20:0] inputs_unused;

  // clocks and resets
  mdm_clocks u_clocks (
    .core_clk(core_clk),
    .rx_clk(rx_clk),
    .tx_clk(tx_clk),
    .emu_clk(emu_clk),
    .apb_clk(apb_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .core_rst_n(core_rst_n),
    .rx_rst_n(rx_rst_n),
    .tx_rst_n(tx_rst_n),
    .emu_rst_n(emu_rst_n),
    .apb_rst_n(apb_rst_n),
    .core_clock(core_clock),
    .rx_clock(rx_clock),
    .tx_clock(tx_clock),
    .emu_clock(emu_clock),
    .apb_clock(apb_clock),
    .core_reset_n(core_reset_n),
    .core_rx_reset_n(core_rx_reset_n),
    .core_tx_reset_n(core_tx_reset_n),
    .core_emu_reset_n(core_emu_reset_n),
    .core_emu_late_n(core_emu_late_n),
    .rx_reset_n(rx_reset_n),
    .tx_reset_n(tx_reset_n),
    .emu_reset_n(emu_reset_n),
    .emu_fifo_reset_n(emu_fifo_reset_n),
    .emu_core_reset_n(emu_core_reset_n),
    .emu_core_late_n(emu_core_late_n),
    .core_rx_late_n(core_rx_late_n),
    .core_tx_late_n(core_tx_late_n),
    .apb_reset_n(apb_reset_n),
    .apb_core_reset_n(apb_core_reset_n)
  );

  // link receive
  mdm_receive u_receive (
    .scan_en(scan_en),
    .rx_clock(rx_clock),
    .rx_reset_n(rx_reset_n),
    .rx_lane0(rx_lane0),
    .rx_lane1(rx_lane1),
    .rx_lane2(rx_lane2),
    .rx_lane3(rx_lane3),
    .rx_lane4(rx_lane4),
    .rx_lane5(rx_lane5),
    .rx_lane6(rx_lane6),
    .rx_lane7(rx_lane7),
    .core_clock(core_clock),
    .core_rx_reset_n(core_rx_reset_n),
    .flit_valid(flit_valid),
    .flit(flit),
    .crc_error(crc_error),
    .start_error(start_error),
    .event_crc_error(event_crc_error),
    .event_start_error(event_start_error)
  );

  // request decode
  mdm_request u_request (
    .scan_en(scan_en),
    .core_clock(core_clock),
    .core_reset_n(core_reset_n),
    .link_state(link_state),
    .flit_valid(flit_valid),
    .flit(flit),
    .host_init(host_init),
    .new_valid(new_valid),
    .new_tag(new_tag),
    .new_write(new_write),
    .new_line(new_line),
    .new_wdb(new_wdb),
    .new_pop(new_pop),
    .wdb_index(wdb_index),
    .wdb_data(wdb_data),
    .wdb_free(wdb_free),
    .wdb_free_index(wdb_free_index),
    .request_idle(request_idle)
  );

  // link state
  mdm_link u_link (
    .core_clock(core_clock),
    .core_reset_n(core_reset_n),
    .core_rx_late_n(core_rx_late_n),
    .core_tx_late_n(core_tx_late_n),
    .sweep_done(sweep_done),
    .host_init(host_init),
    .crc_error(crc_error),
    .start_error(start_error),
    .soft_down(soft_down),
    .link_state(link_state),
    .send_init(send_init),
    .down_cause(down_cause)
  );

  // tag lookup
  mdm_lookup u_lookup (
    .core_clock(core_clock),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .link_state(link_state),
    .request_idle(request_idle),
    .sweep_done(sweep_done),
    .clean(clean),
    .new_valid(new_valid),
    .new_tag(new_tag),
    .new_write(new_write),
    .new_line(new_line),
    .new_wdb(new_wdb),
    .new_pop(new_pop),
    .wdb_index(wdb_index),
    .wdb_free(wdb_free),
    .wdb_free_index(wdb_free_index),
    .rsp_free(rsp_free),
    .rsp_reserve(rsp_reserve),
    .rsp_release(rsp_release),
    .fill_offer_valid(fill_offer_valid),
    .fill_offer_line(fill_offer_line),
    .fill_offer_way(fill_offer_way),
    .fill_offer_write(fill_offer_write),
    .fill_offer_wdb(fill_offer_wdb),
    .fill_offer_tag(fill_offer_tag),
    .replay_offer_valid(replay_offer_valid),
    .replay_offer_line(replay_offer_line),
    .replay_offer_write(replay_offer_write),
    .replay_offer_wdb(replay_offer_wdb),
    .replay_offer_tag(replay_offer_tag),
    .fill_issued(fill_issued),
    .replay_issued(replay_issued),
    .search_line(search_line),
    .search_hit(search_hit),
    .search_held(search_held),
    .mshr_none_free(mshr_none_free),
    .mshr_one_free(mshr_one_free),
    .victim_none_free(victim_none_free),
    .victim_one_free(victim_one_free),
    .resource_freed(resource_freed),
    .mshr_busy(mshr_busy),
    .victim_idle(victim_idle),
    .alloc_valid(alloc_valid),
    .alloc_line(alloc_line),
    .alloc_way(alloc_way),
    .alloc_write(alloc_write),
    .alloc_tag(alloc_tag),
    .alloc_wdb(alloc_wdb),
    .victim_valid(victim_valid),
    .victim_line(victim_line),
    .link_valid(link_valid),
    .link_tag(link_tag),
    .link_write(link_write),
    .link_wdb(link_wdb),
    .bank_set(bank_set),
    .bank_fill_source(bank_fill_source),
    .bank_pending(bank_pending),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_way_low(bank_way_low),
    .complete_valid(complete_valid),
    .complete_write(complete_write),
    .complete_tag(complete_tag),
    .event_read_hit(event_read_hit),
    .event_read_miss(event_read_miss),
    .event_write_hit(event_write_hit),
    .event_write_miss(event_write_miss)
  );

  // data banks
  mdm_datapath u_datapath (
    .core_clock(core_clock),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .bank_set(bank_set),
    .bank_fill_source(bank_fill_source),
    .bank_pending(bank_pending),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_way_low(bank_way_low),
    .fill_buffer_data(fill_buffer_data),
    .wdb_data(wdb_data),
    .bank_read_data(bank_read_data),
    .complete_valid(complete_valid),
    .complete_write(complete_write),
    .complete_tag(complete_tag),
    .cpl_valid(cpl_valid),
    .cpl_write(cpl_write),
    .cpl_tag(cpl_tag),
    .cpl_data(cpl_data)
  );

  // miss handling
  mdm_miss #(
    .MSHR_ENTRIES(MSHR_ENTRIES)
  ) u_miss (
    .core_clock(core_clock),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .search_line(search_line),
    .search_hit(search_hit),
    .search_held(search_held),
    .mshr_none_free(mshr_none_free),
    .mshr_one_free(mshr_one_free),
    .victim_none_free(victim_none_free),
    .victim_one_free(victim_one_free),
    .resource_freed(resource_freed),
    .mshr_busy(mshr_busy),
    .victim_idle(victim_idle),
    .fill_offer_valid(fill_offer_valid),
    .fill_offer_line(fill_offer_line),
    .fill_offer_way(fill_offer_way),
    .fill_offer_write(fill_offer_write),
    .fill_offer_wdb(fill_offer_wdb),
    .fill_offer_tag(fill_offer_tag),
    .replay_offer_valid(replay_offer_valid),
    .replay_offer_line(replay_offer_line),
    .replay_offer_write(replay_offer_write),
    .replay_offer_wdb(replay_offer_wdb),
    .replay_offer_tag(replay_offer_tag),
    .fill_issued(fill_issued),
    .replay_issued(replay_issued),
    .alloc_valid(alloc_valid),
    .alloc_line(alloc_line),
    .alloc_way(alloc_way),
    .alloc_write(alloc_write),
    .alloc_tag(alloc_tag),
    .alloc_wdb(alloc_wdb),
    .victim_valid(victim_valid),
    .victim_line(victim_line),
    .link_valid(link_valid),
    .link_tag(link_tag),
    .link_write(link_write),
    .link_wdb(link_wdb),
    .fill_buffer_data(fill_buffer_data),
    .bank_read_data(bank_read_data),
    .cmd_valid(cmd_valid),
    .cmd_write(cmd_write),
    .cmd_line(cmd_line),
    .cmd_data(cmd_data),
    .cmd_beat(cmd_beat),
    .cmd_ready(cmd_ready),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fill_ready(fill_ready),
    .wb_done(wb_done),
    .emu_restart(emu_restart)
  );

  // emulator port
  mdm_emu_if u_emu (
    .scan_en(scan_en),
    .core_clock(core_clock),
    .emu_clock(emu_clock),
    .core_reset_n(core_reset_n),
    .core_emu_reset_n(core_emu_reset_n),
    .core_emu_late_n(core_emu_late_n),
    .emu_reset_n(emu_reset_n),
    .emu_fifo_reset_n(emu_fifo_reset_n),
    .emu_core_reset_n(emu_core_reset_n),
    .emu_core_late_n(emu_core_late_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_write(cmd_write),
    .cmd_line(cmd_line),
    .cmd_data(cmd_data),
    .cmd_beat(cmd_beat),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fill_ready(fill_ready),
    .wb_done(wb_done),
    .emu_restart(emu_restart),
    .event_writeback(event_writeback),
    .event_fetch(event_fetch),
    .emu_req_valid(emu_req_valid),
    .emu_req_ready(emu_req_ready),
    .emu_req_write(emu_req_write),
    .emu_req_addr(emu_req_addr),
    .emu_req_data(emu_req_data),
    .emu_rsp_valid(emu_rsp_valid),
    .emu_rsp_ready(emu_rsp_ready),
    .emu_rsp_data(emu_rsp_data)
  );

  // response packing
  mdm_response u_response (
    .scan_en(scan_en),
    .core_clock(core_clock),
    .core_reset_n(core_reset_n),
    .link_state(link_state),
    .send_init(send_init),
    .clean(clean),
    .rsp_free(rsp_free),
    .rsp_reserve(rsp_reserve),
    .rsp_release(rsp_release),
    .cpl_valid(cpl_valid),
    .cpl_write(cpl_write),
    .cpl_tag(cpl_tag),
    .cpl_data(cpl_data),
    .tx_flit_valid(tx_flit_valid),
    .tx_flit(tx_flit),
    .tx_flit_ready(tx_flit_ready),
    .tx_empty(tx_empty)
  );

  // link transmit
  mdm_transmit u_transmit (
    .scan_en(scan_en),
    .core_clock(core_clock),
    .core_tx_reset_n(core_tx_reset_n),
    .core_tx_late_n(core_tx_late_n),
    .tx_flit_valid(tx_flit_valid),
    .tx_flit(tx_flit),
    .tx_flit_ready(tx_flit_ready),
    .tx_empty(tx_empty),
    .tx_clock(tx_clock),
    .tx_reset_n(tx_reset_n),
    .tx_lane0(tx_lane0),
    .tx_lane1(tx_lane1),
    .tx_lane2(tx_lane2),
    .tx_lane3(tx_lane3),
    .tx_lane4(tx_lane4),
    .tx_lane5(tx_lane5),
    .tx_lane6(tx_lane6),
    .tx_lane7(tx_lane7),
    .tx_fclk(tx_fclk)
  );

  // registers
  mdm_regs u_regs (
    .apb_clock(apb_clock),
    .core_clock(core_clock),
    .apb_reset_n(apb_reset_n),
    .apb_core_reset_n(apb_core_reset_n),
    .core_reset_n(core_reset_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr[11:2]),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .link_state(link_state),
    .clean(clean),
    .down_cause(down_cause),
    .soft_down(soft_down),
    .event_crc_error(event_crc_error),
    .event_start_error(event_start_error),
    .event_read_hit(event_read_hit),
    .event_read_miss(event_read_miss),
    .event_write_hit(event_write_hit),
    .event_write_miss(event_write_miss),
    .event_writeback(event_writeback),
    .event_fetch(event_fetch)
  );

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

  assign inputs_unused = {scan_in, apb_pprot, apb_paddr[1:0]};

endmodule
