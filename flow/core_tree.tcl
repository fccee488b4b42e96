# core_clk trunk and taps
set core_tree_master BUFx24_ASAP7_75t_SL
set core_ungated_master BUFx12f_ASAP7_75t_SL
set core_columns 4
set core_rows 4

# a piece of a gate's registers smaller than this joins the nearest larger piece rather than take a copy of the gate
set core_min_piece 8

# each head, a gate copy or a buffer for ungated registers, drives at most this many registers, so that every register
# sits behind the same stages
set core_gate_master ICGx4_ASAP7_75t_SL
set core_cluster_size 24

proc core_region {x y} {
  global core_box core_columns core_rows
  lassign $core_box x0 y0 x1 y1
  set column [expr {min($core_columns - 1, max(0, int(($x - $x0) * $core_columns / double($x1 - $x0))))}]
  set row [expr {min($core_rows - 1, max(0, int(($y - $y0) * $core_rows / double($y1 - $y0))))}]
  return [expr {$row * $core_columns + $column}]
}

proc iterm_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterms_centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [iterm_place $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc gate_loads {gate} {
  set output [$gate findITerm GCLK]
  return [lsearch -all -inline -not [[$output getNet] getITerms] $output]
}

# compact clusters of at most size pins, by halving along the longer side
proc bisect {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {lindex [iterm_place $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [iterm_place $iterm] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [iterm_place $a] $axis] - [lindex [iterm_place $b] $axis]}
  }} $axis] $iterms]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]]
}

# pieces of a gate's loads by region, small pieces merged into the nearest larger one
proc gate_pieces {loads} {
  global core_min_piece
  set pieces {}
  foreach iterm $loads {
    dict lappend pieces [core_region {*}[iterm_place $iterm]] $iterm
  }
  set large [dict filter $pieces script {region members} {expr {[llength $members] >= $core_min_piece}}]
  if {[dict size $large] == 0} {
    return [dict create [core_region {*}[iterms_centre $loads]] $loads]
  }
  dict for {region members} $pieces {
    if {[dict exists $large $region]} continue
    lassign [iterms_centre $members] x y
    set best ""
    set best_distance 1e18
    dict for {target others} $large {
      lassign [iterms_centre $others] target_x target_y
      set distance [expr {abs($target_x - $x) + abs($target_y - $y)}]
      if {$distance < $best_distance} {
        set best $target
        set best_distance $distance
      }
    }
    dict set large $best [concat [dict get $large $best] $members]
  }
  return $large
}

proc place_at {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# the H-tree, built from the root net down to the taps that have loads
proc core_h_tree {root_net driver regions} {
  global core_box core_columns core_rows core_tree_master
  lassign $core_box x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set centre_x [expr {$x0 + $width / 2}]
  set centre_y [expr {$y0 + $height / 2}]

  # spine from the driver beside the pin to the centre
  set centre_net [add_buffer core_tree_0 $core_tree_master $centre_x $centre_y $root_net]

  # each level halves the longer side of its nodes' regions
  set nodes [list [list $centre_net $centre_x $centre_y 0 $core_columns 0 $core_rows]]
  set level 0
  while {[lindex $nodes 0 4] - [lindex $nodes 0 3] > 1 || [lindex $nodes 0 6] - [lindex $nodes 0 5] > 1} {
    incr level
    set next {}
    foreach node $nodes {
      lassign $node net x y column_low column_high row_low row_high
      set columns [expr {$column_high - $column_low}]
      set rows [expr {$row_high - $row_low}]
      if {$columns > 1 && ($rows == 1 || $columns * $width / $core_columns >= $rows * $height / $core_rows)} {
        set middle [expr {($column_low + $column_high) / 2}]
        set halves [list [list $column_low $middle $row_low $row_high] [list $middle $column_high $row_low $row_high]]
      } else {
        set middle [expr {($row_low + $row_high) / 2}]
        set halves [list [list $column_low $column_high $row_low $middle] [list $column_low $column_high $middle $row_high]]
      }
      foreach half $halves {
        lassign $half column_a column_b row_a row_b
        set used 0
        for {set row $row_a} {$row < $row_b} {incr row} {
          for {set column $column_a} {$column < $column_b} {incr column} {
            if {[lsearch -exact $regions [expr {$row * $core_columns + $column}]] >= 0} {
              set used 1
            }
          }
        }
        if {!$used} continue
        set child_x [expr {$x0 + $width * ($column_a + $column_b) / (2.0 * $core_columns)}]
        set child_y [expr {$y0 + $height * ($row_a + $row_b) / (2.0 * $core_rows)}]
        set name core_tree_${level}_[expr {$row_a * $core_columns + $column_a}]
        set child_net [add_buffer $name $core_tree_master $child_x $child_y $net]
        lappend next [list $child_net $child_x $child_y $column_a $column_b $row_a $row_b]
      }
    }
    set nodes $next
  }

  set taps {}
  foreach node $nodes {
    lassign $node net x y column_low column_high row_low row_high
    dict set taps [expr {$row_low * $core_columns + $column_low}] $net
  }
  return $taps
}

proc build_core_tree {} {
  global core_box core_ungated_master
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set driver [$block findInst core_clock_driver]
  set root_net [[$driver findITerm Y] getNet]

  # loads of the root: clock gates apart from those with macros behind them, which are hung by arrival later
  set gates {}
  set fixed_gates {}
  set ungated {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set macros 0
      foreach load [gate_loads $inst] {
        if {[[[$load getInst] getMaster] isBlock]} {
          set macros 1
        }
      }
      if {$macros} {
        lappend fixed_gates $inst
      } else {
        lappend gates $inst
      }
    } else {
      lappend ungated $iterm
    }
  }

  # gates copied by region and cluster
  global core_gate_master core_cluster_size
  foreach gate $gates {
    $gate swapMaster [[ord::get_db] findMaster $core_gate_master]
  }
  set heads {}
  set copies 0
  foreach gate $gates {
    set pieces {}
    dict for {region piece} [gate_pieces [gate_loads $gate]] {
      foreach cluster [bisect $piece $core_cluster_size] {
        lappend pieces $region $cluster
      }
    }
    set first 1
    foreach {region members} $pieces {
      if {$first} {
        set inst $gate
        set first 0
      } else {
        incr copies
        set inst [odb::dbInst_create $block [$gate getMaster] [$gate getName]_c$copies]
        foreach pin {ENA SE} {
          [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$gate getName]_c${copies}_clock]
        $net setSigType CLOCK
        [$inst findITerm GCLK] connect $net
        foreach iterm $members {
          $iterm disconnect
          $iterm connect $net
        }
      }
      place_at $inst {*}[iterms_centre $members]
      dict lappend heads $region [$inst findITerm CLK]
    }
  }

  # ungated registers by region and cluster, each behind a buffer that stands in for a gate
  set groups {}
  foreach iterm $ungated {
    dict lappend groups [core_region {*}[iterm_place $iterm]] $iterm
  }
  set buffers 0
  dict for {region group} $groups {
    foreach members [bisect $group $core_cluster_size] {
      lassign [iterms_centre $members] x y
      set name core_tree_ungated_[incr buffers]
      set net [add_buffer $name $core_ungated_master $x $y $root_net]
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $net
      }
      dict lappend heads $region [[$block findInst $name] findITerm A]
    }
  }

  # taps, and each head on the tap of its region
  set taps [core_h_tree $root_net $driver [dict keys $heads]]
  dict for {region members} $heads {
    set net [dict get $taps $region]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
  }
  foreach gate $fixed_gates {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect [dict get $taps [core_region {*}[iterm_place [$gate findITerm CLK]]]]
  }

  # nets for the tree builder: each tap to its heads, and the gates with macros behind them
  set leaf_nets {}
  dict for {region net} $taps {
    lappend leaf_nets $net
  }
  foreach gate $fixed_gates {
    lappend leaf_nets [[$gate findITerm GCLK] getNet]
  }
  puts [format "core_clk tree: %d taps, %d gates (%d copies), %d gates with macros, %d ungated buffers, %d leaf nets" \
    [dict size $taps] [llength $gates] $copies [llength $fixed_gates] $buffers [llength $leaf_nets]]
  return $leaf_nets
}

# nets below the other clocks' drivers through their gates, for the tree builder
proc domain_nets {domain} {
  set block [ord::get_db_block]
  set nets [list [[[$block findInst ${domain}_clock_driver] findITerm Y] getNet]]
  set result {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    lappend result $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $result
}
