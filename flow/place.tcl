source flow/setup.tcl
set out $::env(FLOW_OUT)

read_db $out/3_pdn.odb
source $platform/setRC.tcl
set block [ord::get_db_block]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M2-M7

source flow/scan_swap.tcl
global_connect

read_sdc constraints/func.sdc

# the netlist has one tie cell of each kind
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# buffer_ports skips inputs under case analysis
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
foreach port {scan_mode scan_en} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [[[$block findBTerm $port] getNet] getName] -buffer_name input_$port
}

# tx port buffers
# the fast buffer's rise and fall differ least, which keeps the lanes' two data edges close to tx_fclk's. the
# buffers keep their cells through every repair, and get their supplies first, since global_connect skips a cell
# marked dont_touch. the output stages stay free, since the tree stage moves their clock pins
global_connect
foreach bterm [$block getBTerms] {
  if {![string match tx_lane* [$bterm getName]] && [$bterm getName] ne "tx_fclk"} continue
  set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  $buffer swapMaster [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
  set_dont_touch [get_cells [$buffer getName]]
}

global_placement -density 0.60 -pad_left 1 -pad_right 1

# tx output stages at their pins
# the placer left some lane output cells 70 to 95 um from their port buffers and some buffers 50 to 85 um from their
# pins, and the cell-to-buffer wire alone put a lane 115 ps behind tx_fclk at the slow corner. each port buffer and
# every cell of its output stage, flops included, move beside the pin and are legalized there, so every lane and
# tx_fclk drive their pins the same way
set stage_cells {}
foreach inst [$block getInsts] {
  if {[string match u_transmit/*u_out/* [$inst getName]] || [string match u_transmit/u_fclk/* [$inst getName]]} {
    dict lappend stage_cells [file dirname [$inst getName]] $inst
  }
}
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match tx_lane* [$bterm getName]] && [$bterm getName] ne "tx_fclk"} continue
  set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set stage [file dirname [[$iterm getInst] getName]]
    }
  }
  set pin [$bterm getBBox]
  set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - 300)}]
  foreach inst [list $buffer {*}[dict get $stage_cells $stage]] {
    $inst setLocation $x $y
    incr moved
  }
}
puts "tx output stage cells moved to their pins: $moved"

# rx capture flops at their pins
# the placer drew the capture flops toward the receive logic, up to 90 um from their pins, and the start bits'
# flops furthest (run r26: lane 5's at y = 76 um, its pins at 121 to 142 um), so each lane's taps drove 17 flops
# spread over 50 to 84 um, and the lanes' capture clocks reached 188.5 ps at the slow corner and spread by up to
# 24 ps within a lane. each bit's input buffer, its two capture flops, the inverter after the falling-edge flop and
# the flop behind it move beside the bit's pin and are legalized there
set lane_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_receive/g_lane\\?\[(\d+)\\?\]\.u_lane/(fall_capture|odd_beat|even_beat)\\?\[(\d+)\\?\]} \
         [$inst getName] -> lane kind bit]} {
    dict lappend lane_cells "rx_lane$lane\[$bit\]" $inst
    if {$kind eq "even_beat"} {
      set driver [[[$inst findITerm D] getNet] getFirstOutput]
      if {[string match INV* [[[$driver getInst] getMaster] getName]]} {
        dict lappend lane_cells "rx_lane$lane\[$bit\]" [$driver getInst]
      }
    }
  }
}
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match rx_lane* [$bterm getName]]} continue
  if {![dict exists $lane_cells [$bterm getName]] || [llength [dict get $lane_cells [$bterm getName]]] != 4} {
    error "rx capture cells of [$bterm getName] not found"
  }
  set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  set pin [$bterm getBBox]
  set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - 300)}]
  foreach inst [list $buffer {*}[dict get $lane_cells [$bterm getName]]] {
    $inst setLocation $x $y
    incr moved
  }
}
puts "rx capture cells moved to their pins: $moved"

# tx_clk scan mux at its pin
# the lane taps sit along the east edge beside the tx_clk pin, but the placer can draw the mux towards the tx logic
# inside the block, and the lanes read the longer trunk, derated, against tx_fclk. the other muxes stay where the
# placer puts them, nearer their gated registers, which set their insertion
set mux [$block findInst u_clocks/u_tx_clock_mux/u_mux]
set bterm [$block findBTerm tx_clk]
if {$mux eq "NULL" || $bterm eq "NULL"} {
  error "tx_clk scan mux or clock pin not found"
}
set connected 0
foreach iterm [$mux getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] eq [$bterm getNet]} {
    set connected 1
  }
}
if {!$connected} {
  error "[$mux getName] is not on the net of pin tx_clk"
}
set pin [$bterm getBBox]
set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - 2000)}]
set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - 300)}]
$mux setLocation $x $y
puts [format "tx_clk scan mux moved beside its pin at %.1f %.1f um" [expr {$x / 1000.0}] [expr {$y / 1000.0}]]

# scan_en and scan_mode are held constant in this mode, so their case analysis is lifted while the nets are buffered
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {scan_mode scan_en}]
global_connect

# two free sites either side of each scan flop, for the hold buffers that the clock tree stage puts on its D and SI pins
set_placement_padding -masters {SDF*} -left 2 -right 2
detailed_placement

# setup repair at the slow corner
# the lanes are compared with tx_fclk, whose edges reach the ports as data until the tree is built, so they are left out here
set_false_path -to [get_ports tx_lane*]
# SLVT is at its share of the cells, so repair sizes and buffers in LVT and RVT only
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -max_passes 100 -max_iterations 400
unset_path_exceptions -to [get_ports tx_lane*]
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# every supply pin on its net, and each net one connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/4_place.odb

estimate_parasitics -placement
source flow/report_timing.tcl
