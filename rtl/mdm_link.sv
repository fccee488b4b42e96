module mdm_link (
  input  logic       core_clock,
  input  logic       core_reset_n,
  input  logic       core_rx_late_n,
  input  logic       core_tx_late_n,
  input  logic       sweep_done,
  input  logic       host_init,
  input  logic       crc_error,
  input  logic       start_error,
  input  logic       soft_down,
  output logic [1:0] link_state,
  output logic       send_init,
  output logic [4:0] down_cause
);

  localparam logic [1:0] SWEEP = 2'd0;
  localparam logic [1:0] INIT = 2'd1;
  localparam logic [1:0] UP = 2'd2;
  localparam logic [1:0] DOWN = 2'd3;

  logic [4:0] cause;
  logic       leave_sweep;
  logic       go_down;

  // STATUS bit order: crc, start bit, rx reset, tx reset, software
  // the rx and tx resets come in through synchronizers, since the core reset does not clear these registers
  assign cause = {soft_down, !core_tx_late_n, !core_rx_late_n, start_error, crc_error};
  assign leave_sweep = (link_state == SWEEP) && sweep_done && core_rx_late_n && core_tx_late_n;
  assign go_down = ((link_state == INIT) || (link_state == UP)) && (cause != '0);

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      link_state <= SWEEP;
      send_init <= 1'b0;
      down_cause <= '0;
    end else begin
      send_init <= leave_sweep;

      if (leave_sweep) begin
        link_state <= INIT;
      end else if (go_down) begin
        link_state <= DOWN;
        down_cause <= cause;
      end else if ((link_state == INIT) && host_init) begin
        link_state <= UP;
      end
    end
  end

endmodule
