# core_clk macro pins: threshold swaps of each macro's own clock driver, after the lane stage.
#
# the tree stage hangs the macros ahead of the registers, and the data banks nearest the root come out the earliest
# pins of the whole tree, so they set the core_clk skew. every macro has its own leaf buffer, and a slower flavour of
# that buffer moves the macro alone and keeps every wire. MACRO_STEP=table reads one corner (MACRO_CORNER), as
# sign-off does, and writes each macro's clock arrival and worst slack for every flavour of its driver.
# MACRO_STEP=apply reads the three tables and gives each driver the flavour that brings its macros inside the
# registers' skew window at every corner, where the macros' own paths keep their slack.
set out $::env(FLOW_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set step $::env(MACRO_STEP)
set flavours {SL L R}
set corners {SS TT FF}
set core_skew 80.0

# slack a macro path keeps after a swap, and the clock-pin slew it stays under as the ECO stage does (ps), or its
# figure before where that is worse
set slack_floor 10.0
set slew_ceiling 45.0

proc flavour_of {inst} {
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} {
    error "eco macro clocks: [$inst getName] has no flavour ([[$inst getMaster] getName])"
  }
  return $flavour
}

proc swap_flavour {inst flavour} {
  regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [[$inst getMaster] getName] -> stem
  set master [[ord::get_db] findMaster $stem$flavour]
  if {$master eq "NULL"} {
    error "eco macro clocks: no master $stem$flavour"
  }
  $inst swapMaster $master
}

if {$step eq "table"} {
  set corner $::env(MACRO_CORNER)
  suppress_message STA 1212
  suppress_message STA 1010
  foreach vt {LVT RVT SLVT} {
    foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${version}
    }
  }
  foreach name {fakeram_256x64 fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$name.lib
  }
  read_db $out/6_lanes.odb
  set ::clock_tree_built 1
  read_spef $out/6_eco.spef
  read_sdc constraints/func.sdc
  read_spef $out/6_eco.spef
  set block [ord::get_db_block]
  sta::find_timing_paths -path_delay min_max -group_path_count 1

  # latest (max) or earliest (min) arrival of core_clk's rising edge, or its falling edge at a falling-edge flop
  proc clock_arrival {pin min_max} {
    set master [get_property [$pin instance] ref_name]
    set transition [expr {[regexp {^(DFFL|SDFL|DHL)} $master] ? "fall" : "rise"}]
    set half_period [expr {[get_property [get_clocks core_clk] period] / 2.0}]
    set value ""
    foreach vertex [$pin vertices] {
      set paths [$vertex path_iterator $transition $min_max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {(\S+) ([\^v]) \(clock prop\)} [$path tag] -> name launch] || $name ne "core_clk"} continue
        set arrival [expr {[$path arrival] * 1e12 - ($launch eq "v" ? $half_period : 0.0)}]
        if {$value eq "" || ($min_max eq "max" ? $arrival > $value : $arrival < $value)} {
          set value $arrival
        }
      }
      $paths finish
    }
    if {$value eq ""} {
      error "eco macro clocks: no core_clk arrival at [get_full_name $pin]"
    }
    return $value
  }

  proc worst_slack {args} {
    set path_end [lindex [find_timing_paths {*}$args -group_path_count 1] 0]
    if {$path_end eq ""} {
      return 1e9
    }
    return [get_property $path_end slack]
  }

  # register range of the late and early arrivals, as the clock check measures the skew
  set late {}
  set early {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} [get_property [$pin instance] ref_name]]} continue
    lappend late [clock_arrival $pin max]
    lappend early [clock_arrival $pin min]
  }
  if {[llength $late] == 0} {
    error "eco macro clocks: no core_clk registers"
  }
  set late [lsort -real $late]
  set early [lsort -real $early]

  # macros by the leaf buffer that drives their clock pins
  set drivers {}
  set pin_objects {}
  foreach inst [get_cells -hierarchical *] {
    if {![regexp {^fake} [get_property $inst ref_name]] || [get_property $inst is_hierarchical]} continue
    foreach pin [get_pins -of_objects $inst -filter "direction == input && is_clock"] {
      set driver ""
      set loads 0
      foreach net_pin [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $net_pin direction] eq "output"} {
          set driver [[sta::sta_to_db_inst [$net_pin instance]] getName]
        } else {
          incr loads
        }
      }
      if {$driver eq "" || ![string match BUF* [[[$block findInst $driver] getMaster] getName]]} {
        error "eco macro clocks: the clock pin [get_full_name $pin] has no buffer driving it"
      }
      dict set drivers $driver pins [get_full_name $pin] $loads
      dict set pin_objects [get_full_name $pin] $pin
    }
  }
  if {[dict size $drivers] == 0} {
    error "eco macro clocks: no macro clock pins"
  }

  set channel [open $out/reports/eco_macro_clocks_$corner.txt w]
  puts $channel "# corner $corner; registers: earliest and latest late arrival, earliest and latest early arrival (ps)"
  puts $channel [format "registers %.2f %.2f %.2f %.2f" [lindex $late 0] [lindex $late end] [lindex $early 0] [lindex $early end]]
  puts $channel "# driver, its flavour, macro clock pin, late and early arrival, worst setup and hold slack of the macro, clock slew (ps)"
  dict for {driver entry} $drivers {
    set inst [$block findInst $driver]
    set master [$inst getMaster]

    # a buffer that drives registers beside its macros would move them too, so it is read as it is and kept
    set choices $flavours
    foreach {pin loads} [dict get $entry pins] {
      if {$loads > [dict size [dict get $entry pins]]} {
        set choices [list [flavour_of $inst]]
        puts "eco macro clocks: $driver drives $loads pins on the net of $pin and is kept as it is"
      }
    }
    foreach flavour $choices {
      swap_flavour $inst $flavour
      foreach pin_name [dict keys [dict get $entry pins]] {
        set pin [dict get $pin_objects $pin_name]
        set macro [get_cells -of_objects $pin]
        set data_pins [get_pins -of_objects $macro -filter "direction == input && !is_clock"]
        set setup [expr {min([worst_slack -from $macro -path_delay max], [worst_slack -to $data_pins -path_delay max])}]
        set hold [expr {min([worst_slack -from $macro -path_delay min], [worst_slack -to $data_pins -path_delay min])}]
        puts $channel [format "%s %s %s %.2f %.2f %.2f %.2f %.2f" $driver $flavour $pin_name [clock_arrival $pin max] \
          [clock_arrival $pin min] $setup $hold [get_property $pin slew_max]]
      }
    }
    $inst swapMaster $master
  }
  close $channel
  puts "eco macro clocks table $corner: [dict size $drivers] drivers, [llength $late] registers"
} elseif {$step eq "apply"} {
  source flow/setup.tcl
  read_db $out/6_lanes.odb
  set block [ord::get_db_block]

  # readings by driver, flavour, pin and corner
  set table {}
  set registers {}
  foreach corner $corners {
    set channel [open $out/reports/eco_macro_clocks_$corner.txt]
    while {[gets $channel line] >= 0} {
      if {[string match #* $line]} continue

      # split on blanks, since the names hold backslashes that a list would take as escapes
      set fields [regexp -all -inline {\S+} $line]
      if {[lindex $fields 0] eq "registers" && [llength $fields] == 5} {
        dict set registers $corner [lrange $fields 1 end]
        continue
      }
      if {[llength $fields] != 8} {
        error "eco macro clocks: unparsed line in the $corner table: $line"
      }
      lassign $fields driver flavour pin late early setup hold slew
      foreach value [lrange $fields 3 end] {
        if {![string is double -strict $value]} {
          error "eco macro clocks: unparsed line in the $corner table: $line"
        }
      }
      dict set table $driver $flavour $pin $corner [list $late $early $setup $hold $slew]
    }
    close $channel
    if {![dict exists $registers $corner]} {
      error "eco macro clocks: no register range in the $corner table"
    }
  }

  # how far a pin's arrivals lie inside the window that keeps the skew within core_skew, negative outside it
  proc margin {readings} {
    set least 1e9
    foreach corner $::corners {
      lassign [dict get $::registers $corner] late_first late_last early_first early_last
      lassign [dict get $readings $corner] late early
      set least [expr {min($least, $late - ($late_last - $::core_skew), $late_first + $::core_skew - $late,
        $early - ($early_last - $::core_skew), $early_first + $::core_skew - $early)}]
    }
    return $least
  }

  # a flavour is open to a driver where every macro path keeps its slack floor and the clock pin its slew ceiling
  proc allowed {pins current flavour} {
    dict for {pin readings} [dict get $pins $flavour] {
      foreach corner $::corners {
        lassign [dict get $readings $corner] late early setup hold slew
        lassign [dict get $pins $current $pin $corner] - - setup_before hold_before slew_before
        if {$setup < min($setup_before, $::slack_floor) || $hold < min($hold_before, $::slack_floor)
            || $slew > max($slew_before, $::slew_ceiling)} {
          return 0
        }
      }
    }
    return 1
  }

  proc skew {choice} {
    set figures {}
    foreach corner $::corners {
      lassign [dict get $::registers $corner] late_first late_last early_first early_last
      dict for {driver flavour} $choice {
        dict for {pin readings} [dict get $::table $driver $flavour] {
          lassign [dict get $readings $corner] late early
          set late_first [expr {min($late_first, $late)}]
          set late_last [expr {max($late_last, $late)}]
          set early_first [expr {min($early_first, $early)}]
          set early_last [expr {max($early_last, $early)}]
        }
      }
      lappend figures [expr {max($late_last - $late_first, $early_last - $early_first)}]
    }
    return $figures
  }

  # outside the window a driver takes the flavour that brings its pins furthest in, inside it keeps its own
  set before {}
  set choice {}
  set swaps 0
  dict for {driver pins} $table {
    set inst [$block findInst $driver]
    set current [flavour_of $inst]
    dict set before $driver $current
    set pick $current
    set pick_margin 1e9
    dict for {pin readings} [dict get $pins $current] {
      set pick_margin [expr {min($pick_margin, [margin $readings])}]
    }
    foreach flavour $flavours {
      if {$flavour eq $current || ![dict exists $pins $flavour] || ![allowed $pins $current $flavour]} continue
      set least 1e9
      dict for {pin readings} [dict get $pins $flavour] {
        set least [expr {min($least, [margin $readings])}]
      }
      if {$pick_margin < 0.0 && $least > $pick_margin + 0.1} {
        set pick $flavour
        set pick_margin $least
      }
    }
    dict set choice $driver $pick
    if {$pick ne $current} {
      swap_flavour $inst $pick
      incr swaps
      puts [format "eco macro clocks: %s %s to %s, %.1f ps inside the window" $driver $current $pick $pick_margin]
    }
  }
  foreach corner $corners {
    set setup_least 1e9
    set hold_least 1e9
    set slew_most 0.0
    dict for {driver flavour} $choice {
      dict for {pin readings} [dict get $table $driver $flavour] {
        lassign [dict get $readings $corner] - - setup hold slew
        set setup_least [expr {min($setup_least, $setup)}]
        set hold_least [expr {min($hold_least, $hold)}]
        set slew_most [expr {max($slew_most, $slew)}]
      }
    }
    puts [format "eco macro clocks %s: worst macro setup %.1f ps, hold %.1f ps, clock pin slew %.1f ps after" \
      $corner $setup_least $hold_least $slew_most]
  }
  puts [format "eco macro clocks: %d swaps, core_clk skew with the macros %s ps before and %s ps after at %s, as read pin by pin" \
    $swaps [join [lmap figure [skew $before] {format %.1f $figure}] /] \
    [join [lmap figure [skew $choice] {format %.1f $figure}] /] [join $corners /]]
  write_db $out/6_macro_clocks.odb
} else {
  error "eco macro clocks: MACRO_STEP is $step"
}
