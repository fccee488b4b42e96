set database $::env(CLOCK_DB)
set out $::env(CHECKS_OUT)
set failures 0
set table [open $out/cells.table w]

proc add_row {item figure limit verdict} {
  global table
  set line [format "%-40s %-8s %-6s %10s %10s  %s" $item - - $figure $limit $verdict]
  puts $table $line
  puts $line
}

# SLVT target in percent, which CLOCK_LIMITS can only tighten (slvt_share=30)
set slvt_limit 32.0
if {[info exists ::env(CLOCK_LIMITS)] && [regexp {(?:^|[ ,])slvt_share=([0-9]+(\.[0-9]*)?)(?:$|[ ,])} $::env(CLOCK_LIMITS) -> value]} {
  set slvt_limit [expr {min($slvt_limit, $value)}]
}

if {![file exists $database]} {
  add_row "SLVT share" - - "FAIL ($database is missing)"
  close $table
  exit 1
}
read_db $database
set block [ord::get_db_block]

# standard cells without taps, fill and decap, as the stage reports count them
set cells 0
set slvt 0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [regexp {^(FILL|DECAP|TAPCELL)} $name]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}

if {$cells == 0} {
  add_row "SLVT share" - - "FAIL (no standard cells)"
  incr failures
} else {
  set share [expr {100.0 * $slvt / $cells}]
  set verdict [expr {$share <= $slvt_limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  add_row "SLVT share ($slvt of $cells cells)" [format "%.1f %%" $share] [format "%.1f %%" $slvt_limit] $verdict
}

# placed cell and macro area over the core, against 52% at the floorplan
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0 || $used <= 0} {
  add_row utilization - - "FAIL (no core area or no cells)"
  incr failures
} else {
  add_row utilization [format "%.1f %%" [expr {100.0 * $used / $core_area}]] - "report (target 52 % at the floorplan)"
}

close $table
if {$failures > 0} {
  puts "CELL REPORT FAILED"
  exit 1
}
puts "CELL REPORT PASSED"
