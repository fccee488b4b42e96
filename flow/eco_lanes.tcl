# tx lanes: threshold swaps on the routed database that centre each lane bit in its tx_fclk window.
#
# the tree stage balances the lane taps on placement estimates, and the routed wires move each lane by a few ps
# against tx_fclk, so that some lanes miss setup with hold to spare and others the reverse. the kit's flavours of a
# cell differ only in their implant layers, so a swap keeps every wire. three cells move a bit: its lane tap, which
# moves every bit of the tap, and the bit's own select cell and port buffer. tx_fclk's cells stay as the tree stage
# left them: in a trial, a swap of tx_fclk's tap left every lane slack where it was until the timing was read again
# from the start, so its readings could not be trusted.
#
# the lanes are read as sign-off reads them, with one corner's libraries in a session, because a session with several
# corners loaded reads the lanes apart from sign-off. LANE_STEP=table reads one corner (LANE_CORNER) and writes, for
# every flavour of each lane tap and every flavour pair of each bit's select cell and port buffer, that bit's setup and
# hold slack. LANE_STEP=apply reads the three tables and takes, for each tap, the flavour whose worst bit is best when
# each bit takes its own best pair. a bit is judged by its worst item at the three corners, each item against its
# accepted miss (lane_allowance), so that the window's shortfall goes first where the open items allow it.
set out $::env(FLOW_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set step $::env(LANE_STEP)
# the database read, the database written and the round that names the tables
set lane_in $out/$::env(LANE_IN)
set lane_round $::env(LANE_ROUND)
set flavours {SL L R}
set corners {SS TT FF}

# accepted misses of the lane items against tx_fclk (ps), as listed open: setup and hold at each corner
set lane_allowance {SS {-8.2 -2.4} TT {-1.3 0.0} FF {0.0 0.0}}

proc flavour_master {inst flavour} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [[$inst getMaster] getName] -> stem]} {
    error "eco lanes: [$inst getName] has no flavour ([[$inst getMaster] getName])"
  }
  set master [[ord::get_db] findMaster $stem$flavour]
  if {$master eq "NULL"} {
    error "eco lanes: no master $stem$flavour"
  }
  return $master
}

proc flavour_of {inst} {
  regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour
  return $flavour
}

proc lane_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^tx_lane\d_(low|high)$} [$inst getName]]} {
      lappend taps [$inst getName]
    }
  }
  if {[llength $taps] == 0} {
    error "eco lanes: no lane taps"
  }
  return [lsort $taps]
}

if {$step eq "table"} {
  set corner $::env(LANE_CORNER)
  suppress_message STA 1212
  foreach vt {LVT RVT SLVT} {
    foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${version}
    }
  }
  foreach name {fakeram_256x64 fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$name.lib
  }
  read_db $lane_in
  set ::clock_tree_built 1
  read_spef $out/6_eco.spef
  read_sdc constraints/func.sdc
  read_spef $out/6_eco.spef
  set block [ord::get_db_block]

  # each lane port belongs to the tap on its clock path, and has its own select cell and port buffer
  set ports {}
  set bit_cells {}
  foreach port [get_ports {tx_lane*}] {
    set name [get_property $port name]
    set path_end [lindex [find_timing_paths -to $port -path_delay max] 0]
    if {$path_end eq ""} {
      error "eco lanes: no path to $name"
    }
    set tap ""
    set select ""
    foreach pin [[$path_end path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} continue
      if {[regexp {^tx_lane\d_(low|high)$} [get_property $cell name]]} {
        set tap [get_property $cell name]
      } elseif {[regexp {^u_transmit/g_lane.*\.u_out/u_select$} [get_property $cell name]]} {
        set select [sta::sta_to_db_inst $cell]
      }
    }
    set buffer [[lindex [[[$block findBTerm $name] getNet] getITerms] 0] getInst]
    if {$tap eq "" || $select eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
      error "eco lanes: the path to $name has no lane tap, select cell or port buffer"
    }
    dict lappend ports $tap $name
    dict set bit_cells $name [list $select $buffer]
  }
  set taps [lane_taps]
  if {[lsort [dict keys $ports]] ne $taps} {
    error "eco lanes: taps on the lane paths ([lsort [dict keys $ports]]) are not the lane taps ($taps)"
  }

  proc slack_of {port kind} {
    set slack [get_property [get_ports $port] [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
    if {![string is double -strict $slack]} {
      error "eco lanes: no $kind slack at $port"
    }
    return $slack
  }

  proc swap_kept {inst master} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $kept
  }

  set channel [open $out/reports/eco_lanes_${lane_round}_$corner.txt w]
  puts $channel "# lane tap, its flavour, lane port, flavours of its select cell and port buffer, setup and hold slack (ps), corner $corner"
  foreach tap $taps {
    set inst [$block findInst $tap]
    set master [$inst getMaster]
    foreach flavour $::flavours {
      $inst swapMaster [flavour_master $inst $flavour]
      foreach port [dict get $ports $tap] {
        lassign [dict get $bit_cells $port] select buffer
        set select_master [$select getMaster]
        set buffer_master [$buffer getMaster]
        foreach select_flavour $::flavours {
          $select swapMaster [flavour_master $select $select_flavour]
          foreach buffer_flavour $::flavours {
            swap_kept $buffer [flavour_master $buffer $buffer_flavour]
            puts $channel [format "%s %s %s %s %s %.2f %.2f" $tap $flavour $port $select_flavour $buffer_flavour \
              [slack_of $port max] [slack_of $port min]]
          }
        }
        $select swapMaster $select_master
        swap_kept $buffer $buffer_master
      }
    }
    $inst swapMaster $master
  }
  close $channel
  puts "eco lanes table $lane_round $corner: [llength $taps] taps, [dict size $bit_cells] ports"
} elseif {$step eq "apply"} {
  source flow/setup.tcl
  read_db $lane_in
  set block [ord::get_db_block]
  set taps [lane_taps]
  set table {}
  set rows {}
  foreach corner $corners {
    set channel [open $out/reports/eco_lanes_${lane_round}_$corner.txt]
    set count 0
    while {[gets $channel line] >= 0} {
      if {[string match #* $line]} continue
      if {[llength $line] != 7 || ![string is double -strict [lindex $line 5]] || ![string is double -strict [lindex $line 6]]} {
        error "eco lanes: unparsed line in the $corner table: $line"
      }
      lassign $line tap flavour port select_flavour buffer_flavour setup hold
      dict set table $tap $flavour $port "$select_flavour $buffer_flavour" $corner [list $setup $hold]
      incr count
    }
    close $channel
    dict set rows $corner $count
  }
  if {[llength [lsort -unique [dict values $rows]]] != 1 || [dict get $rows SS] == 0} {
    error "eco lanes: the tables differ in length ($rows)"
  }

  # a choice's worst item against its allowance, and its worst raw setup and hold at each corner
  proc score {readings} {
    set worst 1e9
    foreach corner $::corners {
      lassign [dict get $readings $corner] setup hold
      lassign [dict get $::lane_allowance $corner] setup_allowance hold_allowance
      set worst [expr {min($worst, $setup - $setup_allowance, $hold - $hold_allowance)}]
    }
    return $worst
  }

  # a port's buffer drives the port, and its select cell drives the buffer
  proc bit_flavours {port} {
    set block [ord::get_db_block]
    set buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    set select ""
    foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set select [$iterm getInst]
      }
    }
    if {$select eq "" || ![string match */u_select [$select getName]]} {
      error "eco lanes: no select cell before the port buffer of $port"
    }
    return [list $select $buffer]
  }

  set choice {}
  set as_read {}
  set before 1e9
  set after 1e9
  foreach tap $taps {
    set current [flavour_of [$block findInst $tap]]
    set tap_pick ""
    foreach flavour [concat $current [lsearch -all -inline -not -exact $flavours $current]] {
      set least 1e9
      set picks {}
      dict for {port pairs} [dict get $table $tap $flavour] {
        lassign [bit_flavours $port] select buffer
        set now "[flavour_of $select] [flavour_of $buffer]"
        set pick $now
        set pick_score [score [dict get $pairs $now]]
        if {$flavour eq $current} {
          set before [expr {min($before, $pick_score)}]
          foreach corner $::corners {
            lassign [dict get $pairs $now $corner] setup hold
            if {[dict exists $as_read $corner]} {
              lassign [dict get $as_read $corner] least_setup least_hold
              set setup [expr {min($setup, $least_setup)}]
              set hold [expr {min($hold, $least_hold)}]
            }
            dict set as_read $corner [list $setup $hold]
          }
        }
        dict for {pair readings} $pairs {
          if {[score $readings] > $pick_score + 0.1} {
            set pick $pair
            set pick_score [score $readings]
          }
        }
        dict set picks $port $pick
        set least [expr {min($least, $pick_score)}]
      }
      if {$tap_pick eq "" || $least > [lindex $tap_pick 1] + 0.1} {
        set tap_pick [list $flavour $least $picks]
      }
    }
    dict set choice $tap $tap_pick
    set after [expr {min($after, [lindex $tap_pick 1])}]
  }

  set swaps 0
  set worst {}
  dict for {tap tap_pick} $choice {
    lassign $tap_pick flavour least picks
    set inst [$block findInst $tap]
    if {[flavour_of $inst] ne $flavour} {
      $inst swapMaster [flavour_master $inst $flavour]
      incr swaps
    }
    dict for {port pair} $picks {
      foreach inst [bit_flavours $port] new $pair {
        if {[flavour_of $inst] ne $new} {
          set kept [$inst isDoNotTouch]
          $inst setDoNotTouch 0
          $inst swapMaster [flavour_master $inst $new]
          $inst setDoNotTouch $kept
          incr swaps
        }
      }
      foreach corner $corners {
        lassign [dict get $table $tap $flavour $port $pair $corner] setup hold
        if {![dict exists $worst $corner]} {
          dict set worst $corner [list $setup $hold]
        }
        lassign [dict get $worst $corner] worst_setup worst_hold
        dict set worst $corner [list [expr {min($worst_setup, $setup)}] [expr {min($worst_hold, $hold)}]]
      }
    }
  }
  foreach corner $corners {
    lassign [dict get $as_read $corner] setup hold
    puts [format "eco lanes round %s %s: worst setup %.1f ps, worst hold %.1f ps as read" $lane_round $corner $setup $hold]
  }
  foreach corner $corners {
    lassign [dict get $worst $corner] setup hold
    puts [format "eco lanes round %s %s: worst setup %.1f ps, worst hold %.1f ps after, as read bit by bit" $lane_round $corner $setup $hold]
  }
  puts [format "eco lanes round %s: %d swaps, worst lane item %.2f ps over its allowance before and %.2f ps after, as read bit by bit" $lane_round $swaps $before $after]
  write_db $out/$::env(LANE_OUT)
} else {
  error "eco lanes: LANE_STEP is $step"
}
