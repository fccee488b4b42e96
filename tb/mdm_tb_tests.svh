  // sustained read hits over cached lines
  task automatic test_workload();
    line_list_t pool;
    int base;
    int reads;
    longint first_cycle;
    longint last_cycle;
    watchdog_ns = 60000.0;
    tx_alignment_check = 1;
    power_on();

    set_step("preload");
    for (int k = 0; k < 2; k++)
      for (int s = 0; s < 128; s++)
        pool.push_back(make_line(s, random_tag()));
    foreach (pool[i])
      host.queue_write(pool[i], random_line());
    drain();
    apb_write(CTRL, 32'h2);
    #50;

    set_step("sustained reads");
    reads = 1500;
    base = host.read_done_cycle.size();
    for (int i = 0; i < reads; i++)
      host.queue_read(pool[random_range(0, pool.size() - 1)]);
    drain();
    first_cycle = host.read_done_cycle[base + 150];
    last_cycle = host.read_done_cycle[base + 1350];
    $display("FIGURE hit_lines %0d", 1350 - 150);
    $display("FIGURE hit_cycles %0d", last_cycle - first_cycle);

    set_step("counters");
    check_register(READ_HITS, reads, "READ_HITS");
    check_register(READ_MISSES, 0, "READ_MISSES");
    check_register(WRITE_HITS, 0, "WRITE_HITS");
    check_register(WRITE_MISSES, 0, "WRITE_MISSES");
    check_register(FETCHES, 0, "FETCHES");
    check_register(WRITEBACKS, 0, "WRITEBACKS");
    check_register(STATUS, 32'h2, "STATUS");
  endtask

  // uncontended read hits, one at a time, with the link clocks stepped in phase
  task automatic test_latency();
    line_list_t pool;
    int samples;
    watchdog_ns = 20000.0;
    power_on();
    set_step("preload");
    pool = make_pool(random_range(0, 96), 32, 1);
    read_all(pool);
    drain();

    set_step("single hits");
    host.max_requests = 1;
    samples = 120;
    for (int i = 0; i < samples; i++) begin
      rx_phase_step = random_real(0.0, 0.9);
      tx_phase_step = random_real(0.0, 0.9);
      #(random_real(4.0, 30.0));
      host.queue_read(pool[random_range(0, pool.size() - 1)], 1);
      while (!host.idle())
        #1;
    end
    drain();
    if (host.latency_samples != samples)
      error($sformatf("%0d latency samples, expected %0d", host.latency_samples, samples));
    $display("hit latency %0d to %0d core_clk cycles over %0d reads", host.latency_min, host.latency_max, samples);
    $display("FIGURE hit_latency_cycles %0d", host.latency_max);
  endtask

  // ordering, hazards and data patterns
  task automatic test_mixed();
    line_list_t hot;
    line_list_t pool;
    line_list_t written;
    line_addr_t a;
    line_addr_t b;
    line_addr_t x;
    int kind;
    int fetches;
    real deadline;
    watchdog_ns = 80000.0;
    power_on();
    emu.ready_percent = 70;
    emu.valid_percent = 80;
    emu.latency_min = 2;
    emu.latency_max = 10;
    host.shuffle_chunks = 1;
    host.junk_idle = 1;

    set_step("zeros over ones");
    a = make_line(5, '1);
    b = make_line(5, '0);
    host.queue_write(a, '1);
    drain();
    host.queue_write(a, '0);
    host.queue_read(a);
    host.queue_write(b, '1);
    host.queue_read(b);
    host.queue_write(b, '0);
    host.queue_read(b);
    drain();
    for (int k = 0; k < 5; k++)
      host.queue_read(make_line(5, random_tag()));
    host.queue_read(a);
    host.queue_read(b);
    drain();

    set_step("write hits, misses and fills between reads of other sets");
    hot = make_pool(16, 8, 2);
    read_all(hot);
    drain();
    for (int i = 0; i < 160; i++) begin
      kind = random_range(0, 3);
      case (kind)
        0: host.queue_write(hot[random_range(0, hot.size() - 1)], random_line());
        1: host.queue_read(hot[random_range(0, hot.size() - 1)]);
        2: host.queue_read(make_line(random_range(16, 23), random_tag()));
        default: host.queue_write(make_line(random_range(16, 23), random_tag()), random_line());
      endcase
    end
    drain();

    set_step("one line under a pending miss");
    emu.latency_min = 30;
    emu.latency_max = 40;
    for (int r = 0; r < 4; r++) begin
      x = make_line(40 + r, random_tag());
      host.queue_read(x);
      host.queue_write(x, random_line());
      host.queue_read(x);
      host.queue_write(x, random_line());
      host.queue_read(x);
      host.queue_write(x, random_line());
      for (int k = 0; k < 6; k++)
        host.queue_read(hot[random_range(0, hot.size() - 1)]);
      host.queue_read(x);
    end
    drain();

    set_step("fill beside a write hit");
    emu.ready_percent = 100;
    emu.valid_percent = 100;
    emu.latency_min = 6;
    emu.latency_max = 6;
    host.shuffle_chunks = 0;
    host.junk_idle = 0;
    for (int i = 0; i < 12; i++) begin
      a = make_line(64 + i, random_tag());
      written.push_back(a);
      host.queue_read(a);
      drain();
      b = make_line(64 + i, random_tag());
      fetches = emu.fetch_commands;
      host.queue_read(b);
      deadline = $realtime + 500.0;
      while (emu.fetch_commands == fetches && $realtime < deadline)
        #1;
      #(random_real(0.0, 1.0) + 40.0 + 6.0 * i);
      host.queue_write(a, random_line());
      drain();
    end
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 4; k++)
        host.queue_read(make_line(64 + i, random_tag()));
      host.queue_read(written[i]);
    end
    drain();

    set_step("random traffic");
    emu.ready_percent = 60;
    emu.valid_percent = 70;
    emu.latency_min = 2;
    emu.latency_max = 12;
    host.shuffle_chunks = 1;
    host.junk_idle = 1;
    host.idle_percent = 20;
    pool = make_pool(96, 8, 6);
    traffic(pool, 300, 40);
    drain();
    host.idle_percent = 0;
    flush_and_check();
  endtask

  // more writes than the cache holds, over dirty lines, then with a slow emulator
  task automatic test_writes();
    int backlog;
    line_list_t first;
    line_list_t second;
    line_list_t third;
    int total;
    watchdog_ns = 60000.0;
    backlog = 0;
    power_on();
    emu.ready_percent = 90;
    emu.latency_min = 2;
    emu.latency_max = 6;

    set_step("fill the cache with writes");
    for (int k = 0; k < 4; k++)
      for (int s = 0; s < 128; s++)
        first.push_back(make_line(s, random_tag()));
    foreach (first[i])
      host.queue_write(first[i], random_line());
    drain();

    set_step("writes over dirty lines");
    for (int s = 0; s < 64; s++)
      second.push_back(make_line(s, random_tag()));
    foreach (second[i])
      host.queue_write(second[i], random_line());
    drain();

    set_step("writes over dirty lines, slow emulator");
    emu.ready_percent = 30;
    emu.valid_percent = 50;
    emu.latency_min = 10;
    emu.latency_max = 20;
    for (int s = 0; s < 48; s++)
      third.push_back(make_line(s, random_tag()));
    foreach (third[i])
      host.queue_write(third[i], random_line());
    fork
      begin
        int completed;
        int written_back;
        completed = host.write_completions_since_init;
        written_back = emu.writeback_lines;
        while (!host.idle()) begin
          #20;
          if ((host.write_completions_since_init - completed) - (emu.writeback_lines - written_back) > backlog)
            backlog = (host.write_completions_since_init - completed) - (emu.writeback_lines - written_back);
        end
      end
    join_none
    drain(40000.0);
    $display("largest write-back backlog with the slow emulator: %0d lines", backlog);
    emu.ready_percent = 100;
    emu.valid_percent = 100;
    emu.latency_min = 2;
    emu.latency_max = 4;
    wait_quiet_emulator();

    set_step("counters");
    total = first.size() + second.size() + third.size();
    check_register(WRITE_MISSES, total, "WRITE_MISSES");
    check_register(WRITE_HITS, 0, "WRITE_HITS");
    check_register(READ_HITS, 0, "READ_HITS");
    check_register(READ_MISSES, 0, "READ_MISSES");
    check_register(FETCHES, 0, "FETCHES");
    check_register(WRITEBACKS, emu.writeback_lines, "WRITEBACKS");
    if (emu.writeback_lines < second.size() + third.size())
      error($sformatf("%0d write-backs for %0d dirty evictions", emu.writeback_lines,
                      second.size() + third.size()));

    set_step("read back evicted lines");
    for (int s = 0; s < 24; s++)
      host.queue_read(first[s]);
    drain();
  endtask

  // link errors, then recovery by core reset
  task automatic error_phase(line_list_t pool, int kind, bit [31:0] status_expected, int crc_errors,
                             int start_errors);
    host.down_expected = 1;
    start_traffic(pool, 50);
    #(random_real(300.0, 600.0));
    host.settle_time = $realtime;
    case (kind)
      0: begin
        host.settle_mode = SETTLE_BY_FLIT;
        host.inject_crc = 1;
      end
      1: begin
        host.settle_mode = SETTLE_BY_TIME;
        host.inject_start_bit = 1;
      end
      2: begin
        host.settle_mode = SETTLE_BY_TIME;
        host.inject_fall_start = 1;
      end
      default: begin
        host.settle_mode = SETTLE_BY_TIME;
        apb_write(CTRL, 32'h1);
      end
    endcase
    wait_down();
    wait_clean();
    stop_traffic();
    check_register(STATUS, status_expected, "STATUS after link-down");
    check_register(CRC_ERRORS, crc_errors, "CRC_ERRORS");
    check_register(START_ERRORS, start_errors, "START_ERRORS");
    core_reset(random_real(40.0, 50.0));
    wait_link_up();
    check_register(STATUS, 32'h2, "STATUS after recovery");
    read_all(pool);
    drain();
  endtask

  task automatic test_link_error();
    line_list_t pool;
    watchdog_ns = 60000.0;
    power_on();
    emu.ready_percent = 80;
    emu.valid_percent = 80;
    pool = make_pool(0, 4, 5);
    set_step("crc error");
    error_phase(pool, 0, 32'h0F, 1, 0);
    set_step("start bit error");
    error_phase(pool, 1, 32'h17, 0, 1);
    set_step("flit after a falling edge");
    error_phase(pool, 2, 32'h17, 0, 1);
    set_step("software link-down");
    error_phase(pool, 3, 32'h87, 0, 0);
  endtask

  // rx and tx resets alone, at each beat of a flit
  task automatic test_link_reset();
    line_list_t pool;
    int flits;
    real deadline;
    watchdog_ns = 60000.0;
    power_on();
    emu.ready_percent = 80;
    pool = make_pool(0, 4, 5);
    for (int k = 0; k < 8; k++) begin
      set_step($sformatf("%s reset at beat %0d", k < 4 ? "rx" : "tx", k % 4));
      start_traffic(pool, 50);
      #(random_real(200.0, 400.0));
      deadline = $realtime + 1000.0;
      if (k < 4) begin
        flits = host.flit_count;
        while (host.flit_count == flits && $realtime < deadline)
          #0.1;
      end
      else begin
        while (!host.tx_in_flit && $realtime < deadline)
          #0.1;
      end
      #((k % 4) * 0.5 + random_real(0.0, 0.45));
      host.down_expected = 1;
      host.settle_mode = SETTLE_BY_TIME;
      host.settle_time = $realtime;
      if (k < 4) begin
        rx_rst_n = 0;
        #8.0;
        rx_rst_n = 1;
        host.send_junk = 1;
        recover(32'h27);
      end
      else begin
        tx_rst_n = 0;
        #4.0;
        if (tx_pins != 0 || tx_fclk != 0)
          error("TX lanes or tx_fclk not low during tx_rst_n");
        #4.0;
        tx_rst_n = 1;
        recover(32'h47);
      end
      stop_traffic();
      for (int i = 0; i < 8; i++)
        host.queue_read(pool[random_range(0, pool.size() - 1)]);
      drain();
    end

    set_step("sweep held by rx reset");
    flush_and_check();
    flits = host.init_flits;
    assert_core_reset();
    rx_rst_n = 0;
    #40.0;
    core_rst_n = 1;
    #(random_real(300.0, 400.0));
    check_register(STATUS, 0, "STATUS while rx_rst_n holds the sweep");
    if (host.init_flits != flits)
      error("init flit sent while rx_rst_n was asserted");
    rx_rst_n = 1;
    wait_link_up();
    read_all(pool);
    drain();
  endtask

  // core reset alone with fetches owed, through a held write-back, and at each cycle of a transfer
  task automatic test_core_reset();
    line_list_t pool;
    line_list_t fresh;
    line_list_t traffic_pool;
    int base;
    int writebacks;
    real deadline;
    bit [31:0] status;
    watchdog_ns = 60000.0;
    power_on();

    set_step("core reset with fetches outstanding");
    emu.latency_min = 40;
    emu.latency_max = 60;
    pool = make_pool(0, 16, 1);
    base = emu.fetch_commands;
    read_all(pool);
    deadline = $realtime + 2000.0;
    while (emu.fetch_commands < base + 12 && $realtime < deadline)
      #2;
    if (emu.fetch_commands < base + 12)
      error("fetches not sent before the core reset");
    core_reset(40.0);
    read_register(STATUS, status);
    if (status > 1)
      error($sformatf("STATUS reads %h right after core reset", status));
    wait_link_up();
    emu.latency_min = 2;
    emu.latency_max = 6;
    fresh = make_pool(0, 16, 1);
    read_all(fresh);
    read_all(pool);
    drain();

    set_step("write-back held through core reset");
    for (int k = 0; k < 4; k++)
      host.queue_write(make_line(20, random_tag()), random_line());
    drain();
    writebacks = emu.writeback_lines;
    emu.hold_after_two = 1;
    host.queue_read(make_line(20, random_tag()));
    deadline = $realtime + 2000.0;
    while (!emu.holding && $realtime < deadline)
      #1;
    if (!emu.holding)
      fatal("no write-back offered");
    #(random_real(0.0, 16.0));
    core_reset(40.0);
    #100;
    emu.hold_after_two = 0;
    emu.holding = 0;
    deadline = $realtime + 500.0;
    while (emu.writeback_lines == writebacks && $realtime < deadline)
      #1;
    if (emu.writeback_lines == writebacks)
      error("write-back offered before the core reset was not completed");
    wait_link_up();
    drain();

    set_step("core reset across emulator transfers and flits");
    emu.ready_percent = 70;
    emu.valid_percent = 80;
    traffic_pool = make_pool(32, 4, 8);
    start_traffic(traffic_pool, 50);
    for (int k = 0; k < 12; k++) begin
      set_step($sformatf("core reset sweep %0d", k));
      #(random_real(150.0, 300.0));
      if (k < 8) begin
        base = emu.commands;
        deadline = $realtime + 1000.0;
        while (emu.commands == base && $realtime < deadline)
          #0.5;
        if (emu.commands == base)
          fatal($sformatf("no emulator command for 1000 ns with %0d requests outstanding, last at %0.3f ns, %0d write-back beats accepted, emu_req_valid %0d",
                          host.outstanding(), emu.last_command_time, emu.writeback_beats, emu_req_valid));
        #(k * 8.0 + random_real(0.0, 7.9));
      end
      else begin
        base = host.flit_count;
        deadline = $realtime + 1000.0;
        while (host.flit_count == base && $realtime < deadline)
          #0.1;
        #((k - 8) * 0.5 + random_real(0.0, 0.45));
      end
      core_reset(random_real(40.0, 43.0));
      wait_link_up();
    end
    stop_traffic();
    drain();
    read_all(traffic_pool);
    drain();
    flush_and_check();
  endtask

  // emulator reset alone
  task automatic test_emu_reset();
    line_list_t pool;
    line_list_t fresh;
    line_list_t traffic_pool;
    int base;
    real deadline;
    real anchor;
    watchdog_ns = 60000.0;
    power_on();

    set_step("emulator reset with fetches accepted");
    emu.latency_min = 20;
    emu.latency_max = 30;
    pool = make_pool(0, 8, 1);
    base = emu.fetch_commands;
    read_all(pool);
    deadline = $realtime + 2000.0;
    while (emu.fetch_commands < base + 3 && $realtime < deadline)
      #2;
    emu_rst_n = 0;
    #(random_real(40.0, 44.0));
    emu_rst_n = 1;
    if (emu.dropped_fetches == 0)
      error("no fetch was outstanding at the emulator reset");
    emu.latency_min = 2;
    emu.latency_max = 8;
    drain();
    fresh = make_pool(8, 8, 1);
    read_all(fresh);
    drain();

    set_step("emulator reset across transfers");
    emu.ready_percent = 70;
    emu.valid_percent = 70;
    traffic_pool = make_pool(32, 4, 8);
    start_traffic(traffic_pool, 50);
    for (int k = 0; k < 12; k++) begin
      set_step($sformatf("emulator reset sweep %0d", k));
      #(random_real(150.0, 300.0));
      deadline = $realtime + 1000.0;
      if (k % 2 == 0) begin
        base = emu.commands;
        while (emu.commands == base && $realtime < deadline)
          #0.5;
      end
      else begin
        anchor = emu.last_response_time;
        while (emu.last_response_time == anchor && $realtime < deadline)
          #0.5;
      end
      if ($realtime >= deadline)
        fatal($sformatf("no emulator transfer for 1000 ns with %0d requests outstanding, last command at %0.3f ns",
                        host.outstanding(), emu.last_command_time));
      #((k / 2) * 8.0 + random_real(0.0, 7.9));
      emu_rst_n = 0;
      #(random_real(40.0, 42.0));
      emu_rst_n = 1;
    end
    stop_traffic();
    drain();
    read_all(traffic_pool);
    drain();
    check_register(STATUS, 32'h2, "STATUS");
    flush_and_check();
  endtask

  // register port, and its reset in each cycle of an access
  task automatic test_apb_reset();
    line_list_t pool;
    bit [31:0] data;
    bit [31:0] scratch;
    bit slave_error;
    bit done;
    bit finished;
    watchdog_ns = 60000.0;
    power_on();

    set_step("registers");
    check_register(ID, 32'h4D444D01, "ID");
    check_register(SCRATCH, 0, "SCRATCH");
    check_register(STATUS, 32'h2, "STATUS");
    check_register(CTRL, 0, "CTRL");
    apb_write(SCRATCH, 32'hA5A55A5A);
    check_register(SCRATCH, 32'hA5A55A5A, "SCRATCH");
    apb_write(SCRATCH, 32'hFFFFFFFF, 4'b0101);
    check_register(SCRATCH, 32'hA5FF5AFF, "SCRATCH after a strobed write");
    apb_write(ID, 32'h0, 4'hF, 1);
    apb_write(STATUS, 32'h0, 4'hF, 1);
    apb_write(READ_HITS, 32'h5, 4'hF, 1);
    apb_write(12'h030, 32'h0, 4'hF, 1);
    apb_read(12'h030, data, slave_error);
    if (!slave_error)
      error("read of unmapped address 0x030 without pslverr");
    apb_read(12'hFFC, data, slave_error);
    if (!slave_error)
      error("read of unmapped address 0xFFC without pslverr");
    check_register(ID | 12'h3, 32'h4D444D01, "ID at a byte offset");
    check_register(READ_HITS, 0, "READ_HITS");

    set_step("counters");
    pool = make_pool(0, 20, 1);
    read_all(pool);
    drain();
    check_register(READ_MISSES, 20, "READ_MISSES");
    check_register(READ_HITS, 20, "READ_HITS");
    check_register(FETCHES, 20, "FETCHES");
    apb_write(CTRL, 32'h2);
    #50;
    check_register(READ_MISSES, 0, "READ_MISSES after CLEAR");
    check_register(FETCHES, 0, "FETCHES after CLEAR");
    read_all(pool);
    drain();
    check_register(READ_HITS, 20, "READ_HITS");
    check_register(READ_MISSES, 0, "READ_MISSES");

    set_step("core reset under the register port");
    assert_core_reset();
    #(random_real(0.0, 5.0));
    apb_write(CTRL, 32'h1);
    check_register(STATUS, 0, "STATUS during core reset");
    check_register(READ_HITS, 0, "READ_HITS during core reset");
    wait (apb_clk == 0);
    #(random_real(10.0, 20.0));
    core_rst_n = 1;
    wait_link_up();
    #300;
    check_register(STATUS, 32'h2, "STATUS after CTRL written during core reset");
    check_register(SCRATCH, 32'hA5FF5AFF, "SCRATCH after core reset");

    set_step("apb reset across accesses");
    start_traffic(pool, 30);
    for (int k = 0; k < 26; k++) begin
      set_step($sformatf("apb reset in cycle %0d", k / 2));
      finished = 0;
      fork
        begin
          if (k % 2 == 0)
            apb.transfer(0, READ_HITS, 0, 0, data, slave_error, done);
          else
            apb.transfer(1, SCRATCH, next_random(), 4'hF, data, slave_error, done);
          finished = 1;
        end
      join_none
      @(posedge apb_clk);
      #((k / 2) * 10.0 + random_real(0.6, 9.9));
      apb_rst_n = 0;
      #(random_real(40.0, 45.0));
      apb_rst_n = 1;
      while (!finished)
        #1;
      check_register(SCRATCH, 0, "SCRATCH after apb reset");
      check_register(ID, 32'h4D444D01, "ID after apb reset");
      scratch = next_random();
      apb_write(SCRATCH, scratch);
      check_register(SCRATCH, scratch, "SCRATCH");
      check_register(STATUS, 32'h2, "STATUS after apb reset");
    end
    stop_traffic();
    drain();
    $display("longest APB transfer %0d cycles", apb.longest_wait);
  endtask

  // every reset at its minimum length, alone and together, from random states
  task automatic test_resets();
    line_list_t pool;
    int masks[$];
    int mask;
    bit [31:0] scratch;
    bit [31:0] status;
    bit link_down;
    watchdog_ns = 60000.0;
    power_on();
    emu.ready_percent = 70;
    emu.valid_percent = 70;
    pool = make_pool(8, 8, 6);
    scratch = next_random();
    apb_write(SCRATCH, scratch);
    masks = '{1, 2, 4, 8, 16, 31};
    repeat (6)
      masks.push_back(random_range(1, 31));
    start_traffic(pool, 40);
    foreach (masks[i]) begin
      mask = masks[i];
      set_step($sformatf("resets %b", mask[4:0]));
      #(random_real(150.0, 400.0));
      link_down = (mask[1] || mask[2]) && !mask[0];
      if (link_down) begin
        host.down_expected = 1;
        host.settle_mode = SETTLE_BY_TIME;
        host.settle_time = $realtime;
      end
      $display("%0.3f ns: resets %b asserted; emulator port: valid %0d ready %0d write %0d, %0d fetches unanswered",
               $realtime, mask[4:0], emu_req_valid, emu_req_ready, emu_req_write, emu.fetches.size());
      if (mask[0])
        assert_core_reset();
      if (mask[1])
        rx_rst_n = 0;
      if (mask[2])
        tx_rst_n = 0;
      if (mask[3])
        emu_rst_n = 0;
      if (mask[4])
        apb_rst_n = 0;
      fork
        if (mask[0]) begin
          #40.0;
          core_rst_n = 1;
          host.send_junk = 1;
        end
        if (mask[1]) begin
          #8.0;
          rx_rst_n = 1;
          host.send_junk = 1;
        end
        if (mask[2]) begin
          #8.0;
          tx_rst_n = 1;
        end
        if (mask[3]) begin
          #40.0;
          emu_rst_n = 1;
        end
        if (mask[4]) begin
          #40.0;
          apb_rst_n = 1;
          scratch = 0;
          check_register(SCRATCH, 0, "SCRATCH right after apb reset");
        end
      join
      if (link_down) begin
        wait_down();
        wait_clean();
        read_register(STATUS, status);
        if (status[2:0] != 3'b111 || status[7:5] == 0 || (status[7:5] & ~{1'b0, mask[2:1]}) != 0 ||
            status[4:3] != 0)
          error($sformatf("STATUS reads %h after resets %b", status, mask[4:0]));
        core_reset(40.0);
      end
      if (link_down || mask[0])
        wait_link_up();
      check_register(STATUS, 32'h2, "STATUS");
      check_register(SCRATCH, scratch, "SCRATCH");
    end
    stop_traffic();
    drain();
    flush_and_check();
  endtask

  // the victim of a miss is the least recently used line of its set, in every set
  task automatic test_replacement();
    line_addr_t lines[128][6];
    line_data_t values[128][6];
    int recency[128][$];
    line_addr_t victims[128];
    int written_back[line_addr_t];
    int pick;
    int base;
    int position;
    real deadline;
    watchdog_ns = 40000.0;
    power_on();
    emu.latency_min = 1;
    emu.latency_max = 2;

    set_step("four write misses a set");
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < 128; s++) begin
        lines[s][k] = make_line(s, {24'(random_tag()), 3'(k)});
        values[s][k] = random_line();
        host.queue_write(lines[s][k], values[s][k]);
        recency[s].push_back(k);
      end
      drain();
    end

    set_step("read hits");
    for (int r = 0; r < 2; r++) begin
      for (int s = 0; s < 128; s++) begin
        pick = random_range(0, 3);
        host.queue_read(lines[s][pick]);
        position = 0;
        while (recency[s][position] != pick)
          position++;
        recency[s].delete(position);
        recency[s].push_back(pick);
      end
      drain();
    end
    if (emu.writeback_log.size() != 0)
      error($sformatf("%0d write-backs before any set was full", emu.writeback_log.size()));
    check_register(WRITE_MISSES, 512, "WRITE_MISSES");
    check_register(READ_HITS, 256, "READ_HITS");
    check_register(READ_MISSES, 0, "READ_MISSES");

    for (int k = 4; k < 6; k++) begin
      set_step($sformatf("replacement %0d", k - 3));
      base = emu.writeback_log.size();
      for (int s = 0; s < 128; s++) begin
        lines[s][k] = make_line(s, {24'(random_tag()), 3'(k)});
        values[s][k] = random_line();
        host.queue_write(lines[s][k], values[s][k]);
        victims[s] = lines[s][recency[s].pop_front()];
        recency[s].push_back(k);
      end
      drain();
      deadline = $realtime + 8000.0;
      while (emu.writeback_log.size() < base + 128 && $realtime < deadline)
        #10;
      #200;

      written_back.delete();
      for (int i = base; i < emu.writeback_log.size(); i++) begin
        if (written_back.exists(emu.writeback_log[i]))
          written_back[emu.writeback_log[i]]++;
        else
          written_back[emu.writeback_log[i]] = 1;
      end
      for (int s = 0; s < 128; s++) begin
        if (!written_back.exists(victims[s])) begin
          error($sformatf("set %0d: least recently used line %h was not written back", s, victims[s]));
          continue;
        end
        if (written_back[victims[s]] != 1)
          error($sformatf("set %0d: line %h written back %0d times", s, victims[s], written_back[victims[s]]));
        written_back.delete(victims[s]);
        for (int v = 0; v < k; v++)
          if (lines[s][v] == victims[s] && memory_line(victims[s]) != values[s][v])
            error($sformatf("set %0d: write-back of %h does not carry the written line", s, victims[s]));
      end
      foreach (written_back[line])
        error($sformatf("set %0d: line %h written back, expected %h", line[6:0], line, victims[line[6:0]]));
    end
    check_register(WRITEBACKS, 256, "WRITEBACKS");

    set_step("remaining lines hit");
    apb_write(CTRL, 32'h2);
    #50;
    for (int s = 0; s < 128; s++)
      foreach (recency[s][i])
        host.queue_read(lines[s][recency[s][i]]);
    drain();
    check_register(READ_HITS, 512, "READ_HITS");
    check_register(READ_MISSES, 0, "READ_MISSES");

    set_step("victims read back");
    for (int s = 0; s < 128; s += 8)
      for (int k = 0; k < 6; k++)
        if (!(k inside {recency[s][0], recency[s][1], recency[s][2], recency[s][3]}))
          host.queue_read(lines[s][k]);
    drain();
    check_register(READ_MISSES, 32, "READ_MISSES");
  endtask

  // link-down flush of a fully dirty cache, with the emulator always ready
  task automatic test_drain();
    line_addr_t lines[128][4];
    line_data_t values[128][4];
    int written_back[line_addr_t];
    longint starts[$];
    int skip;
    int intervals;
    longint shortest;
    longint longest;
    real cycles_per_line;
    watchdog_ns = 80000.0;
    power_on();
    emu.ready_percent = 100;

    set_step("every way of every set written dirty");
    for (int k = 0; k < 4; k++)
      for (int s = 0; s < 128; s++) begin
        lines[s][k] = make_line(s, {24'(random_tag()), 3'(k)});
        values[s][k] = random_line();
        host.queue_write(lines[s][k], values[s][k]);
      end
    drain();
    check_register(WRITE_MISSES, 512, "WRITE_MISSES");
    check_register(WRITE_HITS, 0, "WRITE_HITS");
    if (emu.writeback_log.size() != 0 || emu.fetch_commands != 0)
      error($sformatf("%0d write-backs and %0d fetches before the link-down", emu.writeback_log.size(),
                      emu.fetch_commands));

    set_step("flush");
    emu.writeback_start_cycles.delete();
    host.down_expected = 1;
    host.settle_mode = SETTLE_BY_TIME;
    host.settle_time = $realtime;
    apb_write(CTRL, 32'h1);
    wait_down();
    wait_clean(60000.0);
    check_register(STATUS, 32'h87, "STATUS after clean");
    check_register(WRITEBACKS, 512, "WRITEBACKS");

    set_step("write-back rate");
    starts = emu.writeback_start_cycles;
    skip = 8;
    intervals = starts.size() - 1 - 2 * skip;
    if (intervals < 400) begin
      error($sformatf("%0d write-backs in the flush, too few to measure 400 back-to-back intervals", starts.size()));
    end
    else begin
      shortest = 1000;
      longest = 0;
      for (int i = skip + 1; i < starts.size() - skip; i++) begin
        if (starts[i] - starts[i-1] < shortest)
          shortest = starts[i] - starts[i-1];
        if (starts[i] - starts[i-1] > longest)
          longest = starts[i] - starts[i-1];
      end
      cycles_per_line = real'(starts[starts.size() - 1 - skip] - starts[skip]) / intervals;
      $display("write-backs start %0d to %0d emu_clk cycles apart over %0d intervals", shortest, longest, intervals);
      $display("FIGURE writeback_cycles_per_line %0.2f", cycles_per_line);
      if (cycles_per_line > 4.05)
        error($sformatf("flush writes back a line every %0.2f emu_clk cycles over %0d intervals, expected 4.00, at most 4.05",
                        cycles_per_line, intervals));
    end

    set_step("written-back lines");
    foreach (emu.writeback_log[i]) begin
      if (written_back.exists(emu.writeback_log[i]))
        written_back[emu.writeback_log[i]]++;
      else
        written_back[emu.writeback_log[i]] = 1;
    end
    if (emu.writeback_log.size() != 512)
      error($sformatf("%0d write-backs for 512 dirty lines", emu.writeback_log.size()));
    for (int s = 0; s < 128; s++)
      for (int k = 0; k < 4; k++) begin
        if (!written_back.exists(lines[s][k])) begin
          error($sformatf("set %0d: dirty line %h was not written back", s, lines[s][k]));
          continue;
        end
        if (written_back[lines[s][k]] != 1)
          error($sformatf("set %0d: line %h written back %0d times", s, lines[s][k], written_back[lines[s][k]]));
        if (memory_line(lines[s][k]) != values[s][k])
          error($sformatf("set %0d: write-back of %h does not carry the written line", s, lines[s][k]));
        written_back.delete(lines[s][k]);
      end
    foreach (written_back[line])
      error($sformatf("line %h written back, but never written", line));
  endtask
