module mdm_regs_apb (
  input  logic        apb_clock,
  input  logic        apb_reset_n,
  input  logic        apb_core_reset_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request_toggle,
  output logic        request_write,
  output logic [3:0]  request_index,
  output logic [1:0]  request_wdata,
  input  logic        acknowledge_toggle,
  input  logic [31:0] core_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h4D44_4D01;

  localparam logic [3:0] INDEX_ID = 4'd0;
  localparam logic [3:0] INDEX_CTRL = 4'd1;
  localparam logic [3:0] INDEX_STATUS = 4'd2;
  localparam logic [3:0] INDEX_SCRATCH = 4'd3;
  localparam logic [3:0] INDEX_LAST = 4'd11;

  logic        busy;
  logic        started;
  logic        pending_write;
  logic        ready;
  logic [31:0] scratch;
  logic        acknowledge_seen;

  logic [3:0]  index;
  logic        mapped;
  logic        start;
  logic        core_access;
  logic        local_error;
  logic        handshake_free;
  logic [31:0] local_rdata;
  logic [31:0] scratch_next;

  mdm_sync u_acknowledge_sync (
    .clk(apb_clock),
    .d(acknowledge_toggle),
    .q(acknowledge_seen)
  );

  // address decode
  assign index = apb_paddr[5:2];
  assign mapped = apb_paddr[11:6] == 6'd0 && index <= INDEX_LAST;
  assign core_access = apb_pwrite ? index == INDEX_CTRL : index == INDEX_STATUS || index > INDEX_SCRATCH;
  assign local_error = !mapped || (apb_pwrite && index != INDEX_CTRL && index != INDEX_SCRATCH);
  assign handshake_free = request_toggle == acknowledge_seen;

  // a transfer is taken on apb_psel alone, because its setup phase can fall in the last cycle of
  // the reset synchronizer, and the slave then first sees its access phase
  assign start = apb_psel && !busy && !ready;

  always_comb begin
    case (index)
      INDEX_ID: local_rdata = BLOCK_ID;
      INDEX_SCRATCH: local_rdata = scratch;
      default: local_rdata = 32'd0;
    endcase
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      scratch_next[8*i +: 8] = apb_pstrb[i] ? apb_pwdata[8*i +: 8] : scratch[8*i +: 8];
    end
  end

  // transfer control
  // a core access waits for an earlier handshake that a core reset cut short. apb_core_reset_n asserts
  // at any point of the cycle, so it decides only busy and ready, each of which ends the transfer
  // correctly alone. busy marks the wait for the core, ready the completion.
  always_ff @(posedge apb_clock) begin
    if (!apb_reset_n) begin
      busy <= 1'b0;
      started <= 1'b0;
      pending_write <= 1'b0;
      ready <= 1'b0;
      apb_prdata <= 32'd0;
      apb_pslverr <= 1'b0;
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_index <= 4'd0;
      request_wdata <= 2'd0;
    end else if (ready) begin
      if (apb_psel && apb_penable) begin
        busy <= 1'b0;
        ready <= 1'b0;
        apb_pslverr <= 1'b0;
      end
    end else if (busy) begin
      if (!apb_core_reset_n || (started && handshake_free)) begin
        ready <= 1'b1;
      end

      if (!started && handshake_free) begin
        started <= 1'b1;
        request_toggle <= !request_toggle;
        request_write <= apb_pwrite;
        request_index <= index;
        request_wdata <= apb_pstrb[0] ? apb_pwdata[1:0] : 2'd0;
      end

      if (started && handshake_free) begin
        apb_prdata <= pending_write ? 32'd0 : core_rdata;
      end
    end else if (start) begin
      pending_write <= apb_pwrite;
      started <= 1'b0;
      apb_prdata <= apb_pwrite || local_error || core_access ? 32'd0 : local_rdata;
      apb_pslverr <= local_error;

      if (local_error || !core_access) begin
        ready <= 1'b1;
      end else begin
        busy <= 1'b1;
        if (!apb_core_reset_n) begin
          ready <= 1'b1;
        end
      end
    end
  end

  // scratch register
  always_ff @(posedge apb_clock) begin
    if (!apb_reset_n) begin
      scratch <= 32'd0;
    end else if (start && apb_pwrite && index == INDEX_SCRATCH && mapped) begin
      scratch <= scratch_next;
    end
  end

  // no transfer completes once the port reset has asserted
  assign apb_pready = ready && apb_reset_n;

endmodule
