module mdm_transmit (
  input  logic         scan_en,
  input  logic         core_clock,
  input  logic         core_tx_reset_n,
  input  logic         core_tx_late_n,
  input  logic         tx_flit_valid,
  input  logic [511:0] tx_flit,
  output logic         tx_flit_ready,
  output logic         tx_empty,
  input  logic         tx_clock,
  input  logic         tx_reset_n,
  output logic [16:0]  tx_lane0,
  output logic [16:0]  tx_lane1,
  output logic [16:0]  tx_lane2,
  output logic [16:0]  tx_lane3,
  output logic [16:0]  tx_lane4,
  output logic [16:0]  tx_lane5,
  output logic [16:0]  tx_lane6,
  output logic [16:0]  tx_lane7,
  output logic         tx_fclk
);

  // flit FIFO
  logic         read_valid;
  logic         write_ready_unused;
  logic         write_space;
  logic         read_ready;
  logic [511:0] read_flit;

  mdm_async_fifo #(
    .WIDTH     (512),
    .DEPTH_LOG2(2)
  ) u_fifo (
    .scan_en (scan_en),
    .wr_clk  (core_clock),
    .wr_rst_n(core_tx_reset_n),
    .wr_valid(tx_flit_valid && tx_flit_ready),
    .wr_ready(write_ready_unused),
    .wr_space(write_space),
    .wr_data (tx_flit),
    .rd_clk  (tx_clock),
    .rd_rst_n(tx_reset_n),
    .rd_valid(read_valid),
    .rd_waiting(),
    .rd_ready(read_ready),
    .rd_data (read_flit)
  );

  // the packer takes the reset through a synchronizer, since the tx reset does not clear it. the FIFO
  // takes only flits that the packer sees taken.
  assign tx_flit_ready = core_tx_late_n && write_space;

  // the packer sends a part-filled flit only when the transmitter would go idle. the FIFO shows
  // only fullness to its writer, so flits written and flits taken are counted again here, with
  // the taken count in Gray code through a synchronizer as in the FIFO.
  logic [2:0] written;
  logic [2:0] written_gray;
  logic [2:0] taken;
  logic [2:0] taken_gray;
  logic [2:0] taken_gray_synced;
  logic [2:0] written_next;
  logic [2:0] taken_next;

  assign written_next = written + 1'b1;
  assign taken_next = taken + 1'b1;

  always_ff @(posedge core_clock) begin
    if (!core_tx_reset_n) begin
      written <= '0;
      written_gray <= '0;
    end else if (tx_flit_valid && tx_flit_ready) begin
      written <= written_next;
      written_gray <= written_next ^ (written_next >> 1);
    end
  end

  mdm_sync #(
    .WIDTH(3)
  ) u_taken_sync (
    .clk(core_clock),
    .d  (taken_gray),
    .q  (taken_gray_synced)
  );

  assign tx_empty = written_gray == taken_gray_synced;

  // beat sequencing
  logic         first_half;
  logic         second_half;
  logic [255:0] held_beats;
  logic [135:0] rise_beat;
  logic [135:0] fall_beat;

  assign read_ready = first_half;

  always_ff @(posedge tx_clock) begin
    if (!tx_reset_n) begin
      first_half <= 1'b0;
      second_half <= 1'b0;
      taken <= '0;
      taken_gray <= '0;
    end else begin
      first_half <= !first_half && read_valid;
      second_half <= first_half;
      if (first_half) begin
        taken <= taken_next;
        taken_gray <= taken_next ^ (taken_next >> 1);
      end
    end
  end

  // no enable, because the held beats are sent only in the cycle after first_half
  always_ff @(posedge tx_clock) begin
    held_beats <= read_flit[511:256];
  end

  // beats are presented one cycle ahead of the pins, because the output cell takes the beat that
  // follows a rising edge at the falling edge before it.
  always_comb begin
    rise_beat = '0;
    fall_beat = '0;
    for (int l = 0; l < 8; l++) begin
      if (first_half) begin
        rise_beat[17*l+:17] = {1'b1, read_flit[16*l+:16]};
        fall_beat[17*l+:17] = {1'b0, read_flit[128+16*l+:16]};
      end else if (second_half) begin
        rise_beat[17*l+:17] = {1'b0, held_beats[16*l+:16]};
        fall_beat[17*l+:17] = {1'b0, held_beats[128+16*l+:16]};
      end
    end
  end

  // output cells
  logic [16:0] lanes [8];

  for (genvar l = 0; l < 8; l++) begin : g_lane
    mdm_transmit_lane u_lane (
      .tx_clock  (tx_clock),
      .tx_reset_n(tx_reset_n),
      .rise_data (rise_beat[17*l+:17]),
      .fall_data (fall_beat[17*l+:17]),
      .lane      (lanes[l])
    );
  end

  assign tx_lane0 = lanes[0];
  assign tx_lane1 = lanes[1];
  assign tx_lane2 = lanes[2];
  assign tx_lane3 = lanes[3];
  assign tx_lane4 = lanes[4];
  assign tx_lane5 = lanes[5];
  assign tx_lane6 = lanes[6];
  assign tx_lane7 = lanes[7];

  mdm_ddr_out u_fclk (
    .clk      (tx_clock),
    .rst_n    (tx_reset_n),
    .rise_data(tx_reset_n),
    .fall_data(1'b0),
    .q        (tx_fclk)
  );

endmodule
