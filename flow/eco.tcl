source flow/setup.tcl
set out $::env(FLOW_OUT)

read_db $out/6_1_eco.odb
source $platform/setRC.tcl
set block [ord::get_db_block]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R}]
set_routing_layers -signal M2-M7 -clock M4-M7

# the routed parasitics, as in the shift session, which stand for the nets changed there until they are routed
proc read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_parasitics $out/6_route.spef

# the clock muxes keep their cells and nets
set clock_muxes [get_cells -hierarchical *_clock_mux/*]
set_dont_touch $clock_muxes
set_dont_touch [get_nets -of_objects [get_pins -of_objects $clock_muxes]]

# repair as at global route, with the lanes left out
global_route -start_incremental
set_false_path -to [get_ports tx_lane*]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -skip_gate_cloning -skip_buffer_removal -max_passes 50 -max_iterations 500
repair_timing -hold -hold_margin 5 -setup_margin 5 -skip_gate_cloning -max_iterations 2000

# repair_timing -hold can leave a few endpoints short (RSZ-0064), which get a delay cell of their own where setup allows
set padded 0
foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
  set pin [$path_end pin]
  if {[string first / [get_full_name $pin]] < 0 || [get_property $pin slack_max] < 40.0} continue
  if {[catch {insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list $pin] -buffer_name eco_hold_$padded -net_name eco_hold_net_$padded} message]} {
    puts "no hold cell at [get_full_name $pin]: $message"
    continue
  }
  incr padded
}
puts "eco hold cells added by hand: $padded"
unset_path_exceptions -to [get_ports tx_lane*]

# only new and resized cells move, the rest is locked for legalisation
source $out/6_route_cells.tcl
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $routed_cells $name]} continue
  if {[lindex [dict get $routed_cells $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed or moved since routing, in this session or in the shift session, lose their wires
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {![dict exists $routed_cells $name] || [dict get $routed_cells $name] ne [list [[$inst getMaster] getName] $x $y [$inst getOrient]]} {
    dict set changed_cells $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set iterms [$net getITerms]
  set pins [lsort [lmap iterm $iterms {$iterm getName}]]
  set changed [expr {![dict exists $routed_pins [$net getName]] || [dict get $routed_pins [$net getName]] ne $pins}]
  foreach iterm $iterms {
    if {$changed} break
    set changed [dict exists $changed_cells [[$iterm getInst] getName]]
  }
  if {!$changed} continue
  # a net changed in the shift session is unknown to this incremental route, so one of its pins is connected again
  # to mark it
  if {[llength $iterms] > 0} {
    set iterm [lindex $iterms 0]
    $iterm disconnect
    $iterm connect $net
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco cells changed or moved: [dict size $changed_cells], nets routed again: $rerouted"
global_route -end_incremental -congestion_report_file $out/reports/congestion_eco.rpt -allow_congestion
write_db $out/6_2_eco.odb

# an ECO route can stop on a pin without access point (DRT-1231) on a net that was not touched. that net then loses
# its wires too, and the route is run again
set attempts 0
while {[catch {tee -file $out/logs/6_eco_route.txt "detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1"} message]} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [exec cat $out/logs/6_eco_route.txt]]
  if {![string match *DRT-1231* $message] || [llength $pins] == 0 || [incr attempts] > 3} {
    error $message
  }
  foreach {match pin} $pins {
    set net [[$block findITerm $pin] getNet]
    puts "eco route again with [$net getName] unrouted, for $pin"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_connect

write_db $out/6_eco.odb

set violations [llength [regexp -all -inline {violation type} [exec cat $out/reports/eco_drc.rpt]]]
puts "eco detailed route: $violations violations"

# timing on a fresh extraction, which may rewrite the wires now that the database is written
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_eco.spef
read_parasitics $out/6_eco.spef
set stage eco
source flow/report_stage.tcl
