set out $::env(FLOW_OUT)
set chain_count 16

read_db $out/4_place.odb
set block [ord::get_db_block]
set db [ord::get_db]

# the driving cell of a net, looked up once per net because clock and enable nets have thousands of pins
proc driver_of {net} {
  global driver_cache
  set id [$net getId]
  if {![info exists driver_cache($id)]} {
    set driver_cache($id) ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_cache($id) [$iterm getInst]
      }
    }
  }
  return $driver_cache($id)
}

# clock domain and active edge of each scan flop
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted [string match SDFL* [[$inst getMaster] getName]]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    if {[regexp {^u_clocks/u_([a-z]+)_clock_mux/u_mux$} [$driver getName] -> domain]} {
      return [list $domain [expr {$inverted ? "fall" : "rise"}]]
    }
    set master [[$driver getMaster] getName]
    switch -glob $master {
      BUF* {set net [[$driver findITerm A] getNet]}
      INV* {
        set net [[$driver findITerm A] getNet]
        set inverted [expr {!$inverted}]
      }
      ICG* {set net [[$driver findITerm CLK] getNet]}
      default break
    }
  }
  error "clock of [$inst getName] does not trace back to a scan clock mux"
}

# clock gate of each scan flop, the first ICG on its clock path, or the domain's root for an ungated flop
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    switch -glob [[$driver getMaster] getName] {
      BUF* - INV* {set net [[$driver findITerm A] getNet]}
      ICG* {return [$driver getName]}
      default break
    }
  }
  return root
}

# units: a flop, or a synchronizer's two stages, which stay adjacent so that no chain ends on a first stage
set flop_count 0
set sync_stages [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  incr flop_count
  set name [$inst getName]
  if {[regexp {^(.*_sync)/(capture|q)(\\\[[0-9]+\\\])?(\$.*)?$} $name -> parent stage bit]} {
    dict set sync_stages "$parent$bit" $stage $inst
  } else {
    set unit_insts([incr unit_count]) [list $inst]
  }
}
dict for {key stages} $sync_stages {
  if {![dict exists $stages capture] || ![dict exists $stages q]} {
    error "synchronizer $key has no pair of stages"
  }
  set unit_insts([incr unit_count]) [list [dict get $stages capture] [dict get $stages q]]
}

set groups [dict create]
foreach unit [array names unit_insts] {
  set first [lindex $unit_insts($unit) 0]
  set group [clock_domain $first]
  foreach inst [lrange $unit_insts($unit) 1 end] {
    if {[clock_domain $inst] ne $group} {
      error "[$inst getName] is clocked apart from [$first getName]"
    }
  }
  set unit_group($unit) $group
  set unit_gate($unit) [clock_gate $first]
  lassign [$first getLocation] unit_x($unit) unit_y($unit)
  dict lappend groups $group $unit
}
dict for {group units} $groups {
  set size 0
  foreach unit $units {
    incr size [llength $unit_insts($unit)]
  }
  set group_size($group) $size
  puts "scan group $group: $size flops"
}

# nearest-neighbour order from a point, with a bucket grid so that each step searches only nearby units
proc nearest_order {units x y} {
  global unit_x unit_y
  set bucket_size 5000
  array set buckets {}
  foreach unit $units {
    lappend buckets([expr {$unit_x($unit) / $bucket_size}],[expr {$unit_y($unit) / $bucket_size}]) $unit
  }
  set order {}
  set remaining [llength $units]
  while {$remaining > 0} {
    set bx [expr {$x / $bucket_size}]
    set by [expr {$y / $bucket_size}]
    set best ""
    set best_distance 0
    for {set ring 0} {$best eq "" || $best_distance > ($ring - 1) * $bucket_size} {incr ring} {
      set border {}
      for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
        lappend border $i,[expr {$by - $ring}] $i,[expr {$by + $ring}]
      }
      for {set j [expr {$by - $ring + 1}]} {$j < $by + $ring} {incr j} {
        lappend border [expr {$bx - $ring}],$j [expr {$bx + $ring}],$j
      }
      foreach key $border {
        if {![info exists buckets($key)]} continue
        foreach unit $buckets($key) {
          set distance [expr {abs($unit_x($unit) - $x) + abs($unit_y($unit) - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $unit
            set best_distance $distance
            set best_bucket $key
          }
        }
      }
    }
    set bucket $buckets($best_bucket)
    set buckets($best_bucket) [lreplace $bucket [set k [lsearch -exact $bucket $best]] $k]
    lappend order $best
    set x $unit_x($best)
    set y $unit_y($best)
    incr remaining -1
  }
  return $order
}

# cut an ordered unit list into chains of the given lengths; a synchronizer pair that would straddle a cut
# trades places with the next single flop
proc cut_chains {units lengths} {
  global unit_insts
  set chains {}
  foreach length $lengths {
    set chain {}
    set size 0
    while {$size < $length} {
      set unit [lindex $units 0]
      if {[llength $unit_insts($unit)] > $length - $size} {
        set k 1
        while {[llength $unit_insts([lindex $units $k])] > 1} {
          incr k
        }
        set unit [lindex $units $k]
        set units [lreplace $units $k $k]
      } else {
        set units [lrange $units 1 end]
      }
      lappend chain $unit
      incr size [llength $unit_insts($unit)]
    }
    lappend chains $chain
  }
  if {[llength $units] > 0} {
    error "[llength $units] scan units are left over"
  }
  return $chains
}

proc unit_size {units} {
  global unit_insts
  set size 0
  foreach unit $units {
    incr size [llength $unit_insts($unit)]
  }
  return $size
}

# balanced lengths, over every scan flop
set chain_length [expr {$flop_count / $chain_count}]
set longer_chains [expr {$flop_count % $chain_count}]
for {set k 0} {$k < $chain_count} {incr k} {
  lappend lengths [expr {$chain_length + ($k < $longer_chains)}]
}

# falling-edge flops lead their domain's chain, because a rising-edge flop ahead of one would shift twice in a cycle;
# the largest group fills every chain up to its length
set filler ""
dict for {group units} $groups {
  if {$filler eq "" || $group_size($group) > $group_size($filler)} {
    set filler $group
  }
}
set streams {}
set placed [list $filler]
foreach group [lsort [dict keys $groups]] {
  lassign $group domain edge
  if {$edge ne "fall"} continue
  set stream [list $group]
  lappend placed $group
  if {[dict exists $groups [list $domain rise]] && [list $domain rise] ne $filler} {
    lappend stream [list $domain rise]
    lappend placed [list $domain rise]
  }
  lappend streams $stream
}
set others {}
foreach group [dict keys $groups] {
  if {$group ni $placed} {
    lappend others [list $group $group_size($group)]
  }
}
if {[llength $others] > 0} {
  set stream {}
  foreach entry [lsort -integer -index 1 $others] {
    lappend stream [lindex $entry 0]
  }
  lappend streams $stream
}

# scan ports on the south edge
foreach direction {in out} {
  for {set i 0} {$i < $chain_count} {incr i} {
    set bterm [$block findBTerm scan_${direction}\[$i\]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set port_x($direction,$i) [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y($direction,$i) [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set entry_x 0
set entry_y 0
for {set i 0} {$i < $chain_count} {incr i} {
  incr entry_x [expr {$port_x(in,$i) / $chain_count}]
  incr entry_y [expr {$port_y(in,$i) / $chain_count}]
}

# each stream is one nearest-neighbour path through its groups, topped up from the filler nearest its end
set filler_units [dict get $groups $filler]
set chains {}
set next_chain 0
foreach stream $streams {
  set path {}
  set x $entry_x
  set y $entry_y
  foreach group $stream {
    set path [concat $path [nearest_order [dict get $groups $group] $x $y]]
    set x $unit_x([lindex $path end])
    set y $unit_y([lindex $path end])
  }
  set size [unit_size $path]
  set stream_lengths {}
  set capacity 0
  while {$capacity < $size} {
    lappend stream_lengths [lindex $lengths $next_chain]
    incr capacity [lindex $lengths $next_chain]
    incr next_chain
  }
  set nearby {}
  foreach unit $filler_units {
    lappend nearby [list $unit [expr {abs($unit_x($unit) - $x) + abs($unit_y($unit) - $y)}]]
  }
  set taken {}
  set filler_units {}
  set missing [expr {$capacity - $size}]
  foreach entry [lsort -integer -index 1 $nearby] {
    set unit [lindex $entry 0]
    if {[llength $unit_insts($unit)] <= $missing} {
      lappend taken $unit
      incr missing -[llength $unit_insts($unit)]
    } else {
      lappend filler_units $unit
    }
  }
  set path [concat $path [nearest_order $taken $x $y]]
  set chains [concat $chains [cut_chains $path $stream_lengths]]
}

# the rest of the filler in strips from west to east, each chain starting at its south end
set strip_lengths [lrange $lengths $next_chain end]
set west_to_east {}
foreach unit $filler_units {
  lappend west_to_east [list $unit $unit_x($unit)]
}
set west_to_east [lmap entry [lsort -integer -index 1 $west_to_east] {lindex $entry 0}]
foreach strip [cut_chains $west_to_east $strip_lengths] {
  set south ""
  foreach unit $strip {
    if {$south eq "" || $unit_y($unit) < $unit_y($south)} {
      set south $unit
    }
  }
  lappend chains [nearest_order $strip $unit_x($south) $unit_y($south)]
}
if {[llength $chains] != $chain_count} {
  error "built [llength $chains] chains, expected $chain_count"
}

# within each run of one domain and edge, the units of a clock gate follow each other in nearest-neighbour order,
# and the next gate is the one with the unit nearest to the last. the tree stage clusters a gate's flops by location,
# so neighbours of one gate mostly share a leaf buffer and their shift links need little or no hold padding
proc gate_order {units x y} {
  global unit_gate unit_x unit_y
  set gates [dict create]
  foreach unit $units {
    dict lappend gates $unit_gate($unit) $unit
  }
  set order {}
  while {[dict size $gates] > 0} {
    set best ""
    set best_distance 0
    dict for {gate members} $gates {
      foreach unit $members {
        set distance [expr {abs($unit_x($unit) - $x) + abs($unit_y($unit) - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $gate
          set best_distance $distance
        }
      }
    }
    set path [nearest_order [dict get $gates $best] $x $y]
    dict unset gates $best
    set order [concat $order $path]
    set x $unit_x([lindex $path end])
    set y $unit_y([lindex $path end])
  }
  return $order
}

set gate_chains {}
foreach chain $chains {
  set x $unit_x([lindex $chain 0])
  set y $unit_y([lindex $chain 0])
  set order {}
  set run {}
  foreach unit [concat $chain [list ""]] {
    if {[llength $run] > 0 && ($unit eq "" || $unit_group($unit) ne $unit_group([lindex $run 0]))} {
      set path [gate_order $run $x $y]
      set order [concat $order $path]
      set x $unit_x([lindex $path end])
      set y $unit_y([lindex $path end])
      set run {}
    }
    if {$unit ne ""} {
      lappend run $unit
    }
  }
  lappend gate_chains $order
}
set chains $gate_chains

# chain i goes to the scan_in pin i in west to east order of their first flops
set starts {}
set k 0
foreach chain $chains {
  lappend starts [list $k $unit_x([lindex $chain 0])]
  incr k
}
set pins {}
for {set i 0} {$i < $chain_count} {incr i} {
  lappend pins [list $i $port_x(in,$i)]
}
foreach start [lsort -integer -index 1 $starts] pin [lsort -integer -index 1 $pins] {
  set chain_of_port([lindex $pin 0]) [lindex $chains [lindex $start 0]]
}

# stitch: SI from the previous element, a lockup latch on the launching clock where the domain changes
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set units_per_micron [$block getDefUnits]
set report [open $out/reports/scan_chains.txt w]
set latch_total 0
for {set i 0} {$i < $chain_count} {incr i} {
  set scan_in [$block findBTerm scan_in\[$i\]]
  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block scan_in\[$i\]]
    $scan_in connect $previous_net
  }
  set previous_group ""
  set previous_gate ""
  set previous_inst ""
  set gate_changes 0
  set latches 0
  set lines {}
  set domains {}
  set flops 0
  set wire 0
  set x $port_x(in,$i)
  set y $port_y(in,$i)
  foreach unit $chain_of_port($i) {
    set group $unit_group($unit)
    if {$previous_group ne "" && $group ne $previous_group} {
      if {[lindex $previous_group 1] eq "rise" && [lindex $group 1] eq "fall"} {
        error "chain $i has a rising-edge flop ahead of a falling-edge one"
      }
      # a falling-edge flop ahead of a rising-edge one of its own domain has half a cycle of hold margin already
      if {[lindex $previous_group 0] ne [lindex $group 0]} {
        set latch [odb::dbInst_create $block $latch_master scan_lockup_${i}_[incr latches]]
        $latch setLocation {*}[$previous_inst getLocation]
        $latch setPlacementStatus PLACED
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        [$latch findITerm D] connect $previous_net
        set previous_net [output_net $latch Q]
        lappend lines "  latch [$latch getName] [$latch_master getName] [join $previous_group]"
      }
    }
    if {$group ne $previous_group} {
      lappend domains [join $group]
    }
    if {$previous_gate ne "" && $unit_gate($unit) ne $previous_gate} {
      incr gate_changes
    }
    set previous_gate $unit_gate($unit)
    foreach inst $unit_insts($unit) {
      lassign [$inst getLocation] next_x next_y
      incr wire [expr {abs($next_x - $x) + abs($next_y - $y)}]
      set x $next_x
      set y $next_y
      [$inst findITerm SI] connect $previous_net
      set previous_net [output_net $inst QN]
      set previous_inst $inst
      incr flops
      lappend lines "  flop [$inst getName] [[$inst getMaster] getName] [join $group]"
    }
    set previous_group $group
  }

  # the port's tie is replaced by the last flop
  set port_net [[$block findBTerm scan_out\[$i\]] getNet]
  set tie_net $port_net
  while {1} {
    set driver [driver_of $tie_net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set tie_net [[$driver findITerm A] getNet]
  }
  if {$driver eq "" || ![string match TIELO* [[$driver getMaster] getName]]} {
    error "scan_out\[$i\] is not tied low"
  }
  foreach iterm [$tie_net getITerms] {
    if {[$iterm getInst] ne $driver} {
      $iterm connect $previous_net
    }
  }
  foreach bterm [$tie_net getBTerms] {
    $bterm connect $previous_net
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $tie_net

  incr wire [expr {abs($port_x(out,$i) - $x) + abs($port_y(out,$i) - $y)}]
  set wire [expr {round(double($wire) / $units_per_micron)}]
  puts $report "chain $i flops $flops latches $latches wire $wire gate_changes $gate_changes domains [join $domains ,]"
  puts $report [join $lines \n]
  puts "scan chain $i: $flops flops, $latches lockup latches, $wire um, $gate_changes gate changes, [join $domains {, }]"
  lappend chain_lengths $flops
  incr latch_total $latches
}
close $report

set shortest [tcl::mathfunc::min {*}$chain_lengths]
set longest [tcl::mathfunc::max {*}$chain_lengths]
puts "scan chains: $chain_count, $flop_count flops, lengths $shortest to $longest, $latch_total lockup latches"
if {[tcl::mathop::+ {*}$chain_lengths] != $flop_count || $longest - $shortest > 1} {
  error "scan chains are not balanced over every scan flop"
}

# each scan input meets a buffer, as the functional inputs do, and a hold buffer beside it. The tester may change
# scan_in at the mean scan_clk arrival, so a first flop on a late branch gets this delay ahead of any hold repair,
# which would otherwise pad the port's path alone and can lose a few ps to the later stages
set port_buffer [$db findMaster BUFx4_ASAP7_75t_R]
set hold_buffer [$db findMaster HB4xp67_ASAP7_75t_R]
for {set i 0} {$i < $chain_count} {incr i} {
  set scan_in [$block findBTerm scan_in\[$i\]]
  set port_net [$scan_in getNet]
  set buffered_net [odb::dbNet_create $block scan_in_buffered_$i]
  foreach iterm [$port_net getITerms] {
    $iterm connect $buffered_net
  }
  set input_net [odb::dbNet_create $block scan_in_input_$i]
  set y [expr {$port_y(in,$i) + 2 * $units_per_micron}]
  foreach {name master net_in net_out} [list input_scan_in_$i $port_buffer $port_net $input_net \
                                             scan_in_hold_$i $hold_buffer $input_net $buffered_net] {
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $net_in
    [$buffer findITerm Y] connect $net_out
    $buffer setLocation [expr {$port_x(in,$i) - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    incr y [expr {2 * $units_per_micron}]
  }
}

# every scan flop shifts on scan_en
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ne "scan_en"} {
    error "SE of [$inst getName] is not driven from scan_en"
  }
}

global_connect
detailed_placement
check_placement -verbose

write_db $out/4_scan.odb
