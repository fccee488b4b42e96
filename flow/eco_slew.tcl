source flow/setup.tcl
set out $::env(FLOW_OUT)

# slew on the routed extraction of the ECO route. the ECO repairs slew on placement estimates for the nets that it
# changes, and its route made some of them slower than estimated (r25: a scan_en branch to 66 pins, estimated at
# 228 ps, read 344 ps once routed, against the kit's 320 ps). a signal net with an input pin over the threshold is
# cut into groups of sinks within 20 um of their middle. each group but the first gets a copy of the net's buffer on
# the same input net, so that no stage is added, or a new buffer where the driver is not a buffer. the database is
# then routed again from the guides of an incremental global route
set threshold 290.0
set limit 320.0

read_db $out/6_3_eco.odb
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
read_parasitics $out/6_3_eco.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_parasitics $out/6_3_eco.spef

proc slow_pins {threshold} {
  set pins {}
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    if {[get_property $pin slew_max] >= $threshold} {
      lappend pins $pin
    }
  }
  return $pins
}

# groups of sinks whose bounding box spans at most 40 um in width and height together, split in halves along the
# longer side, with the group nearest the driver first
proc sink_groups {sinks driver_x driver_y} {
  set groups {}
  set pending [list $sinks]
  while {[llength $pending] > 0} {
    set pending [lassign $pending group]
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= 40000 || [llength $group] == 1} {
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      lappend groups [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $group]
      continue
    }
    set axis [expr {$width > $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $group]
    set half [expr {[llength $sorted] / 2}]
    lappend pending [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  return [lsort -real -index 0 $groups]
}

source flow/off_macros.tcl

set before [slow_pins $limit]
set nets {}
foreach pin [slow_pins $threshold] {
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set slew [get_property $pin slew_max]
  if {![dict exists $nets $net] || [dict get $nets $net] < $slew} {
    dict set nets $net $slew
  }
}
puts "eco slew before: [llength $before] pins over $limit ps, [dict size $nets] nets with a pin over $threshold ps"

if {[dict size $nets] == 0} {
  file copy -force $out/6_3_eco.odb $out/6_eco.odb
  file copy -force $out/6_3_eco.spef $out/6_eco.spef
} else {
  global_route -start_incremental
  set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  set new_cells {}
  set copies 0
  set buffers 0
  set skipped 0
  foreach net [dict keys $nets] {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {![[$iterm getInst] isDoNotTouch]} {
        lappend sinks [list $iterm $x $y]
      }
    }
    if {$driver eq "" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch] || [[$driver getInst] isDoNotTouch]
        || [llength $sinks] < 2} {
      puts [format "eco slew: net %s left as it is (%.1f ps, %d sinks)" [$net getName] [dict get $nets $net] [llength $sinks]]
      incr skipped
      continue
    }
    set driver_inst [$driver getInst]
    lassign [$driver getAvgXY] ok driver_x driver_y
    set is_buffer [string match BUF* [[$driver_inst getMaster] getName]]
    set groups [sink_groups $sinks $driver_x $driver_y]
    puts [format "eco slew: net %s (%.1f ps) driven by %s, %d sinks in %d groups" [$net getName] [dict get $nets $net] \
      [[$driver_inst getMaster] getName] [llength $sinks] [llength $groups]]
    foreach group [lrange $groups 1 end] {
      lassign $group distance x y members
      lassign [off_macros $x $y] x y
      if {$is_buffer} {
        set cell [odb::dbInst_create $block [$driver_inst getMaster] eco_slew_copy_$copies]
        [$cell findITerm A] connect [[$driver_inst findITerm A] getNet]
        incr copies
      } else {
        set cell [odb::dbInst_create $block $buffer_master eco_slew_buffer_$buffers]
        [$cell findITerm A] connect $net
        incr buffers
      }
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      set group_net [odb::dbNet_create $block eco_slew_net_[expr {$copies + $buffers}]]
      [$cell findITerm Y] connect $group_net
      foreach sink $members {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $group_net
      }
      lappend new_cells $cell
    }
  }
  puts "eco slew: $copies buffer copies, $buffers buffers added, $skipped nets left"

  # only the new cells move in legalisation
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || $inst in $new_cells} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  global_connect
  # where locked cells pack a region too densely for a new cell, every cell may move, as in the ECO, since every
  # net is drawn again below
  if {[catch {detailed_placement} message]} {
    puts "eco slew legalization with unchanged cells locked failed, so every cell may move: $message"
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $out/reports/congestion_eco_slew.rpt -allow_congestion

  # every signal wire is drawn again from the guides, as in the ECO route, since an incremental detailed route
  # stopped on pins without access point beside new cells
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -output_drc $out/reports/eco_slew_drc.rpt -verbose 1
  global_connect
  write_db $out/6_eco.odb
  set violations [llength [regexp -all -inline {violation type} [exec cat $out/reports/eco_slew_drc.rpt]]]
  puts "eco slew detailed route: $violations violations"

  source flow/cut_resistance.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/6_eco.spef
  read_parasitics $out/6_eco.spef
}

puts "eco slew after: [llength [slow_pins $limit]] pins over $limit ps, [llength [slow_pins $threshold]] over $threshold ps"
set stage eco
source flow/report_stage.tcl
