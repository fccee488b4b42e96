# raw resets, which reach the registers and the reset-gated outputs through the synchronizer bypass
set resets [get_ports {core_rst_n rx_rst_n tx_rst_n emu_rst_n apb_rst_n}]

set_input_delay {*}$tester -min 0 $resets
set_input_delay {*}$tester -max 3000 $resets
