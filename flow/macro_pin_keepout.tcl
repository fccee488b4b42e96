# Via keep-out beside the macros' pin edges, for the routing sessions.
#
# The macros' signal pins are 24 nm squares on M4 at one edge, on every other M4 track. M4's end-of-line keep-out
# reaches 48 nm ahead of a wire end and 24.25 nm to its sides, so an M4 wire that ends on a track between two pins
# within about 0.11 um of the edge (the end lies up to 61 nm behind its via, with the router's patch) marks both
# neighbouring pins. In run r26 the route of u_request/ott_read_line[9] dropped from M5 to M4 that way at 0.06 um
# from the OTT macro's edge, and all three routes left the same two markers. No wire needs to end there: a pin's own
# access runs out on its track. So routing obstructions on M3 and M5, the layers whose vias end an M4 wire, cover a
# strip beside each pin edge, over the pins' span; they are taken off before the database is written, and every
# routing session places them again.

# strip width in um beside the edge: 61 nm of patch behind a via, 48 nm of keep-out ahead of the end, and margin
set macro_pin_keepout_width 0.15
set macro_pin_keepout_obstructions {}

proc macro_pin_keepout_add {} {
  global macro_pin_keepout_width macro_pin_keepout_obstructions
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set m4 [$tech findLayer M4]
  set width [expr {round($macro_pin_keepout_width * [$block getDbUnitsPerMicron])}]
  set margin [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
  set edges 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    # pin span on each vertical edge: west and east
    array unset span
    foreach it [$inst getITerms] {
      if {[[$it getMTerm] getSigType] in {POWER GROUND}} continue
      foreach geometry [$it getGeometries] {
        lassign $geometry layer rect
        if {$layer ne $m4} continue
        if {[$rect xMin] == [$box xMin]} {
          set side west
        } elseif {[$rect xMax] == [$box xMax]} {
          set side east
        } else {
          error "macro pin keep-out: [$inst getName] [[$it getMTerm] getName] lies on no vertical edge"
        }
        if {![info exists span($side)]} {
          set span($side) [list [$rect yMin] [$rect yMax]]
        } else {
          lassign $span($side) low high
          set span($side) [list [expr {min($low, [$rect yMin])}] [expr {max($high, [$rect yMax])}]]
        }
      }
    }
    foreach side [array names span] {
      lassign $span($side) low high
      if {$side eq "east"} {
        set x1 [$box xMax]
        set x2 [expr {[$box xMax] + $width}]
      } else {
        set x1 [expr {[$box xMin] - $width}]
        set x2 [$box xMin]
      }
      foreach name {M3 M5} {
        lappend macro_pin_keepout_obstructions \
          [odb::dbObstruction_create $block [$tech findLayer $name] $x1 [expr {$low - $margin}] $x2 [expr {$high + $margin}]]
      }
      incr edges
    }
  }
  if {$edges == 0} {
    error "macro pin keep-out: no macro pin edge found"
  }
  puts "macro pin keep-out: [llength $macro_pin_keepout_obstructions] obstructions on $edges pin edges"
}

proc macro_pin_keepout_remove {} {
  global macro_pin_keepout_obstructions
  foreach obstruction $macro_pin_keepout_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  puts "macro pin keep-out: [llength $macro_pin_keepout_obstructions] obstructions taken off"
  set macro_pin_keepout_obstructions {}
}
