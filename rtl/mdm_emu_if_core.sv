module mdm_emu_if_core (
  input  logic         core_clock,
  input  logic         core_reset_n,
  input  logic         core_emu_reset_n,
  input  logic         scan_en,
  input  logic         response_valid,
  input  logic         response_waiting,
  output logic         response_ready,
  input  logic [127:0] response_data,
  input  logic         writeback_toggle,
  output logic         fill_valid,
  output logic [511:0] fill_data,
  input  logic         fill_ready,
  output logic         wb_done,
  output logic         emu_restart,
  output logic         event_writeback,
  output logic         event_fetch
);

  logic [1:0] fill_count;
  logic       pop;
  logic       writeback_seen;
  logic       writeback_last;

  // line assembly
  assign response_ready = !fill_valid;
  assign pop = response_valid && response_ready;

  // an emulator reset drops a partly received line but keeps a whole one
  always_ff @(posedge core_clock) begin
    if (!core_emu_reset_n) begin
      fill_count <= 2'd0;
    end else if (pop) begin
      fill_count <= fill_count + 2'd1;
    end
  end

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      fill_valid <= 1'b0;
    end else if (pop && fill_count == 2'd3) begin
      fill_valid <= 1'b1;
    end else if (fill_ready) begin
      fill_valid <= 1'b0;
    end
  end

  logic fill_clock;

  // the gate takes the beat whether or not an emulator reset is asserting, and fill_valid alone
  // decides on the reset, so a line is kept whole or dropped
  mdm_clock_gate u_fill_gate (
    .clk(core_clock),
    .enable(response_waiting && response_ready),
    .scan_en(scan_en),
    .gated_clk(fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_data <= {response_data, fill_data[511:128]};
  end

  // write-back completions
  mdm_sync u_writeback_sync (
    .clk(core_clock),
    .d(writeback_toggle),
    .q(writeback_seen)
  );

  always_ff @(posedge core_clock) begin
    writeback_last <= writeback_seen;
  end

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      wb_done <= 1'b0;
    end else begin
      wb_done <= writeback_seen != writeback_last;
    end
  end

  // end of an emulator reset
  // the restart is one register, so that a reset asserting again decides nothing else. it comes in
  // the second cycle after the reset, before the request FIFO shows ready. after a core reset it is
  // either not given or finds nothing to rewind.
  logic core_emu_reset_last;

  always_ff @(posedge core_clock) begin
    core_emu_reset_last <= core_emu_reset_n;
    emu_restart <= core_emu_reset_n && !core_emu_reset_last && core_reset_n;
  end

  // counter events
  assign event_writeback = wb_done;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      event_fetch <= 1'b0;
    end else begin
      event_fetch <= fill_valid && fill_ready;
    end
  end

endmodule
