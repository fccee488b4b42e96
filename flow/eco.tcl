source flow/setup.tcl
set out $::env(FLOW_OUT)

read_db $out/6_1_eco.odb
source $platform/setRC.tcl
set block [ord::get_db_block]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_routing_layers -signal M2-M7 -clock M6-M7

# the routed parasitics, as in the shift session, which stand for the nets changed there until they are routed
proc read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# the port budgets take their reference register when the constraints are read, so the routed parasitics come
# first, as in sign-off, and again after the constraints' loads
read_parasitics $out/6_route.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_parasitics $out/6_route.spef

# the clock muxes keep their cells and clock nets. scan_mode stays free, since its slew reached 550 ps at the muxes
set_dont_touch [get_cells -hierarchical *_clock_mux/*]
set_dont_touch [get_nets -of_objects [get_pins -hierarchical {*_clock_mux/u_mux/A1 *_clock_mux/u_mux/B1 *_clock_mux/u_mux/Y}]]

global_route -start_incremental

# clock leaf nets with a slow edge at a sink
# the tree builder leaves some leaf drivers at one corner of sinks spread up to 90 um, and drives up to four
# macro clock pins from one buffer, where the wire and the pins alone give 60 to 170 ps of slew. such a net is cut
# into groups of sinks within 20 um of their middle, each macro in a group of its own, and each group gets a copy
# of the driver at its middle on the same input net, so that no stage is added
proc sink_groups {sinks} {
  set macros {}
  set cells {}
  foreach sink $sinks {
    if {[[[[lindex $sink 0] getInst] getMaster] isBlock]} {
      lappend macros [list $sink]
    } else {
      lappend cells $sink
    }
  }
  set groups $macros
  set pending [expr {[llength $cells] > 0 ? [list $cells] : {}}]
  while {[llength $pending] > 0} {
    set pending [lassign $pending group]
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= 40000 || [llength $group] == 1} {
      lappend groups $group
      continue
    }
    set axis [expr {$width > $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $group]
    set half [expr {[llength $sorted] / 2}]
    lappend pending [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  return $groups
}

source flow/off_macros.tcl

set slow_nets {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > 45.0} {
    dict set slow_nets [sta::sta_to_db_net [get_nets -of_objects $pin]] 1
  }
}
set split 0
set copies 0
set lane_taps_kept 0
foreach net [dict keys $slow_nets] {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend sinks [list $iterm $x $y]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  # the rx and tx lane taps keep their nets whole, as in the tree stage: the tap search balanced each lane on them,
  # and copies at the middles of sink groups left lone flops 17 ps ahead of their lane (run r26, rx lane 5, whose
  # three taps read 45.3 to 46.7 ps of slew at SS and 41 to 43 ps at TT)
  if {[regexp {^(rx|tx)_(lane|fclk)} [$driver getName]]} {
    incr lane_taps_kept
    continue
  }
  set input_net [[$driver findITerm A] getNet]
  set groups [sink_groups $sinks]
  foreach group $groups {
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lassign [off_macros $x $y] x y
    if {$group eq [lindex $groups 0]} {
      $driver setLocation $x $y
      continue
    }
    set copy [odb::dbInst_create $block [$driver getMaster] clock_split_$copies]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $input_net
    set copy_net [odb::dbNet_create $block clock_split_net_$copies]
    $copy_net setSigType CLOCK
    [$copy findITerm Y] connect $copy_net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr copies
  }
  incr split
}
puts "eco clock leaf nets split: $split, driver copies: $copies, lane tap nets kept whole: $lane_taps_kept"

# placement estimates under the extraction, which is read again. nets new since the route and every net that the
# repair below changes get a Steiner estimate in place of no wire, which left r16's hold buffers without their
# routed load. a split leaf net keeps its routed parasitics until the ECO route. the estimate follows the split,
# since the repair stops (EST-0104) on a net edited between an estimate and itself
estimate_parasitics -placement
read_parasitics $out/6_route.spef

# repair as at global route, with the lanes left out
set_false_path -to [get_ports tx_lane*]
# scan_mode and scan_en are held constant in this mode, so their case analysis is lifted while the nets are buffered
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_mode scan_en}]
# the route after the repair moved r10's hold endpoints by up to 29 ps, so hold keeps 15 ps and setup 10 ps clear
repair_timing -setup -setup_margin 10 -skip_gate_cloning -skip_buffer_removal -max_passes 50 -max_iterations 500
# delay cells for hold only. with them free, repair_design buffered long wires with HB1xp67 (430 ps of slew,
# -220 ps of setup)
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R}]
repair_timing -hold -hold_margin 15 -setup_margin 10 -skip_gate_cloning -max_iterations 2000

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

# only new, resized and moved cells move, the rest is locked for legalisation
source $out/6_route_cells.tcl
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $routed_cells $name]} continue
  if {[lrange [dict get $routed_cells $name] 0 2] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
global_connect
# where locked cells pack a region too densely for a new tree buffer, every cell may move instead, since the route
# stage draws every net again
if {[catch {detailed_placement} message]} {
  puts "eco legalization with unchanged cells locked failed, so every cell may move: $message"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
}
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
  # to mark it, on a cell that may be edited
  foreach iterm $iterms {
    if {[[$iterm getInst] isDoNotTouch]} continue
    $iterm disconnect
    $iterm connect $net
    break
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco cells changed or moved: [dict size $changed_cells], nets routed again: $rerouted"
global_route -end_incremental -congestion_report_file $out/reports/congestion_eco.rpt -allow_congestion
write_db $out/6_2_eco.odb
