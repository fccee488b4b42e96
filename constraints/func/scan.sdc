# scan_en is held low, so no flop captures SI. Only hold is cut, which keeps the bound on chain links that enter another
# domain. The testbench checks scan_en low at every core_clk edge of every run (scan_en_low in tb/mdm_tb.sv)
set_false_path -hold -to [get_pins -hierarchical */SI]

# one chain passes from apb_clk to emu_clk through a lockup latch, and no functional path does, so this bound is that link's alone
set_max_delay 940 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks emu_clk]

# the tester drives scan_in only while shifting, so here it is bounded as an asynchronous input
set_max_delay 940 -ignore_clock_latency -from [get_ports scan_in*]
# scan_out follows the last flop of its chain and is sampled only while shifting, so here it is bounded as an asynchronous output
set_max_delay 940 -ignore_clock_latency -to [get_ports scan_out*]
