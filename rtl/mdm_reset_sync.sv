module mdm_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic capture;
  logic release_n;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      capture <= 1'b0;
      release_n <= 1'b0;
    end else begin
      capture <= 1'b1;
      release_n <= capture;
    end
  end

  // in scan mode the pin drives the reset directly, so test can control it
  assign rst_n = scan_mode ? async_rst_n : release_n;

endmodule
