`timescale 1ns/1ps

module scan_flush;

  localparam int CHAINS = 16;
  localparam int MARKER = 13;

  logic              scan_clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  int    length [CHAINS];
  int    errors [CHAINS];
  int    checked [CHAINS];
  int    cycles;
  int    longest;
  int    failures;
  int    scan_en_errors;
  int    shift_edges;
  bit    shifting;
  int    value;
  logic  expected;

  // functional clocks idle, resets released, every domain on scan_clk
  mdm dut (
    .core_clk(1'b0),
    .rx_clk(1'b0),
    .tx_clk(1'b0),
    .emu_clk(1'b0),
    .apb_clk(1'b0),
    .core_rst_n(1'b1),
    .rx_rst_n(1'b1),
    .tx_rst_n(1'b1),
    .emu_rst_n(1'b1),
    .apb_rst_n(1'b1),
    .scan_clk(scan_clk),
    .scan_mode(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // the shift-mode constraints cut the D and ENA pins because scan_en is high, so every shift edge checks it
  always @(posedge scan_clk) begin : scan_en_high
    shift_edges += shifting;
    if (shifting && scan_en !== 1'b1) begin
      if (scan_en_errors < 4)
        $display("scan flush: scan_en %b at a shift edge at %0.3f ns", scan_en, $realtime);
      scan_en_errors++;
    end
  end

  // eight ones, the chain number and a zero, then 0011 repeated
  function automatic logic stream_bit(int chain, int k);
    if (k < 8) begin
      return 1'b1;
    end
    if (k < 12) begin
      return chain[11 - k];
    end
    if (k < MARKER) begin
      return 1'b0;
    end
    return ((k - MARKER) % 4) >= 2;
  endfunction

  initial begin
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), value) || value < 1) begin
        $display("scan flush: FAIL, no length for chain %0d", i);
        $finish;
      end
      length[i] = value;
      if (length[i] > longest) begin
        longest = length[i];
      end
      errors[i] = 0;
      checked[i] = 0;
    end
    cycles = longest + MARKER + 32;
    scan_en_errors = 0;
    shift_edges = 0;

    // each cycle: rising edge, falling edge, new scan_in, then scan_out sampled before the next rising edge
    scan_clk = 1'b0;
    scan_en = 1'b1;
    shifting = 1'b1;
    scan_in = '0;
    for (int k = 0; k < cycles; k++) begin
      if (k > 0) begin
        scan_clk = 1'b1;
      end
      #5 scan_clk = 1'b0;
      #2.5;
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = stream_bit(i, k);
      end
      #1.5;
      for (int i = 0; i < CHAINS; i++) begin
        if (k >= length[i]) begin
          // every flop inverts, the lockup latches do not
          expected = stream_bit(i, k - length[i]) ^ (length[i] % 2);
          checked[i]++;
          if (scan_out[i] !== expected) begin
            if (errors[i] < 4) begin
              $display("scan chain %0d: cycle %0d, scan_out %b, expected %b", i, k, scan_out[i], expected);
            end
            errors[i]++;
          end
        end
      end
      #1;
    end

    shifting = 1'b0;
    failures = scan_en_errors + (shift_edges != cycles - 1);
    $display("scan flush: scan_en high at %0d of %0d shift edges", shift_edges - scan_en_errors, cycles - 1);
    for (int i = 0; i < CHAINS; i++) begin
      $display("scan chain %0d: length %0d, %0d bits checked, %0d errors", i, length[i], checked[i], errors[i]);
      failures += errors[i];
    end
    if (failures == 0) begin
      $display("scan flush: PASS");
    end else begin
      $display("scan flush: FAIL");
    end
    $finish;
  end

endmodule
