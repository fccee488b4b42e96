source flow/setup.tcl
set out $::env(FLOW_OUT)

read_db $::env(CTS_INPUT)
source $platform/setRC.tcl
set block [ord::get_db_block]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M2-M7
read_sdc constraints/func.sdc

# clock wires are routed on M5 and above, so they are estimated there rather than at the platform's mean
set_wire_rc -clock -layer M5

# macros clocked straight from a root net leave the tree here and are hung on it once it is built, so that they are
# clocked from the register tree instead of a macro tree of their own. macros behind a group gate stay on the tree
set macro_pins {}
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]]} continue
    set driver ""
    foreach term [[$iterm getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
      dict lappend macro_gates [$driver getName] $iterm
    } else {
      lappend macro_pins $iterm
    }
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}
puts "macro clock pins off the tree: [llength $macro_pins], macro group gates: [dict size $macro_gates]"

# gates with a large fan-out or with macros behind them are sized up, which shortens their branches and the delay
# that balancing adds to the others
foreach inst [$block getInsts] {
  if {![string match ICGx1_* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[llength [[[$inst findITerm GCLK] getNet] getITerms]] > 64 || [dict exists $macro_gates $name]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
  }
}

# clock gates and scan muxes in the fast flavour, drive kept
foreach inst [$block getInsts] {
  if {[regexp {^(ICGx[0-9a-zA-Z]+_ASAP7_75t)_[RL]$} [[$inst getMaster] getName] -> stem]} {
    $inst swapMaster [[ord::get_db] findMaster ${stem}_SL]
  }
}
set mux_places {}
set driver_places {}
foreach domain {core rx tx emu apb} {
  set mux [$block findInst u_clocks/u_${domain}_clock_mux/u_mux]
  dict set mux_places $domain [$mux getLocation]
  $mux swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
}

# each scan mux drives one buffer beside it, which becomes the root of its tree. the tree builder copies the driver of
# a root net to part its macro and register sinks, and a copy of the emu_clk mux put the clock on a second mux
# whatever its dont_touch, so the copy must be of a buffer
foreach domain {core rx tx emu apb} {
  set mux [$block findInst u_clocks/u_${domain}_clock_mux/u_mux]
  set root_net [[$mux findITerm Y] getNet]
  [$mux findITerm Y] disconnect
  set entry_net [odb::dbNet_create $block ${domain}_clock_entry]
  $entry_net setSigType CLOCK
  [$mux findITerm Y] connect $entry_net
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] ${domain}_clock_driver]
  lassign [$mux getLocation] x y
  $driver setLocation $x [expr {$y < 10000 ? $y + 270 : $y - 270}]
  $driver setPlacementStatus PLACED
  dict set driver_places $domain [$driver getLocation]
  [$driver findITerm A] connect $entry_net
  [$driver findITerm Y] connect $root_net
}

# lane cells leave the trees and get trunks of their own
source [file dirname [info script]]/clock_trunks.tcl
set lane_pins [lane_groups]

# core_clk gets its own trunk and taps, and the tree builder builds the leaves below them and every other clock
source [file dirname [info script]]/core_tree.tcl
set tree_nets [build_core_tree]
foreach domain {rx tx emu apb} {
  lappend tree_nets {*}[domain_nets $domain]
}

# trees
# the tree takes no non-default rule, because timing repair after it can stop on the rule's wires (ODB-0445)
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 50 -distance_between_buffers 60 \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load -clk_nets [join [lmap net $tree_nets {$net getName}] " "]

report_clock_muxes

# the tree builder moves each scan mux and its driver to the middle of the sinks, which leaves the clock port driving
# a long wire. both go back beside the pin
foreach domain {core rx tx emu apb} {
  set mux [$block findInst u_clocks/u_${domain}_clock_mux/u_mux]
  $mux setLocation {*}[dict get $mux_places $domain]
  $mux setPlacementStatus FIRM
  set driver [$block findInst ${domain}_clock_driver]
  $driver setLocation {*}[dict get $driver_places $domain]
  $driver setPlacementStatus PLACED
}

# the rx gates sit beside the mux, so they hang on its driver instead of two tree levels, and the balancing chain
# of the ungated rx registers goes
set rx_root [[[$block findInst rx_clock_driver] findITerm Y] getNet]
foreach inst [lindex [tree_cells $rx_root] 0] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $rx_root
  }
}
set removed 1
while {$removed} {
  set removed 0
  foreach inst [lindex [tree_cells $rx_root] 0] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output_net [[$inst findITerm Y] getNet]
    if {$output_net eq "NULL"} {
      odb::dbInst_destroy $inst
      set removed 1
    } elseif {[llength [$output_net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      set removed 1
    }
  }
}
foreach inst [lindex [tree_cells $rx_root] 0] {
  if {[string match delaybuf_* [$inst getName]]} {
    remove_buffer $inst
  }
}
foreach inst [lindex [tree_cells $rx_root] 0] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set loads [lsearch -all -inline -not [[[$inst findITerm GCLK] getNet] getITerms] [$inst findITerm GCLK]]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    remove_buffer [[lindex $loads 0] getInst]
  }
}

set lane_taps [dict merge [build_trunk rx $lane_pins] [build_trunk tx $lane_pins]]

# tx output stages and port buffers
# a lane is checked against tx_fclk with no common-path credit, and each cell of the path reads about 17% apart
# between the early and the late path at the slow corner (derates and pin capacitance ranges), so the output cells
# and port buffers take the fast flavour to shorten the path. tx_fclk's cell takes the same cells as a lane
set tx_select_master AO22x2_ASAP7_75t_SL
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_transmit/(g_lane.*\.u_out|u_fclk)/u_select$} $name]} {
    $inst swapMaster [[ord::get_db] findMaster $tx_select_master]
  } elseif {[regexp {^u_transmit/(g_lane.*\.u_out|u_fclk)/u_clock_invert$} $name]} {
    $inst swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_SL]
  }
}
foreach bterm [$block getBTerms] {
  if {![string match tx_lane* [$bterm getName]] && [$bterm getName] ne "tx_fclk"} continue
  set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  $buffer setDoNotTouch 0
  $buffer swapMaster [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
  $buffer setDoNotTouch 1
}

# the new clock cells are legalized before the tree is measured, since later moves would shift its arrivals
detailed_placement

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement

balance_taps [lsearch -all -inline -regexp [dict keys $lane_taps] {^rx_lane\d_(rise|fall)$}]

# tx taps on the mean of both edges, since the cells pass both, and by drive alone, since a delay buffer widens the
# gap between the early and the late path by about a sixth of its delay. fclk_offset (ps) puts tx_fclk's cell after the
# lanes, between the bits that leave directly and those that leave through the inverter. the clock is data at these
# cells, so a slow tap edge slows the cell and the limit is tighter
set fclk_offset 10.0
set tap_slew_limit 30.0
balance_taps [lsearch -all -inline -glob [dict keys $lane_taps] tx_*] [dict create tx_fclk_all $fclk_offset] both_arrival {^$}
set tap_slew_limit 40.0

# long tree nets are split now and again once the macros are hung, since their far pins would miss the clock slew
# limit once routed
set fixed_drivers {^((rx|tx)_(trunk|lane|fclk)|\w+_clock_driver$|core_tree_0$|core_tree_[1-3]_)}
split_slow_nets 45.0 $fixed_drivers [dict keys $macro_gates]

# repair once cloned the emu_clk scan mux, which put the clock on a data net with 740 ps of slew
set_dont_touch [get_cells -hierarchical *_clock_mux/*]

# mean register arrival on core_clk at the slow corner
set total 0.0
set count 0
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
set register_arrival [expr {$total / $count}]
puts [format "core_clk mean register arrival %.1f ps over %d registers" $register_arrival $count]

# core_clk tree nets above the gates, with their arrival and place
set taps {}
foreach net [lindex [upper_tree [$block findNet core_clock]] 0] {
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [regexp {^clkbuf_(delay|setup)_} [$driver getName]]} continue
  lassign [$driver getLocation] x y
  lappend taps [list [$net getName] [get_property [get_pins [$driver getName]/Y] arrival_max_rise] $x $y]
}
puts "core_clk tree nets to hang macros on: [llength $taps]"

# a pin goes on the nearby tree net whose arrival puts its macro about 30 ps ahead of the registers, which cuts the
# hold padding on the macro inputs. lead is the delay from that net to the macro pin
proc hang {iterm lead} {
  global taps register_arrival block
  lassign [[$iterm getInst] getLocation] x y
  set target [expr {$register_arrival - 30.0 - $lead}]
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap tap_net arrival tap_x tap_y
    set cost [expr {abs($arrival - $target) + 0.2 * (abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]
    if {$cost < $best_cost} {
      set best [list $tap_net $arrival]
      set best_cost $cost
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [$block findNet [lindex $best 0]]
  return [lindex $best 1]
}

proc arrival_of {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

set tap_arrival {}
foreach iterm $macro_pins {
  dict set tap_arrival $iterm [hang $iterm 5.0]
}

# a group gate moves to an earlier tree net by the advance measured through it and its own tree
dict for {name pins} $macro_gates {
  set clock_pin [[$block findInst $name] findITerm CLK]
  set latest 0.0
  foreach iterm $pins {
    set latest [expr {max($latest, [arrival_of $iterm])}]
  }
  hang $clock_pin [expr {$latest - [arrival_of $clock_pin]}]
}

# direct pins again with the advance as measured
estimate_parasitics -placement
foreach iterm $macro_pins {
  hang $iterm [expr {[arrival_of $iterm] - [dict get $tap_arrival $iterm]}]
}

split_slow_nets 45.0 $fixed_drivers [dict keys $macro_gates]
detailed_placement
estimate_parasitics -placement

set channel [open $out/reports/macro_clocks.txt w]
puts $channel [format "%-60s %10s %10s" pin arrival_ps ahead_ps]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]]} continue
    set arrival [arrival_of $iterm]
    puts $channel [format "%-60s %10.1f %10.1f" [$inst getName]/[[$iterm getMTerm] getName] $arrival [expr {$register_arrival - $arrival}]]
  }
}
close $channel
puts [exec cat $out/reports/macro_clocks.txt]

# setup, then hold with margin at both corners, without adding SLVT
# the lanes are compared with tx_fclk through the output cells, where the clock is the data, so repair leaves them out.
# they are judged with one corner loaded, because two corners in one session mix the generated clock's latency
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_false_path -to [get_ports tx_lane*]
repair_timing -setup -setup_margin 5 -max_passes 100 -max_iterations 1000 -skip_gate_cloning

# the platform's *xp* pattern also bars the HB delay cells, which give hold repair the most delay for their area
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R}]
# setup reads about 50 ps worse at global route than here, so hold buffers keep that much setup slack clear
repair_timing -hold -hold_margin 10 -setup_margin 50 -max_iterations 2000
unset_path_exceptions -to [get_ports tx_lane*]
global_connect
# no optimize_mirroring after the tree: it turns a few neighbouring flops either way between two runs at one
# thread count, and the runs then differ (run r26's trials t21 and t22)
detailed_placement
check_placement -verbose

# nets named like an instance
# the SPEF reader takes the nodes of a net named like an instance for pins of the instance (STA-1652), which left 545
# clock nets of r13 without all their parasitics. the trunks and splits name each new net after its buffer, since the
# stage finds the taps by those names, so such nets get a suffix here, once the stage is done with them
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] eq "NULL"} continue
  $net rename [$net getName]_net
  incr renamed
}
puts "nets renamed apart from instances: $renamed"

write_db $out/5_1_cts.odb

estimate_parasitics -placement
set stage cts
source flow/report_stage.tcl

report_clock_muxes
report_tx_outputs $out/reports/tx_output_clocks.txt
