source flow/setup.tcl
set out $::env(FLOW_OUT)

# slew on the routed extraction of the ECO route. the ECO repairs slew on placement estimates for the nets that it
# changes, and its route made some of them slower than estimated (r25: a scan_en branch to 66 pins, estimated at
# 228 ps, read 344 ps once routed, against the kit's 320 ps). the nets with an input pin over the threshold are
# repaired again by the resizer with every other net held, on their routed parasitics, to a target that leaves room
# for the same error on the nets that it adds. copies of a slow net's buffer on its input net were tried first
# (trial t19) and loaded that net past the limit; the repair with every other net held left no pin over 250 ps on
# global-route estimates on the same database (trial t20). the database is then routed again from the guides of an
# incremental global route
set threshold 290.0
set limit 320.0
set repair_margin 30

# a second pass repairs what the first pass's route left, now on routed parasitics for the nets that the first pass
# added (r29: 10 pins over 320 ps on two scan enable nets to clock gates, buffered by the first pass on estimates)
set pass $::env(SLEW_PASS)
set input [dict get {1 6_3_eco 2 6_4_eco} $pass]
set output [dict get {1 6_4_eco 2 6_eco} $pass]
set tag [dict get {1 "eco slew" 2 "eco slew pass 2"} $pass]
set drc_report $out/reports/[dict get {1 eco_slew_drc.rpt 2 eco_slew_2_drc.rpt} $pass]

read_db $out/$input.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M6-M7

proc read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# the port budgets take their reference register when the constraints are read, so the routed parasitics come
# first, as in sign-off, and again after the constraints' loads
read_parasitics $out/$input.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_parasitics $out/$input.spef

proc slow_pins {threshold} {
  set pins {}
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    if {[get_property $pin slew_max] >= $threshold} {
      lappend pins $pin
    }
  }
  return $pins
}

set before [slow_pins $limit]
set nets {}
foreach pin [slow_pins $threshold] {
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set slew [get_property $pin slew_max]
  if {![dict exists $nets $net] || [dict get $nets $net] < $slew} {
    dict set nets $net $slew
  }
}
puts "$tag before: [llength $before] pins over $limit ps, [dict size $nets] nets with a pin over $threshold ps"

# functional hold at FF on the same extraction. the ECO repairs hold before two detailed routes, and the swap stage
# can only swap flavors, which makes no RVT hold cell slower (r26: six rx lane 6 inputs at -4.5 ps). an endpoint
# within the margin gets a delay cell of its own where setup allows, as the ECO does for the endpoints that its
# repair leaves
set hold_margin 5.0
set hold_pins {}
# the lanes against tx_fclk, where the clock is the data through the output cells, are left out as in the ECO. the
# endpoints are taken from the path ends before any setup slack is asked for, since that search frees the path ends
# (signal 11 in sta::Path::vertex, trial t23)
set_false_path -to [get_ports tx_lane*]
set endpoints [lmap path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $hold_margin] {$path_end pin}]
foreach pin $endpoints {
  if {[string first / [get_full_name $pin]] < 0 || [get_property $pin slack_max] < 40.0} continue
  lappend hold_pins $pin
}
# the shift-mode session's pins, whose paths are false in this mode. the first pass pads them
set channel [open $out/6_3_eco_shift_hold.txt]
set names [expr {$pass == 1 ? [lsearch -all -inline -not -exact [split [read $channel] \n] {}] : {}}]
close $channel
source flow/pin_names.tcl
set held_names [lmap held_pin $hold_pins {get_full_name $held_pin}]
set found [pins_by_name $names "$tag: shift-mode hold"]
foreach name $names {
  if {$name ni $held_names} {
    lappend hold_pins [dict get $found $name]
  }
}
unset_path_exceptions -to [get_ports tx_lane*]
puts "$tag before: [llength $hold_pins] endpoints under $hold_margin ps of hold at FF in either mode"

if {[dict size $nets] == 0 && [llength $hold_pins] == 0} {
  file copy -force $out/$input.odb $out/$output.odb
  file copy -force $out/$input.spef $out/$output.spef
} else {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}
  set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  global_route -start_incremental
  # placement estimates under the extraction, as in the ECO, so that the nets that the repair adds get an estimate
  estimate_parasitics -placement
  read_parasitics $out/$input.spef
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $nets $net]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  # hold delay cells keep their master, since the resizer would swap them for buffers and give up their delay.
  # one that loads a net to repair is left free, since the resizer cannot buffer in front of a held load (r28:
  # RSZ-3006 on an emulator port hold cell)
  set kept {}
  foreach inst [$block getInsts] {
    if {![string match HB* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL" && [dict exists $nets [$input getNet]]} {
      puts "$tag: hold cell [$inst getName] left free on a net to repair"
      continue
    }
    $inst setDoNotTouch 1
    lappend kept $inst
  }
  set cells_before [llength [$block getInsts]]
  set masters_before {}
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  # scan_mode and scan_en are held constant in this mode, so their case analysis is lifted while the nets are buffered
  unset_case_analysis [get_ports {scan_mode scan_en}]
  repair_design -slew_margin $repair_margin -cap_margin 10
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
  foreach net $held {
    $net setDoNotTouch 0
  }
  foreach inst $kept {
    $inst setDoNotTouch 0
  }
  unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R}]
  set padded 0
  foreach pin $hold_pins {
    if {[catch {insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list $pin] -buffer_name eco_late_hold_$padded -net_name eco_late_hold_net_$padded} message]} {
      puts "$tag: no hold cell at [get_full_name $pin]: $message"
      continue
    }
    incr padded
  }
  puts "$tag: $padded hold cells added"
  set new_cells {}
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
      lappend new_cells $inst
    } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      lappend new_cells $inst
      incr resized
    }
  }
  puts "$tag: [expr {[llength [$block getInsts]] - $cells_before}] cells added, $resized resized"

  # only the new and resized cells move in legalisation
  set moving {}
  foreach inst $new_cells {
    dict set moving $inst 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $moving $inst]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  global_connect
  # where locked cells pack a region too densely for a new cell, every cell may move, as in the ECO, since every
  # net is drawn again below
  if {[catch {detailed_placement} message]} {
    puts "$tag legalization with unchanged cells locked failed, so every cell may move: $message"
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $out/reports/congestion_eco_slew_$pass.rpt -allow_congestion

  # every signal wire is drawn again from the guides, as in the ECO route, since an incremental detailed route
  # stopped on pins without access point beside new cells
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
  source flow/macro_pin_keepout.tcl
  macro_pin_keepout_add
  detailed_route -output_drc $drc_report -verbose 1
  macro_pin_keepout_remove
  global_connect
  write_db $out/$output.odb
  set violations [llength [regexp -all -inline {violation type} [exec cat $drc_report]]]
  puts "$tag detailed route: $violations violations"

  source flow/cut_resistance.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$output.spef
  read_parasitics $out/$output.spef
}

puts "$tag after: [llength [slow_pins $limit]] pins over $limit ps, [llength [slow_pins $threshold]] over $threshold ps"
set stage eco
source flow/report_stage.tcl
