set out $::env(FLOW_OUT)
set design [expr {[info exists ::env(SCAN_DESIGN)] ? $::env(SCAN_DESIGN) : "$out/4_scan.odb"}]
set chain_file [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : "$out/reports/scan_chains.txt"}]
set work [expr {[info exists ::env(SCAN_WORK)] ? $::env(SCAN_WORK) : "build/scan/flush"}]
set cells $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
file mkdir $work

# chain lengths as stitched
set lengths [dict create]
set file [open $chain_file]
foreach line [split [read $file] \n] {
  if {[regexp {^chain ([0-9]+) flops ([0-9]+) } $line -> chain flops]} {
    dict set lengths $chain $flops
  }
}
close $file
if {[dict size $lengths] != 16} {
  error "$chain_file lists [dict size $lengths] chains, expected 16"
}

read_db $design
set block [ord::get_db_block]
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flop_count
  }
}
if {[tcl::mathop::+ {*}[dict values $lengths]] != $flop_count} {
  error "$chain_file holds [tcl::mathop::+ {*}[dict values $lengths]] flops, the netlist $flop_count"
}

# The kit models only the RVT flavour, which has the same function as LVT and SLVT. Every scan input is delayed by
# 1 ns after its driver: the cell models have no delays, so a flop whose clock passes more zero-delay buffers would
# otherwise take its neighbour's new value in the same edge.
write_verilog $work/netlist.v
set file [open $work/netlist.v]
set lines [split [regsub -all {_ASAP7_75t_(L|SL)\M} [read $file] _ASAP7_75t_R] \n]
close $file
set delayed {}
set scan_pin ""
set shifted {}
foreach line $lines {
  if {[regexp {^ (\S+) } $line -> master]} {
    switch -glob $master {
      SDF* {set scan_pin SI}
      DLL* {set scan_pin D}
      default {set scan_pin ""}
    }
  }
  if {$scan_pin ne "" && [regexp [format {\.%s\((\\\S+ |[^()\s]+)\)} $scan_pin] $line -> net]} {
    set wire scan_delayed_[llength $delayed]
    lappend delayed "  assign #1 $wire = $net;"
    set line [string map [list ".$scan_pin\($net\)" ".$scan_pin\($wire\)"] $line]
  }
  lappend shifted $line
}
set file [open $work/netlist_shift.v w]
foreach line $shifted {
  if {$line eq "endmodule"} {
    puts $file [join $delayed \n]
  }
  puts $file $line
}
close $file
set scan_inputs 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] || [string match DLL* [[$inst getMaster] getName]]} {
    incr scan_inputs
  }
}
if {[llength $delayed] != $scan_inputs} {
  error "delayed [llength $delayed] scan inputs in the netlist, the database has $scan_inputs"
}

set plusargs {}
dict for {chain flops} $lengths {
  lappend plusargs +length$chain=$flops
}

set models [list $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $cells/asap7sc7p5t_OA_RVT_TT_201020.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $cells/empty.v {*}[glob sim/models/*.sv]]

if {[catch {exec timeout 900 iverilog -g2012 -s scan_flush -o $work/flush.vvp \
      scripts/scan_flush.sv $work/netlist_shift.v {*}$models >& $work/iverilog.log} message]} {
  puts [exec tail -20 $work/iverilog.log]
  error "iverilog failed: $message"
}
set status [catch {exec timeout 900 vvp -n $work/flush.vvp {*}$plusargs >& $work/vvp.log} message]
set file [open $work/vvp.log]
set log [read $file]
close $file

set passed 0
set chains_clean 0
set scan_en_held 0
foreach line [split $log \n] {
  if {[regexp {^scan flush: scan_en high at ([0-9]+) of ([0-9]+) shift edges$} $line -> high edges]} {
    puts $line
    set scan_en_held [expr {$edges > 0 && $high == $edges}]
  }
  if {[regexp {^scan chain ([0-9]+): length ([0-9]+), ([0-9]+) bits checked, ([0-9]+) errors$} $line -> chain flops bits count]} {
    puts $line
    if {$count == 0 && $bits > 0 && $flops == [dict get $lengths $chain]} {
      incr chains_clean
    }
  } elseif {[string match {scan chain *} $line]} {
    puts $line
  }
  if {$line eq "scan flush: PASS"} {
    set passed 1
  }
}
if {$status != 0 || !$passed || $chains_clean != 16 || !$scan_en_held} {
  puts [exec tail -5 $work/vvp.log]
  error "scan flush failed: $chains_clean of 16 chains shift clean, scan_en [expr {$scan_en_held ? {held} : {not held}}] high"
}
puts "scan flush: all 16 chains shift clean with scan_en high"
