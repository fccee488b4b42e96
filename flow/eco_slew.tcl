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

# the resizer judges a net that it has not changed on placement estimates, which can read far below the route: r33's
# u_datapath/_2827_ read 103 ps estimated and 330 ps routed at its far pins, and both passes left it unchanged. such a
# driver's synthesis buffer sat beside its near loads, and its wire ran 80 um back to the far ones, beside the buffer
# that fed it. a net that still reads over the threshold on its routed parasitics after the repair gets a copy of its
# driver, fed from the same inputs, at the centre of its far loads, which then leave the net
proc loads_and_output {driver} {
  set outputs [lsearch -all -inline -not [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? $iterm : ""}}] {}]
  if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
    return {}
  }
  set output [lindex $outputs 0]
  return [list $output [lsearch -all -inline -not [[$output getNet] getITerms] $output]]
}

proc copy_for_far_loads {driver tag} {
  set block [ord::get_db_block]
  lassign [loads_and_output $driver] output loads
  set net [$output getNet]
  lassign [$driver getLocation] x y
  set distances [lmap iterm $loads {
    lassign [[$iterm getInst] getLocation] load_x load_y
    expr {abs($load_x - $x) + abs($load_y - $y)}
  }]
  # far: beyond half the farthest load and beyond 10 um
  set reach [expr {max([tcl::mathfunc::max {*}$distances] / 2, 10 * [$block getDbUnitsPerMicron])}]
  set far {}
  foreach iterm $loads distance $distances {
    if {$distance > $reach} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0 || [llength $far] == [llength $loads]} {
    puts "$tag: [$net getName] not split: [llength $far] of [llength $loads] loads are far from its driver"
    return 0
  }
  set index [incr ::far_copies]
  set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_far_$index]
  lassign [centre $far] far_x far_y
  $copy setLocation [expr {int($far_x)}] [expr {int($far_y)}]
  $copy setPlacementStatus PLACED
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set copy_net [odb::dbNet_create $block [$net getName]_far_$index]
  $copy_net setSigType [$net getSigType]
  [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $copy_net
  }
  puts "$tag: [$net getName] split: [llength $far] of [llength $loads] loads to [$copy getName]"
  return 1
}

proc centre {pins} {
  set x 0.0
  set y 0.0
  foreach iterm $pins {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

proc max_load_slew {net} {
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [expr {max($slew, [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max])}]
  }
  return $slew
}

# register clock pins over the clock threshold at SS, whose leaf driver is copied in the same way. sign-off limits
# clock pin slew to 60 ps at TT. on r33's final layout, the five pins at 72.6 to 73.2 ps at SS read 59.7 to 60.5 ps
# at TT, and the next pin, at 63.5 ps at SS, read 48.5 ps. the tap and trunk drivers of the lanes and the core tree
# are balanced by hand and left alone
set clock_threshold 62.0
set fixed_drivers {^((rx|tx)_(trunk|lane|fclk)|\w+_clock_driver$|core_tree_0$|core_tree_[1-3]_)}
proc clock_pins_over {threshold} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $threshold} {
      lappend pins $pin
    }
  }
  return $pins
}
set clock_pins [clock_pins_over $clock_threshold]
set clock_drivers {}
foreach pin $clock_pins {
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {![regexp {^(BUF|ICG)} [[$driver getMaster] getName]] || [regexp $fixed_drivers [$driver getName]] || [$driver isDoNotTouch]} {
      puts "$tag: clock driver [$driver getName] of [get_full_name $pin] left alone"
    } elseif {$driver ni $clock_drivers} {
      lappend clock_drivers $driver
    }
  }
}
puts "$tag before: [llength $clock_pins] register clock pins over $clock_threshold ps at SS, on [llength $clock_drivers] leaf nets"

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

if {[dict size $nets] == 0 && [llength $hold_pins] == 0 && [llength $clock_drivers] == 0} {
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
  set net_names [lmap net [dict keys $nets] {$net getName}]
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
  # the nets that the repair left over the threshold, on their routed parasitics, and the clock leaf nets
  set split 0
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [max_load_slew $net] <= $threshold} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver isDoNotTouch] || [[$driver getMaster] isBlock] || [[$driver getMaster] isSequential] \
          || [string match ICG* [[$driver getMaster] getName]] || [llength [loads_and_output $driver]] == 0} {
      puts "$tag: $name reads [format %.1f [max_load_slew $net]] ps after the repair, and its driver cannot be copied"
      continue
    }
    puts "$tag: $name reads [format %.1f [max_load_slew $net]] ps after the repair"
    incr split [copy_for_far_loads $driver $tag]
  }
  foreach driver $clock_drivers {
    incr split [copy_for_far_loads $driver $tag]
  }
  puts "$tag: $split nets split by a copy of their driver"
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

puts "$tag after: [llength [slow_pins $limit]] pins over $limit ps, [llength [slow_pins $threshold]] over $threshold ps,\
  [llength [clock_pins_over $clock_threshold]] register clock pins over $clock_threshold ps at SS"
set stage eco
source flow/report_stage.tcl
