# a point over a macro moves just past its nearest edge, where the legalizer can find a site
proc off_macros {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x <= [$box xMin] - 1000 || $x >= [$box xMax] + 1000 || $y <= [$box yMin] - 1000 || $y >= [$box yMax] + 1000} continue
    set sides [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - 2000}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + 2000}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - 2000}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + 2000}]]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
  }
  return [list $x $y]
}
