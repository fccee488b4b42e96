module mdm_clocks (
  input  logic core_clk,
  input  logic rx_clk,
  input  logic tx_clk,
  input  logic emu_clk,
  input  logic apb_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic core_rst_n,
  input  logic rx_rst_n,
  input  logic tx_rst_n,
  input  logic emu_rst_n,
  input  logic apb_rst_n,
  output logic core_clock,
  output logic rx_clock,
  output logic tx_clock,
  output logic emu_clock,
  output logic apb_clock,
  output logic core_reset_n,
  output logic core_rx_reset_n,
  output logic core_tx_reset_n,
  output logic core_emu_reset_n,
  output logic core_emu_late_n,
  output logic rx_reset_n,
  output logic tx_reset_n,
  output logic emu_reset_n,
  output logic emu_fifo_reset_n,
  output logic emu_core_reset_n,
  output logic emu_core_late_n,
  output logic core_rx_late_n,
  output logic core_tx_late_n,
  output logic apb_reset_n,
  output logic apb_core_reset_n
);

  // clock selection
  mdm_clock_mux u_core_clock_mux (
    .func_clk(core_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk(core_clock)
  );

  mdm_clock_mux u_rx_clock_mux (
    .func_clk(rx_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk(rx_clock)
  );

  mdm_clock_mux u_tx_clock_mux (
    .func_clk(tx_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk(tx_clock)
  );

  mdm_clock_mux u_emu_clock_mux (
    .func_clk(emu_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk(emu_clock)
  );

  mdm_clock_mux u_apb_clock_mux (
    .func_clk(apb_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk(apb_clock)
  );

  // raw resets shared by two domains
  logic core_rx_rst_n;
  logic core_tx_rst_n;
  logic core_emu_rst_n;

  assign core_rx_rst_n = core_rst_n & rx_rst_n;
  assign core_tx_rst_n = core_rst_n & tx_rst_n;
  assign core_emu_rst_n = core_rst_n & emu_rst_n;

  // synchronized resets
  mdm_reset_sync u_core_reset_sync (
    .clk(core_clock),
    .async_rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n(core_reset_n)
  );

  mdm_reset_sync u_core_rx_reset_sync (
    .clk(core_clock),
    .async_rst_n(core_rx_rst_n),
    .scan_mode(scan_mode),
    .rst_n(core_rx_reset_n)
  );

  mdm_reset_sync u_core_tx_reset_sync (
    .clk(core_clock),
    .async_rst_n(core_tx_rst_n),
    .scan_mode(scan_mode),
    .rst_n(core_tx_reset_n)
  );

  mdm_reset_sync u_core_emu_reset_sync (
    .clk(core_clock),
    .async_rst_n(core_emu_rst_n),
    .scan_mode(scan_mode),
    .rst_n(core_emu_reset_n)
  );

  mdm_reset_sync u_rx_reset_sync (
    .clk(rx_clock),
    .async_rst_n(core_rx_rst_n),
    .scan_mode(scan_mode),
    .rst_n(rx_reset_n)
  );

  mdm_reset_sync u_tx_reset_sync (
    .clk(tx_clock),
    .async_rst_n(core_tx_rst_n),
    .scan_mode(scan_mode),
    .rst_n(tx_reset_n)
  );

  mdm_reset_sync u_emu_reset_sync (
    .clk(emu_clock),
    .async_rst_n(emu_rst_n),
    .scan_mode(scan_mode),
    .rst_n(emu_reset_n)
  );

  mdm_reset_sync u_emu_core_reset_sync (
    .clk(emu_clock),
    .async_rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n(emu_core_reset_n)
  );

  // resets read as data
  // each of these also passes a synchronizer in its domain, so that it changes only on a clock edge
  // where registers that it does not clear decide on it. emu_rsp_ready follows the emulator FIFOs,
  // so the core reset reaches them this way too, and a clear straight from core_rst_n would change
  // the ready between edges.
  logic emu_core_synced_n;
  logic core_rx_synced_n;
  logic core_tx_synced_n;
  logic core_emu_synced_n;

  mdm_sync u_emu_fifo_core_sync (
    .clk(emu_clock),
    .d(emu_core_reset_n),
    .q(emu_core_synced_n)
  );

  mdm_sync u_core_rx_late_sync (
    .clk(core_clock),
    .d(core_rx_reset_n),
    .q(core_rx_synced_n)
  );

  mdm_sync u_core_tx_late_sync (
    .clk(core_clock),
    .d(core_tx_reset_n),
    .q(core_tx_synced_n)
  );

  mdm_sync u_core_emu_late_sync (
    .clk(core_clock),
    .d(core_emu_reset_n),
    .q(core_emu_synced_n)
  );

  assign emu_core_late_n = scan_mode ? core_rst_n : emu_core_synced_n;
  assign core_rx_late_n = scan_mode ? core_rx_rst_n : core_rx_synced_n;
  assign core_tx_late_n = scan_mode ? core_tx_rst_n : core_tx_synced_n;
  assign core_emu_late_n = scan_mode ? core_emu_rst_n : core_emu_synced_n;
  assign emu_fifo_reset_n = emu_reset_n && emu_core_late_n;

  mdm_reset_sync u_apb_reset_sync (
    .clk(apb_clock),
    .async_rst_n(apb_rst_n),
    .scan_mode(scan_mode),
    .rst_n(apb_reset_n)
  );

  mdm_reset_sync u_apb_core_reset_sync (
    .clk(apb_clock),
    .async_rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n(apb_core_reset_n)
  );

endmodule
