module mdm_regs_core (
  input  logic        core_clock,
  input  logic        core_reset_n,
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [3:0]  request_index,
  input  logic [1:0]  request_wdata,
  output logic        acknowledge_toggle,
  output logic [31:0] core_rdata,
  input  logic [1:0]  link_state,
  input  logic        clean,
  input  logic [4:0]  down_cause,
  output logic        soft_down,
  input  logic        event_crc_error,
  input  logic        event_start_error,
  input  logic        event_read_hit,
  input  logic        event_read_miss,
  input  logic        event_write_hit,
  input  logic        event_write_miss,
  input  logic        event_writeback,
  input  logic        event_fetch
);

  logic        request_seen;
  logic        clear_counters;
  logic        request_new;
  logic        action;
  logic [7:0]  events;
  logic [31:0] counter [8];
  logic [31:0] status;
  logic [31:0] selected;
  logic [2:0]  counter_index;

  // register port handshake
  // the acknowledge follows the request even in reset, so an access cut short by a core reset still ends
  mdm_sync u_request_sync (
    .clk(core_clock),
    .d(request_toggle),
    .q(request_seen)
  );

  assign request_new = request_seen != acknowledge_toggle;
  assign action = request_new && core_reset_n;

  always_ff @(posedge core_clock) begin
    acknowledge_toggle <= request_seen;
  end

  // read data
  // taken on every request, in reset too, so that the core reset decides no load of it
  assign status = {24'd0, down_cause, clean, link_state};

  assign counter_index = {!request_index[2], request_index[1:0]};

  always_comb begin
    if (request_index == 4'd2) begin
      selected = status;
    end else if (request_index[3:2] != 2'd0) begin
      selected = counter[counter_index];
    end else begin
      selected = 32'd0;
    end
  end

  always_ff @(posedge core_clock) begin
    if (request_new && !request_write) begin
      core_rdata <= selected;
    end
  end

  // control pulses
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      soft_down <= 1'b0;
      clear_counters <= 1'b0;
    end else begin
      soft_down <= action && request_write && request_wdata[0];
      clear_counters <= action && request_write && request_wdata[1];
    end
  end

  // event counters
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      events <= 8'd0;
    end else begin
      events <= {event_fetch, event_writeback, event_write_miss, event_write_hit,
                 event_read_miss, event_read_hit, event_start_error, event_crc_error};
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_counter
    always_ff @(posedge core_clock) begin
      if (!core_reset_n || clear_counters) begin
        counter[i] <= 32'd0;
      end else if (events[i]) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

endmodule
