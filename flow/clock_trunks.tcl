set fast_buffers {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  BUFx6f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}

proc add_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block $name]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}

proc remove_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# buffers and gates below a net, and the buffers among them that drive no other tree cell
proc tree_cells {net} {
  set cells {}
  set leaves {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set inner 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} continue
      set inner 1
      lappend cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    set driver [driver_of $net]
    if {!$inner && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      lappend leaves $driver
    }
  }
  return [list $cells $leaves]
}

# lane cells by tap group, taken off the tree before it is built
# rx: rising and falling capture flops apart, so that each edge can be tuned, and the other lane flops.
# tx: the select and clock inverter of each lane's output cells in two halves by place, and those of the tx_fclk
# cell. the phase flops stay on the tree, since they change while their side is not selected
proc lane_groups {} {
  set block [ord::get_db_block]
  set groups {}
  foreach domain {rx tx} {
    set root_net [[[$block findInst ${domain}_clock_driver] findITerm Y] getNet]
    foreach iterm [$root_net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set name [[$iterm getInst] getName]
      if {[regexp {^u_receive/g_lane\\?\[(\d)\\?\]\.u_lane/(\w+)} $name -> lane register]} {
        set part other
        if {$register eq "odd_beat"} {
          set part rise
        } elseif {$register eq "fall_capture"} {
          set part fall
        }
        dict lappend groups "rx $lane $part" $iterm
      } elseif {![regexp {/u_(select|clock_invert)$} $name]} {
        continue
      } elseif {[regexp {^u_transmit/g_lane\\?\[(\d)\\?\]\.u_lane/.*u_out/} $name -> lane]} {
        dict lappend groups "tx $lane all" $iterm
      } elseif {[string match u_transmit/u_fclk/* $name]} {
        dict lappend groups "tx fclk all" $iterm
      }
    }
  }
  set split {}
  dict for {key pins} $groups {
    if {[lindex $key 0] eq "tx" && [lindex $key 1] ne "fclk"} {
      # a lane splits by bits, not by pins: the select cell and the inverter of one bit take its two edges, and a bit
      # whose two pins hung on different taps would read the skew between the taps in its window
      set bits {}
      foreach iterm $pins {
        regsub {/u_(select|clock_invert)$} [[$iterm getInst] getName] {} bit
        dict lappend bits $bit $iterm
      }
      set order {}
      dict for {bit bit_pins} $bits {
        set y 0.0
        foreach iterm $bit_pins {
          set y [expr {$y + [lindex [[$iterm getInst] getLocation] 1]}]
        }
        lappend order [list $bit [expr {$y / [llength $bit_pins]}]]
      }
      set order [lsort -real -index 1 $order]
      set half [expr {[llength $order] / 2}]
      set low {}
      set high {}
      foreach entry [lrange $order 0 [expr {$half - 1}]] {
        lappend low {*}[dict get $bits [lindex $entry 0]]
      }
      foreach entry [lrange $order $half end] {
        lappend high {*}[dict get $bits [lindex $entry 0]]
      }
      dict set split [lreplace $key 2 2 low] $low
      dict set split [lreplace $key 2 2 high] $high
    } else {
      dict set split $key $pins
    }
  }
  dict for {key pins} $split {
    foreach iterm $pins {
      $iterm disconnect
    }
  }
  return $split
}

# a buffer beside the mux feeds two branch buffers, each at the centre of half of the taps, so that every
# lane sees the same three stages and only short wires differ
proc build_trunk {domain groups} {
  global fast_buffers
  set block [ord::get_db_block]
  set mux [$block findInst u_clocks/u_${domain}_clock_mux/u_mux]
  lassign [$mux getLocation] mux_x mux_y
  set trunk_net [add_buffer ${domain}_trunk [lindex $fast_buffers 0] $mux_x [expr {$mux_y < 10000 ? $mux_y + 540 : $mux_y - 540}] [[$mux findITerm Y] getNet]]
  set taps {}
  dict for {key pins} $groups {
    lassign $key group_domain lane part
    if {$group_domain ne $domain} continue
    lassign [centre $pins] x y
    set name [expr {[string is integer $lane] ? "${domain}_lane${lane}_$part" : "${domain}_${lane}_$part"}]
    lappend taps [list $name $x $y $pins]
  }
  set taps [lsort -real -index 2 $taps]
  set half [expr {[llength $taps] / 2}]
  set tap_nets {}
  foreach side {south north} members [list [lrange $taps 0 [expr {$half - 1}]] [lrange $taps $half end]] {
    set x 0.0
    set y 0.0
    foreach tap $members {
      set x [expr {$x + [lindex $tap 1]}]
      set y [expr {$y + [lindex $tap 2]}]
    }
    set count [llength $members]
    set branch_net [add_buffer ${domain}_trunk_$side [lindex $fast_buffers 0] [expr {$x / $count}] [expr {$y / $count}] $trunk_net]
    foreach tap $members {
      lassign $tap name x y pins
      set tap_net [add_buffer $name [lindex $fast_buffers 0] $x $y $branch_net]
      foreach iterm $pins {
        $iterm connect $tap_net
      }
      dict set tap_nets $name $tap_net
    }
  }
  return $tap_nets
}

# active edge at a register clock pin, the falling edge taken back by half a period
proc edge_arrival {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[regexp {^(DFFL|SDFL)} $master]} {
    set period [get_property [lindex [get_property $pin clocks] 0] period]
    return [expr {[get_property $pin arrival_max_fall] - $period / 2.0}]
  }
  return [get_property $pin arrival_max_rise]
}

proc rise_arrival {pin} {
  get_property $pin arrival_max_rise
}

# mean of both edges at a pin that the clock passes as data, the falling edge taken back by half a period
proc both_arrival {pin} {
  set period [get_property [lindex [get_property $pin clocks] 0] period]
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_max_fall] - $period / 2.0) / 2.0}
}

proc tap_pins {name} {
  set pins {}
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    if {[llength [get_property $pin clocks]] > 0} {
      lappend pins $pin
    }
  }
  return $pins
}

proc tap_arrival {name {arrival_of edge_arrival}} {
  set values [lmap pin [tap_pins $name] {$arrival_of $pin}]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# tap drives in every flavour, which gives steps of a few ps between them
proc tap_masters {} {
  set masters {}
  foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} {
    foreach flavour {SL R} {
      set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$flavour]
      if {$master ne "NULL"} {
        lappend masters $master
      }
    }
  }
  return $masters
}

# the master from a list that brings a tap nearest its target, with no pin that the cell drives slower than
# tap_slew_limit. a swap drops the parasitics of the nets on the cell, and a new estimate of the block takes seconds,
# so each master is read without them and corrected by the difference at the present master, read with them before
# the pass (reference, a list of arrival and slew). a delay buffer is judged on its own net, since a tap net over the
# limit at every drive would leave it at its first master
set tap_slew_limit 40.0

proc pick_master {inst masters name target arrival_of reference} {
  set net [[$inst findITerm Y] getNet]
  set current [$inst getMaster]
  set readings {}
  foreach master [lsort -unique [concat $masters [list $current]]] {
    $inst swapMaster $master
    dict set readings $master [list [tap_arrival $name $arrival_of] [sink_slew $net]]
  }
  lassign $reference arrival slew
  lassign [dict get $readings $current] raw_arrival raw_slew
  set shift [expr {$arrival - $raw_arrival}]
  set slew_scale [expr {$raw_slew > 0.0 ? $slew / $raw_slew : 1.0}]
  set best $current
  set best_error [expr {abs($arrival - $target)}]
  dict for {master reading} $readings {
    lassign $reading raw_arrival raw_slew
    if {$raw_slew * $slew_scale > $::tap_slew_limit} continue
    set error [expr {abs($raw_arrival + $shift - $target)}]
    if {$error < $best_error - 0.2} {
      set best $master
      set best_error $error
    }
  }
  $inst swapMaster $best
  return $best_error
}

proc references {names arrival_of} {
  set block [ord::get_db_block]
  set values {}
  foreach name $names {
    foreach cell [list $name ${name}_delay] {
      set inst [$block findInst $cell]
      if {$inst eq "NULL"} continue
      dict set values $cell [list [tap_arrival $name $arrival_of] [sink_slew [[$inst findITerm Y] getNet]]]
    }
  }
  return $values
}

# every tap of a set takes the drive that brings its mean arrival nearest a common target: the latest tap at full
# drive, plus the offset given for that tap. the taps load their branch, so the search runs again until no tap
# changes. a tap still early at the weakest drive that keeps its pins under the slew limit gets a buffer ahead of
# it where its name matches delay_names, and the drives of both are searched again
proc balance_taps {names {offsets {}} {arrival_of edge_arrival} {delay_names .}} {
  set block [ord::get_db_block]
  set masters [tap_masters]
  set delay_masters {}
  foreach name {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f BUFx24} {
    foreach flavour {SL R} {
      lappend delay_masters [[ord::get_db] findMaster ${name}_ASAP7_75t_$flavour]
    }
  }
  foreach size {1 2 3 4} {
    lappend delay_masters [[ord::get_db] findMaster HB${size}xp67_ASAP7_75t_R]
  }
  set strongest [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
  foreach name $names {
    [$block findInst $name] swapMaster $strongest
  }
  estimate_parasitics -placement
  set latest 0.0
  set targets {}
  foreach name $names {
    dict set targets $name [expr {[dict exists $offsets $name] ? [dict get $offsets $name] : 0.0}]
    set latest [expr {max($latest, [tap_arrival $name $arrival_of] - [dict get $targets $name])}]
  }
  dict for {name offset} $targets {
    dict set targets $name [expr {$latest + $offset}]
  }

  for {set pass 0} {$pass < 4} {incr pass} {
    set changed 0
    set reference [references $names $arrival_of]
    dict for {name target} $targets {
      set inst [$block findInst $name]
      set current [$inst getMaster]
      pick_master $inst $masters $name $target $arrival_of [dict get $reference $name]
      if {[$inst getMaster] ne $current} {
        set changed 1
      }
    }
    if {!$changed} break
    estimate_parasitics -placement
  }

  set delayed {}
  dict for {name target} $targets {
    if {[tap_arrival $name $arrival_of] > $target - 4.0} continue
    if {![regexp $delay_names $name]} continue
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set input_net [[$inst findITerm A] getNet]
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect [add_buffer ${name}_delay BUFx2_ASAP7_75t_R $x [expr {$y + 270}] $input_net]
    lappend delayed $name
  }
  if {[llength $delayed] > 0} {
    estimate_parasitics -placement
    for {set pass 0} {$pass < 2} {incr pass} {
      foreach name $delayed {
        set target [dict get $targets $name]
        pick_master [$block findInst ${name}_delay] $delay_masters $name $target $arrival_of [dict get [references $name $arrival_of] ${name}_delay]
        estimate_parasitics -placement
        pick_master [$block findInst $name] $masters $name $target $arrival_of [dict get [references $name $arrival_of] $name]
        estimate_parasitics -placement
      }
    }
  }

  set arrivals [lmap name $names {tap_arrival $name $arrival_of}]
  puts [format "tap target %.1f ps, arrivals %.1f to %.1f ps" $latest [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  foreach name $names arrival $arrivals {
    set pins [lmap pin [tap_pins $name] {$arrival_of $pin}]
    set delay [$block findInst ${name}_delay]
    puts [format "  %-20s %-22s %-22s %6.1f ps, pins %.1f to %.1f ps" $name [[[$block findInst $name] getMaster] getName] \
      [expr {$delay eq "NULL" ? "-" : [[$delay getMaster] getName]}] $arrival [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]]
  }
}

# worst slew at the input pins on a net, either corner
proc sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# the upper tree of a clock: nets reached from the root through buffers, down to the clock gates and to the top
# buffer of the ungated register tree, which are the heads of the register groups
proc upper_tree {root_net} {
  set nets {}
  set heads {}
  set queue [list $root_net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] || [string match clkbuf_regs_* [$inst getName]]} {
        lappend heads $iterm
      } elseif {[string match BUF* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $nets $heads]
}

proc pin_of {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# a tree net whose far pins see a slow edge is split. a copy of its driver takes the half of the pins on the far side
# of the longer axis, and each driver moves to the middle of its half, so that every pin keeps the same depth. a gate
# is copied the same way, on its enable and scan enable nets, since a buffer after it would put its registers one
# stage behind the rest. a gate named in buffered_gates, which the tree stage hangs by its own arrival, gets a buffer
# beside it instead. nets that are slow because their driver's input is slow are left to the net above
proc split_slow_nets {limit skip_pattern {buffered_gates {}}} {
  set block [ord::get_db_block]
  for {set pass 0} {$pass < 4} {incr pass} {
    estimate_parasitics -placement
    set split 0
    foreach driver [$block getInsts] {
      set master [[$driver getMaster] getName]
      if {![regexp {^(BUF|ICG)} $master] || [regexp $skip_pattern [$driver getName]]} continue
      set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
      set net [[$driver findITerm $output] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
      set output_pin [get_pins [$driver getName]/$output]
      if {[llength [get_property $output_pin clocks]] == 0} continue
      set loads [lsearch -all -inline -not [$net getITerms] [$driver findITerm $output]]
      if {[llength $loads] < 1 || [sink_slew $net] <= $limit} continue
      set input [expr {$output eq "GCLK" ? "CLK" : "A"}]
      set input_pin [get_pins [$driver getName]/$input]
      if {max([get_property $input_pin slew_max_rise], [get_property $input_pin slew_max_fall]) > $limit} continue
      if {$output eq "GCLK" && [$driver getName] in $buffered_gates} {
        lassign [$driver getLocation] x y
        set buffer_net [add_buffer clkbuf_gate_[incr ::split_count] BUFx24_ASAP7_75t_SL $x [expr {$y + 270}] $net]
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $buffer_net
        }
        incr split
        continue
      }
      if {[llength $loads] < 2} continue
      set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
      set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set loads [lsort -command [list apply {{axis a b} {
        expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
      }} $axis] $loads]
      set half [expr {[llength $loads] / 2}]
      set near [lrange $loads 0 [expr {$half - 1}]]
      set far [lrange $loads $half end]
      lassign [centre $near] x y
      $driver setLocation [expr {int($x)}] [expr {int($y)}]
      lassign [centre $far] x y
      if {$output eq "GCLK"} {
        set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_s[incr ::split_count]]
        $copy setLocation [expr {int($x)}] [expr {int($y)}]
        $copy setPlacementStatus PLACED
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$driver findITerm $pin] getNet]
        }
        set copy_net [odb::dbNet_create $block [$driver getName]_s${::split_count}_clock]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
      } else {
        set copy_net [add_buffer clkbuf_split_[incr ::split_count] $master $x $y [[$driver findITerm A] getNet]]
      }
      foreach iterm $far {
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr split
    }
    puts "clock nets split for slew: $split"
    if {$split == 0} break
  }
}

# rising arrival at every clock pin of the tx output cells, by lane, with tx_fclk's cell apart
proc report_tx_outputs {file} {
  set block [ord::get_db_block]
  set lanes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_transmit/g_lane\\?\[(\d)\\?\]\.u_lane/.*u_out/} $name -> lane]} {
    } elseif {[string match u_transmit/u_fclk/* $name]} {
      set lane fclk
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {!($pin_name eq "CLK" || ($pin_name eq "A" && [string match */u_clock_invert $name]) || ($pin_name eq "A2" && [string match */u_select $name]))} continue
      set pin [pin_of $iterm]
      dict lappend lanes $lane [get_property $pin arrival_max_rise]
    }
  }
  set channel [open $file w]
  puts $channel [format "%-6s %6s %10s %10s %10s" lane pins min_ps max_ps spread_ps]
  set all {}
  foreach lane [lsort [dict keys $lanes]] {
    set values [dict get $lanes $lane]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    lappend all {*}$values
    puts $channel [format "%-6s %6d %10.1f %10.1f %10.1f" $lane [llength $values] $low $high [expr {$high - $low}]]
  }
  if {[llength $all] > 0} {
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    puts $channel [format "%-6s %6d %10.1f %10.1f %10.1f" all [llength $all] $low $high [expr {$high - $low}]]
  }
  close $channel
  puts [exec cat $file]
}

# instances of the scan clock muxes, copies included
proc report_clock_muxes {} {
  set block [ord::get_db_block]
  foreach domain {core rx tx emu apb} {
    set names {}
    foreach inst [$block getInsts] {
      if {[string match *u_${domain}_clock_mux/u_mux* [$inst getName]]} {
        lappend names [$inst getName]
      }
    }
    puts "$domain scan clock mux instances: [llength $names] ([join $names {, }])"
  }
}

