`timescale 1ns/1ps
module mdm_tb;
  import mdm_model::*;

  localparam bit [11:0] ID = 12'h000;
  localparam bit [11:0] CTRL = 12'h004;
  localparam bit [11:0] STATUS = 12'h008;
  localparam bit [11:0] SCRATCH = 12'h00C;
  localparam bit [11:0] CRC_ERRORS = 12'h010;
  localparam bit [11:0] START_ERRORS = 12'h014;
  localparam bit [11:0] READ_HITS = 12'h018;
  localparam bit [11:0] READ_MISSES = 12'h01C;
  localparam bit [11:0] WRITE_HITS = 12'h020;
  localparam bit [11:0] WRITE_MISSES = 12'h024;
  localparam bit [11:0] WRITEBACKS = 12'h028;
  localparam bit [11:0] FETCHES = 12'h02C;

  // clocks and resets
  logic core_clk = 0;
  logic rx_clk = 0;
  logic tx_clk = 0;
  logic emu_clk = 0;
  logic apb_clk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 0;
  logic rx_rst_n = 0;
  logic tx_rst_n = 0;
  logic emu_rst_n = 0;
  logic apb_rst_n = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // ports
  wire [135:0] rx_pins;
  wire [135:0] tx_pins;
  wire tx_fclk;
  wire emu_req_valid;
  wire emu_req_ready;
  wire emu_req_write;
  wire [39:0] emu_req_addr;
  wire [127:0] emu_req_data;
  wire emu_rsp_valid;
  wire emu_rsp_ready;
  wire [127:0] emu_rsp_data;
  wire apb_psel;
  wire apb_penable;
  wire apb_pwrite;
  wire [11:0] apb_paddr;
  wire [31:0] apb_pwdata;
  wire [3:0] apb_pstrb;
  wire [2:0] apb_pprot;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  mdm dut (
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .rx_lane0      (rx_pins[16:0]),
    .rx_lane1      (rx_pins[33:17]),
    .rx_lane2      (rx_pins[50:34]),
    .rx_lane3      (rx_pins[67:51]),
    .rx_lane4      (rx_pins[84:68]),
    .rx_lane5      (rx_pins[101:85]),
    .rx_lane6      (rx_pins[118:102]),
    .rx_lane7      (rx_pins[135:119]),
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_n),
    .tx_fclk       (tx_fclk),
    .tx_lane0      (tx_pins[16:0]),
    .tx_lane1      (tx_pins[33:17]),
    .tx_lane2      (tx_pins[50:34]),
    .tx_lane3      (tx_pins[67:51]),
    .tx_lane4      (tx_pins[84:68]),
    .tx_lane5      (tx_pins[101:85]),
    .tx_lane6      (tx_pins[118:102]),
    .tx_lane7      (tx_pins[135:119]),
    .emu_clk       (emu_clk),
    .emu_rst_n     (emu_rst_n),
    .emu_req_valid (emu_req_valid),
    .emu_req_ready (emu_req_ready),
    .emu_req_write (emu_req_write),
    .emu_req_addr  (emu_req_addr),
    .emu_req_data  (emu_req_data),
    .emu_rsp_valid (emu_rsp_valid),
    .emu_rsp_ready (emu_rsp_ready),
    .emu_rsp_data  (emu_rsp_data),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  mdm_host host (
    .rx_clk   (rx_clk),
    .rx_pins  (rx_pins),
    .tx_fclk  (tx_fclk),
    .tx_pins  (tx_pins),
    .tx_rst_n (tx_rst_n)
  );

  mdm_emulator emu (
    .emu_clk       (emu_clk),
    .emu_rst_n     (emu_rst_n),
    .emu_req_valid (emu_req_valid),
    .emu_req_ready (emu_req_ready),
    .emu_req_write (emu_req_write),
    .emu_req_addr  (emu_req_addr),
    .emu_req_data  (emu_req_data),
    .emu_rsp_valid (emu_rsp_valid),
    .emu_rsp_ready (emu_rsp_ready),
    .emu_rsp_data  (emu_rsp_data)
  );

  mdm_apb_master apb (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.941;
  real watchdog_ns = 60000.0;
  bit configured = 0;
  string step = "start";

  // a clock runs on absolute edge times so that rounding never accumulates
  real rx_phase_step = 0.0;
  real tx_phase_step = 0.0;

  initial begin
    real next;
    wait (configured);
    next = random_real(0.0, period_ns);
    forever begin
      #(next - $realtime);
      core_clk = ~core_clk;
      if (core_clk)
        core_cycles++;
      next += period_ns / 2.0;
    end
  end

  initial begin
    real next;
    wait (configured);
    next = random_real(0.0, 1.0);
    forever begin
      #(next - $realtime);
      rx_clk = ~rx_clk;
      next += 0.5;
      if (!rx_clk && rx_phase_step > 0.0) begin
        next += rx_phase_step;
        rx_phase_step = 0.0;
      end
    end
  end

  initial begin
    real next;
    wait (configured);
    next = random_real(0.0, 1.0);
    forever begin
      #(next - $realtime);
      tx_clk = ~tx_clk;
      next += 0.5;
      if (!tx_clk && tx_phase_step > 0.0) begin
        next += tx_phase_step;
        tx_phase_step = 0.0;
      end
    end
  end

  initial begin
    real next;
    wait (configured);
    next = random_real(0.0, 8.0);
    forever begin
      #(next - $realtime);
      emu_clk = ~emu_clk;
      next += 4.0;
    end
  end

  initial begin
    real next;
    wait (configured);
    next = random_real(0.0, 10.0);
    forever begin
      #(next - $realtime);
      apb_clk = ~apb_clk;
      next += 5.0;
    end
  end

  // the functional constraints cut hold to every SI pin because scan_en is low, so every run checks it
  always @(posedge core_clk) begin : scan_en_low
    if (scan_en !== 1'b0 || scan_mode !== 1'b0)
      error($sformatf("scan_en %b and scan_mode %b at %0.3f ns, expected both low", scan_en, scan_mode, $realtime));
  end

  // Every lane bit must leave on the tx_clk edge that moves tx_fclk, because the constraints time the lanes
  // against tx_fclk with a multicycle of 0 for setup and -1 for hold. A lane change stays open until a tx_fclk
  // change in the same time step closes it.
  bit tx_alignment_check = 0;
  real tx_fclk_time = -1.0;
  real tx_lane_time = -1.0;
  bit [7:0] tx_lanes_open = '0;
  bit [135:0] tx_pins_before = '0;

  function automatic void close_tx_lanes();
    if (tx_lanes_open == 0 || $realtime == tx_lane_time)
      return;
    for (int l = 0; l < 8; l++)
      if (tx_lanes_open[l])
        error($sformatf("tx_lane%0d changed at %0.3f ns without a tx_fclk edge", l, tx_lane_time));
    tx_lanes_open = '0;
  endfunction

  always @(tx_fclk) begin
    close_tx_lanes();
    tx_fclk_time = $realtime;
    tx_lanes_open = '0;
  end

  always @(tx_pins) begin
    bit [135:0] moved;
    close_tx_lanes();
    moved = tx_pins ^ tx_pins_before;
    tx_pins_before = tx_pins;
    if (tx_alignment_check && tx_rst_n && tx_fclk_time != $realtime) begin
      for (int l = 0; l < 8; l++)
        if (moved[17*l +: 17] != 0)
          tx_lanes_open[l] = 1;
      tx_lane_time = $realtime;
    end
  end

  function automatic void set_step(string name);
    step = name;
    $display("%0.3f ns: %s", $realtime, name);
  endfunction

  // end of run
  task automatic finish_run();
    close_tx_lanes();
    if (host.nonzero_unused > 1)
      error($sformatf("%0d unused TX slots in all were not zero", host.nonzero_unused));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d errors, first: %s", error_count, first_error);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fatal(string text);
    error(text);
    finish_run();
  endtask

  initial begin
    wait (configured);
    #(watchdog_ns);
    $display("watchdog: test %s stopped at %0.3f ns in step '%s'", test_name, $realtime, step);
    $display("host state %0d, %0d requests queued, %0d outstanding, %0d flits sent, %0d received", host.state,
             host.request_queue.size(), host.outstanding(), host.flit_count, host.tx_flits);
    $display("host credits %0d request, %0d write-data; emulator %0d commands, %0d fetches unanswered, last at %0.3f ns",
             host.request_credits, host.write_credits, emu.commands, emu.fetches.size(), emu.last_command_time);
    $display("BENCH FAIL");
    $finish;
  end

  // registers
  task automatic apb_read(bit [11:0] address, output bit [31:0] data, output bit slave_error);
    bit done;
    apb.transfer(0, address, 0, 0, data, slave_error, done);
    if (!done)
      fatal($sformatf("APB read of %h cut short", address));
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF, bit error_expected = 0);
    bit done;
    bit slave_error;
    bit [31:0] unused;
    apb.transfer(1, address, data, strobe, unused, slave_error, done);
    if (!done)
      fatal($sformatf("APB write of %h cut short", address));
    if (slave_error != error_expected)
      error($sformatf("APB write of %h: pslverr %0d, expected %0d", address, slave_error, error_expected));
  endtask

  task automatic check_register(bit [11:0] address, bit [31:0] expected, string name);
    bit [31:0] data;
    bit slave_error;
    apb_read(address, data, slave_error);
    if (slave_error)
      error($sformatf("read of %s returned pslverr", name));
    if (data !== expected)
      error($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] data);
    bit slave_error;
    apb_read(address, data, slave_error);
    if (slave_error)
      error($sformatf("read of register %h returned pslverr", address));
  endtask

  task automatic show_registers();
    bit [31:0] data;
    bit slave_error;
    bit done;
    for (int a = 8; a <= 'h2C; a += 4) begin
      apb.transfer(0, 12'(a), 0, 0, data, slave_error, done);
      $display("register %h reads %h", a, data);
    end
  endtask

  // link helpers
  task automatic wait_link_up(real limit = 3000.0);
    real deadline;
    deadline = $realtime + limit;
    while (host.state != HOST_UP && $realtime < deadline)
      #2;
    if (host.state != HOST_UP)
      fatal($sformatf("link not up %0.1f ns after the resets (host state %0d)", limit, host.state));
    #4;
  endtask

  task automatic drain(real limit = 30000.0);
    real deadline;
    deadline = $realtime + limit;
    while (!host.idle() && $realtime < deadline)
      #5;
    if (!host.idle())
      fatal($sformatf("%0d requests unsent and %0d not completed after %0.1f ns", host.request_queue.size(),
                      host.outstanding(), limit));
    #20;
    if (host.request_credits != 64 || host.write_credits != 4)
      error($sformatf("host holds %0d request and %0d write-data credits when idle, expected 64 and 4",
                      host.request_credits, host.write_credits));
  endtask

  task automatic wait_down(real limit = 3000.0);
    real deadline;
    deadline = $realtime + limit;
    while (host.state != HOST_DOWN && $realtime < deadline)
      #2;
    if (host.state != HOST_DOWN) begin
      show_registers();
      fatal("no link-down flit seen");
    end
  endtask

  task automatic wait_clean(real limit = 30000.0);
    real deadline;
    deadline = $realtime + limit;
    while (!host.clean_seen && $realtime < deadline)
      #5;
    if (!host.clean_seen) begin
      show_registers();
      fatal("clean bit not seen after link-down");
    end
  endtask

  task automatic wait_quiet_emulator(real quiet = 200.0, real limit = 20000.0);
    real deadline;
    deadline = $realtime + limit;
    while ($realtime < deadline && ($realtime - emu.last_command_time < quiet || emu.fetches.size() > 0))
      #10;
  endtask

  // resets
  task automatic assert_core_reset();
    core_rst_n = 0;
    host.core_reset_asserted();
    forget_cache();
    emu.note_core_reset();
  endtask

  task automatic core_reset(real length = 40.0);
    $display("%0.3f ns: core_rst_n asserted for %0.3f ns; emulator port: valid %0d ready %0d write %0d, %0d fetches unanswered, last command at %0.3f ns",
             $realtime, length, emu_req_valid, emu_req_ready, emu_req_write, emu.fetches.size(), emu.last_command_time);
    assert_core_reset();
    #(length);
    core_rst_n = 1;
    host.send_junk = 1;
  endtask

  task automatic power_on();
    real release_time[5];
    real order[$];
    set_step("power on");
    for (int r = 0; r < 5; r++)
      release_time[r] = random_real(41.0, 90.0);
    host.core_reset_asserted();
    configured = 1;
    fork
      begin #(release_time[0]); core_rst_n = 1; end
      begin #(release_time[1]); rx_rst_n = 1; end
      begin #(release_time[2]); tx_rst_n = 1; end
      begin #(release_time[3]); emu_rst_n = 1; end
      begin #(release_time[4]); apb_rst_n = 1; end
    join
    wait_link_up();
  endtask

  // addresses: the set is line address bits 6:0
  function automatic line_addr_t make_line(int set, bit [26:0] tag);
    return {tag, 7'(set)};
  endfunction

  function automatic bit [26:0] random_tag();
    return {next_random(), next_random()};
  endfunction

  typedef line_addr_t line_list_t[$];

  function automatic line_list_t make_pool(int first_set, int sets, int per_set);
    line_list_t pool;
    for (int s = 0; s < sets; s++)
      for (int k = 0; k < per_set; k++)
        pool.push_back(make_line(first_set + s, random_tag()));
    return pool;
  endfunction

  // background traffic over a pool of lines
  bit traffic_stop = 0;
  int traffic_sent = 0;

  task automatic traffic(line_list_t pool, int count, int write_percent, int gap_max_ns = 0, int depth = 6);
    line_addr_t line;
    traffic_sent = 0;
    while (!traffic_stop && (count < 0 || traffic_sent < count)) begin
      if (host.state != HOST_UP || host.request_queue.size() >= depth) begin
        #2;
        continue;
      end
      line = pool[random_range(0, pool.size() - 1)];
      if (chance(write_percent))
        host.queue_write(line, random_line());
      else
        host.queue_read(line);
      traffic_sent++;
      if (gap_max_ns > 0)
        #(random_real(0.0, gap_max_ns));
    end
  endtask

  task automatic start_traffic(line_list_t pool, int write_percent, int gap_max_ns = 0);
    traffic_stop = 0;
    fork
      traffic(pool, -1, write_percent, gap_max_ns);
    join_none
    #1;
  endtask

  task automatic stop_traffic();
    traffic_stop = 1;
    #3;
  endtask

  function automatic void read_all(line_list_t pool);
    foreach (pool[i])
      host.queue_read(pool[i]);
  endfunction

  // link-down by software, then every dirty line must reach emulator memory
  task automatic flush_and_check(bit [31:0] status_expected = 32'h87);
    set_step("flush");
    host.down_expected = 1;
    host.settle_mode = SETTLE_BY_TIME;
    host.settle_time = $realtime;
    apb_write(CTRL, 32'h1);
    wait_down();
    wait_clean();
    check_register(STATUS, status_expected, "STATUS after clean");
  endtask

  task automatic recover(bit [31:0] status_expected);
    wait_down();
    wait_clean();
    check_register(STATUS, status_expected, "STATUS after link-down");
    core_reset(random_real(40.0, 50.0));
    wait_link_up();
  endtask

  // tests
  `include "mdm_tb_tests.svh"

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    seed_random(seed ^ test_name.len() * 7919);
    core_period = period_ns;
    $display("test %s seed %0d core_clk period %0.4f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "mixed": test_mixed();
      "writes": test_writes();
      "link_error": test_link_error();
      "link_reset": test_link_reset();
      "core_reset": test_core_reset();
      "emu_reset": test_emu_reset();
      "apb_reset": test_apb_reset();
      "resets": test_resets();
      "replacement": test_replacement();
      "drain": test_drain();
      default: begin
        configured = 1;
        error($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_run();
  end

endmodule
