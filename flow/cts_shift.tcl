source flow/setup.tcl
set out $::env(FLOW_OUT)

read_db $out/5_1_cts.odb
source $platform/setRC.tcl
set block [ord::get_db_block]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R}]
set_routing_layers -signal M2-M7 -clock M2-M7

# shift mode, in a session of its own because the functional exceptions would hide the scan links
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_wire_rc -clock -layer M5

# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, which leaves the registers behind
# the gates untimed here though sign-off times them, so the case is moved from scan_en to the scan flops' SE pins
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"]
estimate_parasitics -placement

# scan links between neighbouring flops. the ports keep their shift budgets for sign-off, since buffers on them would
# skew the lanes
set_false_path -hold -to [all_outputs]
repair_timing -hold -hold_margin 5 -max_iterations 2000
unset_path_exceptions -hold -to [all_outputs]
global_connect
# the links of a dense flop array all take buffers, which may have to move a little further than usual
detailed_placement -max_displacement {1000 200}
# no optimize_mirroring, as in the tree stage: it made runs at one thread count differ
check_placement -verbose

write_db $out/5_cts.odb

# the register clock report covers the functional clocks, which this mode does not define
estimate_parasitics -placement
set ::clock_tree_built 0
set stage cts_shift
source flow/report_stage.tcl
