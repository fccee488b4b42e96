source flow/setup.tcl
set out $::env(FLOW_OUT)

read_db $out/6_2_eco.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M6-M7

# an incremental route of the changed nets alone stopped on pins without access point (DRT-1231) beside the new
# cells, on nets the repair had not touched, and its retries ended with markers left. every signal wire is destroyed
# instead, and the router works from the guides of the incremental global route, which keep the unchanged nets'
# paths
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "eco route: wires destroyed on $destroyed nets"
source flow/macro_pin_keepout.tcl
macro_pin_keepout_add
detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1
macro_pin_keepout_remove
global_connect

write_db $out/6_3_eco.odb

set violations [llength [regexp -all -inline {violation type} [exec cat $out/reports/eco_drc.rpt]]]
puts "eco detailed route: $violations violations"

# the extraction for the slew pass, which may rewrite the wires now that the database is written
source flow/cut_resistance.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_3_eco.spef
