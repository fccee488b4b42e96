source flow/setup.tcl
set out $::env(FLOW_OUT)

read_db $out/5_grt.odb
source $platform/setRC.tcl

detailed_route -output_drc $out/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

write_db $out/6_route.odb

set violations [llength [regexp -all -inline {violation type} [exec cat $out/reports/route_drc.rpt]]]
puts "detailed route: $violations violations"
