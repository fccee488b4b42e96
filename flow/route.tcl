source flow/setup.tcl
set out $::env(FLOW_OUT)

read_db $out/5_grt.odb
source $platform/setRC.tcl

set_routing_layers -signal M2-M7 -clock M6-M7
source flow/macro_pin_keepout.tcl
macro_pin_keepout_add
detailed_route -output_drc $out/reports/route_drc.rpt -verbose 1
macro_pin_keepout_remove

write_db $out/6_route.odb

set violations [llength [regexp -all -inline {violation type} [exec cat $out/reports/route_drc.rpt]]]
puts "detailed route: $violations violations"
