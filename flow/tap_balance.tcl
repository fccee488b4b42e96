# core_clk taps balanced on the global route
# the tree stage balances the H-tree on placement estimates, but the global router can take a leg round congestion,
# which makes the taps below it late. each tap is read on the route that detailed routing follows, by the registers
# below it, and a tap whose registers sit early gets a delay cell ahead of it, so that the middles of the taps'
# register ranges meet without moving the latest register. the macros stay out of the ranges, since they are hung
# ahead of their registers on purpose
source [file dirname [info script]]/clock_trunks.tcl

# register clock pins below a tap, through its buffers and gates
proc tap_registers {tap} {
  set pins {}
  set nets [list [[$tap findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|HB|ICG)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {![$master isBlock]} {
        set pin [pin_of $iterm]
        if {[llength [get_property $pin clocks]] > 0} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

# mean rising arrival at the pins on a tap's own net
proc tap_net_arrival {tap} {
  set values {}
  foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend values [get_property [pin_of $iterm] arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# register range below each tap
proc tap_ranges {taps} {
  set ranges {}
  foreach tap $taps {
    set values [lmap pin [tap_registers $tap] {edge_arrival $pin}]
    if {[llength $values] == 0} {
      error "core_clk tap [$tap getName] has no registers below it"
    }
    dict set ranges $tap [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
  }
  return $ranges
}

proc report_taps {label ranges changes} {
  set low 1e9
  set high 0.0
  dict for {tap range} $ranges {
    set low [expr {min($low, [lindex $range 0])}]
    set high [expr {max($high, [lindex $range 1])}]
  }
  puts [format "core tap balance, %s: registers %.1f to %.1f ps, spread %.1f ps" $label $low $high [expr {$high - $low}]]
  dict for {tap range} $ranges {
    lassign $range low high count
    set delay [[ord::get_db_block] findInst [$tap getName]_delay]
    puts [format "  %-16s %5d registers %6.1f to %6.1f ps, %-20s change %+6.1f ps" [$tap getName] $count $low $high \
      [expr {$delay eq "NULL" ? "-" : [[$delay getMaster] getName]}] [dict get $changes $tap]]
  }
}

# the middles of the ranges move to the latest middle of the first reading, as far as each latest register stays at
# or before the latest of that reading. a tap with a delay cell may also move back
proc tap_changes {ranges middle latest} {
  set changes {}
  dict for {tap range} $ranges {
    lassign $range low high
    dict set changes $tap [expr {min($middle - ($low + $high) / 2.0, $latest - $high)}]
  }
  return $changes
}

proc balance_core_taps {} {
  set block [ord::get_db_block]
  set taps {}
  foreach inst [$block getInsts] {
    if {[regexp {^core_tree_4_\d+$} [$inst getName]]} {
      lappend taps $inst
    }
  }
  if {[llength $taps] == 0} {
    error "no core_clk taps (core_tree_4_*) found"
  }
  set masters {}
  foreach name {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    foreach flavour {R L} {
      set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$flavour]
      if {$master eq "NULL"} {
        error "delay cell ${name}_ASAP7_75t_$flavour not found"
      }
      lappend masters $master
    }
  }

  # the fastest delay cell adds about 15 ps with its wire and the tap's slower input edge, so a tap gets one only for
  # a larger change, since a smaller one would overshoot and could move the latest register
  set smallest_insert 16.0
  set ranges [tap_ranges $taps]
  set middle 0.0
  set latest 0.0
  dict for {tap range} $ranges {
    lassign $range low high
    set middle [expr {max($middle, ($low + $high) / 2.0)}]
    set latest [expr {max($latest, $high)}]
  }
  set changes [tap_changes $ranges $middle $latest]
  report_taps "before" $ranges $changes
  for {set pass 1} {$pass <= 3} {incr pass} {
    set todo {}
    dict for {tap change} $changes {
      set delay [$block findInst [$tap getName]_delay]
      if {($delay eq "NULL" && $change >= $smallest_insert) || ($delay ne "NULL" && abs($change) >= 2.0)} {
        dict set todo $tap [expr {[tap_net_arrival $tap] + $change}]
      }
    }
    if {[dict size $todo] == 0} break

    global_route -start_incremental
    set added 0
    dict for {tap target} $todo {
      if {[$block findInst [$tap getName]_delay] ne "NULL"} continue
      lassign [$tap getLocation] x y
      set delay [odb::dbInst_create $block [lindex $masters 0] [$tap getName]_delay]
      $delay setLocation $x [expr {$y + 270}]
      $delay setPlacementStatus PLACED
      set input_net [[$tap findITerm A] getNet]
      [$tap findITerm A] disconnect
      [$delay findITerm A] connect $input_net
      set net [odb::dbNet_create $block [$tap getName]_delay_net]
      $net setSigType CLOCK
      [$delay findITerm Y] connect $net
      [$tap findITerm A] connect $net
      incr added
    }
    if {$added > 0} {
      detailed_placement
      global_route -end_incremental -allow_congestion
      estimate_parasitics -global_routing
      global_route -start_incremental
    }

    # each delay cell takes the drive whose arrival, read without the parasitics of its own nets and corrected by
    # the difference at its present drive, comes nearest the target. two taps can share an input net, so every
    # reference is read before any drive changes
    set references {}
    dict for {tap target} $todo {
      dict set references $tap [tap_net_arrival $tap]
    }
    dict for {tap target} $todo {
      set delay [$block findInst [$tap getName]_delay]
      set current [$delay getMaster]
      set readings {}
      foreach master [lsort -unique [concat $masters [list $current]]] {
        $delay swapMaster $master
        dict set readings $master [tap_net_arrival $tap]
      }
      set correction [expr {[dict get $references $tap] - [dict get $readings $current]}]
      set best $current
      set best_error [expr {abs([dict get $references $tap] - $target)}]
      dict for {master raw} $readings {
        set error [expr {abs($raw + $correction - $target)}]
        if {$error < $best_error - 0.5} {
          set best $master
          set best_error $error
        }
      }
      $delay swapMaster $best
    }
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    set ranges [tap_ranges $taps]
    set changes [tap_changes $ranges $middle $latest]
    report_taps "pass $pass" $ranges $changes
  }

  # the route estimate leaves the cells and nets made here marked as edited, and the repair that follows would stop
  # on them (EST-0104), so a placement estimate clears them first
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}
