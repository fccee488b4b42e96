# scan_clk reaches every domain through the scan muxes, and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_mode]
# every chain shifts. The scan flush holds scan_en high in every cycle (check scan_en_high in scripts/scan_flush.sv)
set_case_analysis 1 [get_ports scan_en]

source constraints/shift/clocks.sdc
source constraints/electrical.sdc
source constraints/derates.sdc

source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]
source constraints/shift/scan.sdc
source constraints/shift/ports.sdc
source constraints/shift/resets.sdc
