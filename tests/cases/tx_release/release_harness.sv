module release_harness (
  input logic         tx_clock,
  input logic         core_clock,
  input logic         core_tx_reset_n,
  input logic         raw_reset_n,
  input logic         tx_flit_valid,
  input logic [511:0] tx_flit
);

  logic tx_reset_n;

  mdm_reset_sync u_sync (
    .clk        (tx_clock),
    .async_rst_n(raw_reset_n),
    .scan_mode  (1'b0),
    .rst_n      (tx_reset_n)
  );

  logic         tx_flit_ready;
  logic         tx_empty;
  logic [16:0]  tx_lane [8];
  logic         tx_fclk;

  mdm_transmit u_dut (
    .scan_en        (1'b0),
    .core_clock     (core_clock),
    .core_tx_reset_n(core_tx_reset_n),
    .tx_flit_valid  (tx_flit_valid),
    .tx_flit        (tx_flit),
    .tx_flit_ready  (tx_flit_ready),
    .tx_empty       (tx_empty),
    .tx_clock       (tx_clock),
    .tx_reset_n     (tx_reset_n),
    .tx_lane0       (tx_lane[0]),
    .tx_lane1       (tx_lane[1]),
    .tx_lane2       (tx_lane[2]),
    .tx_lane3       (tx_lane[3]),
    .tx_lane4       (tx_lane[4]),
    .tx_lane5       (tx_lane[5]),
    .tx_lane6       (tx_lane[6]),
    .tx_lane7       (tx_lane[7]),
    .tx_fclk        (tx_fclk)
  );

  // every output cell's phase flops, 136 bits each
  logic [135:0] high_phase;
  logic [135:0] low_phase;

  for (genvar l = 0; l < 8; l++) begin : g_lane
    for (genvar b = 0; b < 17; b++) begin : g_bit
      assign high_phase[17*l+b] = u_dut.g_lane[l].u_lane.g_bit[b].u_out.high_phase;
      assign low_phase[17*l+b] = u_dut.g_lane[l].u_lane.g_bit[b].u_out.low_phase;
    end
  end

  // edges of tx_clock since release_n rose, the release edge counted as the first rising one
  logic [1:0] rises = 2'd0;
  logic [1:0] falls = 2'd0;
  logic       release_mark = 1'b0;
  logic       fall_mark = 1'b0;
  logic [1:0] falls_since;

  always @(posedge tx_clock) begin
    if (!u_sync.release_n && u_sync.capture && raw_reset_n) begin
      rises <= 2'd1;
      release_mark <= !release_mark;
    end else if (rises != 2'd0 && rises != 2'd3) begin
      rises <= rises + 2'd1;
    end
  end

  always @(negedge tx_clock) begin
    if (fall_mark != release_mark) begin
      falls <= 2'd1;
      fall_mark <= release_mark;
    end else if (falls != 2'd0 && falls != 2'd3) begin
      falls <= falls + 2'd1;
    end
  end

  assign falls_since = fall_mark == release_mark ? falls : 2'd0;

  // every trace starts in reset
  logic started = 1'b0;
  always @(posedge tx_clock) started <= 1'b1;

  always @* begin
    if (!started) assume (!raw_reset_n);
    // release_n falls only through its asynchronous clear, never on a clock edge
    assert (!u_sync.release_n || u_sync.capture || !raw_reset_n);
    // invariants that carry the induction
    if (rises != 2'd0) assert (started);
    assert ((fall_mark != release_mark) == (rises == 2'd1 && tx_clock));
    if (rises == 2'd1 || rises == 2'd2) assert (falls_since == rises - {1'b0, tx_clock});
    if (rises == 2'd1) assert (!u_dut.first_half && !u_dut.second_half);
    if (u_sync.capture && !u_sync.release_n) assert (!u_dut.first_half && !u_dut.second_half);
    if (u_sync.capture && !u_sync.release_n && !tx_clock) assert (high_phase == '0);
    // from the release edge until the rising edge two cycles later, the selected branch of every output cell
    // holds zero, so the time at which tx_reset_n reaches the cell cannot show at a lane
    if (rises == 2'd1 || (rises == 2'd2 && tx_clock)) assert (high_phase == '0);
    if (rises == 2'd1 || rises == 2'd2) assert (low_phase == '0);
  end

  // the first beat can follow the release as early as the window allows
  always @* begin
    cover (rises == 2'd3 && tx_clock && high_phase != '0);
  end

endmodule
