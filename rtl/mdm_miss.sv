module mdm_miss #(
  parameter int MSHR_ENTRIES = 16
) (
  input  logic         core_clock,
  input  logic         core_reset_n,
  input  logic         scan_en,

  input  logic [33:0]  search_line,
  output logic         search_hit,
  output logic [3:0]   search_held,
  output logic         mshr_none_free,
  output logic         mshr_one_free,
  output logic         victim_none_free,
  output logic         victim_one_free,
  output logic         resource_freed,
  output logic         mshr_busy,
  output logic         victim_idle,

  output logic         fill_offer_valid,
  output logic [33:0]  fill_offer_line,
  output logic [1:0]   fill_offer_way,
  output logic         fill_offer_write,
  output logic [1:0]   fill_offer_wdb,
  output logic [5:0]   fill_offer_tag,
  output logic         replay_offer_valid,
  output logic [33:0]  replay_offer_line,
  output logic         replay_offer_write,
  output logic [1:0]   replay_offer_wdb,
  output logic [5:0]   replay_offer_tag,
  input  logic         fill_issued,
  input  logic         replay_issued,

  input  logic         alloc_valid,
  input  logic [33:0]  alloc_line,
  input  logic [1:0]   alloc_way,
  input  logic         alloc_write,
  input  logic [5:0]   alloc_tag,
  input  logic [1:0]   alloc_wdb,
  input  logic         victim_valid,
  input  logic [33:0]  victim_line,
  input  logic         link_valid,
  input  logic [5:0]   link_tag,
  input  logic         link_write,
  input  logic [1:0]   link_wdb,

  output logic [511:0] fill_buffer_data,
  input  logic [511:0] bank_read_data,

  output logic         cmd_valid,
  output logic         cmd_write,
  output logic [33:0]  cmd_line,
  output logic [127:0] cmd_data,
  output logic [1:0]   cmd_beat,
  input  logic         cmd_ready,
  input  logic         fill_valid,
  input  logic [511:0] fill_data,
  output logic         fill_ready,
  input  logic         wb_done,
  input  logic         emu_restart
);

  localparam int INDEX_WIDTH = $clog2(MSHR_ENTRIES);
  localparam int FETCH_DEPTH = 1 << INDEX_WIDTH;
  localparam int COUNT_WIDTH = $clog2(MSHR_ENTRIES + 1);

  typedef logic [INDEX_WIDTH-1:0] index_t;

  function automatic index_t lowest(input logic [MSHR_ENTRIES-1:0] bits);
    lowest = '0;
    for (int m = MSHR_ENTRIES - 1; m >= 0; m--) begin
      if (bits[m]) begin
        lowest = index_t'(m);
      end
    end
  endfunction

  // miss-status entries
  logic [MSHR_ENTRIES-1:0]       mshr_valid;
  logic [MSHR_ENTRIES-1:0]       fill_pending;
  logic [MSHR_ENTRIES-1:0]       replay_pending;
  logic [MSHR_ENTRIES-1:0]       list_busy;
  logic [MSHR_ENTRIES-1:0]       mshr_write;
  logic [MSHR_ENTRIES-1:0]       head_write;
  logic [MSHR_ENTRIES-1:0][33:0] mshr_line;
  logic [MSHR_ENTRIES-1:0][1:0]  mshr_way;
  logic [MSHR_ENTRIES-1:0][1:0]  mshr_wdb;
  logic [MSHR_ENTRIES-1:0][5:0]  mshr_tag;
  logic [MSHR_ENTRIES-1:0][5:0]  head_tag;
  logic [MSHR_ENTRIES-1:0][1:0]  head_wdb;
  logic [MSHR_ENTRIES-1:0][5:0]  tail_tag;
  logic [COUNT_WIDTH-1:0]        mshr_free_count;

  // linked requests, one entry per request tag
  logic [63:0]      next_valid;
  logic [63:0]      next_write;
  logic [63:0][5:0] next_tag;
  logic [63:0][1:0] next_wdb;

  // MSHR search for the lookup in C1
  logic [MSHR_ENTRIES-1:0] line_match;
  logic [3:0]              held;
  index_t                  match_index;
  index_t                  search_index;
  index_t                  link_index;

  always_comb begin
    held = 4'd0;
    match_index = '0;
    for (int m = 0; m < MSHR_ENTRIES; m++) begin
      line_match[m] = mshr_valid[m] && mshr_line[m] == search_line;
      if (mshr_valid[m] && 7'(mshr_line[m]) == search_line[6:0]) begin
        held[mshr_way[m]] = 1'b1;
      end
      if (line_match[m]) begin
        match_index = match_index | index_t'(m);
      end
    end
  end

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      search_hit <= 1'b0;
      search_held <= 4'd0;
    end else begin
      search_hit <= |line_match;
      search_held <= held;
    end
  end

  always_ff @(posedge core_clock) begin
    search_index <= match_index;
    link_index <= search_index;
  end

  // fetches in command order
  logic [INDEX_WIDTH:0]        fetch_alloc;
  logic [INDEX_WIDTH:0]        fetch_send;
  logic [INDEX_WIDTH:0]        fetch_complete;
  logic [INDEX_WIDTH:0]        fetch_complete_next;
  index_t [FETCH_DEPTH-1:0]    fetch_mshr;
  logic [FETCH_DEPTH-1:0][9:0] fetch_before;

  // write-backs in command order, one per victim entry
  // pointers count write-backs modulo 1024, so a fetch can be placed against them.
  logic [9:0]  victim_alloc;
  logic [9:0]  victim_ready;
  logic [9:0]  wb_send;
  logic [9:0]  wb_complete;
  logic [9:0]  wb_complete_next;
  logic [6:0]  victim_count;
  logic        victim_write;
  logic [5:0]  victim_write_index;

  typedef enum logic [2:0] {
    SEND_IDLE,
    SEND_ADDRESS,
    SEND_LINE,
    SEND_READ,
    SEND_LOAD,
    SEND_BEAT
  } send_state_t;

  send_state_t send_state;

  // allocation, fill and replay bookkeeping
  index_t alloc_index;
  logic   fill_take;
  index_t fill_pick;
  index_t fill_offer_index;
  logic   replay_take;
  index_t replay_pick;
  index_t replay_offer_index;
  logic   replay_last;
  logic   fill_alone;
  logic   free_valid;
  index_t free_index;
  logic   fill_arrive;
  index_t fill_target;

  logic   fetch_start;
  index_t line_index;
  logic [33:0] line_read;

  // one read port on the MSHR lines serves the two offers and the fetch commands
  assign alloc_index = lowest(~mshr_valid);
  assign fill_take = !fill_offer_valid && fill_pending != '0;
  assign fill_pick = lowest(fill_pending);
  assign replay_take = !replay_offer_valid && replay_pending != '0 && !fill_take;
  assign replay_pick = lowest(replay_pending);
  assign line_index = fill_take ? fill_pick : (replay_take ? replay_pick : fetch_mshr[fetch_send[INDEX_WIDTH-1:0]]);
  assign line_read = mshr_line[line_index];

  // the MSHR is released when its fill or its last linked request has issued
  assign replay_last = replay_issued && !next_valid[replay_offer_tag];
  assign fill_alone = fill_issued && !list_busy[fill_offer_index];
  assign free_valid = replay_last || fill_alone;
  assign free_index = replay_last ? replay_offer_index : fill_offer_index;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      mshr_valid <= '0;
      fill_pending <= '0;
      replay_pending <= '0;
      list_busy <= '0;
    end else begin
      for (int m = 0; m < MSHR_ENTRIES; m++) begin
        if (alloc_valid && alloc_index == index_t'(m)) begin
          mshr_valid[m] <= 1'b1;
        end else if (free_valid && free_index == index_t'(m)) begin
          mshr_valid[m] <= 1'b0;
        end

        if ((alloc_valid && alloc_write && alloc_index == index_t'(m))
            || (fill_arrive && fill_target == index_t'(m))) begin
          fill_pending[m] <= 1'b1;
        end else if (fill_take && fill_pick == index_t'(m)) begin
          fill_pending[m] <= 1'b0;
        end

        if (fill_issued && list_busy[m] && fill_offer_index == index_t'(m)) begin
          replay_pending[m] <= 1'b1;
        end else if (replay_take && replay_pick == index_t'(m)) begin
          replay_pending[m] <= 1'b0;
        end

        if ((alloc_valid && !alloc_write && alloc_index == index_t'(m))
            || (link_valid && link_index == index_t'(m))) begin
          list_busy[m] <= 1'b1;
        end else if (free_valid && free_index == index_t'(m)) begin
          list_busy[m] <= 1'b0;
        end
      end
    end
  end

  logic [5:0]  link_tail;
  logic        tail_valid;
  logic [5:0]  tail_new;
  logic [63:0] tail_select;
  logic [63:0] append_select;

  // the request that becomes a tail has no successor yet
  assign link_tail = tail_tag[link_index];
  assign tail_valid = (alloc_valid && !alloc_write) || link_valid;
  assign tail_new = link_valid ? link_tag : alloc_tag;
  assign tail_select = tail_valid ? 64'd1 << tail_new : 64'd0;
  assign append_select = link_valid && list_busy[link_index] ? 64'd1 << link_tail : 64'd0;

  // a read miss is the first request of its own list. an allocation and a link never
  // come in one cycle, so one source serves every entry.
  logic [5:0] head_tag_new;
  logic       head_write_new;
  logic [1:0] head_wdb_new;

  assign head_tag_new = alloc_valid ? alloc_tag : link_tag;
  assign head_write_new = !alloc_valid && link_write;
  assign head_wdb_new = alloc_valid ? alloc_wdb : link_wdb;

  for (genvar M = 0; M < MSHR_ENTRIES; M++) begin : g_mshr
    logic        alloc_here;
    logic        list_here;
    logic        alloc_clock;
    logic        head_clock;
    logic        tail_clock;
    logic [33:0] entry_line;
    logic [1:0]  entry_way;
    logic        entry_write;
    logic [1:0]  entry_wdb;
    logic [5:0]  entry_tag;
    logic [5:0]  entry_head_tag;
    logic        entry_head_write;
    logic [1:0]  entry_head_wdb;
    logic [5:0]  entry_tail_tag;

    assign alloc_here = alloc_valid && alloc_index == index_t'(M);
    assign list_here = (alloc_here && !alloc_write) || (link_valid && link_index == index_t'(M));

    mdm_clock_gate u_alloc_gate (
      .clk(core_clock),
      .enable(alloc_here),
      .scan_en(scan_en),
      .gated_clk(alloc_clock)
    );

    mdm_clock_gate u_head_gate (
      .clk(core_clock),
      .enable(list_here && (alloc_here || !list_busy[M])),
      .scan_en(scan_en),
      .gated_clk(head_clock)
    );

    mdm_clock_gate u_tail_gate (
      .clk(core_clock),
      .enable(list_here),
      .scan_en(scan_en),
      .gated_clk(tail_clock)
    );

    always_ff @(posedge alloc_clock) begin
      entry_line <= alloc_line;
      entry_way <= alloc_way;
      entry_write <= alloc_write;
      entry_wdb <= alloc_wdb;
      entry_tag <= alloc_tag;
    end

    always_ff @(posedge head_clock) begin
      entry_head_tag <= head_tag_new;
      entry_head_write <= head_write_new;
      entry_head_wdb <= head_wdb_new;
    end

    always_ff @(posedge tail_clock) begin
      entry_tail_tag <= tail_new;
    end

    assign mshr_line[M] = entry_line;
    assign mshr_way[M] = entry_way;
    assign mshr_write[M] = entry_write;
    assign mshr_wdb[M] = entry_wdb;
    assign mshr_tag[M] = entry_tag;
    assign head_tag[M] = entry_head_tag;
    assign head_write[M] = entry_head_write;
    assign head_wdb[M] = entry_head_wdb;
    assign tail_tag[M] = entry_tail_tag;
  end

  always_ff @(posedge core_clock) begin
    for (int t = 0; t < 64; t++) begin
      if (tail_select[t]) begin
        next_valid[t] <= 1'b0;
      end else if (append_select[t]) begin
        next_valid[t] <= 1'b1;
      end
    end
  end

  for (genvar T = 0; T < 64; T++) begin : g_next
    logic       next_clock;
    logic [5:0] entry_tag;
    logic       entry_write;
    logic [1:0] entry_wdb;

    mdm_clock_gate u_next_gate (
      .clk(core_clock),
      .enable(append_select[T]),
      .scan_en(scan_en),
      .gated_clk(next_clock)
    );

    always_ff @(posedge next_clock) begin
      entry_tag <= link_tag;
      entry_write <= link_write;
      entry_wdb <= link_wdb;
    end

    assign next_tag[T] = entry_tag;
    assign next_write[T] = entry_write;
    assign next_wdb[T] = entry_wdb;
  end

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      mshr_free_count <= COUNT_WIDTH'(MSHR_ENTRIES);
      resource_freed <= 1'b0;
    end else begin
      mshr_free_count <= mshr_free_count - COUNT_WIDTH'(alloc_valid) + COUNT_WIDTH'(free_valid);
      resource_freed <= free_valid || wb_done;
    end
  end

  assign mshr_none_free = mshr_free_count == '0;
  assign mshr_one_free = mshr_free_count == COUNT_WIDTH'(1);
  assign mshr_busy = mshr_valid != '0;

  // fill offer
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      fill_offer_valid <= 1'b0;
    end else if (fill_issued) begin
      fill_offer_valid <= 1'b0;
    end else if (fill_take) begin
      fill_offer_valid <= 1'b1;
    end
  end

  logic fill_offer_clock;

  mdm_clock_gate u_fill_offer_gate (
    .clk(core_clock),
    .enable(fill_take),
    .scan_en(scan_en),
    .gated_clk(fill_offer_clock)
  );

  always_ff @(posedge fill_offer_clock) begin
    fill_offer_index <= fill_pick;
    fill_offer_line <= line_read;
    fill_offer_way <= mshr_way[fill_pick];
    fill_offer_write <= mshr_write[fill_pick];
    fill_offer_wdb <= mshr_wdb[fill_pick];
    fill_offer_tag <= mshr_tag[fill_pick];
  end

  // replay offer
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      replay_offer_valid <= 1'b0;
    end else if (replay_last) begin
      replay_offer_valid <= 1'b0;
    end else if (replay_take) begin
      replay_offer_valid <= 1'b1;
    end
  end

  // a list is taken only while no replay is offered, so it never meets a replay issue
  logic replay_line_clock;
  logic replay_request_clock;

  mdm_clock_gate u_replay_line_gate (
    .clk(core_clock),
    .enable(replay_take),
    .scan_en(scan_en),
    .gated_clk(replay_line_clock)
  );

  mdm_clock_gate u_replay_request_gate (
    .clk(core_clock),
    .enable(replay_issued || replay_take),
    .scan_en(scan_en),
    .gated_clk(replay_request_clock)
  );

  always_ff @(posedge replay_line_clock) begin
    replay_offer_index <= replay_pick;
    replay_offer_line <= line_read;
  end

  always_ff @(posedge replay_request_clock) begin
    if (replay_issued) begin
      replay_offer_tag <= next_tag[replay_offer_tag];
      replay_offer_write <= next_write[replay_offer_tag];
      replay_offer_wdb <= next_wdb[replay_offer_tag];
    end else begin
      replay_offer_tag <= head_tag[replay_pick];
      replay_offer_write <= head_write[replay_pick];
      replay_offer_wdb <= head_wdb[replay_pick];
    end
  end

  assign fetch_complete_next = fetch_complete + (INDEX_WIDTH + 1)'(fill_arrive);
  assign wb_complete_next = wb_complete + 10'(wb_done);

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      fetch_alloc <= '0;
      fetch_complete <= '0;
      victim_alloc <= 10'd0;
      victim_ready <= 10'd0;
      wb_complete <= 10'd0;
      victim_count <= 7'd0;
      victim_write <= 1'b0;
    end else begin
      if (alloc_valid && !alloc_write) begin
        fetch_alloc <= fetch_alloc + 1'b1;
      end
      fetch_complete <= fetch_complete_next;
      victim_alloc <= victim_alloc + 10'(victim_valid);
      victim_ready <= victim_alloc;
      wb_complete <= wb_complete_next;
      victim_count <= victim_count + 7'(victim_valid) - 7'(wb_done);
      victim_write <= victim_valid;
    end
  end

  for (genvar F = 0; F < FETCH_DEPTH; F++) begin : g_fetch
    logic       fetch_clock;
    index_t     entry_mshr;
    logic [9:0] entry_before;

    mdm_clock_gate u_fetch_gate (
      .clk(core_clock),
      .enable(alloc_valid && !alloc_write && fetch_alloc[INDEX_WIDTH-1:0] == index_t'(F)),
      .scan_en(scan_en),
      .gated_clk(fetch_clock)
    );

    always_ff @(posedge fetch_clock) begin
      entry_mshr <= alloc_index;
      entry_before <= victim_alloc + 10'(victim_valid);
    end

    assign fetch_mshr[F] = entry_mshr;
    assign fetch_before[F] = entry_before;
  end

  always_ff @(posedge core_clock) begin
    victim_write_index <= victim_alloc[5:0];
  end

  assign victim_none_free = victim_count == 7'd64;
  assign victim_one_free = victim_count == 7'd63;
  assign victim_idle = victim_count == 7'd0;

  // fill buffer
  // rows below 32 hold fetched lines by MSHR number. The upper rows hold the line
  // address of each victim entry, even entries in u_fill_0 and odd ones in u_fill_1.
  // an address is written in C3 of its victim, when the lookup issues no fetch fill,
  // and the sender reads it only while no fetch fill is offered.
  logic         fill_read;
  logic         address_read;
  logic [1:0]   fill_ce;
  logic [1:0]   fill_we;
  logic [5:0]   fill_addr [2];
  logic [511:0] fill_wdata;
  logic         fill_clock;

  assign fill_read = fill_offer_valid && !fill_offer_write;
  assign address_read = send_state == SEND_ADDRESS && !victim_valid && !fill_read;
  assign fill_ready = !victim_valid && !fill_read && !address_read && fetch_complete != fetch_send;
  assign fill_arrive = fill_valid && fill_ready;
  assign fill_target = fetch_mshr[fetch_complete[INDEX_WIDTH-1:0]];
  assign fill_wdata = {fill_data[511:290], fill_arrive ? fill_data[289:256] : victim_line,
                       fill_data[255:34], fill_arrive ? fill_data[33:0] : victim_line};

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      fill_ce[h] = fill_arrive || fill_read;
      fill_we[h] = fill_arrive;
      fill_addr[h] = fill_arrive ? 6'(fill_target) : 6'(fill_offer_index);
      if (victim_valid) begin
        fill_ce[h] = victim_alloc[0] == 1'(h);
        fill_we[h] = 1'b1;
        fill_addr[h] = {1'b1, victim_alloc[5:1]};
      end else if (address_read) begin
        fill_ce[h] = wb_send[0] == 1'(h);
        fill_we[h] = 1'b0;
        fill_addr[h] = {1'b1, wb_send[5:1]};
      end
    end
  end

  mdm_clock_gate u_fill_gate (
    .clk(core_clock),
    .enable(fill_ce != 2'd0),
    .scan_en(scan_en),
    .gated_clk(fill_clock)
  );

  mdm_sram_64x256 u_fill_0 (
    .clk(fill_clock),
    .ce(fill_ce[0]),
    .we(fill_we[0]),
    .addr(fill_addr[0]),
    .wdata(fill_wdata[255:0]),
    .rdata(fill_buffer_data[255:0])
  );

  mdm_sram_64x256 u_fill_1 (
    .clk(fill_clock),
    .ce(fill_ce[1]),
    .we(fill_we[1]),
    .addr(fill_addr[1]),
    .wdata(fill_wdata[511:256]),
    .rdata(fill_buffer_data[511:256])
  );

  // command sender
  logic         command_valid;
  logic         send_fetch;
  logic         fetch_available;
  logic         wb_available;
  logic [9:0]   fetch_order;
  logic [9:0]   oldest_order;
  logic         fetch_first;
  logic         wb_hold;
  logic         wb_go;
  logic         victim_read;
  logic         victim_ce;
  logic [5:0]   victim_addr;
  logic         victim_clock;
  logic [511:0] victim_data;

  // a fetch goes first once every write-back queued ahead of it has been sent
  assign fetch_available = fetch_send != fetch_alloc;
  assign wb_available = wb_send != victim_ready;
  assign fetch_order = wb_send - fetch_before[fetch_send[INDEX_WIDTH-1:0]];
  assign fetch_first = fetch_available && fetch_order < 10'd512;

  // write-backs wait while 256 or more of them have been sent past a fetch that is still
  // unanswered, to keep the modulo comparison above exact after a rewind.
  assign oldest_order = wb_send - fetch_before[fetch_complete[INDEX_WIDTH-1:0]];
  assign wb_hold = fetch_complete != fetch_send && oldest_order >= 10'd256 && oldest_order < 10'd512;
  assign wb_go = wb_available && !fetch_first && !wb_hold;
  assign fetch_start = fetch_first && !fill_take && !replay_take;

  // the request FIFO shows ready only two cycles after an emulator reset ends, so a beat left from
  // before the reset is dropped by the rewind before it can be sent
  assign cmd_valid = command_valid;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      send_state <= SEND_IDLE;
      send_fetch <= 1'b0;
      command_valid <= 1'b0;
      cmd_beat <= 2'd0;
      fetch_send <= '0;
      wb_send <= 10'd0;
    end else if (emu_restart) begin
      send_state <= SEND_IDLE;
      command_valid <= 1'b0;
      fetch_send <= fetch_complete_next + (INDEX_WIDTH + 1)'(fill_valid && !fill_ready);
      wb_send <= wb_complete_next;
    end else begin
      case (send_state)
        SEND_IDLE: begin
          cmd_beat <= 2'd0;
          if (fetch_start) begin
            send_fetch <= 1'b1;
            command_valid <= 1'b1;
            send_state <= SEND_BEAT;
          end else if (wb_go) begin
            send_fetch <= 1'b0;
            send_state <= SEND_ADDRESS;
          end
        end
        SEND_ADDRESS: begin
          if (address_read) begin
            send_state <= SEND_LINE;
          end
        end
        SEND_LINE: begin
          send_state <= SEND_READ;
        end
        SEND_READ: begin
          if (!victim_write) begin
            send_state <= SEND_LOAD;
          end
        end
        SEND_LOAD: begin
          command_valid <= 1'b1;
          send_state <= SEND_BEAT;
        end
        default: begin
          if (cmd_ready) begin
            command_valid <= 1'b0;
            if (send_fetch) begin
              fetch_send <= fetch_send + 1'b1;
              send_state <= SEND_IDLE;
            end else if (cmd_beat == 2'd3) begin
              wb_send <= wb_send + 10'd1;
              send_state <= SEND_IDLE;
            end else begin
              cmd_beat <= cmd_beat + 2'd1;
              send_state <= SEND_READ;
            end
          end
        end
      endcase
    end
  end

  logic command_line_clock;
  logic command_data_clock;

  always_ff @(posedge core_clock) begin
    if (send_state == SEND_IDLE) begin
      cmd_write <= !fetch_start;
    end
  end

  mdm_clock_gate u_command_line_gate (
    .clk(core_clock),
    .enable(send_state == SEND_IDLE || send_state == SEND_LINE),
    .scan_en(scan_en),
    .gated_clk(command_line_clock)
  );

  mdm_clock_gate u_command_data_gate (
    .clk(core_clock),
    .enable(send_state == SEND_LOAD),
    .scan_en(scan_en),
    .gated_clk(command_data_clock)
  );

  always_ff @(posedge command_line_clock) begin
    if (send_state == SEND_IDLE) begin
      cmd_line <= line_read;
    end else begin
      cmd_line <= wb_send[0] ? fill_buffer_data[289:256] : fill_buffer_data[33:0];
    end
  end

  always_ff @(posedge command_data_clock) begin
    cmd_data <= victim_data[128 * cmd_beat +: 128];
  end

  // victim buffer
  // the C4 write of a victim has the port, and the sender reads one cycle later.
  assign victim_read = send_state == SEND_READ && !victim_write;
  assign victim_ce = victim_write || victim_read;
  assign victim_addr = victim_write ? victim_write_index : wb_send[5:0];

  mdm_clock_gate u_victim_gate (
    .clk(core_clock),
    .enable(victim_ce),
    .scan_en(scan_en),
    .gated_clk(victim_clock)
  );

  mdm_sram_64x256 u_victim_0 (
    .clk(victim_clock),
    .ce(victim_ce),
    .we(victim_write),
    .addr(victim_addr),
    .wdata(bank_read_data[255:0]),
    .rdata(victim_data[255:0])
  );

  mdm_sram_64x256 u_victim_1 (
    .clk(victim_clock),
    .ce(victim_ce),
    .we(victim_write),
    .addr(victim_addr),
    .wdata(bank_read_data[511:256]),
    .rdata(victim_data[511:256])
  );

endmodule
