// a macro under a flattened hierarchical name, with bus pins, and a register named from a generate block, as the
// routed database names them. the lookup of pins by name in flow/pin_names.tcl is tried on it
module pin_names (clk, ce, we, a, wd, q);
  input clk;
  input ce;
  input we;
  input [5:0] a;
  input [255:0] wd;
  output q;
  wire [255:0] rd;
  fakeram7_64x256 \u_miss/u_fill_1/u_macro  (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(a), .wd_in(wd), .w_mask_in(wd), .rd_out(rd));
  DFFHQNx1_ASAP7_75t_R \u_response/g_line[1].line_data[408]  (.CLK(clk), .D(rd[139]), .QN(q));
endmodule
