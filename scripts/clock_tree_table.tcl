set database $::env(CLOCK_DB)
set spef $::env(CLOCK_SPEF)
set corner_tag [dict get {slow SS typical TT fast FF} $::env(CLOCK_CORNER)]
set report $::env(TREE_REPORT)
set clock_port [expr {[info exists ::env(TREE_CLOCK)] ? $::env(TREE_CLOCK) : "core_clk"}]
set platform $::env(FLOW_HOME)/platforms/asap7

# one corner, func mode
read_db $database
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_${version}
  }
}
foreach name {fakeram_256x64 fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$name.lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
sta::find_timing_paths -path_delay min_max -group_path_count 1

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc arrival {iterm} {
  set value [get_property [sta_pin $iterm] arrival_max_rise]
  if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
    error "no arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $value
}

# stages from a sink back to the port, with the nearest clock gate and the cells on the way
proc trace {iterm} {
  set stages {}
  set gate ""
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend stages [list [$inst getName] $master $driver]
    if {$gate eq "" && [string match ICG* $master]} {
      set gate [$inst getName]
    }
    set input ""
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
        set input $term
      }
    }
    if {[string match *_clock_mux/u_mux [$inst getName]]} break
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    }
    if {$input eq ""} break
    set net [$input getNet]
  }
  return [list $gate $stages]
}

# sinks: register clock pins and macro clock pins on the clock
set sinks {}
foreach pin [all_registers -clock [get_clocks $clock_port] -edge_triggered -clock_pins] {
  lappend sinks [sta::sta_to_db_pin $pin]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set clocks [get_property [sta_pin $iterm] clocks]
    if {[lsearch -exact [lmap clock $clocks {get_full_name $clock}] $clock_port] < 0} continue
    lappend sinks $iterm
  }
}

# group by gate and kind
set groups {}
set records {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set name [$inst getName]/[[$iterm getMTerm] getName]
  lassign [trace $iterm] gate stages
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
  set group [expr {$gate eq "" ? "(ungated)" : $gate}]
  set value [expr {[arrival $iterm]}]
  dict lappend groups "$kind $group" [list $value [llength $stages] $name]
  lappend records [list $value $name $stages]
}

set channel [open $report w]
puts $channel "$clock_port sinks at $corner_tag, func, $database"
puts $channel [format "%-8s %-52s %6s %8s %8s %8s %7s %7s" kind group sinks min_ps mean_ps max_ps stages_min stages_max]
set rows {}
dict for {key members} $groups {
  lassign $key kind group
  set values [lmap member $members {lindex $member 0}]
  set depths [lmap member $members {lindex $member 1}]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  lappend rows [list $kind $group [llength $members] [tcl::mathfunc::min {*}$values] \
    [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
}
foreach row [lsort -real -index 4 $rows] {
  lassign $row kind group count low mean high depth_low depth_high
  puts $channel [format "%-8s %-52s %6d %8.1f %8.1f %8.1f %7d %7d" $kind $group $count $low $mean $high $depth_low $depth_high]
}

# whole clock path of the earliest and the latest register
set registers [lsort -real -index 0 [lsearch -all -inline -not -regexp $records {u_sram|u_macro|fakeram}]]
foreach {label record} [list earliest [lindex $registers 0] latest [lindex $registers end]] {
  lassign $record value name stages
  puts $channel ""
  puts $channel [format "%s register %s at %.1f ps" $label $name $value]
  foreach stage [lreverse $stages] {
    lassign $stage inst_name master output
    lassign [[$output getInst] getLocation] x y
    puts $channel [format "  %-60s %-22s %8.1f ps  (%.1f, %.1f)" $inst_name/[[$output getMTerm] getName] $master [expr {[arrival $output]}] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}
close $channel
puts "clock tree table written to $report"
