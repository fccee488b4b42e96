module mdm_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic             scan_en,
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  output logic             wr_space,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic             rd_waiting,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam logic [DEPTH_LOG2:0] FULL_MASK = (DEPTH_LOG2 + 1)'(3 << (DEPTH_LOG2 - 1));

  logic [WIDTH-1:0] storage [DEPTH];
  logic [DEPTH-1:0] entry_write;

  logic [DEPTH_LOG2:0] wr_binary;
  logic [DEPTH_LOG2:0] wr_binary_next;
  logic [DEPTH_LOG2:0] wr_gray;
  logic [DEPTH_LOG2:0] rd_gray_synced;
  logic                push;

  logic [DEPTH_LOG2:0] rd_binary;
  logic [DEPTH_LOG2:0] rd_binary_next;
  logic [DEPTH_LOG2:0] rd_gray;
  logic [DEPTH_LOG2:0] wr_gray_synced;
  logic                pop;

  // write side
  // wr_space and rd_waiting leave the reset out, for a user that must not decide on it
  assign wr_space = (wr_gray ^ rd_gray_synced) != FULL_MASK;
  assign wr_ready = wr_rst_n && wr_space;
  assign push = wr_valid && wr_ready;
  assign wr_binary_next = wr_binary + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // storage, one clock gate an entry
  assign entry_write = push ? (DEPTH'(1) << wr_binary[DEPTH_LOG2-1:0]) : '0;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] entry_data;

    mdm_clock_gate u_clock_gate (
      .clk      (wr_clk),
      .enable   (entry_write[e]),
      .scan_en  (scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= wr_data;
    end

    assign storage[e] = entry_data;
  end

  mdm_sync #(
    .WIDTH(DEPTH_LOG2 + 1)
  ) u_rd_gray_sync (
    .clk(wr_clk),
    .d  (rd_gray),
    .q  (rd_gray_synced)
  );

  // read side
  assign rd_waiting = rd_gray != wr_gray_synced;
  assign rd_valid = rd_rst_n && rd_waiting;
  assign rd_data = storage[rd_binary[DEPTH_LOG2-1:0]];
  assign pop = rd_valid && rd_ready;
  assign rd_binary_next = rd_binary + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (pop) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  mdm_sync #(
    .WIDTH(DEPTH_LOG2 + 1)
  ) u_wr_gray_sync (
    .clk(rd_clk),
    .d  (wr_gray),
    .q  (wr_gray_synced)
  );

endmodule
