source flow/setup_shift.tcl

read_db $out/6_route.odb
source $platform/setRC.tcl
set block [ord::get_db_block]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R}]
set_routing_layers -signal M2-M7 -clock M6-M7

# parasitics as extracted from the routed database by flow/extract.tcl
# the port budgets take their reference register when the constraints are read, so the routed parasitics come
# first, as in sign-off, and again after the constraints' loads
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_route.spef
}
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_route.spef
}

# cells and pins as routed, which the functional session compares against to find the nets to route again
set channel [open $out/6_route_cells.tcl w]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $channel [list dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]]
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  puts $channel [list dict set routed_pins [$net getName] $pins]
}
close $channel

# the clock muxes keep their cells and nets
set clock_muxes [get_cells -hierarchical *_clock_mux/*]
set_dont_touch $clock_muxes
set_dont_touch [get_nets -of_objects [get_pins -of_objects $clock_muxes]]

# scan links, with the ports left to their shift budgets as at the tree stage
proc report_hold {when} {
  foreach scene {slow fast} {
    set worst 0.0
    set failing 0
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
      set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
      incr failing
    }
    puts [format "eco shift hold %s %s: worst %.1f ps, %d failing" $when $scene $worst $failing]
  }
}
set_false_path -hold -to [all_outputs]
report_hold before
repair_timing -hold -hold_margin 15 -skip_gate_cloning -max_iterations 30000
report_hold after
unset_path_exceptions -hold -to [all_outputs]

write_db $out/6_1_eco.odb
