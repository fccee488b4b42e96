#!/usr/bin/env tclsh
# tables of the chip integration notes, printed as reStructuredText

proc usage {} {
  puts stderr "usage: integration_tables.tcl pins LEF | chains SCAN_CHAIN_REPORT"
  exit 2
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc list_table {caption header rows} {
  puts ".. list-table:: $caption"
  puts "   :header-rows: 1"
  puts ""
  foreach row [linsert $rows 0 $header] {
    set first 1
    foreach cell $row {
      puts [expr {$first ? "   * - $cell" : "     - $cell"}]
      set first 0
    }
  }
  puts ""
}

proc literal {text} {
  return "``$text``"
}

# signal pins of the LEF, grouped into runs of one port along each edge
proc pin_tables {path} {
  set width ""
  set height ""
  set pin ""
  set pins {}
  foreach line [split [read_text $path] "\n"] {
    if {[regexp {^\s*SIZE (\S+) BY (\S+) ;} $line -> width height]} {
    } elseif {[regexp {^  PIN (\S+)} $line -> pin]} {
      set direction ""
      set use ""
      set shapes {}
    } elseif {$pin eq ""} {
    } elseif {[regexp {^    DIRECTION (\S+) ;} $line -> direction]} {
    } elseif {[regexp {^    USE (\S+) ;} $line -> use]} {
    } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    } elseif {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      lappend shapes [list $layer $x0 $y0 $x1 $y1]
    } elseif {$line eq "  END $pin"} {
      if {$use eq "SIGNAL"} {
        if {[llength $shapes] != 1} {
          error "pin $pin has [llength $shapes] shapes, expected one"
        }
        lappend pins [list $pin [string tolower $direction] {*}[lindex $shapes 0]]
      }
      set pin ""
    }
  }
  if {$width eq "" || [llength $pins] == 0} {
    error "$path holds no macro size or no signal pins"
  }

  # edge and position along it, south to north on west and east, west to east on north and south
  set edges {west east north south}
  foreach edge $edges {
    set placed($edge) {}
  }
  foreach entry $pins {
    lassign $entry name direction layer x0 y0 x1 y1
    if {$x0 == 0} {
      set edge west
      set position [expr {($y0 + $y1) / 2.0}]
    } elseif {abs($x1 - $width) < 0.0005} {
      set edge east
      set position [expr {($y0 + $y1) / 2.0}]
    } elseif {$y0 == 0} {
      set edge south
      set position [expr {($x0 + $x1) / 2.0}]
    } elseif {abs($y1 - $height) < 0.0005} {
      set edge north
      set position [expr {($x0 + $x1) / 2.0}]
    } else {
      error "pin $name lies on no edge"
    }
    lappend placed($edge) [list $position $name $direction $layer]
  }

  set summary {}
  set detail {}
  foreach edge $edges {
    set ordered [lsort -real -index 0 $placed($edge)]
    if {[llength $ordered] == 0} continue
    set layers [lsort -unique [lmap entry $ordered {lindex $entry 3}]]
    set pitch ""
    for {set i 1} {$i < [llength $ordered]} {incr i} {
      set step [expr {[lindex $ordered $i 0] - [lindex $ordered $i-1 0]}]
      if {$pitch eq "" || $step < $pitch} {
        set pitch $step
      }
    }
    if {$pitch ne ""} {
      set pitch [format %.3f $pitch]
    }
    lappend summary [list $edge [join $layers ", "] [llength $ordered] [format %.3f [lindex $ordered 0 0]] \
      [format %.3f [lindex $ordered end 0]] $pitch]

    # runs of one port, with the bit at the lower coordinate first
    set runs {}
    foreach entry $ordered {
      lassign $entry position name direction layer
      if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
      } else {
        set base $name
        set bit ""
      }
      set last [lindex $runs end]
      if {$last ne "" && [lindex $last 0] eq $base && $bit ne "" && [lindex $last 2] ne "" &&
          [lindex $last 1] eq $direction && [lindex $last 3] eq $layer} {
        lset runs end 2 [concat [lindex $last 2] $bit]
        lset runs end 5 $position
      } else {
        lappend runs [list $base $direction $bit $layer $position $position]
      }
    }
    foreach run $runs {
      lassign $run base direction bits layer from to
      if {$bits eq ""} {
        set port [literal $base]
      } elseif {[llength $bits] == 1} {
        set port [literal "$base\[$bits\]"]
      } else {
        set port [literal "$base\[[lindex $bits 0]:[lindex $bits end]\]"]
      }
      lappend detail [list $edge $port [expr {max([llength $bits], 1)}] $direction $layer [format %.3f $from] [format %.3f $to]]
    }
  }

  list_table "Pins by edge" {Edge Layer Pins {First (um)} {Last (um)} {Smallest pitch (um)}} $summary
  list_table "Pin map" {Edge Port Pins Direction Layer {From (um)} {To (um)}} $detail
}

# one row a chain from the header lines of the stitch report
proc chain_table {path} {
  set rows {}
  set flops 0
  set latches 0
  foreach line [split [read_text $path] "\n"] {
    if {[string match "chain *" $line]} {
      if {![regexp {^chain (\d+) flops (\d+) latches (\d+) wire (\d+)(?: gate_changes \d+)? domains (.+)$} $line -> chain count latch wire domains]} {
        error "unparsed chain line: $line"
      }
      set order [lmap domain [split $domains ,] {
        lassign $domain clock edge
        expr {$edge eq "fall" ? "$clock (falling)" : $clock}
      }]
      lappend rows [list $chain [literal "scan_in\[$chain\]"] [literal "scan_out\[$chain\]"] $count $latch [join $order ", "]]
      incr flops $count
      incr latches $latch
    } elseif {![regexp {^  (flop|latch) } $line] && $line ne ""} {
      error "unparsed line: $line"
    }
  }
  if {[llength $rows] == 0} {
    error "$path holds no chains"
  }
  list_table "Scan chains" {Chain Input Output Flops {Lockup latches} {Domains, scan-in first}} $rows
  puts "The [llength $rows] chains hold $flops scan flops and $latches lockup latches."
}

if {[llength $argv] != 2} {
  usage
}
lassign $argv table path
switch $table {
  pins {pin_tables $path}
  chains {chain_table $path}
  default {usage}
}
