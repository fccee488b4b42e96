module mdm_receive (
  input  logic         scan_en,
  input  logic         rx_clock,
  input  logic         rx_reset_n,
  input  logic [16:0]  rx_lane0,
  input  logic [16:0]  rx_lane1,
  input  logic [16:0]  rx_lane2,
  input  logic [16:0]  rx_lane3,
  input  logic [16:0]  rx_lane4,
  input  logic [16:0]  rx_lane5,
  input  logic [16:0]  rx_lane6,
  input  logic [16:0]  rx_lane7,
  input  logic         core_clock,
  input  logic         core_rx_reset_n,
  output logic         flit_valid,
  output logic [511:0] flit,
  output logic         crc_error,
  output logic         start_error,
  output logic         event_crc_error,
  output logic         event_start_error
);

  localparam int WORD_WIDTH = 259;

  logic [16:0] lanes [8];

  assign lanes[0] = rx_lane0;
  assign lanes[1] = rx_lane1;
  assign lanes[2] = rx_lane2;
  assign lanes[3] = rx_lane3;
  assign lanes[4] = rx_lane4;
  assign lanes[5] = rx_lane5;
  assign lanes[6] = rx_lane6;
  assign lanes[7] = rx_lane7;

  // lane capture
  logic [127:0] even_data;
  logic [127:0] odd_data;
  logic [7:0]   even_start;
  logic [7:0]   odd_start;

  for (genvar l = 0; l < 8; l++) begin : g_lane
    logic [16:0] even_beat;
    logic [16:0] odd_beat;

    mdm_receive_lane u_lane (
      .rx_clock (rx_clock),
      .lane     (lanes[l]),
      .even_beat(even_beat),
      .odd_beat (odd_beat)
    );

    assign even_data[16*l+:16] = even_beat[15:0];
    assign odd_data[16*l+:16] = odd_beat[15:0];
    assign even_start[l] = even_beat[16];
    assign odd_start[l] = odd_beat[16];
  end

  // the capture flops have no reset, so the FIFO is written only from the second cycle after
  // the reset ends, once both capture stages hold beats taken after it.
  logic capture_valid;

  always_ff @(posedge rx_clock) begin
    capture_valid <= rx_reset_n;
  end

  // word into core_clock
  logic [WORD_WIDTH-1:0] write_word;
  logic [WORD_WIDTH-1:0] read_word;
  logic                  read_valid;
  logic                  write_ready_unused;

  assign write_word = {~|odd_start, ~|even_start, &even_start, odd_data, even_data};

  mdm_async_fifo #(
    .WIDTH     (WORD_WIDTH),
    .DEPTH_LOG2(3)
  ) u_fifo (
    .scan_en (scan_en),
    .wr_clk  (rx_clock),
    .wr_rst_n(rx_reset_n),
    .wr_valid(capture_valid),
    .wr_ready(write_ready_unused),
    .wr_space(),
    .wr_data (write_word),
    .rd_clk  (core_clock),
    .rd_rst_n(core_rx_reset_n),
    .rd_valid(read_valid),
    .rd_waiting(),
    .rd_ready(1'b1),
    .rd_data (read_word)
  );

  // word register
  logic         word_valid;
  logic [255:0] word_data;
  logic         word_even_high;
  logic         word_even_low;
  logic         word_odd_low;

  always_ff @(posedge core_clock) begin
    if (!core_rx_reset_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= read_valid;
    end
  end

  // no enable, because the word is used only with word_valid
  always_ff @(posedge core_clock) begin
    word_data <= read_word[255:0];
    word_even_high <= read_word[256];
    word_even_low <= read_word[257];
    word_odd_low <= read_word[258];
  end

  // start bit rule
  logic second_word;
  logic first_good;
  logic second_good;
  logic word_error;

  assign first_good = word_valid && !second_word && word_even_high && word_odd_low;
  assign second_good = word_valid && second_word && word_even_low && word_odd_low;
  assign word_error = word_valid && (second_word ? !(word_even_low && word_odd_low)
                                                 : !((word_even_high || word_even_low) && word_odd_low));

  always_ff @(posedge core_clock) begin
    if (!core_rx_reset_n) begin
      second_word <= 1'b0;
    end else if (word_valid) begin
      second_word <= first_good;
    end
  end

  // first half of the flit
  logic [255:0] first_half;
  logic         first_clock;

  mdm_clock_gate u_first_gate (
    .clk      (core_clock),
    .enable   (first_good),
    .scan_en  (scan_en),
    .gated_clk(first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_half <= word_data;
  end

  // crc over the whole flit, in the cycle of the second word
  logic [15:0] flit_crc;
  logic        crc_good;

  mdm_crc16 u_crc (
    .data({word_data[239:0], first_half}),
    .crc (flit_crc)
  );

  assign crc_good = flit_crc == word_data[255:240];

  // flit out
  logic [255:0] second_half;

  always_ff @(posedge core_clock) begin
    if (!core_rx_reset_n) begin
      flit_valid <= 1'b0;
      crc_error <= 1'b0;
      start_error <= 1'b0;
    end else begin
      flit_valid <= second_good && crc_good;
      crc_error <= second_good && !crc_good;
      start_error <= word_error;
    end
  end

  // no enable, because flit is used only with flit_valid, one cycle after second_good
  always_ff @(posedge core_clock) begin
    second_half <= word_data;
  end

  assign flit = {second_half, first_half};
  assign event_crc_error = crc_error;
  assign event_start_error = start_error;

endmodule
