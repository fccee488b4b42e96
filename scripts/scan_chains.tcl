set design $::env(SCAN_DB)
set description $::env(SCAN_DESCRIPTION)

read_db $design
set block [ord::get_db_block]

# test clock as the shift constraints give it
set channel [open constraints/shift/clocks.sdc]
set shift_clocks [read $channel]
close $channel
if {![regexp {create_clock -name (\S+) -period (\S+) \[get_ports (\S+)\]} $shift_clocks -> test_clock period test_port]} {
  error "no test clock in constraints/shift/clocks.sdc"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# functional clock tree and active edge of a scan element, traced back to its scan clock mux
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted [string match SDFL* [master_of $inst]]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    if {[regexp {^u_clocks/u_([a-z]+)_clock_mux/u_mux$} [$driver getName] -> domain]} {
      return [list ${domain}_clk [expr {$inverted ? "fall" : "rise"}]]
    }
    switch -glob [master_of $driver] {
      BUF* - HB* {set net [[$driver findITerm A] getNet]}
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

# next scan element after a net: an SI pin, the D pin of a lockup latch or a scan_out port, through buffers and
# inverters, which hold repair adds on the links
proc next_element {net} {
  set found {}
  set front [list [list $net 0]]
  set seen {}
  while {[llength $front]} {
    set next_front {}
    foreach entry $front {
      lassign $entry net inversions
      if {[dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName] $inversions]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [master_of $inst]
        if {[string match SDF* $master] && $pin eq "SI"} {
          lappend found [list flop $inst $inversions]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
          lappend found [list latch $inst $inversions]
        } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
          lappend next_front [list [[$inst findITerm Y] getNet] $inversions]
        } elseif {[string match INV* $master] && $pin eq "A"} {
          lappend next_front [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
        }
      }
    }
    set front {}
    foreach entry $next_front {
      if {[lindex $entry 0] ne "NULL"} {
        lappend front $entry
      }
    }
  }
  return $found
}

set flop_total 0
foreach inst [$block getInsts] {
  if {[string match SDF* [master_of $inst]]} {
    incr flop_total
  }
}

# each chain from its scan_in port; the flops drive the chain from QN, so every flop inverts
set chains {}
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    lappend ports $index
  }
}
set traced 0
set lines {}
foreach index [lsort -integer $ports] {
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  if {$net eq "NULL"} {
    error "scan_in\[$index\] is unconnected"
  }
  set parity 0
  set elements {}
  set domains {}
  set latches {}
  set flops 0
  set previous_domain ""
  set scan_out ""
  while {$scan_out eq ""} {
    set found [next_element $net]
    if {[llength $found] != 1} {
      error "chain $index forks or ends after [llength $elements] elements: [llength $found] successors"
    }
    lassign [lindex $found 0] kind object inversions
    set parity [expr {($parity + $inversions) % 2}]
    switch $kind {
      port {
        set scan_out $object
      }
      flop {
        set domain [clock_domain $object]
        if {$domain ne $previous_domain} {
          lappend domains [join $domain]
          set previous_domain $domain
        }
        lappend elements [format "  %-5s %-6d %-8s %-4s %d  %s" flop $flops {*}$domain $parity [string map {\\ {}} [$object getName]]]
        incr flops
        set net [[$object findITerm QN] getNet]
        set parity [expr {1 - $parity}]
      }
      latch {
        # a lockup latch is transparent while its clock is low
        lassign [clock_domain $object] clock edge
        set domain [list $clock [dict get {rise low fall high} $edge]]
        lappend latches [$object getName]
        lappend elements [format "  %-5s %-6s %-8s %-4s %d  %s" latch - {*}$domain $parity [string map {\\ {}} [$object getName]]]
        set net [[$object findITerm Q] getNet]
      }
    }
    if {$net eq "NULL"} {
      error "chain $index ends unconnected after [llength $elements] elements"
    }
  }
  if {$scan_out ne "scan_out\[$index\]"} {
    error "chain from scan_in\[$index\] ends at $scan_out"
  }
  incr traced $flops
  lappend chains [list $index $flops [llength $latches] $parity $domains]
  lappend lines "" "chain $index scan_in\[$index\] scan_out\[$index\] length $flops lockup_latches [llength $latches]\
    inverting $parity domains [join $domains ,]"
  lappend lines "  kind  bit    clock    edge inv  instance"
  lappend lines {*}$elements
  puts "scan chain $index: $flops flops, [llength $latches] lockup latches, [join $domains {, }]"
}
if {$traced != $flop_total} {
  error "the chains hold $traced scan flops, the database $flop_total"
}

# description for test generation
set resets [lsort [lmap bterm [$block getBTerms] {expr {[string match *_rst_n [$bterm getName]] ? [$bterm getName] : [continue]}}]]
set channel [open $description w]
puts $channel "# scan chains of mdm, traced by scripts/scan_chains.tcl from [file tail $design]"
puts $channel ""
puts $channel "test_mode scan_mode 1"
puts $channel "shift scan_en 1"
puts $channel "capture scan_en 0"
puts $channel "test_clock $test_port period_ps $period"
puts $channel "resets [join $resets] held 1 while shifting"
puts $channel "chains [llength $chains] flops $flop_total"
puts $channel ""
puts $channel "# bit counts from scan_in, so bit 0 takes the first value shifted in. Every flop drives the chain from QN,"
puts $channel "# and inv is 1 where the value at a flop's SI is the inverse of the value shifted in at scan_in. Edge is the"
puts $channel "# flop's active edge of the test clock through its own functional tree"
puts $channel ""
puts $channel [format "%-6s %-13s %-14s %7s %8s %9s  %s" chain scan_in scan_out length lockups inverting domains]
foreach chain $chains {
  lassign $chain index flops latch_count parity domains
  puts $channel [format "%-6d %-13s %-14s %7d %8d %9d  %s" $index scan_in\[$index\] scan_out\[$index\] $flops $latch_count $parity [join $domains ,]]
}
puts $channel [join $lines \n]
close $channel
puts "scan description: [llength $chains] chains, $traced flops, $description"
