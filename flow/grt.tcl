source flow/setup.tcl
set out $::env(FLOW_OUT)

read_db $out/5_cts.odb
source $platform/setRC.tcl
set block [ord::get_db_block]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R}]
set ::clock_tree_built 1
read_sdc constraints/func.sdc

file delete {*}[glob -nocomplain $out/reports/congestion_*.rpt]

# global route, signals up to M7. the clock range applies to the clock nets that drive no register (the trunk, the
# tap trees and the gate inputs), which on M6 and M7 (12 ohm per um against 19 to 20 on M4 and M5) brought the
# latest core_clk sink in by 59 ps and rx_clk's by 11 ps at global route on r25's tree, with no overflow (trial t17)
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
# the tree stage marks the scan clock muxes dont_touch, which stops repair_design on their input nets (RSZ-3006),
# so the mark is lifted here and gate cloning, which once cloned a mux, is left out instead. buffer removal during
# incremental routing wrapped an edge's usage to 65535 (GRT-0229), so repair only adds and resizes
unset_dont_touch [get_cells -hierarchical *_clock_mux/*]

# two rounds of repair, each on a fresh route, because a route after incremental repair moves long nets by tens of
# microns and left 160 slew misses behind in r06. the lanes are left out as at placement
source flow/tap_balance.tcl
foreach round {1 2} {
  global_route -congestion_iterations 10 -congestion_report_file $out/reports/congestion_$round.rpt -allow_congestion -verbose
  estimate_parasitics -global_routing
  if {$round == 2} {
    balance_core_taps
  }
  set_false_path -to [get_ports tx_lane*]
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 5 -skip_gate_cloning -skip_buffer_removal -max_passes 50 -max_iterations 500
  repair_timing -hold -hold_margin 5 -setup_margin 5 -skip_gate_cloning -max_iterations 500
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/reports/congestion_repair_$round.rpt -allow_congestion
  unset_path_exceptions -to [get_ports tx_lane*]
}
source flow/grt_recover.tcl
global_connect

write_db $out/5_grt.odb

# figures on the route that detailed routing follows
estimate_parasitics -global_routing
set stage grt
source flow/report_stage.tcl

# detailed routing starts only on a global route without overflow and with timing nearly met. it follows the
# route after the last repair, whose report the router writes only when that route overflows
set overflow 0
if {[file exists $route_report]} {
  set overflow [llength [regexp -all -inline {violation type} [exec cat $route_report]]]
}
# tx_fclk is judged with one corner loaded, since two corners in one session mix its latency
set setup_slack 0.0
dict for {name figures} [slack_by_clock max slow] {
  if {$name eq "tx_fclk"} continue
  set setup_slack [expr {min($setup_slack, [lindex $figures 0])}]
}
set hold_slack 0.0
dict for {name figures} [slack_by_clock min fast] {
  if {$name eq "tx_fclk"} continue
  set hold_slack [expr {min($hold_slack, [lindex $figures 0])}]
}
puts [format "global route: %d overflow markers, worst setup %.1f ps, worst hold %.1f ps" $overflow $setup_slack $hold_slack]
if {$overflow > 0 || $setup_slack < -47.0 || $hold_slack < -20.0} {
  error "global route not ready for detailed routing, see $out/reports/congestion_repair_2.rpt and $out/reports/grt_timing.txt"
}
