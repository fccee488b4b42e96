# pin arrival of tx lane bits and of tx_fclk, split into tree, output cell, port buffer and pin wire, for the four
# cases of a bit (tx_clk edge, data edge). run as
# TX_DB=... TX_SPEF=... TX_CORNER=SS|TT|FF TX_OUT=... openroad -no_init -exit -threads 1 tx_window.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(TX_CORNER)
set out $::env(TX_OUT)

read_db $::env(TX_DB)
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${version}
  }
}
foreach name {fakeram_256x64 fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$name.lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
if {[info exists ::env(TX_SPEF)] && $::env(TX_SPEF) ne ""} {
  read_spef $::env(TX_SPEF)
  set parasitics "extracted"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# stage of a path point by its instance
proc stage_of {name} {
  if {[regexp {/u_(clock_invert|select)/} $name]} {
    return cell
  } elseif {[regexp {^output\d+/} $name]} {
    return buffer
  } elseif {[regexp {^tx_(lane\d+\[\d+\]|fclk)$} $name] && ![regexp {/} $name]} {
    return pin
  }
  return tree
}

# data and clock halves of one report, each as tree, cell, buffer and pin wire delays and the arrival
proc split_report {text} {
  set parts {data {tree 0.0 cell 0.0 buffer 0.0 pin 0.0} clock {tree 0.0 cell 0.0 buffer 0.0 pin 0.0}}
  set half data
  set seen 0
  foreach line [split $text \n] {
    if {[regexp {clock tx_fclk \((rise|fall) edge\)} $line]} {
      set half clock
      continue
    }
    if {[regexp {data arrival time} $line] || [regexp {clock uncertainty} $line]} continue
    if {![regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+[v^]\s+(\S+)} $line -> delay time name]} continue
    set stage [stage_of $name]
    if {$name eq "tx_clk"} {
      set stage tree
    }
    set sums [dict get $parts $half]
    dict set sums $stage [expr {([dict exists $sums $stage] ? [dict get $sums $stage] : 0.0) + $delay}]
    dict set sums arrival $time
    dict set parts $half $sums
    incr seen
  }
  if {$seen == 0} {
    error "no path points in report"
  }
  return $parts
}

# the clock edge follows from the pin of the select that the case passes, A2 directly or B2 through the inverter,
# and the data edge
proc path_parts {port edge transition min_max} {
  set buffer [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets $port] -filter "direction == output"]]]
  set select [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $buffer/A]] -filter "direction == output"]]]
  set direct [expr {$edge eq $transition}]
  set through [get_pins $select/[expr {$direct ? "A2" : "B2"}]]
  set to [expr {$transition eq "rise" ? "-rise_to" : "-fall_to"}]
  sta::redirect_string_begin
  set failed [catch {report_checks -through $through $to [get_ports $port] -path_delay $min_max -format full_clock_expanded -digits 4} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  set parts [split_report $text]
  if {$edge eq "fall"} {
    foreach half {data clock} {
      dict set parts $half arrival [expr {[dict get $parts $half arrival] - 500.0}]
    }
  }
  return $parts
}

set bits [expr {[info exists ::env(TX_BITS)] ? $::env(TX_BITS) : [lmap port [get_ports tx_lane*] {get_full_name $port}]}]
set channel [open $out w]
puts $channel "$corner, [file tail $::env(TX_DB)], parasitics $parasitics"
puts $channel "window: a bit may arrive at most 30 ps after and 52 ps before its tx_fclk edge (late data against early tx_fclk, early data against late tx_fclk)"
puts $channel [format "%-14s %-5s %-4s %-5s %7s %7s %7s %7s %8s   %7s %7s %7s %7s %8s  %7s" \
  bit clock data check tree cell buffer wire arrival fc_tree fc_cell fc_buf fc_wire fc_arr offset]
set worst {}
set failures 0
foreach port $bits {
  foreach {edge transition} {rise rise rise fall fall fall fall rise} {
    foreach min_max {max min} {
      if {[catch {path_parts $port $edge $transition $min_max} parts]} {
        puts $channel "$port $edge $transition $min_max: $parts"
        incr failures
        continue
      }
      set data [dict get $parts data]
      set clock [dict get $parts clock]
      set offset [expr {[dict get $data arrival] - [dict get $clock arrival]}]
      set row [format "%-14s %-5s %-4s %-5s %7.1f %7.1f %7.1f %7.1f %8.1f   %7.1f %7.1f %7.1f %7.1f %8.1f  %+7.1f" \
        $port $edge $transition [expr {$min_max eq "max" ? "setup" : "hold"}] \
        [dict get $data tree] [dict get $data cell] [dict get $data buffer] [dict get $data pin] [dict get $data arrival] \
        [dict get $clock tree] [dict get $clock cell] [dict get $clock buffer] [dict get $clock pin] [dict get $clock arrival] $offset]
      puts $channel $row
      set key "$edge $transition $min_max"
      if {![dict exists $worst $key] || ($min_max eq "max" ? $offset > [lindex [dict get $worst $key] 0] : $offset < [lindex [dict get $worst $key] 0])} {
        dict set worst $key [list $offset $port]
      }
    }
  }
}
puts $channel "\nworst by case (clock edge, data edge, check): offset from tx_fclk, bit"
dict for {key value} $worst {
  puts $channel [format "%-18s %+7.1f ps  %s" $key {*}$value]
}
close $channel
if {$failures > 0 || [dict size $worst] == 0} {
  puts "tx window: $failures cases could not be timed"
  exit 1
}
