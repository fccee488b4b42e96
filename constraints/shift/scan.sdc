# scan ports
set_input_delay {*}$tester -min 0 [get_ports scan_in*]
set_input_delay {*}$tester -max 3000 [get_ports scan_in*]
set_output_delay {*}$tester -min 1000 [get_ports scan_out*]
set_output_delay {*}$tester -max 3000 [get_ports scan_out*]

# scan_en is held high, so no scan flop takes its D input here, and those paths are timed in func mode. The scan
# flush checks scan_en high at every shift edge of every chain (scan_en_high in scripts/scan_flush.sv)
set_false_path -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == D"]
# every clock gate is held open by its test enable, so its functional enable is void in this mode. It rests on the
# same check of scan_en as the D pins above
set_false_path -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == ENA"]
