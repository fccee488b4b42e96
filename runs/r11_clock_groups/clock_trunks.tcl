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
# tx: each lane's output cells in two halves by place, and the tx_fclk cell
proc lane_groups {} {
  set block [ord::get_db_block]
  set groups {}
  foreach domain {rx tx} {
    set root_net [[[$block findInst u_clocks/u_${domain}_clock_mux/u_mux] findITerm Y] getNet]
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
      } elseif {[regexp {^u_transmit/g_lane\\?\[(\d)\\?\]\.u_lane/} $name -> lane]} {
        dict lappend groups "tx $lane all" $iterm
      } elseif {[string match u_transmit/u_fclk/* $name]} {
        dict lappend groups "tx fclk all" $iterm
      }
    }
  }
  set split {}
  dict for {key pins} $groups {
    if {[lindex $key 0] eq "tx" && [lindex $key 1] ne "fclk"} {
      set pins [lsort -command {apply {{a b} {expr {[lindex [[$a getInst] getLocation] 1] - [lindex [[$b getInst] getLocation] 1]}}}} $pins]
      set half [expr {[llength $pins] / 2}]
      dict set split [lreplace $key 2 2 low] [lrange $pins 0 [expr {$half - 1}]]
      dict set split [lreplace $key 2 2 high] [lrange $pins $half end]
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
  set trunk_net [add_buffer ${domain}_trunk [lindex $fast_buffers 0] $mux_x [expr {$mux_y - 270}] [[$mux findITerm Y] getNet]]
  set taps {}
  dict for {key pins} $groups {
    lassign $key group_domain lane part
    if {$group_domain ne $domain} continue
    lassign [centre $pins] x y
    lappend taps [list ${domain}_lane${lane}_${part} $x $y $pins]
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

proc tap_arrival {name} {
  set values {}
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    if {[llength [get_property $pin clocks]] == 0} continue
    lappend values [edge_arrival $pin]
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# taps that lead the latest one are stepped down in drive until every tap of the set arrives within a few ps, but
# never past a drive that leaves their pins slower than 40 ps
proc balance_taps {names} {
  global fast_buffers
  set block [ord::get_db_block]
  for {set pass 0} {$pass < 12} {incr pass} {
    estimate_parasitics -placement
    set arrivals [lmap name $names {tap_arrival $name}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set changed 0
    foreach name $names arrival $arrivals {
      set inst [$block findInst $name]
      set index [lsearch -exact $fast_buffers [[$inst getMaster] getName]]
      if {$latest - $arrival > 4.0 && $index < [llength $fast_buffers] - 1 && [sink_slew [$block findNet $name]] < 40.0} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $fast_buffers [expr {$index + 1}]]]
        set changed 1
      }
    }
    puts [format "tap arrivals %.1f to %.1f ps" [tcl::mathfunc::min {*}$arrivals] $latest]
    if {!$changed} break
  }
  foreach name $names arrival $arrivals {
    puts [format "  %-20s %-22s %6.1f ps" $name [[[$block findInst $name] getMaster] getName] $arrival]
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

proc is_register {inst} {
  regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} [[$inst getMaster] getName]
}

# clock buffers with no load left, after pins have moved to other nets
proc remove_idle_buffers {} {
  set block [ord::get_db_block]
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output_net [[$inst findITerm Y] getNet]
      if {$output_net ne "NULL" && ([llength [$output_net getITerms]] > 1 || [llength [$output_net getBTerms]] > 0)} continue
      if {[llength [get_property [get_pins [$inst getName]/A] clocks]] == 0} continue
      odb::dbInst_destroy $inst
      if {$output_net ne "NULL"} {
        odb::dbNet_destroy $output_net
      }
      set removed 1
    }
  }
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

# register clock pins below a head pin
proc group_registers {head} {
  set pins {}
  set queue {}
  foreach iterm [[$head getInst] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[is_register $inst]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc pin_of {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# register groups on the timer's arrivals, since the tree builder balances them on its own delay model and left
# gated branches over 100 ps ahead of the ungated registers. each group head moves to the upper tree net within
# 60 um that brings the group's mean arrival nearest the weighted median of all groups, and a group that no such net
# can delay enough gets a buffer ahead of its head
proc balance_groups {root_name skip_heads} {
  set block [ord::get_db_block]
  for {set pass 0} {$pass < 4} {incr pass} {
    estimate_parasitics -placement
    lassign [upper_tree [$block findNet $root_name]] nets heads
    set taps {}
    foreach net $nets {
      set driver [driver_of $net]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
      lassign [$driver getLocation] x y
      lappend taps [list $net [get_property [get_pins [$driver getName]/Y] arrival_max_rise] $x $y]
    }
    set groups {}
    set weighted {}
    foreach head $heads {
      if {[[$head getInst] getName] in $skip_heads} continue
      set pins [group_registers $head]
      if {[llength $pins] == 0} continue
      set values [lmap pin $pins {edge_arrival $pin}]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      lappend groups [list $head $mean [llength $pins]]
      lappend weighted [list $mean [llength $pins]]
    }
    set total [tcl::mathop::+ {*}[lmap entry $weighted {lindex $entry 1}]]
    set count 0
    foreach entry [lsort -real -index 0 $weighted] {
      incr count [lindex $entry 1]
      if {2 * $count >= $total} {
        set target [lindex $entry 0]
        break
      }
    }
    set early 0.0
    set late 0.0
    set moved 0
    foreach group $groups {
      lassign $group head mean
      set error [expr {$mean - $target}]
      set early [expr {min($early, $error)}]
      set late [expr {max($late, $error)}]
      if {abs($error) < 10.0} continue
      set inst [$head getInst]
      lassign [$inst getLocation] x y
      set wanted [expr {[get_property [pin_of $head] arrival_max_rise] - $error}]
      set current [$head getNet]
      set best $current
      set best_cost [expr {abs($error)}]
      foreach tap $taps {
        lassign $tap net arrival tap_x tap_y
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]
        if {$distance > 60.0} continue
        set cost [expr {abs($arrival - $wanted) + 0.25 * $distance}]
        if {$cost < $best_cost - 5.0} {
          set best $net
          set best_cost $cost
        }
      }
      if {$best ne $current} {
        $head disconnect
        $head connect $best
        incr moved
      } elseif {$error < -15.0 && $pass < 3} {
        set net [add_buffer clkbuf_delay_[incr ::delay_count] BUFx4f_ASAP7_75t_SL [expr {$x - 1000}] $y $current]
        $head disconnect
        $head connect $net
        incr moved
      }
    }
    remove_idle_buffers
    puts [format "%s groups: %d, target %.1f ps, %.1f to %+.1f ps from it, %d moved" $root_name [llength $groups] $target $early $late $moved]
    if {$moved == 0} break
  }
}

# a tree net whose far pins see a slow edge is split. a copy of its driver takes the half of the pins on the far side
# of the longer axis, and each driver moves to the middle of its half, so that every pin keeps the same depth. a gate
# that drives a slow net gets a buffer beside it instead, since a copy would load its enable. nets that are slow
# because their driver's input is slow are left to the net above
proc split_slow_nets {limit skip_pattern} {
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
      set input_pin [get_pins [$driver getName]/[expr {$output eq "GCLK" ? "CLK" : "A"}]]
      if {max([get_property $input_pin slew_max_rise], [get_property $input_pin slew_max_fall]) > $limit} continue
      if {$output eq "GCLK"} {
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
      set copy_net [add_buffer clkbuf_split_[incr ::split_count] $master $x $y [[$driver findITerm A] getNet]]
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
