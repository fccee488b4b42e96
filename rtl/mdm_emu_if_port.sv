module mdm_emu_if_port (
  input  logic         emu_clock,
  input  logic         emu_reset_n,
  input  logic         emu_core_reset_n,
  input  logic         emu_core_late_n,
  input  logic         scan_en,
  input  logic         request_valid,
  output logic         request_ready,
  input  logic         request_write,
  input  logic [1:0]   request_beat,
  input  logic [33:0]  request_line,
  input  logic [127:0] request_data,
  output logic         response_valid,
  input  logic         response_ready,
  output logic [127:0] response_data,
  output logic         writeback_toggle,
  output logic         emu_req_valid,
  input  logic         emu_req_ready,
  output logic         emu_req_write,
  output logic [39:0]  emu_req_addr,
  output logic [127:0] emu_req_data,
  input  logic         emu_rsp_valid,
  output logic         emu_rsp_ready,
  input  logic [127:0] emu_rsp_data
);

  // sized for 24 fetches of four beats
  localparam int OWED_WIDTH = 8;

  logic [3:0][127:0] slot;
  logic [3:0]        slot_free;
  logic              slots_idle;

  logic         next_valid;
  logic         next_write;
  logic [33:0]  next_line;

  logic         offer_valid;
  logic         offer_write;
  logic [33:0]  offer_line;
  logic [1:0]   offer_beat;

  logic                  draining;
  logic [OWED_WIDTH-1:0] owed;

  logic offer_accept;
  logic offer_done;
  logic load;
  logic offer_start;
  logic pop;
  logic pop_last;
  logic beat_accept;
  logic discard;

  // handshakes
  // a write-back loads as its last beat is taken in. the command registers load without regard to
  // the core reset, and offer_valid alone decides on emu_core_reset_n, so that a command starts whole
  // or not at all. the other readers of the core reset take emu_core_late_n, which falls on an edge.
  assign offer_accept = offer_valid && emu_req_ready;
  assign offer_done = offer_accept && (!offer_write || offer_beat == 2'd3);
  assign pop_last = pop && request_write && request_beat == 2'd3;
  assign load = (next_valid || pop_last) && !draining && (!offer_valid || offer_done);
  assign offer_start = load && emu_core_reset_n;
  assign request_ready = emu_core_late_n && !next_valid && (!request_write || slot_free[request_beat]);
  assign pop = request_valid && request_ready;
  assign beat_accept = emu_rsp_valid && emu_rsp_ready;
  assign discard = draining || !emu_core_late_n;

  // write-back beats share one set of slots, and a slot takes the next command in the cycle its beat leaves
  assign slots_idle = !offer_valid || !offer_write;
  assign slot_free[0] = slots_idle || offer_beat != 2'd0 || offer_accept;
  assign slot_free[1] = slots_idle || offer_beat[1] || (offer_beat == 2'd1 && offer_accept);
  assign slot_free[2] = slots_idle || offer_beat == 2'd3 || (offer_beat == 2'd2 && offer_accept);
  assign slot_free[3] = slots_idle || (offer_beat == 2'd3 && offer_accept);

  for (genvar B = 0; B < 4; B++) begin : g_slot
    logic         slot_clock;
    logic [127:0] slot_data;

    mdm_clock_gate u_slot_gate (
      .clk(emu_clock),
      .enable(pop && request_write && request_beat == 2'(B)),
      .scan_en(scan_en),
      .gated_clk(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_data <= request_data;
    end

    assign slot[B] = slot_data;
  end

  // next command
  // a command that has not reached the port is dropped by a core reset
  always_ff @(posedge emu_clock) begin
    if (!emu_reset_n || !emu_core_reset_n) begin
      next_valid <= 1'b0;
    end else if (load) begin
      next_valid <= 1'b0;
    end else if (pop) begin
      next_valid <= !request_write || request_beat == 2'd3;
    end
  end

  logic next_clock;

  mdm_clock_gate u_next_gate (
    .clk(emu_clock),
    .enable(pop),
    .scan_en(scan_en),
    .gated_clk(next_clock)
  );

  always_ff @(posedge next_clock) begin
    next_write <= request_write;
    next_line <= request_line;
  end

  // command on the port
  // only the emulator reset stops it, so a started write-back always finishes
  always_ff @(posedge emu_clock) begin
    if (!emu_reset_n) begin
      offer_valid <= 1'b0;
    end else if (offer_start) begin
      offer_valid <= 1'b1;
    end else if (offer_done) begin
      offer_valid <= 1'b0;
    end
  end

  always_ff @(posedge emu_clock) begin
    if (!emu_reset_n) begin
      offer_write <= 1'b0;
      offer_beat <= 2'd0;
    end else if (load) begin
      offer_write <= next_write;
      offer_beat <= 2'd0;
    end else if (offer_accept) begin
      offer_beat <= offer_beat + 2'd1;
    end
  end

  // the address clears in reset through its own gate
  logic offer_clock;

  mdm_clock_gate u_offer_gate (
    .clk(emu_clock),
    .enable(load || !emu_reset_n),
    .scan_en(scan_en),
    .gated_clk(offer_clock)
  );

  always_ff @(posedge offer_clock) begin
    if (!emu_reset_n) begin
      offer_line <= '0;
    end else begin
      offer_line <= next_line;
    end
  end

  assign emu_req_valid = offer_valid && emu_reset_n;
  assign emu_req_write = offer_write;
  assign emu_req_addr = {offer_line, 6'd0};
  assign emu_req_data = offer_write ? slot[offer_beat] : 128'd0;

  // fetch beats owed by the emulator
  // a core reset leaves the count, so beats of forgotten fetches can be dropped
  always_ff @(posedge emu_clock) begin
    if (!emu_reset_n) begin
      owed <= '0;
    end else if (offer_accept && !offer_write) begin
      owed <= owed + OWED_WIDTH'(beat_accept ? 3 : 4);
    end else if (beat_accept && owed != '0) begin
      owed <= owed - 1'b1;
    end
  end

  // drain after a core reset
  always_ff @(posedge emu_clock) begin
    if (!emu_reset_n) begin
      draining <= 1'b0;
    end else if (!emu_core_late_n) begin
      draining <= 1'b1;
    end else if (owed == '0 && !offer_valid) begin
      draining <= 1'b0;
    end
  end

  // fetch data
  assign emu_rsp_ready = emu_reset_n && (draining || response_ready);
  assign response_valid = emu_rsp_valid && emu_reset_n && !discard;
  assign response_data = emu_rsp_data;

  // write-back completions
  // emu_req_valid falls as soon as emu_rst_n asserts, before any register can see it, so a last beat
  // counts only once the emulator reset has stayed off through the next edge. one taken just before
  // the reset is then sent again. commands that were started before a core reset report nothing.
  logic writeback_taken;
  logic writeback_kept;

  always_ff @(posedge emu_clock) begin
    if (!emu_reset_n) begin
      writeback_taken <= 1'b0;
      writeback_kept <= 1'b0;
    end else begin
      writeback_taken <= offer_done && offer_write && !draining;
      writeback_kept <= writeback_taken;
    end
  end

  always_ff @(posedge emu_clock) begin
    if (!emu_core_reset_n) begin
      writeback_toggle <= 1'b0;
    end else if (writeback_kept) begin
      writeback_toggle <= !writeback_toggle;
    end
  end

endmodule
