# functional ports, driven and strobed by the tester as the scan ports are
set data_inputs [get_ports {rx_lane* emu_req_* emu_rsp_* apb_p*} -filter "direction == input"]
set data_outputs [get_ports {tx_lane* tx_fclk emu_req_* emu_rsp_* apb_p*} -filter "direction == output"]

set_input_delay {*}$tester -min 0 $data_inputs
set_input_delay {*}$tester -max 3000 $data_inputs
set_output_delay {*}$tester -min 1000 $data_outputs
set_output_delay {*}$tester -max 3000 $data_outputs
